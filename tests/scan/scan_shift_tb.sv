// ---------------------------------------------------------------------------
// scan_shift_tb.sv : shift patterns through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Timing and lengths
  // ---------------------------------------------------------------------------
  localparam real TEST_PERIOD  = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  MARGIN       = 64;
  localparam int  SEARCH       = 8;
  localparam int  REPORT_LIMIT = 8;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        lane_clk   [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic        lane_rst_n [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  logic [15:0] lane_data  [4] = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic        enc_valid  = 1'b0;
  logic [63:0] enc_data   = '0;
  wire         enc_ready;
  wire         pt_valid;
  wire         pt_last;
  wire  [63:0] pt_data;
  logic        pt_ready   = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_write  = 1'b0;
  logic [15:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_clk   = 1'b0;
  logic        scan_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [7:0]  scan_in    = '0;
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

  // Chain lengths, watched reset nets and SRAM settings of this netlist
  `include "scan_shift_design.svh"

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // Each chain takes a 0011 sequence and then a pseudo-random one, each of the
  // longest chain's length plus MARGIN bits, and a flush that brings both out.
  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CYCLES[chain] > result) begin
        result = CHAIN_CYCLES[chain];
      end
    end
    return result;
  endfunction

  localparam int PATTERN = longest() + MARGIN;
  localparam int STREAM  = 2 * PATTERN + longest() + SEARCH;

  logic sent     [CHAINS][STREAM];
  logic received [CHAINS][STREAM];

  initial begin
    logic [22:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 23'h5A5A5 + 23'(chain * 7919);
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        if (bit_index < PATTERN) begin
          sent[chain][bit_index] = bit_index[1];
        end else if (bit_index < 2 * PATTERN) begin
          sent[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[21:0], lfsr[22] ^ lfsr[17]};
        end else begin
          sent[chain][bit_index] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Test clock
  // ---------------------------------------------------------------------------
  // Rising edges at 20 ns + n * 40 ns. Inputs change and outputs are sampled
  // at the falling edges, half a cycle away from every capture.
  initial begin
    forever #(TEST_PERIOD / 2.0) test_clk = ~test_clk;
  end

  // ---------------------------------------------------------------------------
  // Reset watch
  // ---------------------------------------------------------------------------
  // Every reset and set pin of the chains' registers, and every bypass output,
  // must stay high over the whole shift.
  logic watching     = 1'b0;
  int   reset_events = 0;

  always @(reset_levels) begin
    if (watching) begin
      reset_events++;
    end
  end

  function automatic string low_resets();
    string names = "";
    int    found = 0;
    for (int index = 0; index < RESET_NETS; index++) begin
      if (reset_levels[index] !== 1'b1 && found < REPORT_LIMIT) begin
        names = {names, $sformatf(" %0d=%b", index, reset_levels[index])};
        found++;
      end
    end
    return names;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  int failures      = 0;
  int reset_samples = 0;

  initial begin
    int   cycles;
    int   wrong;
    int   known_early;
    int   best;
    int   best_wrong;
    int   shift;
    int   from;
    real  start;

    #(TEST_PERIOD / 4.0);
    if (reset_levels !== {RESET_NETS{1'b1}}) begin
      $display("SCAN-SHIFT reset nets not high at the start:%s", low_resets());
      failures++;
    end
    watching = 1'b1;
    start = $realtime;
    $display("shift of %0d cycles, %0d reset nets watched", STREAM, RESET_NETS);

    // Bit n enters at the rising edge n and is sampled at scan_out after the
    // falling edge that follows rising edge n + length - 1.
    for (int cycle = 0; cycle < STREAM; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge test_clk);
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      if (reset_levels !== {RESET_NETS{1'b1}}) begin
        reset_samples++;
      end
    end
    watching = 1'b0;

    // Compare each chain at its own length, and look for the length that
    // fits when it does not.
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = CHAIN_CYCLES[chain];
      wrong = 0;
      known_early = 0;
      for (int cycle = 0; cycle < STREAM; cycle++) begin
        from = cycle - cycles + 1;
        if (from < 0) begin
          if (!$isunknown(received[chain][cycle])) begin
            known_early++;
          end
        end else if (from < 2 * PATTERN && received[chain][cycle] !== sent[chain][from]) begin
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("chain %0d: %0d cycles, %0d bits of 0011 and %0d pseudo-random bits delivered, %0d known bits before the first",
                 chain, cycles, PATTERN, PATTERN, known_early);
        continue;
      end
      failures++;
      best = -1;
      best_wrong = STREAM;
      for (int length = cycles - SEARCH; length <= cycles + SEARCH; length++) begin
        shift = 0;
        for (int cycle = length - 1; cycle < STREAM; cycle++) begin
          if (length > 0 && cycle - length + 1 < 2 * PATTERN && received[chain][cycle] !== sent[chain][cycle - length + 1]) begin
            shift++;
          end
        end
        if (length > 0 && shift < best_wrong) begin
          best = length;
          best_wrong = shift;
        end
      end
      $display("SCAN-SHIFT chain %0d: %0d of %0d bits wrong at %0d cycles; closest fit %0d cycles with %0d wrong",
               chain, wrong, 2 * PATTERN, cycles, best, best_wrong);
    end

    if (reset_events != 0 || reset_samples != 0) begin
      $display("SCAN-SHIFT reset nets moved %0d times and were low or unknown in %0d samples:%s",
               reset_events, reset_samples, low_resets());
      failures++;
    end else begin
      $display("reset nets: all %0d high over the shift, no change", RESET_NETS);
    end

    $display("shift time %0.1f us of simulated time", ($realtime - start) / 1000.0);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS %0d chains over %0d cycles", CHAINS, STREAM);
    end else begin
      $display("SCAN-SHIFT FAIL %0d faults", failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
