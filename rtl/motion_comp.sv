// ---------------------------------------------------------------------------
// motion_comp.sv : range ambiguity resolution against scan neighbors
// ---------------------------------------------------------------------------
module motion_comp
  import waxwing_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  tagged_point_t         in_point,

  input  logic [3:0]            n_candidates,
  input  logic [19:0]           ambiguity_interval,
  input  logic [15:0]           tolerance,

  output logic [3:0]            line_write_enable,
  output logic [3:0][8:0]       line_write_address,
  output logic [3:0][31:0]      line_write_data,
  output logic [3:0]            line_read_enable,
  output logic [3:0][8:0]       line_read_address,
  input  logic [3:0][31:0]      line_read_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output resolved_point_t       out_point
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int         PREVIOUS_NEIGHBORS = 5;
  localparam int         CURRENT_NEIGHBORS  = 3;
  localparam int         NEIGHBORS          = PREVIOUS_NEIGHBORS + CURRENT_NEIGHBORS;
  localparam int         CANDIDATE_BITS     = RANGE_BITS + 1;
  localparam logic [3:0] FETCH_FIRST_CAPTURE = 4'd3;
  localparam logic [3:0] FETCH_DONE          = 4'd8;

  typedef logic [RANGE_BITS-1:0]     range_t;
  typedef logic [CANDIDATE_BITS-1:0] wide_range_t;

  // ---------------------------------------------------------------------------
  // Stage controls
  // ---------------------------------------------------------------------------
  logic fetch_valid;
  logic fetch_done;
  logic test_valid;
  logic load_test;
  logic accept;
  logic decision_commit;

  assign load_test = fetch_valid && fetch_done && !test_valid;
  assign in_ready  = !fetch_valid || load_test;
  assign accept    = in_valid && in_ready;

  // ---------------------------------------------------------------------------
  // Fetch stage: point and configuration
  // ---------------------------------------------------------------------------
  tagged_point_t  fetch_point;
  logic [2:0]     fetch_last_candidate;
  logic [19:0]    fetch_interval;
  logic [15:0]    fetch_tolerance;
  logic [3:0]     fetch_count;
  logic [2:0]     last_candidate;
  logic [11:0]    fetch_line;
  logic [9:0]     fetch_column;

  assign fetch_line   = fetch_point.fit.line;
  assign fetch_column = fetch_point.fit.column;
  assign fetch_done   = fetch_count == FETCH_DONE;

  always_comb begin
    if (n_candidates == 4'd0)
      last_candidate = 3'd0;
    else if (n_candidates > 4'd8)
      last_candidate = 3'd7;
    else
      last_candidate = 3'(n_candidates - 4'd1);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_valid          <= 1'b0;
      fetch_point          <= '0;
      fetch_last_candidate <= '0;
      fetch_interval       <= '0;
      fetch_tolerance      <= '0;
      fetch_count          <= '0;
    end else begin
      if (accept) begin
        fetch_valid          <= 1'b1;
        fetch_point          <= in_point;
        fetch_last_candidate <= last_candidate;
        fetch_interval       <= ambiguity_interval;
        fetch_tolerance      <= tolerance;
        fetch_count          <= '0;
      end else begin
        if (load_test)
          fetch_valid <= 1'b0;
        if (fetch_valid && !fetch_done)
          fetch_count <= fetch_count + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch stage: previous-line window reads
  // ---------------------------------------------------------------------------
  // Slot s holds column c - 2 + s of line l - 1. Slot s is issued at count s
  // and captured at count s + 3, together with its valid flag, so the issue
  // bits reach the capture through a 3-stage delay line.
  logic        issue_active;
  logic [2:0]  issue_slot;
  logic [10:0] issue_sum;
  logic [9:0]  issue_column;
  logic [1:0]  issue_bank;
  logic        issue_collides;
  logic        issue_read;
  logic        capture_active;
  logic [2:0]  capture_slot;
  logic [1:0]  capture_bank;
  logic        read_flag;

  logic                                         test_line_parity;
  logic [9:0]                                   test_column;
  logic [2:0]                                   issued_delay;
  logic [2:0]                                   high_delay;
  logic [PREVIOUS_NEIGHBORS-1:0]                window_found;
  logic [PREVIOUS_NEIGHBORS-1:0][RANGE_BITS-1:0] window_range;

  assign issue_active   = fetch_valid && fetch_count < 4'(PREVIOUS_NEIGHBORS);
  assign issue_slot     = fetch_count[2:0];
  assign issue_sum      = {1'b0, fetch_column} + {8'd0, issue_slot} - 11'd2;
  assign issue_column   = issue_sum[9:0];
  assign issue_bank     = {~fetch_line[0], issue_column[9]};

  // The write of a decision committed now is on the pins in the cycle of this
  // read. Skip the read, because the decision reaches the window by forwarding.
  assign issue_collides = decision_commit
                          && test_line_parity != fetch_line[0]
                          && test_column == issue_column;
  assign issue_read     = !issue_sum[10] && !issue_collides;

  assign capture_active = fetch_valid
                          && fetch_count >= FETCH_FIRST_CAPTURE
                          && fetch_count < FETCH_DONE;
  assign capture_slot   = 3'(fetch_count - FETCH_FIRST_CAPTURE);
  assign capture_bank   = {~fetch_line[0], high_delay[2]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_read_enable  <= '0;
      line_read_address <= '0;
      issued_delay      <= '0;
      high_delay        <= '0;
      window_found      <= '0;
      window_range      <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        line_read_enable[bank] <= issue_active && issue_read && issue_bank == 2'(bank);
        if (issue_active && issue_read && issue_bank == 2'(bank))
          line_read_address[bank] <= issue_column[8:0];
      end

      issued_delay <= {issued_delay[1:0], issue_read};
      high_delay   <= {high_delay[1:0], issue_column[9]};

      if (capture_active) begin
        window_found[capture_slot] <= issued_delay[2] && read_flag;
        window_range[capture_slot] <= line_read_data[capture_bank][RANGE_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line tracking
  // ---------------------------------------------------------------------------
  logic [11:0] current_line;
  logic        same_line;
  logic        next_line;
  logic        previous_allowed;
  logic [1:0]  flag_clear;

  assign same_line        = fetch_line == current_line;
  assign next_line        = fetch_line == current_line + 12'd1;
  assign previous_allowed = same_line || next_line;

  always_comb begin
    for (int parity = 0; parity < 2; parity++)
      flag_clear[parity] = load_test && !same_line
                           && (!next_line || fetch_line[0] == 1'(parity));
  end

  motion_line_flags u_line_flags (
    .clock       (clock),
    .reset_n     (reset_n),
    .clear       (flag_clear),
    .set_request (decision_commit),
    .set_parity  (test_line_parity),
    .set_column  (test_column),
    .read_parity (~fetch_line[0]),
    .read_column (issue_column),
    .read_flag   (read_flag)
  );

  // ---------------------------------------------------------------------------
  // Current-line registers, newest first
  // ---------------------------------------------------------------------------
  logic [CURRENT_NEIGHBORS-1:0]                recent_current;
  logic [CURRENT_NEIGHBORS-1:0][9:0]           recent_column;
  logic [CURRENT_NEIGHBORS-1:0][RANGE_BITS-1:0] recent_range;

  // ---------------------------------------------------------------------------
  // Neighbor bounds
  // ---------------------------------------------------------------------------
  // The bounds n - TOLERANCE (held at 0) and n + TOLERANCE are formed once per
  // point, so that each candidate test is two compares per neighbor.
  function automatic range_t lower_bound(input range_t value, input logic [15:0] margin);
    logic [RANGE_BITS:0] difference;
    difference = {1'b0, value} - {9'd0, margin};
    return difference[RANGE_BITS] ? '0 : difference[RANGE_BITS-1:0];
  endfunction

  function automatic wide_range_t upper_bound(input range_t value, input logic [15:0] margin);
    return {1'b0, value} + {9'd0, margin};
  endfunction

  range_t      [CURRENT_NEIGHBORS-1:0]  recent_lower;
  wide_range_t [CURRENT_NEIGHBORS-1:0]  recent_upper;
  range_t      [PREVIOUS_NEIGHBORS-1:0] window_lower;
  wide_range_t [PREVIOUS_NEIGHBORS-1:0] window_upper;
  logic        [CURRENT_NEIGHBORS-1:0]  recent_near;
  logic        [10:0]                   recent_offset [CURRENT_NEIGHBORS];
  logic        [PREVIOUS_NEIGHBORS-1:0] forward_hit;

  logic        [NEIGHBORS-1:0] neighbor_valid;
  range_t      [NEIGHBORS-1:0] neighbor_lower;
  wide_range_t [NEIGHBORS-1:0] neighbor_upper;

  always_comb begin
    for (int index = 0; index < CURRENT_NEIGHBORS; index++) begin
      recent_lower[index]  = lower_bound(recent_range[index], fetch_tolerance);
      recent_upper[index]  = upper_bound(recent_range[index], fetch_tolerance);
      recent_offset[index] = {1'b0, recent_column[index]} - {1'b0, fetch_column};
      recent_near[index]   = $signed(recent_offset[index]) >= -11'sd3
                             && $signed(recent_offset[index]) <= 11'sd3;
    end

    // A new line's window takes the newest decision of the line before, whose
    // write may still be behind the window reads. Older decisions are already
    // readable, because a point enters the fetch stage only as the point ahead
    // of it leaves for the test stage.
    for (int slot = 0; slot < PREVIOUS_NEIGHBORS; slot++) begin
      window_lower[slot] = lower_bound(window_range[slot], fetch_tolerance);
      window_upper[slot] = upper_bound(window_range[slot], fetch_tolerance);
      forward_hit[slot]  = next_line && recent_current[0]
                           && recent_offset[0] == 11'(slot - 2);
      neighbor_valid[slot] = previous_allowed && (forward_hit[slot] || window_found[slot]);
      neighbor_lower[slot] = forward_hit[slot] ? recent_lower[0] : window_lower[slot];
      neighbor_upper[slot] = forward_hit[slot] ? recent_upper[0] : window_upper[slot];
    end

    for (int index = 0; index < CURRENT_NEIGHBORS; index++) begin
      neighbor_valid[PREVIOUS_NEIGHBORS + index] = same_line && recent_current[index]
                                                   && recent_near[index];
      neighbor_lower[PREVIOUS_NEIGHBORS + index] = recent_lower[index];
      neighbor_upper[PREVIOUS_NEIGHBORS + index] = recent_upper[index];
    end
  end

  // ---------------------------------------------------------------------------
  // Test stage
  // ---------------------------------------------------------------------------
  tagged_point_t               test_point;
  logic [2:0]                  test_last_candidate;
  logic [19:0]                 test_interval;
  logic                        testing;
  logic [2:0]                  candidate_index;
  wide_range_t                 candidate_range;
  logic        [NEIGHBORS-1:0] bound_valid;
  range_t      [NEIGHBORS-1:0] bound_lower;
  wide_range_t [NEIGHBORS-1:0] bound_upper;
  logic        [NEIGHBORS-1:0] candidate_votes;

  assign test_line_parity = test_point.fit.line[0];
  assign test_column      = test_point.fit.column;

  always_comb begin
    for (int index = 0; index < NEIGHBORS; index++)
      candidate_votes[index] = bound_valid[index]
                               && candidate_range >= {1'b0, bound_lower[index]}
                               && candidate_range <= bound_upper[index];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      test_valid          <= 1'b0;
      test_point          <= '0;
      test_last_candidate <= '0;
      test_interval       <= '0;
      testing             <= 1'b0;
      candidate_index     <= '0;
      candidate_range     <= '0;
      bound_valid         <= '0;
      bound_lower         <= '0;
      bound_upper         <= '0;
    end else begin
      if (load_test) begin
        test_valid          <= 1'b1;
        test_point          <= fetch_point;
        test_last_candidate <= fetch_last_candidate;
        test_interval       <= fetch_interval;
        testing             <= 1'b1;
        candidate_index     <= '0;
        candidate_range     <= {1'b0, fetch_point.fit.range};
        bound_valid         <= neighbor_valid;
        bound_lower         <= neighbor_lower;
        bound_upper         <= neighbor_upper;
      end else begin
        if (decision_commit)
          test_valid <= 1'b0;
        if (testing) begin
          candidate_index <= candidate_index + 3'd1;
          candidate_range <= candidate_range + {5'd0, test_interval};
          if (candidate_index == test_last_candidate)
            testing <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Score and best candidate, one cycle behind the test
  // ---------------------------------------------------------------------------
  logic                 vote_valid;
  logic                 vote_first;
  logic                 vote_last;
  logic [2:0]           vote_index;
  wide_range_t          vote_range;
  logic [NEIGHBORS-1:0] votes;
  logic [3:0]           vote_score;
  logic                 vote_better;
  logic [3:0]           best_score;
  logic [2:0]           best_index;
  wide_range_t          best_range;
  logic [2:0]           decision_index;
  wide_range_t          decision_wide;
  range_t               decision_range;

  always_comb begin
    vote_score = '0;
    for (int index = 0; index < NEIGHBORS; index++)
      vote_score = vote_score + {3'd0, votes[index]};
  end

  assign vote_better     = vote_first || vote_score > best_score;
  assign decision_index  = vote_better ? vote_index : best_index;
  assign decision_wide   = vote_better ? vote_range : best_range;
  assign decision_range  = decision_wide[RANGE_BITS] ? '1 : decision_wide[RANGE_BITS-1:0];
  assign decision_commit = vote_valid && vote_last && (!out_valid || out_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      vote_valid <= 1'b0;
      vote_first <= 1'b0;
      vote_last  <= 1'b0;
      vote_index <= '0;
      vote_range <= '0;
      votes      <= '0;
      best_score <= '0;
      best_index <= '0;
      best_range <= '0;
    end else begin
      if (testing) begin
        vote_valid <= 1'b1;
        vote_first <= candidate_index == 3'd0;
        vote_last  <= candidate_index == test_last_candidate;
        vote_index <= candidate_index;
        vote_range <= candidate_range;
        votes      <= candidate_votes;
      end else if (decision_commit) begin
        vote_valid <= 1'b0;
      end

      if (vote_valid && vote_better) begin
        best_score <= vote_score;
        best_index <= vote_index;
        best_range <= vote_range;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision: output, current-line registers, line-buffer write
  // ---------------------------------------------------------------------------
  logic [1:0]  write_bank;
  logic [31:0] write_word;

  assign write_bank = {test_line_parity, test_column[9]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid          <= 1'b0;
      out_point          <= '0;
      current_line       <= '0;
      recent_current     <= '0;
      recent_column      <= '0;
      recent_range       <= '0;
      line_write_enable  <= '0;
      line_write_address <= '0;
      write_word         <= '0;
    end else begin
      if (decision_commit) begin
        out_valid <= 1'b1;
        out_point <= {test_point, decision_range, decision_index};
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end

      if (load_test && !same_line) begin
        current_line   <= fetch_line;
        recent_current <= '0;
      end else if (decision_commit) begin
        recent_current <= {recent_current[CURRENT_NEIGHBORS-2:0], 1'b1};
        recent_column  <= {recent_column[CURRENT_NEIGHBORS-2:0], test_column};
        recent_range   <= {recent_range[CURRENT_NEIGHBORS-2:0], decision_range};
      end

      for (int bank = 0; bank < 4; bank++) begin
        line_write_enable[bank] <= decision_commit && write_bank == 2'(bank);
        if (decision_commit && write_bank == 2'(bank))
          line_write_address[bank] <= test_column[8:0];
      end
      if (decision_commit)
        write_word <= {test_point.fit.intensity[INTENSITY_BITS-1:4], decision_range};
    end
  end

  assign line_write_data = {4{write_word}};

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A point that waits with its window read starts its first candidate test
  // within 3 cycles of the commit of the decision ahead of it.
  logic waiting_commit;
  logic first_test;

  assign waiting_commit = decision_commit && fetch_valid && fetch_done;
  assign first_test     = testing && candidate_index == 3'd0;

  always @(posedge clock) begin
    recurrence_closes : assert (!reset_n || $isunknown({waiting_commit, first_test})
                                || !$past(waiting_commit, 3)
                                || first_test || $past(first_test) || $past(first_test, 2));
    for (int bank = 0; bank < 4; bank++)
      read_write_apart : assert (!reset_n
                                 || $isunknown({line_read_enable[bank], line_write_enable[bank]})
                                 || !(line_read_enable[bank] && line_write_enable[bank]
                                      && line_read_address[bank] == line_write_address[bank]));
  end

endmodule
