// ---------------------------------------------------------------------------
// lane_deskew.sv : lane alignment and sample group read
// ---------------------------------------------------------------------------
module lane_deskew (
  input  logic             clock,
  input  logic             reset_n,

  input  logic [3:0][13:0] head_word,
  input  logic [3:0][5:0]  fill,
  input  logic [3:0]       lane_up,
  output logic [3:0]       pop,

  output logic             record_start,
  output logic [9:0]       record_column,
  output logic [11:0]      record_line,
  output logic             record_abort,
  output logic             group_valid,
  output logic [3:0][11:0] group_samples,
  output logic             aligned,
  output logic             align_error,
  output logic [3:0]       underflow,
  input  logic [3:0]       underflow_clear,
  output logic             flush
);

  // ---------------------------------------------------------------------------
  // Lane word kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] WORD_SAMPLE   = 2'b00;
  localparam logic [1:0] WORD_IDLE     = 2'b01;
  localparam logic [1:0] WORD_ALIGN    = 2'b10;
  localparam logic [1:0] WORD_RESERVED = 2'b11;

  // ---------------------------------------------------------------------------
  // Levels
  // ---------------------------------------------------------------------------
  localparam logic [5:0] START_LEVEL  = 6'd5;
  localparam logic [5:0] HUNT_LIMIT   = 6'd24;
  localparam logic [3:0] FLUSH_SETTLE = 4'd10;
  localparam logic [3:0] HOLD_LIMIT   = 4'd8;
  localparam logic [5:0] HOLD_LEAD    = 6'd10;

  // ---------------------------------------------------------------------------
  // Head words
  // ---------------------------------------------------------------------------
  logic [3:0]      head_ignored;
  logic [3:0]      head_alignment;
  logic [3:0]      head_sample;
  logic [3:0]      has_word;
  logic [3:0]      at_start_level;
  logic [3:0]      at_hunt_limit;
  logic [3:0]      lane_empty;
  logic [3:0][1:0] sequence_number;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      head_ignored[lane]    = (head_word[lane][13:12] == WORD_IDLE) ||
                              (head_word[lane][13:12] == WORD_RESERVED);
      head_alignment[lane]  = (head_word[lane][13:12] == WORD_ALIGN);
      head_sample[lane]     = (head_word[lane][13:12] == WORD_SAMPLE);
      has_word[lane]        = (fill[lane] != '0);
      lane_empty[lane]      = (fill[lane] == '0);
      at_start_level[lane]  = (fill[lane] >= START_LEVEL);
      at_hunt_limit[lane]   = (fill[lane] >= HUNT_LIMIT);
      sequence_number[lane] = head_word[lane][11:10];
    end
  end

  logic all_up;
  logic all_at_start;
  logic all_samples;
  logic all_alignments;
  logic all_ready;
  logic all_empty;

  assign all_up         = &lane_up;
  assign all_at_start   = &at_start_level;
  assign all_samples    = &head_sample;
  assign all_alignments = &head_alignment;
  assign all_ready      = all_up && all_at_start;
  assign all_empty      = &lane_empty;

  // ---------------------------------------------------------------------------
  // Record sequence
  // ---------------------------------------------------------------------------
  // A lane is behind when another lane's head carries the next sequence. With
  // two sequences in the heads this marks the older record's words. Heads two
  // records apart mark nothing, and wait for the hunt limit.
  logic       sequences_equal;
  logic [3:0] sequence_behind;

  assign sequences_equal = (sequence_number[0] == sequence_number[1]) &&
                           (sequence_number[0] == sequence_number[2]) &&
                           (sequence_number[0] == sequence_number[3]);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      sequence_behind[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (sequence_number[other] == sequence_number[lane] + 2'd1) begin
          sequence_behind[lane] = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stale alignment words
  // ---------------------------------------------------------------------------
  // After a flush the lanes restart together, so a late lane can hold the
  // alignment word of a record that the earlier lanes lost, and it could not
  // drain that record before the others reach the hunt limit. Such a word is
  // popped once another lane holds the next record's word, or once it has
  // been held for HOLD_LIMIT cycles and leads a hunting lane by more than
  // HOLD_LEAD words, which the skew never allows. The cycle count covers lanes
  // that leave the aligned state with different fills.
  logic [3:0]      holding;
  logic [3:0]      newer_held;
  logic [3:0]      hold_ahead;
  logic [3:0][3:0] hold_cycles;
  logic [3:0]      stale;

  assign holding = has_word & head_alignment;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      newer_held[lane] = 1'b0;
      hold_ahead[lane] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        if (holding[other] && sequence_number[other] == sequence_number[lane] + 2'd1) begin
          newer_held[lane] = 1'b1;
        end
        if (!holding[other] && {1'b0, fill[lane]} > {1'b0, fill[other]} + {1'b0, HOLD_LEAD}) begin
          hold_ahead[lane] = 1'b1;
        end
      end
      stale[lane] = holding[lane] && (newer_held[lane] || (hold_ahead[lane] && hold_cycles[lane] == HOLD_LIMIT));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_cycles <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (aligned || flush || !holding[lane] || pop[lane]) begin
          hold_cycles[lane] <= '0;
        end else if (hold_cycles[lane] != HOLD_LIMIT) begin
          hold_cycles[lane] <= hold_cycles[lane] + 4'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hunt state
  // ---------------------------------------------------------------------------
  // An alignment word waits at the head for the other lanes. The hunt runs
  // with every lane up, because a lane that is down holds the flush.
  logic       hunt_heads;
  logic       hunt_start;
  logic       hunt_behind;
  logic [3:0] hunt_pop;

  assign hunt_heads  = all_ready && all_alignments;
  assign hunt_start  = hunt_heads && sequences_equal;
  assign hunt_behind = hunt_heads && !sequences_equal;
  assign hunt_pop    = has_word & (~head_alignment | stale);

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------
  // A lane that is down holds the flush, so that the lanes that stayed up
  // drop the words from before the reset, which one pop per cycle never
  // drains, and all four restart together. A held alignment word at the
  // limit also starts it, unless the record starts in the same cycle.
  //
  // The flush ends once all lanes are up and every fill reads 0, but not
  // before FLUSH_SETTLE cycles: a write side can write for three lane cycles
  // before it sees the request, and that word reaches the fill up to five
  // cycles later.
  logic       limit_reached;
  logic       flush_start;
  logic       flush_settled;
  logic       flush_end;
  logic [3:0] flush_cycles;

  assign limit_reached = !aligned && all_up && !hunt_start && ((head_alignment & at_hunt_limit) != '0);
  assign flush_start   = !flush && (!all_up || limit_reached);
  assign flush_settled = (flush_cycles == FLUSH_SETTLE);
  assign flush_end     = flush && flush_settled && all_up && all_empty;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flush        <= 1'b0;
      flush_cycles <= '0;
    end else if (flush_start) begin
      flush        <= 1'b1;
      flush_cycles <= '0;
    end else if (flush_end) begin
      flush        <= 1'b0;
    end else if (flush && !flush_settled) begin
      flush_cycles <= flush_cycles + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Aligned state
  // ---------------------------------------------------------------------------
  logic [3:0] idle_pop;
  logic       any_idle_pop;
  logic       group_pop;
  logic       next_record;
  logic       alignment_lost;
  logic       lane_lost;

  assign idle_pop       = head_ignored & has_word;
  assign any_idle_pop   = |idle_pop;
  assign group_pop      = all_ready && !any_idle_pop && all_samples;
  assign next_record    = all_ready && !any_idle_pop && all_alignments;
  assign alignment_lost = all_ready && !any_idle_pop && !all_samples && !all_alignments;
  assign lane_lost      = !all_up;

  // ---------------------------------------------------------------------------
  // Pops
  // ---------------------------------------------------------------------------
  logic take_record;
  logic take_group;

  always_comb begin
    pop         = '0;
    take_record = 1'b0;
    take_group  = 1'b0;
    if (!aligned) begin
      if (flush || flush_start) begin
        pop = lane_up & has_word;
      end else if (hunt_start) begin
        pop         = '1;
        take_record = 1'b1;
      end else if (hunt_behind) begin
        pop = sequence_behind;
      end else begin
        pop = hunt_pop;
      end
    end else if (!lane_lost) begin
      if (any_idle_pop) begin
        pop = idle_pop;
      end else if (group_pop) begin
        pop        = '1;
        take_group = 1'b1;
      end else if (next_record) begin
        pop         = '1;
        take_record = 1'b1;
      end else if (alignment_lost) begin
        // The record whose alignment word one lane lost cannot be delivered
        // whole: drop its alignment words, so the other lanes need not hold
        // them for a record while that lane catches up.
        pop = head_alignment;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // State and events
  // ---------------------------------------------------------------------------
  logic leave_aligned;

  assign leave_aligned = aligned && (lane_lost || alignment_lost);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      aligned      <= 1'b0;
      record_start <= 1'b0;
      record_abort <= 1'b0;
      group_valid  <= 1'b0;
      align_error  <= 1'b0;
      underflow    <= '0;
    end else begin
      if (take_record) begin
        aligned <= 1'b1;
      end else if (leave_aligned) begin
        aligned <= 1'b0;
      end
      record_start <= take_record;
      record_abort <= leave_aligned;
      group_valid  <= take_group;
      align_error  <= aligned && !lane_lost && alignment_lost;
      underflow    <= (underflow & ~underflow_clear) | ({4{aligned}} & lane_empty);
    end
  end

  // ---------------------------------------------------------------------------
  // Record header and samples
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (take_record) begin
      record_column <= head_word[0][9:0];
      record_line   <= {head_word[2][1:0], head_word[1][9:0]};
    end
  end

  always_ff @(posedge clock) begin
    if (take_group) begin
      for (int lane = 0; lane < 4; lane++) begin
        group_samples[lane] <= head_word[lane][11:0];
      end
    end
  end

endmodule
