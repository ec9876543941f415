// ---------------------------------------------------------------------------
// underflow_flag_tb.sv : deskew underflow flag set and clear
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module underflow_flag_tb;

  localparam logic [1:0] WORD_SAMPLE = 2'b00;
  localparam logic [1:0] WORD_IDLE   = 2'b01;
  localparam logic [1:0] WORD_ALIGN  = 2'b10;

  localparam logic [5:0] START_FILL = 6'd5;
  localparam logic [5:0] IDLE_FILL  = 6'd3;
  localparam real        PERIOD     = 10.0;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic             clock = 1'b0;
  logic             reset_n = 1'b0;
  logic [3:0][13:0] head_word;
  logic [3:0][5:0]  fill;
  logic [3:0]       lane_up;
  logic [3:0]       pop;
  logic             record_start;
  logic [9:0]       record_column;
  logic [11:0]      record_line;
  logic             record_abort;
  logic             group_valid;
  logic [3:0][11:0] group_samples;
  logic             aligned;
  logic             align_error;
  logic [3:0]       underflow;
  logic [3:0]       underflow_clear;
  logic             flush;

  always #(PERIOD / 2.0) clock = ~clock;

  lane_deskew u_deskew (
    .clock           (clock),
    .reset_n         (reset_n),
    .head_word       (head_word),
    .fill            (fill),
    .lane_up         (lane_up),
    .pop             (pop),
    .record_start    (record_start),
    .record_column   (record_column),
    .record_line     (record_line),
    .record_abort    (record_abort),
    .group_valid     (group_valid),
    .group_samples   (group_samples),
    .aligned         (aligned),
    .align_error     (align_error),
    .underflow       (underflow),
    .underflow_clear (underflow_clear),
    .flush           (flush)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int    errors;
  int    cycles;
  string first_error;

  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycles, message);
    end
  endfunction

  function automatic void set_heads(input logic [1:0] kind);
    for (int lane = 0; lane < 4; lane++) begin
      head_word[lane] = {kind, 2'b01, 10'(lane)};
    end
  endfunction

  // Inputs change at the falling edge, and the flags are checked at the
  // next falling edge for the rising edge in between.
  task automatic step(input logic [3:0] empty, input logic [3:0] clear, input logic [3:0] expected,
                      input string label);
    for (int lane = 0; lane < 4; lane++) begin
      fill[lane] = empty[lane] ? 6'd0 : IDLE_FILL;
    end
    underflow_clear = clear;
    @(negedge clock);
    cycles++;
    if (underflow !== expected) begin
      fail($sformatf("%s: underflow %b, expected %b (empty %b, clear %b, aligned %b)", label, underflow,
                     expected, empty, clear, aligned));
    end
  endtask

  task automatic expect_aligned(input logic state, input string label);
    if (aligned !== state) begin
      fail($sformatf("%s: aligned %b, expected %b", label, aligned, state));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    logic [3:0] lane_bit;
    logic [3:0] other_bit;

    errors          = 0;
    cycles          = 0;
    lane_up         = '1;
    underflow_clear = '0;
    set_heads(WORD_ALIGN);
    for (int lane = 0; lane < 4; lane++) begin
      fill[lane] = START_FILL;
    end
    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    // Hunt to aligned on equal alignment words
    @(negedge clock);
    expect_aligned(1'b1, "alignment");
    if (underflow !== 4'b0000) begin
      fail($sformatf("underflow %b after alignment", underflow));
    end

    // Idle heads keep the state aligned while a lane runs empty
    set_heads(WORD_IDLE);
    step(4'b0000, 4'b0000, 4'b0000, "aligned, lanes holding words");

    for (int lane = 0; lane < 4; lane++) begin
      lane_bit  = 4'(1 << lane);
      other_bit = 4'(1 << ((lane + 1) % 4));
      $display("lane %0d", lane);

      // Set and sticky
      step(lane_bit, 4'b0000, lane_bit, "set on an empty lane");
      repeat (3) step(4'b0000, 4'b0000, lane_bit, "sticky");

      // Clear alone, then no set without an empty fill
      step(4'b0000, lane_bit, 4'b0000, "clear alone");
      step(4'b0000, 4'b0000, 4'b0000, "stays clear");

      // Set and clear at the same edge, from 0 and from 1
      step(lane_bit, lane_bit, lane_bit, "set and clear from 0");
      step(4'b0000, 4'b0000, lane_bit, "sticky after set and clear");
      step(lane_bit, lane_bit, lane_bit, "set and clear from 1");
      step(4'b0000, lane_bit, 4'b0000, "clear alone after set and clear");

      // A clear has no lasting effect while the lane stays empty
      step(lane_bit, 4'b0000, lane_bit, "empty run, first cycle");
      step(lane_bit, lane_bit, lane_bit, "empty run, clear");
      step(lane_bit, 4'b0000, lane_bit, "empty run, last cycle");
      step(4'b0000, 4'b0000, lane_bit, "empty run ended");

      // Other lanes keep their flags
      step(other_bit, 4'b0000, lane_bit | other_bit, "second lane set");
      step(4'b0000, lane_bit, other_bit, "clear of one lane");
      step(4'b0000, ~(lane_bit | other_bit), other_bit, "clear of unset lanes");
      step(4'b0000, other_bit, 4'b0000, "clear of the second lane");
      step(4'b0000, 4'b0000, 4'b0000, "all clear");
      expect_aligned(1'b1, $sformatf("lane %0d sequence", lane));
    end

    // Flags of every lane together
    step(4'b1111, 4'b0000, 4'b1111, "all lanes empty");
    step(4'b0101, 4'b1111, 4'b0101, "clear all, two lanes empty");
    step(4'b0000, 4'b0101, 4'b0000, "clear the rest");

    // Set lane 2, then lose alignment with mixed heads at the start level
    step(4'b0100, 4'b0000, 4'b0100, "set before the hunt");
    set_heads(WORD_ALIGN);
    head_word[0][13:12] = WORD_SAMPLE;
    for (int lane = 0; lane < 4; lane++) begin
      fill[lane] = START_FILL;
    end
    @(negedge clock);
    cycles++;
    expect_aligned(1'b0, "alignment lost");
    if (underflow !== 4'b0100) begin
      fail($sformatf("underflow %b after the alignment loss, expected 0100", underflow));
    end

    // No set in the hunt state, and a clear there is taken
    set_heads(WORD_IDLE);
    repeat (3) step(4'b1111, 4'b0000, 4'b0100, "hunt, all lanes empty");
    step(4'b1011, 4'b0100, 4'b0000, "hunt, clear");
    repeat (2) step(4'b1111, 4'b0000, 4'b0000, "hunt, stays clear");
    step(4'b1111, 4'b1111, 4'b0000, "hunt, set and clear");
    expect_aligned(1'b0, "hunt");
    if (flush !== 1'b0) begin
      fail("flush in the hunt sequence");
    end

    if (errors == 0) begin
      $display("UNDERFLOW-FLAG PASS");
      $finish;
    end else begin
      $display("UNDERFLOW-FLAG FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(2000.0 * PERIOD);
    $display("UNDERFLOW-FLAG FAIL watchdog");
    $fatal(1);
  end

endmodule
