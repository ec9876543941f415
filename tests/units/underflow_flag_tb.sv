// ---------------------------------------------------------------------------
// underflow_flag_tb.sv : deskew underflow flag set and clear
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

// The lane models keep their bookkeeping in blocking assignments.
// verilator lint_off BLKSEQ

module underflow_flag_tb;

  localparam logic [1:0] WORD_SAMPLE = 2'b00;
  localparam logic [1:0] WORD_IDLE   = 2'b01;
  localparam logic [1:0] WORD_ALIGN  = 2'b10;

  localparam int  TARGET_FILL = 6;
  localparam int  IDLE_RUN    = 6;
  localparam int  DOWN_CYCLES = 8;
  localparam int  WAIT_LIMIT  = 100;
  localparam int  MODEL_DEPTH = 32;
  localparam real PERIOD      = 10.0;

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

  // ---------------------------------------------------------------------------
  // Lane buffer models
  // ---------------------------------------------------------------------------
  // Each lane is a FIFO of core-side words. The deskew's pops leave it at the
  // rising edge and the words that the sequence pushes arrive at the same
  // edge. A lane that is down is emptied at the edge that ends each of its
  // down cycles, as the buffer's read pointer then follows the write pointer,
  // so its fill reads 0 from the cycle after the deskew first sees it down.
  typedef logic [13:0] word_queue_t [$];

  word_queue_t      lane_words [4];
  logic [3:0]       push_valid;
  logic [3:0][13:0] push_word;
  int               sample_count [4];

  function automatic int level(input int lane);
    return lane_words[lane].size();
  endfunction

  function automatic logic [3:0] drained_lanes();
    logic [3:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[lane] = (level(lane) == 0);
    end
    return result;
  endfunction

  function automatic void push(input int lane, input logic [1:0] kind, input logic [11:0] payload);
    push_valid[lane] = 1'b1;
    push_word[lane]  = {kind, payload};
  endfunction

  function automatic void push_sample(input int lane);
    push(lane, WORD_SAMPLE, 12'(256 * lane + sample_count[lane]));
    sample_count[lane]++;
  endfunction

  // A sample on every lane that is up and below the target fill
  function automatic void push_traffic(input logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && lane_up[lane] && level(lane) < TARGET_FILL) begin
        push_sample(lane);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cases reached
  // ---------------------------------------------------------------------------
  int         set_from_zero;
  int         set_clear_from_zero;
  int         set_clear_from_one;
  int         clear_alone;
  int         clear_in_flush;
  int         clear_while_down;
  int         down_while_aligned;
  int         empty_in_hunt;
  int         alignment_losses;
  logic [3:0] down_episode;

  // ---------------------------------------------------------------------------
  // One core cycle
  // ---------------------------------------------------------------------------
  // Inputs change at the falling edge. The flag after the rising edge is the
  // interface's rule at the deskew's own ports: set in every cycle in which
  // the lane is empty while aligned, cleared by a 1 in the write's decode
  // cycle, and the set wins when both meet. The ports' window of about
  // three cycles lies in the lane synchronizers, which this bench replaces.
  task automatic cycle(input logic [3:0] clear);
    logic [3:0] popped;
    logic [3:0] empty;
    logic [3:0] flag_before;
    logic [3:0] expected;
    logic       was_aligned;
    logic       was_flush;

    for (int lane = 0; lane < 4; lane++) begin
      fill[lane]      = 6'(level(lane));
      head_word[lane] = (level(lane) != 0) ? lane_words[lane][0] : {WORD_IDLE, 12'd0};
    end
    underflow_clear = clear;
    #1;

    popped      = pop;
    was_aligned = aligned;
    was_flush   = flush;
    flag_before = underflow;
    for (int lane = 0; lane < 4; lane++) begin
      empty[lane] = (level(lane) == 0);
    end
    expected = (flag_before & ~clear) | ({4{was_aligned}} & empty);

    for (int lane = 0; lane < 4; lane++) begin
      if (popped[lane] && empty[lane]) begin
        fail($sformatf("lane %0d popped while empty", lane));
      end
      if (was_aligned && empty[lane] && !flag_before[lane]) begin
        set_from_zero++;
      end
      if (was_aligned && empty[lane] && clear[lane]) begin
        if (flag_before[lane]) begin
          set_clear_from_one++;
        end else begin
          set_clear_from_zero++;
        end
      end
      if (clear[lane] && flag_before[lane] && !(was_aligned && empty[lane])) begin
        clear_alone++;
        if (was_flush) begin
          clear_in_flush++;
        end
      end
      if (clear[lane] && !lane_up[lane]) begin
        clear_while_down++;
      end
      if (!was_aligned && empty[lane]) begin
        empty_in_hunt++;
      end
    end

    @(negedge clock);
    cycles++;
    if (underflow !== expected) begin
      fail($sformatf("underflow %b, expected %b (flag before %b, empty %b, clear %b, aligned %b, flush %b)",
                     underflow, expected, flag_before, empty, clear, was_aligned, was_flush));
    end

    // The interface leaves open the cycle in which a lane that goes down ends
    // the aligned state, and fixes only that a lane reset never sets the flag.
    for (int lane = 0; lane < 4; lane++) begin
      if (down_episode[lane] && !flag_before[lane] && underflow[lane]) begin
        fail($sformatf("lane %0d set its flag while it was down or being flushed", lane));
      end
    end

    // Buffers after the rising edge
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_up[lane]) begin
        lane_words[lane].delete();
      end else begin
        if (popped[lane] && !empty[lane]) begin
          void'(lane_words[lane].pop_front());
        end
        if (push_valid[lane]) begin
          lane_words[lane].push_back(push_word[lane]);
        end
        if (level(lane) > MODEL_DEPTH) begin
          fail($sformatf("lane %0d model holds %0d words", lane, level(lane)));
        end
      end
    end
    push_valid = '0;
    if (align_error) begin
      alignment_losses++;
    end
  endtask

  task automatic traffic(input int count);
    repeat (count) begin
      push_traffic(4'b1111);
      cycle(4'b0000);
    end
  endtask

  // Alignment words of one record on every lane, then samples until aligned
  task automatic align(input logic [1:0] sequence_number);
    for (int lane = 0; lane < 4; lane++) begin
      push(lane, WORD_ALIGN, {sequence_number, 10'(lane)});
    end
    cycle(4'b0000);
    for (int count = 0; count < WAIT_LIMIT && !aligned; count++) begin
      traffic(1);
    end
    if (!aligned) begin
      fail($sformatf("no alignment on sequence %0d", sequence_number));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Underflow of a set of lanes
  // ---------------------------------------------------------------------------
  // The lanes turn to idle words and stop, so their buffers drain through
  // rule 1 while the other lanes hold samples. The first empty cycle carries
  // a clear (set wins from 0), the third another (set wins from 1). After the
  // refill the flags are cleared alone, or kept when keep is set.
  task automatic underflow_run(input logic [3:0] lanes, input bit keep);
    int count;

    traffic(8);
    repeat (IDLE_RUN) begin
      push_traffic(~lanes);
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          push(lane, WORD_IDLE, 12'h0A5);
        end
      end
      cycle(4'b0000);
    end

    count = 0;
    while (count < WAIT_LIMIT && (lanes & ~drained_lanes()) != '0) begin
      push_traffic(~lanes);
      cycle(4'b0000);
      count++;
    end
    if ((lanes & ~drained_lanes()) != '0 || !aligned) begin
      fail($sformatf("lanes %b did not run empty while aligned", lanes));
    end

    // Empty run with clears
    cycle(lanes);
    cycle(4'b0000);
    cycle(lanes);
    cycle(4'b0000);

    // Refill, then clear alone
    traffic(3);
    if (!keep) begin
      cycle(lanes);
    end
    traffic(10);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int count;

    errors              = 0;
    cycles              = 0;
    set_from_zero       = 0;
    set_clear_from_zero = 0;
    set_clear_from_one  = 0;
    clear_alone         = 0;
    clear_in_flush      = 0;
    clear_while_down    = 0;
    down_while_aligned  = 0;
    empty_in_hunt       = 0;
    alignment_losses    = 0;
    down_episode        = '0;
    push_valid          = '0;
    push_word           = '0;
    lane_up             = '1;
    underflow_clear     = '0;
    for (int lane = 0; lane < 4; lane++) begin
      sample_count[lane] = 0;
      fill[lane]         = '0;
      head_word[lane]    = {WORD_IDLE, 12'd0};
    end
    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    // Alignment and steady traffic, with a clear of flags that are not set
    align(2'd0);
    traffic(10);
    push_traffic(4'b1111);
    cycle(4'b1111);
    traffic(5);
    if (underflow !== 4'b0000 || !aligned) begin
      fail($sformatf("underflow %b, aligned %b in steady traffic", underflow, aligned));
    end

    // Every lane together, then each lane alone. Lanes 1 and 3 keep their
    // flags for the lane reset and the flush below.
    $display("all lanes");
    underflow_run(4'b1111, 1'b0);
    $display("lane 3");
    underflow_run(4'b1000, 1'b1);
    $display("lane 0");
    underflow_run(4'b0001, 1'b0);
    $display("lane 2");
    underflow_run(4'b0100, 1'b0);
    $display("lane 1");
    underflow_run(4'b0010, 1'b1);
    if (underflow !== 4'b1010) begin
      fail($sformatf("underflow %b before the lane reset, expected 1010", underflow));
    end

    // Lanes 0 and 1 go down together while aligned. Lane 1 keeps its flag
    // until a clear while it is down, and lane 0's clear flag must stay 0.
    $display("lanes 0 and 1 down");
    if (!aligned) begin
      fail("not aligned when lanes 0 and 1 go down");
    end else begin
      down_while_aligned++;
    end
    lane_up[1:0] = 2'b00;
    down_episode = 4'b0011;
    for (int index = 0; index < DOWN_CYCLES; index++) begin
      if (!flush) begin
        push_traffic(4'b1111);
      end
      cycle(index == 4 ? 4'b0010 : 4'b0000);
      if (index == 3 && underflow !== 4'b1010) begin
        fail($sformatf("underflow %b while lanes 0 and 1 are down, expected 1010", underflow));
      end
    end
    lane_up[1:0] = 2'b11;
    if (aligned || !flush || underflow !== 4'b1000) begin
      fail($sformatf("aligned %b, flush %b, underflow %b after lanes 0 and 1 were down, expected 0, 1, 1000",
                     aligned, flush, underflow));
    end

    // A clear of lane 3 during the flush, which then ends with every lane up
    cycle(4'b0000);
    if (!flush) begin
      fail("flush over before the clear of lane 3");
    end
    cycle(4'b1000);
    count = 0;
    while (count < WAIT_LIMIT && flush) begin
      cycle(4'b0000);
      count++;
    end
    if (flush) begin
      fail("flush never ended");
    end
    if (underflow !== 4'b0000) begin
      fail($sformatf("underflow %b after the flush, expected 0000", underflow));
    end
    down_episode = '0;

    // Realignment, then an alignment loss with lane 2's flag set
    $display("alignment loss");
    align(2'd1);
    traffic(10);
    underflow_run(4'b0100, 1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == 1) begin
        push_sample(lane);
      end else begin
        push(lane, WORD_ALIGN, {2'd2, 10'(lane)});
      end
    end
    cycle(4'b0000);
    count = 0;
    while (count < WAIT_LIMIT && aligned) begin
      traffic(1);
      count++;
    end
    if (aligned || underflow !== 4'b0100) begin
      fail($sformatf("aligned %b, underflow %b after the alignment loss, expected 0 and 0100", aligned,
                     underflow));
    end

    // The hunt drains the lanes without a set, and a clear there is taken
    repeat (12) cycle(4'b0000);
    cycle(4'b0100);
    repeat (3) cycle(4'b0000);
    if (underflow !== 4'b0000 || aligned) begin
      fail($sformatf("underflow %b, aligned %b in the hunt, expected 0000 and 0", underflow, aligned));
    end

    // Every case must have been reached
    $display("cases: set %0d, set and clear from 0 %0d, from 1 %0d, clear alone %0d, in a flush %0d,",
             set_from_zero, set_clear_from_zero, set_clear_from_one, clear_alone, clear_in_flush);
    $display("       while down %0d, down while aligned %0d, empty in the hunt %0d, alignment losses %0d",
             clear_while_down, down_while_aligned, empty_in_hunt, alignment_losses);
    if (set_from_zero == 0 || set_clear_from_zero == 0 || set_clear_from_one == 0 || clear_alone == 0 ||
        clear_in_flush == 0 || clear_while_down == 0 || down_while_aligned == 0 || empty_in_hunt == 0 ||
        alignment_losses == 0) begin
      fail("a case was not reached");
    end

    if (errors == 0) begin
      $display("%0d cycles", cycles);
      $display("UNDERFLOW-FLAG PASS");
      $finish;
    end else begin
      $display("UNDERFLOW-FLAG FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(5000.0 * PERIOD);
    $display("UNDERFLOW-FLAG FAIL watchdog");
    $fatal(1);
  end

endmodule
