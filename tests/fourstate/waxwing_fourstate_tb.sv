// ---------------------------------------------------------------------------
// waxwing_fourstate_tb.sv : known control outputs from an unknown start
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module waxwing_fourstate_tb;

  // ---------------------------------------------------------------------------
  // Timing and lengths
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD    = 10.0;
  localparam real TEST_PERIOD    = 40.0;
  localparam real UNKNOWN_NS     = 53.0;
  localparam real RESET_NS       = 80.0;
  localparam int  RESET_MARGIN   = 2;
  localparam int  IDLE_CYCLES    = 400;
  localparam int  ACK_LIMIT      = 8;
  localparam int  REPORT_LIMIT   = 10;
  localparam real WATCHDOG_NS    = 20000.0;

  localparam logic [15:0] IDLE_WORD      = 16'h4000;
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_STATUS    = 16'h0008;
  localparam logic [15:0] ADDR_BASELINE  = 16'h000C;
  localparam logic [15:0] ADDR_N_CAND    = 16'h0014;
  localparam logic [31:0] ID_VALUE       = 32'h574B_5250;
  localparam int          NUM_OUTPUTS    = 4;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic        lane_clk   [4];
  logic        lane_rst_n [4];
  logic [15:0] lane_data  [4];
  logic        enc_valid;
  logic [63:0] enc_data;
  wire         enc_ready;
  wire         pt_valid;
  wire         pt_last;
  wire  [63:0] pt_data;
  logic        pt_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  waxwing dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .enc_valid   (enc_valid),
    .enc_data    (enc_data),
    .enc_ready   (enc_ready),
    .pt_valid    (pt_valid),
    .pt_last     (pt_last),
    .pt_data     (pt_data),
    .pt_ready    (pt_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_clk    (test_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The lane clocks sit inside the 200 ppm range on both sides, each with its
  // own phase, so that no lane edge stays aligned with the core's.
  real lane_period [4] = '{9.998, 10.002, 9.999, 10.001};
  real lane_phase  [4] = '{1.3, 3.7, 6.1, 8.9};

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  for (genvar n = 0; n < 4; n++) begin : lane_clock
    initial begin
      lane_clk[n] = 1'b0;
      #(lane_phase[n]);
      forever #(lane_period[n] / 2.0) lane_clk[n] = ~lane_clk[n];
    end
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  // Outputs are sampled at the falling edge of the core clock, half a cycle
  // after the registers that drive them change. In reset the check starts
  // RESET_MARGIN cycles after the assertion, the length of the release stages.
  typedef enum int {UNKNOWN, IN_RESET, RUNNING} phase_t;

  phase_t phase             = UNKNOWN;
  logic   unknown_at_start  = 1'b0;
  int     reset_cycle       = 0;
  int     reset_checks      = 0;
  int     run_cycles        = 0;
  int     failures          = 0;
  int     pt_data_unknown   = 0;
  int     reg_rdata_unknown = 0;
  string  first_failure     = "";

  logic [NUM_OUTPUTS-1:0] control_outputs;
  string                  output_names [NUM_OUTPUTS] = '{"enc_ready", "pt_valid", "pt_last", "reg_ack"};

  assign control_outputs = {reg_ack, pt_last, pt_valid, enc_ready};

  function automatic void fail(string message);
    failures++;
    if (first_failure == "")
      first_failure = message;
    if (failures <= REPORT_LIMIT)
      $display("%0.1f ns: %s", $realtime, message);
  endfunction

  always @(negedge core_clk) begin
    case (phase)
      IN_RESET: begin
        if (reset_cycle >= RESET_MARGIN) begin
          reset_checks++;
          for (int i = 0; i < NUM_OUTPUTS; i++)
            if ($isunknown(control_outputs[i]))
              fail($sformatf("%s is %b in reset", output_names[i], control_outputs[i]));
          if (enc_ready !== 1'b0 || pt_valid !== 1'b0 || reg_ack !== 1'b0)
            fail($sformatf("in reset enc_ready %b pt_valid %b reg_ack %b, all must be 0",
                           enc_ready, pt_valid, reg_ack));
        end
        reset_cycle++;
      end
      RUNNING: begin
        run_cycles++;
        for (int i = 0; i < NUM_OUTPUTS; i++)
          if ($isunknown(control_outputs[i]))
            fail($sformatf("%s is %b in cycle %0d after reset", output_names[i], control_outputs[i], run_cycles));
        if ($isunknown(pt_data))
          pt_data_unknown++;
        if (reg_ack !== 1'b1 && $isunknown(reg_rdata))
          reg_rdata_unknown++;
      end
      default: begin
        if ($isunknown(control_outputs))
          unknown_at_start = 1'b1;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Register and encoder transfers
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge, away from the rising edge that samples
  // them. Data that no valid qualifies goes back to X after each transfer.
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int waited;

    @(negedge core_clk);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? data : 'x;

    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);

    read_data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge of address 0x%04h within %0d cycles", address, ACK_LIMIT));
    else if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata is %h in the acknowledge of address 0x%04h", reg_rdata, address));

    reg_req   = 1'b0;
    reg_write = 'x;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;

    register_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("read of 0x%04h gave %h, expected %h", address, value, expected));
  endtask

  task automatic encoder_sample(input logic axis, input logic [31:0] angle);
    @(negedge core_clk);
    enc_valid = 1'b1;
    enc_data  = {axis, 31'd0, angle};
    do @(negedge core_clk); while (enc_ready !== 1'b1);
    enc_valid = 1'b0;
    enc_data  = 'x;
  endtask

  // ---------------------------------------------------------------------------
  // Point receiver
  // ---------------------------------------------------------------------------
  // pt_ready takes a fixed known pattern with one low cycle in four.
  int ready_count = 0;

  always @(negedge core_clk) begin
    if (phase != UNKNOWN) begin
      pt_ready    = (ready_count % 4) != 3;
      ready_count++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic [31:0] unused_read;

  initial begin
    core_rst_n = 'x;
    enc_valid  = 'x;
    enc_data   = 'x;
    pt_ready   = 'x;
    reg_req    = 'x;
    reg_write  = 'x;
    reg_addr   = 'x;
    reg_wdata  = 'x;
    scan_mode  = 'x;
    scan_en    = 'x;
    scan_in    = 'x;
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 'x;
      lane_data[n]  = 'x;
    end

    // Unknown start
    #(UNKNOWN_NS);

    // Resets low for the specification's minimum, control inputs known
    core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++)
      lane_rst_n[n] = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    enc_valid = 1'b0;
    reg_req   = 1'b0;
    phase     = IN_RESET;
    #(RESET_NS);

    // Release. Lane words have no valid, so they are unknown only while the
    // lane is in reset, and the PHY sends idle words from here on.
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 1'b1;
      lane_data[n]  = IDLE_WORD;
    end
    phase = RUNNING;

    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Register port with known values
    expect_read(ADDR_ID, ID_VALUE);
    register_access(1'b1, ADDR_BASELINE, 32'h0000_0A5C, unused_read);
    expect_read(ADDR_BASELINE, 32'h0000_0A5C);
    register_access(1'b1, ADDR_N_CAND, 32'h0000_0005, unused_read);
    expect_read(ADDR_N_CAND, 32'h0000_0005);
    register_access(1'b0, ADDR_STATUS, '0, unused_read);

    // Encoder samples with known words
    encoder_sample(1'b0, 32'h1000_0000);
    encoder_sample(1'b1, 32'h0800_0000);
    encoder_sample(1'b0, 32'h1000_4000);
    encoder_sample(1'b1, 32'h0800_2000);

    repeat (16) @(negedge core_clk);
    #1;

    $display("checked in reset: %0d cycles; after reset: %0d cycles", reset_checks, run_cycles);
    $display("pt_data unknown in %0d cycles, reg_rdata unknown in %0d cycles outside the acknowledge",
             pt_data_unknown, reg_rdata_unknown);
    // A start with known outputs would mean that the run is not in four states
    if (!unknown_at_start)
      fail("no control output was unknown before reset");
    if (failures == 0 && reset_checks > 0 && run_cycles >= IDLE_CYCLES) begin
      $display("FOURSTATE PASS %0d outputs known over %0d cycles after reset", NUM_OUTPUTS, run_cycles);
    end else begin
      $display("FOURSTATE FAIL %0d unknown or wrong samples, first: %s", failures, first_failure);
      $error("control outputs not known after reset");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    #(WATCHDOG_NS);
    $display("FOURSTATE FAIL watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
