// ---------------------------------------------------------------------------
// wrappers_tb.sv : SRAM, clock and reset wrapper testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// The checks keep their bookkeeping in blocking assignments.
// verilator lint_off BLKSEQ

module wrappers_tb;

  localparam real PERIOD = 10.0;

  logic clock;
  int   errors;

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // SRAM wrappers
  // ---------------------------------------------------------------------------
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [8:0]  read_address;
  logic [31:0] read_data_large;
  logic [31:0] read_data_small;

  sram_512x32 u_large (
    .clock         (clock),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data_large)
  );

  sram_256x32 u_small (
    .clock         (clock),
    .write_enable  (write_enable),
    .write_address (write_address[7:0]),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address[7:0]),
    .read_data     (read_data_small)
  );

  function automatic logic [31:0] pattern(input int address);
    return 32'h5A00_0000 ^ (32'(address) * 32'h0001_0203);
  endfunction

  // Inputs change 1 ns after the rising edge, outputs are checked 1 ns
  // before the next one.
  task automatic sram_test();
    write_enable = 1'b0;
    read_enable  = 1'b0;
    @(posedge clock);
    for (int address = 0; address < 256; address++) begin
      #1.0;
      write_enable  = 1'b1;
      write_address = 9'(address);
      write_data    = pattern(address);
      @(posedge clock);
    end
    #1.0;
    write_enable = 1'b0;

    // Reads issued in cycle n give data in cycle n + 2 and hold after
    for (int address = 0; address < 256; address += 37) begin
      read_enable  = 1'b1;
      read_address = 9'(address);
      @(posedge clock);
      #1.0;
      read_enable  = 1'b0;
      read_address = 9'(address + 1);
      #7.0;
      if (read_data_large === pattern(address) || read_data_small === pattern(address)) begin
        fail($sformatf("read of %0d arrived after one cycle", address));
      end
      @(posedge clock);
      #8.0;
      if (read_data_large !== pattern(address)) begin
        fail($sformatf("512x32 read of %0d: %h", address, read_data_large));
      end
      if (read_data_small !== pattern(address)) begin
        fail($sformatf("256x32 read of %0d: %h", address, read_data_small));
      end
      repeat (3) @(posedge clock);
      #8.0;
      if (read_data_large !== pattern(address) || read_data_small !== pattern(address)) begin
        fail($sformatf("read data of %0d did not hold", address));
      end
      @(posedge clock);
      #1.0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic gate_enable;
  logic test_enable;
  logic gated_clock;
  int   gated_edges;

  clock_gate u_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock) begin
    gated_edges++;
  end

  task automatic count_gated(input logic enable, input logic test, input int expected);
    @(negedge clock);
    gate_enable = enable;
    test_enable = test;
    @(negedge clock);
    gated_edges = 0;
    repeat (10) @(negedge clock);
    if (gated_edges != expected) begin
      fail($sformatf("clock gate enable %b test %b: %0d edges", enable, test, gated_edges));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset synchronizer and clock mux
  // ---------------------------------------------------------------------------
  logic reset_in_n;
  logic test_mode;
  logic reset_out_n;
  logic test_clock;
  logic muxed_clock;

  reset_sync u_reset_sync (
    .clock       (muxed_clock),
    .reset_n_in  (reset_in_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_out_n)
  );

  clock_mux u_clock_mux (
    .clock_function (clock),
    .clock_test     (test_clock),
    .test_mode      (test_mode),
    .clock_out      (muxed_clock)
  );

  initial begin
    test_clock = 1'b0;
    forever #20.0 test_clock = ~test_clock;
  end

  task automatic reset_test();
    test_mode  = 1'b0;
    reset_in_n = 1'b0;
    repeat (3) @(posedge clock);
    #3.0;
    reset_in_n = 1'b1;
    @(posedge clock);
    #1.0;
    if (reset_out_n !== 1'b0) begin
      fail("reset released after one edge");
    end
    @(posedge clock);
    #1.0;
    if (reset_out_n !== 1'b1) begin
      fail("reset not released after two edges");
    end
    #2.0;
    reset_in_n = 1'b0;
    #0.1;
    if (reset_out_n !== 1'b0) begin
      fail("reset not asserted at once");
    end

    // Test mode: the raw reset passes, and the mux selects the test clock
    test_mode = 1'b1;
    #1.0;
    if (reset_out_n !== 1'b0) begin
      fail("bypass does not pass a low reset");
    end
    reset_in_n = 1'b1;
    #0.1;
    if (reset_out_n !== 1'b1) begin
      fail("bypass does not pass a high reset");
    end
    repeat (4) begin
      #7.3;
      if (muxed_clock !== test_clock) begin
        fail("clock mux does not follow the test clock");
      end
    end
    test_mode = 1'b0;
    repeat (4) begin
      #7.3;
      if (muxed_clock !== clock) begin
        fail("clock mux does not follow the functional clock");
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Synchronizer
  // ---------------------------------------------------------------------------
  logic       sync_reset_n;
  logic [2:0] sync_in;
  logic [2:0] sync_out;

  sync_2ff #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (
    .clock    (clock),
    .reset_n  (sync_reset_n),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  task automatic sync_test();
    sync_in      = 3'b010;
    sync_reset_n = 1'b0;
    #1.0;
    if (sync_out !== 3'b101) begin
      fail($sformatf("synchronizer reset value %b", sync_out));
    end
    @(negedge clock);
    sync_reset_n = 1'b1;
    for (int step = 0; step < 2; step++) begin
      @(negedge clock);
      sync_in = 3'b011;
      if (sync_out !== 3'b101) begin
        fail("synchronizer passed a value after one edge");
      end
      @(negedge clock);
      if (sync_out !== 3'b010) begin
        fail("synchronizer did not pass a value after two edges");
      end
      sync_in = 3'b101;
      @(negedge clock);
      if (sync_out !== 3'b011) begin
        fail("synchronizer did not follow a change");
      end
      sync_in = 3'b010;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors      = 0;
    gate_enable = 1'b0;
    test_enable = 1'b0;
    test_mode   = 1'b0;
    reset_in_n  = 1'b0;
    sram_test();
    count_gated(1'b0, 1'b0, 0);
    count_gated(1'b1, 1'b0, 10);
    count_gated(1'b0, 1'b1, 10);
    count_gated(1'b0, 1'b0, 0);
    reset_test();
    sync_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
