// ---------------------------------------------------------------------------
// angle_history.sv : encoder ring of one axis and shot-time search
// ---------------------------------------------------------------------------
module angle_history (
  input  logic        clock,
  input  logic        reset_n,

  // Ring write and read ports
  input  logic        sample_valid,
  output logic        angle_write_enable,
  output logic [7:0]  angle_write_address,
  output logic        time_write_enable,
  output logic [7:0]  time_write_address,
  output logic        angle_read_enable,
  output logic [7:0]  angle_read_address,
  input  logic [31:0] angle_read_data,
  output logic        time_read_enable,
  output logic [7:0]  time_read_address,
  input  logic [31:0] time_read_data,

  // Point under search
  input  logic        start,
  input  logic        recent,
  input  logic [15:0] mark,
  input  logic        retire,
  input  logic [31:0] shot_time,
  input  logic [15:0] age_limit,
  input  logic        expired,
  output logic        decided,
  output logic [1:0]  status,
  output logic [31:0] base_angle,
  output logic [31:0] angle_step,
  output logic [31:0] numerator,
  output logic [31:0] denominator
);

  import waxwing_pkg::*;

  typedef enum logic [2:0] {
    CASE_EMPTY,
    CASE_OLDEST,
    CASE_BETWEEN,
    CASE_BEYOND,
    CASE_SINGLE
  } angle_case_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // The cursor is the oldest retained sample not yet found at or before the
  // shot times seen so far. behind counts the retained samples before it,
  // unread those from it to the newest written one. cursor_index counts
  // samples since reset, in step with the detector's marks.
  logic        full;
  logic [15:0] cursor_index;
  logic [7:0]  cursor;
  logic [8:0]  behind;
  logic [8:0]  unread;
  logic        searching;
  logic        pending;
  logic        arriving;
  logic        jumped;
  logic        settling;
  angle_case_t found_case;

  logic [31:0] next_time;
  logic [31:0] next_angle;
  logic [31:0] near_time;
  logic [31:0] near_angle;
  logic [31:0] far_time;
  logic [31:0] far_angle;

  // ---------------------------------------------------------------------------
  // Sample at the cursor
  // ---------------------------------------------------------------------------
  logic [31:0] lag;
  logic        newer;
  logic        counts;
  logic        advance;
  logic        found;
  logic        waited;
  logic        conclude;

  assign lag      = time_read_data - shot_time;
  assign newer    = !lag[31] && (lag != 32'd0);
  assign counts   = (lag[31:16] == 16'd0) && (lag[15:0] < age_limit);
  assign advance  = arriving && !newer;
  assign found    = arriving && newer;
  assign waited   = searching && (unread == 9'd0) && expired;
  assign conclude = found || waited;

  // ---------------------------------------------------------------------------
  // Jump at search start
  // ---------------------------------------------------------------------------
  // The samples before the mark are stamped at or before the shot, so the
  // walk may start at p - 1 (index mark - 2) and still load far, near and
  // next as if it had stepped there. The indices wrap at 2^16, so the jump is
  // made only for a recent shot, and never past the next sample to be written.
  logic [15:0] target;
  logic [15:0] distance;
  logic        jump;
  logic [8:0]  jump_size;

  assign cursor    = cursor_index[7:0];
  assign target    = mark - 16'd2;
  assign distance  = target - cursor_index;
  assign jump      = start && recent && !distance[15] && (distance != 16'd0)
                  && (distance[15:9] == 7'd0) && (distance[8:0] <= unread);
  assign jump_size = jump ? distance[8:0] : 9'd0;

  // ---------------------------------------------------------------------------
  // Ring occupancy
  // ---------------------------------------------------------------------------
  // A write to a full ring drops the oldest sample. When that sample is the
  // cursor itself, the cursor slips forward and only the read of the dropped
  // sample is cancelled, so the walk keeps pace with an encoder that writes
  // in every cycle. A datum arriving in the slip cycle is the oldest sample
  // and is never cancelled, because it either advances or ends the walk. A
  // jump leaves the dropped sample behind the new cursor, so nothing slips.
  logic        drop;
  logic        slip;
  logic        skip;
  logic [15:0] cursor_next;
  logic [7:0]  write_address_next;

  assign drop               = angle_write_enable && full;
  assign slip               = drop && (behind == 9'd0) && !advance && !jump;
  assign skip               = drop && (behind == 9'd0) && !arriving && !pending && !jump;
  assign cursor_next        = cursor_index + 16'(jump_size) + 16'(advance) + 16'(slip);
  assign write_address_next = angle_write_address + 8'(angle_write_enable);

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------
  // Reads run ahead of the cursor, one per cycle, over written samples only.
  // A read is held back in a cycle in which its address is written. The next
  // read address skips the dropped sample when no read of it is outstanding.
  logic [1:0] in_flight;
  logic [8:0] unread_left;
  logic       more;
  logic [7:0] read_address_next;
  logic       clash;
  logic       walking;
  logic       issue;

  assign in_flight         = 2'(angle_read_enable) + 2'(pending) + 2'(arriving);
  assign unread_left       = unread - jump_size;
  assign more              = {7'd0, in_flight} < unread_left;
  assign read_address_next = angle_read_address + 8'(jump_size) + 8'(angle_read_enable) + 8'(skip);
  assign clash             = sample_valid && (read_address_next == write_address_next);
  assign walking           = start || (searching && !conclude);
  assign issue             = walking && more && !found && !clash;

  // ---------------------------------------------------------------------------
  // Write and read ports
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      angle_write_enable  <= 1'b0;
      time_write_enable   <= 1'b0;
      angle_write_address <= '0;
      time_write_address  <= '0;
      angle_read_enable   <= 1'b0;
      time_read_enable    <= 1'b0;
      angle_read_address  <= '0;
      time_read_address   <= '0;
    end else begin
      angle_write_enable  <= sample_valid;
      time_write_enable   <= sample_valid;
      angle_write_address <= write_address_next;
      time_write_address  <= write_address_next;
      angle_read_enable   <= issue;
      time_read_enable    <= issue;
      angle_read_address  <= found ? cursor_next[7:0] : read_address_next;
      time_read_address   <= found ? cursor_next[7:0] : read_address_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and walk
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      full         <= 1'b0;
      cursor_index <= '0;
      behind       <= '0;
      unread       <= '0;
      searching    <= 1'b0;
      pending      <= 1'b0;
      arriving     <= 1'b0;
      jumped       <= 1'b0;
    end else begin
      full         <= full || (angle_write_enable && (angle_write_address == 8'hFF));
      cursor_index <= cursor_next;
      behind       <= behind + jump_size + 9'(advance) - 9'(drop && !slip);
      unread       <= unread_left - 9'(advance) + 9'(angle_write_enable && !slip);
      searching    <= walking;
      pending      <= angle_read_enable && !found;
      arriving     <= pending && !found && !slip;
      jumped       <= jump || (jumped && !arriving && !conclude);
    end
  end

  // Reads in flight are of consecutive samples from the cursor, so a datum
  // always belongs to the cursor. A search starts with no read in flight,
  // which the jump relies on, and the first datum after a jump is at or
  // before the shot. The checks wait for a known state, since a bench may run
  // the block before its first reset.
  always @(posedge clock) begin
    read_order : assert (!reset_n || $isunknown({angle_read_address, cursor, pending, arriving})
                         || angle_read_address == cursor + 8'(pending) + 8'(arriving));
    start_quiet : assert (!reset_n || !start || $isunknown(in_flight) || in_flight == 2'd0);
    jump_order : assert (!reset_n || $isunknown({jumped, arriving, newer}) || !(jumped && arriving && newer));
  end

  // ---------------------------------------------------------------------------
  // Sample windows
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_time  <= '0;
      next_angle <= '0;
      near_time  <= '0;
      near_angle <= '0;
      far_time   <= '0;
      far_angle  <= '0;
    end else begin
      if (advance) begin
        far_time   <= near_time;
        far_angle  <= near_angle;
        near_time  <= time_read_data;
        near_angle <= angle_read_data;
      end
      if (found) begin
        next_time  <= time_read_data;
        next_angle <= angle_read_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  // A newer sample that does not count is taken as never received, so a shot
  // with no retained sample at or before it and no counting newer one is
  // stale at angle 0. The divider operands are registered in the cycle after
  // the decision, so the point is offered one cycle later.
  logic [31:0] numerator_next;
  logic [31:0] denominator_next;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settling    <= 1'b0;
      decided     <= 1'b0;
      found_case  <= CASE_EMPTY;
      numerator   <= '0;
      denominator <= '0;
    end else begin
      settling <= conclude;
      decided  <= settling || (decided && !retire);
      if (settling) begin
        numerator   <= numerator_next;
        denominator <= denominator_next;
      end
      if (conclude) begin
        if (behind == 9'd0)
          found_case <= (found && counts) ? CASE_OLDEST : CASE_EMPTY;
        else if (found && counts)
          found_case <= CASE_BETWEEN;
        else if (behind == 9'd1)
          found_case <= CASE_SINGLE;
        else
          found_case <= CASE_BEYOND;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  logic        between;
  logic        beyond;
  logic [31:0] angle_late;
  logic [31:0] angle_early;
  logic [31:0] time_late;
  logic [31:0] time_early;

  assign between     = found_case == CASE_BETWEEN;
  assign beyond      = found_case == CASE_BEYOND;
  assign angle_late  = between ? next_angle : near_angle;
  assign angle_early = between ? near_angle : far_angle;
  assign time_late   = between ? next_time  : near_time;
  assign time_early  = between ? near_time  : far_time;

  assign angle_step       = (between || beyond) ? angle_late - angle_early : 32'd0;
  assign numerator_next   = shot_time - near_time;
  assign denominator_next = time_late - time_early;

  always_comb begin
    case (found_case)
      CASE_EMPTY:  base_angle = 32'd0;
      CASE_OLDEST: base_angle = next_angle;
      default:     base_angle = near_angle;
    endcase
  end

  always_comb begin
    case (found_case)
      CASE_EMPTY,
      CASE_OLDEST:  status = ANGLE_STALE;
      CASE_BETWEEN: status = ANGLE_INTERPOLATED;
      default:      status = ANGLE_EXTRAPOLATED;
    endcase
  end

endmodule
