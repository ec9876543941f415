// ---------------------------------------------------------------------------
// echo_detect.sv : trigger detection, window cut and bank dispatch
// ---------------------------------------------------------------------------
module echo_detect
  import waxwing_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                         clock,
  input  logic                         reset_n,
  input  logic                         scan_en,

  input  logic                         record_start,
  input  logic [9:0]                   record_column,
  input  logic [11:0]                  record_line,
  input  logic                         record_abort,
  input  logic                         group_valid,
  input  logic [3:0][11:0]             group_samples,
  input  logic [31:0]                  time_now,
  input  history_mark_t                sample_count,

  input  logic                         run,
  input  logic [11:0]                  baseline,
  input  logic [11:0]                  threshold,

  output logic [NUM_ENGINES-1:0]       bank_write_enable,
  output logic [NUM_ENGINES-1:0][8:0]  bank_write_address,
  output logic [NUM_ENGINES-1:0][31:0] bank_write_data,
  output logic [NUM_ENGINES-1:0]       window_written,
  input  logic [NUM_ENGINES-1:0]       slot_released,

  output logic                         echo_opened,
  output logic                         echo_dropped,
  output logic [1:0]                   echo_merged
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // A bank takes a window while at most one stored group of its earlier
  // windows is unwritten, which holds at one window per 32 cycles. That group
  // is written within 4 cycles, before the new window's sixth group can
  // arrive, so 8 groups of storage suffice: two heads and a 6-entry tail.
  // A window cut by its record's end is closed by an end flag in place of
  // its missing groups, which the engine reads as BASELINE. Writing those
  // groups would take up to 24 cycles ahead of the next window, and the
  // port's idle cycles before the record end cannot be spent on them.
  localparam int ENGINE_BITS    = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;
  localparam int HEAD_GROUPS    = 2;
  localparam int TAIL_GROUPS    = WINDOW_GROUPS - HEAD_GROUPS;
  localparam int TAIL_BITS      = $clog2(TAIL_GROUPS);
  localparam int ROOM_LIMIT     = 1;
  localparam int MERGE_AGE      = 6;

  typedef logic [LANES-1:0][SAMPLE_BITS-1:0] group_t;

  // ---------------------------------------------------------------------------
  // Record configuration, taken at record start
  // ---------------------------------------------------------------------------
  // The configuration comes from across the die, so it is registered as it
  // stands and the level is added here, after the record registers.
  logic                   record_run;
  logic [12:0]            record_level;
  logic [11:0]            record_baseline;
  logic [11:0]            record_threshold;
  logic [31:0]            record_time;
  logic [11:0]            record_line_held;
  logic [9:0]             record_column_held;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_run         <= 1'b0;
      record_baseline    <= '0;
      record_threshold   <= '0;
      record_time        <= '0;
      record_line_held   <= '0;
      record_column_held <= '0;
    end else if (record_start) begin
      record_run         <= run;
      record_baseline    <= baseline;
      record_threshold   <= threshold;
      record_time        <= time_now;
      record_line_held   <= record_line;
      record_column_held <= record_column;
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold compare
  // ---------------------------------------------------------------------------
  logic [3:0]             above_in;

  assign record_level = {1'b0, record_baseline} + {1'b0, record_threshold};

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      above_in[k] = {1'b0, group_samples[k]} > record_level;
    end
  end

  logic                   group_held_valid;
  group_t                 group_held;
  logic [3:0]             above_held;
  logic                   start_held;
  logic                   abort_held;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_held_valid <= 1'b0;
      above_held       <= '0;
      start_held       <= 1'b0;
      abort_held       <= 1'b0;
    end else begin
      group_held_valid <= group_valid;
      above_held       <= above_in;
      start_held       <= record_start;
      abort_held       <= record_abort;
    end
  end

  always_ff @(posedge clock) begin
    if (group_valid) begin
      group_held <= group_samples;
    end
  end

  // The sample count one cycle after record start holds exactly the samples
  // stamped at or before record_time. No group is taken in that cycle,
  // because a group never comes with the record start, so every window of
  // the record gets this mark.
  history_mark_t          record_mark;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      record_mark <= '0;
    end else if (start_held) begin
      record_mark <= sample_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Record state
  // ---------------------------------------------------------------------------
  logic                   in_record;
  logic [11:0]            group_index;
  logic                   previous_above;
  logic                   window_exists;
  logic [2:0]             window_age;
  logic                   recent_accepted;
  logic [ENGINE_BITS-1:0] recent_engine;
  logic [ENGINE_BITS-1:0] turn;
  group_t                 history_old;
  group_t                 history_new;

  logic                   group_taken;
  logic                   record_end;

  assign group_taken = group_held_valid & in_record;
  assign record_end  = start_held | abort_held;

  always @(posedge clock) begin
    mark_order : assert (!reset_n || $isunknown({start_held, group_taken}) || !(start_held && group_taken));
  end

  // ---------------------------------------------------------------------------
  // Triggers and merge rule
  // ---------------------------------------------------------------------------
  logic [3:0]             above_before;
  logic [3:0]             trigger;
  logic [3:0]             merge_fit;
  logic [3:0]             opening;
  logic                   open;
  logic                   merged_old;
  logic                   merged_new;
  logic                   two_triggers;
  logic [1:0]             merge_count;
  logic [1:0]             history_count;
  logic [11:0]            open_start;

  assign above_before = {above_held[2:0], previous_above};
  assign trigger      = above_held & ~above_before & {LANES{group_taken & record_run}};

  // Offset o = 4 * age + k, merged while o <= 24
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      merge_fit[k] = window_exists
                   & ((window_age < 3'(MERGE_AGE)) | ((window_age == 3'(MERGE_AGE)) & (k == 0)));
    end
  end

  assign opening      = trigger & ~merge_fit;
  assign open         = |opening;
  assign merged_old   = |(trigger & merge_fit);
  assign two_triggers = (trigger[0] & trigger[2]) | (trigger[0] & trigger[3]) | (trigger[1] & trigger[3]);
  assign merged_new   = two_triggers & (opening == trigger);

  always_comb begin
    if (two_triggers) begin
      merge_count = open ? 2'd1 : 2'd2;
    end else begin
      merge_count = {1'b0, merged_old};
    end
  end

  always_comb begin
    if (group_index >= 12'd2) begin
      history_count = 2'd2;
      open_start    = group_index - 12'd2;
    end else begin
      history_count = group_index[1:0];
      open_start    = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0] bank_ready;
  logic                   accept;
  logic                   drop;

  assign accept = open & bank_ready[turn];
  assign drop   = open & ~bank_ready[turn];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_record       <= 1'b0;
      group_index     <= '0;
      previous_above  <= 1'b0;
      window_exists   <= 1'b0;
      window_age      <= '0;
      recent_accepted <= 1'b0;
      recent_engine   <= '0;
      turn            <= '0;
    end else begin
      if (group_taken) begin
        group_index    <= group_index + 12'd1;
        previous_above <= above_held[3];
        if (open) begin
          window_exists   <= 1'b1;
          window_age      <= {1'b0, history_count} + 3'd1;
          recent_accepted <= accept;
          recent_engine   <= turn;
        end else if (window_age != 3'd7) begin
          window_age <= window_age + 3'd1;
        end
      end

      if (accept) begin
        turn <= (turn == ENGINE_BITS'(NUM_ENGINES - 1)) ? '0 : turn + 1'b1;
      end

      if (record_end) begin
        in_record      <= start_held;
        group_index    <= '0;
        previous_above <= 1'b0;
        window_exists  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (group_taken) begin
      history_old <= history_new;
      history_new <= group_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Event pulses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      echo_opened  <= 1'b0;
      echo_dropped <= 1'b0;
      echo_merged  <= '0;
    end else begin
      echo_opened  <= open;
      echo_dropped <= drop;
      echo_merged  <= merge_count;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank queues and write ports
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_bank

    // Window entries: the one being written and the next one
    logic [1:0]             entry_valid;
    logic [1:0][3:0]        entry_groups;
    logic [1:0]             entry_done;
    logic [1:0]             entry_merged;
    logic [1:0][11:0]       entry_baseline;
    history_mark_t [1:0]    entry_mark;
    logic                   fill_entry;
    logic                   drain_entry;

    logic [31:0]            info_time;
    logic [11:0]            info_line;
    logic [9:0]             info_column;
    logic [11:0]            info_start;

    group_t [HEAD_GROUPS-1:0] head;
    group_t [TAIL_GROUPS-1:0] tail;
    logic [TAIL_BITS-1:0]   tail_write;
    logic [TAIL_BITS-1:0]   tail_read;

    logic [3:0]             stored;
    logic [4:0]             slots_used;
    logic [3:0]             slot;
    logic [4:0]             word;

    logic                   filling;
    logic                   room;
    logic                   accept_here;
    logic                   capture;
    logic                   merge_here;
    logic [3:0]             captured;

    // Capture side
    assign filling     = entry_valid[fill_entry] & ~entry_done[fill_entry];
    assign bank_ready[e] = (slots_used != 5'(BANK_SLOTS))
                         & ~filling
                         & ~entry_valid[~fill_entry]
                         & room;
    assign accept_here = accept & (turn == ENGINE_BITS'(e));
    assign capture     = group_taken & filling;
    assign merge_here  = group_taken & merged_old & recent_accepted & (recent_engine == ENGINE_BITS'(e));
    assign captured    = entry_groups[fill_entry];

    // Drain side
    logic [2:0]             drain_group;
    logic [1:0]             drain_lane;
    logic                   present;
    logic                   next_absent;
    logic                   closing;
    logic                   ending;
    logic                   emit;
    logic                   group_done;
    logic                   window_done;
    group_t                 source;
    logic [11:0]            sample;
    logic [19:0]            info;

    assign drain_group = word[4:2];
    assign drain_lane  = word[1:0];
    assign present     = {1'b0, drain_group} < entry_groups[drain_entry];
    assign emit        = entry_valid[drain_entry] & (present | entry_done[drain_entry]);
    assign group_done  = emit & (drain_lane == 2'd3);
    assign window_done = emit & ((word == 5'd31) | closing | ending);

    // The first two groups are always written, since they carry the BASELINE
    // and the marks. A cut window's last written word carries the end flag
    // when the record has ended by then. Otherwise the port is idle until
    // the end, and a separate end word takes the first missing group's
    // lane 0, so no window waits more than 4 cycles for its first write.
    assign next_absent = ({1'b0, drain_group} + 4'd1) >= entry_groups[drain_entry];
    assign closing     = entry_done[drain_entry] & next_absent & (drain_lane == 2'd3)
                       & (drain_group >= 3'd1) & (drain_group != 3'd7);
    assign ending      = entry_done[drain_entry] & ~present & (drain_group >= 3'd2);

    // The one unwritten group that may stay must lie in the tail, since the
    // new window's first two groups overwrite the heads at once.
    assign room = (stored == 4'd0)
                | ((stored <= 4'(ROOM_LIMIT)) & (drain_group >= 3'd2));

    always_comb begin
      case (drain_group)
        3'd0:    source = head[0];
        3'd1:    source = head[1];
        default: source = tail[tail_read];
      endcase
      sample = present ? source[drain_lane] : entry_baseline[drain_entry];
    end

    always_comb begin
      case (word)
        5'd0:    info = info_time[19:0];
        5'd1:    info = {info_time[31:20], info_line[7:0]};
        5'd2:    info = {info_line[11:8], info_column, 6'd0};
        5'd3:    info = {info_start, 8'd0};
        5'd4:    info = {entry_baseline[drain_entry], 8'd0};
        5'd5:    info = {entry_mark[drain_entry].horizontal, 4'd0};
        5'd6:    info = {entry_mark[drain_entry].vertical, 4'd0};
        5'd31:   info = {entry_merged[drain_entry], 19'd0};
        default: info = '0;
      endcase
      if (closing | ending) begin
        info = {1'b1, entry_merged[drain_entry], 18'd0};
      end
    end

    // Window entries
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        entry_valid  <= '0;
        entry_groups <= '0;
        entry_done   <= '0;
        entry_merged <= '0;
        fill_entry   <= 1'b1;
        drain_entry  <= 1'b0;
      end else begin
        if (accept_here) begin
          fill_entry                 <= ~fill_entry;
          entry_valid[~fill_entry]   <= 1'b1;
          entry_groups[~fill_entry]  <= {2'd0, history_count} + 4'd1;
          entry_done[~fill_entry]    <= record_end;
          entry_merged[~fill_entry]  <= merged_new;
        end

        if (capture) begin
          entry_groups[fill_entry] <= captured + 4'd1;
          if (captured == 4'(WINDOW_GROUPS - 1)) begin
            entry_done[fill_entry] <= 1'b1;
          end
        end

        if (merge_here) begin
          entry_merged[fill_entry] <= 1'b1;
        end

        if (record_end & filling) begin
          entry_done[fill_entry] <= 1'b1;
        end

        if (window_done) begin
          entry_valid[drain_entry] <= 1'b0;
          drain_entry              <= ~drain_entry;
        end
      end
    end

    // The baseline and the marks are kept per entry, because a window cut
    // short by its record's end may still be drained through words 4 to 7
    // when the next window is taken. They and the window's information
    // load only when a window is taken, on gated clocks.
    logic info_clock;

    clock_gate u_info_clock_gate (
      .clock       (clock),
      .enable      (accept_here),
      .test_enable (scan_en),
      .gated_clock (info_clock)
    );

    always_ff @(posedge info_clock) begin
      info_time   <= record_time;
      info_line   <= record_line_held;
      info_column <= record_column_held;
      info_start  <= open_start;
    end

    for (genvar n = 0; n < 2; n++) begin : g_entry
      logic          entry_clock;
      logic [11:0]   baseline_held;
      history_mark_t mark_held;

      clock_gate u_entry_clock_gate (
        .clock       (clock),
        .enable      (accept_here && fill_entry == 1'(1 - n)),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        baseline_held <= record_baseline;
        mark_held     <= record_mark;
      end

      assign entry_baseline[n] = baseline_held;
      assign entry_mark[n]     = mark_held;
    end

    // Group storage
    // Each group register loads only when a group is stored into it, so its
    // clock is gated by exactly that and it needs no enable.
    logic                   tail_push;
    logic [HEAD_GROUPS-1:0] head_load;
    logic [TAIL_GROUPS-1:0] tail_load;
    group_t                 head_next [HEAD_GROUPS];

    assign tail_push    = (accept_here & (history_count == 2'd2))
                        | (capture & (captured >= 4'd2));
    assign head_load[0] = accept_here;
    assign head_load[1] = (accept_here & (history_count != 2'd0)) | (capture & (captured == 4'd1));

    always_comb begin
      case (history_count)
        2'd0:    head_next[0] = group_held;
        2'd1:    head_next[0] = history_new;
        default: head_next[0] = history_old;
      endcase
      head_next[1] = (accept_here & (history_count == 2'd2)) ? history_new : group_held;
    end

    for (genvar g = 0; g < TAIL_GROUPS; g++) begin : g_tail_load
      assign tail_load[g] = tail_push & (tail_write == TAIL_BITS'(g));
    end

    for (genvar g = 0; g < HEAD_GROUPS; g++) begin : g_head
      logic head_clock;

      clock_gate u_head_clock_gate (
        .clock       (clock),
        .enable      (head_load[g]),
        .test_enable (scan_en),
        .gated_clock (head_clock)
      );

      group_t head_group;

      always_ff @(posedge head_clock) begin
        head_group <= head_next[g];
      end

      assign head[g] = head_group;
    end

    for (genvar g = 0; g < TAIL_GROUPS; g++) begin : g_tail
      logic tail_clock;

      clock_gate u_tail_clock_gate (
        .clock       (clock),
        .enable      (tail_load[g]),
        .test_enable (scan_en),
        .gated_clock (tail_clock)
      );

      group_t tail_group;

      always_ff @(posedge tail_clock) begin
        tail_group <= group_held;
      end

      assign tail[g] = tail_group;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        tail_write <= '0;
        tail_read  <= '0;
      end else begin
        if (tail_push) begin
          tail_write <= (tail_write == TAIL_BITS'(TAIL_GROUPS - 1)) ? '0 : tail_write + 1'b1;
        end
        if (group_done & present & (drain_group >= 3'd2)) begin
          tail_read <= (tail_read == TAIL_BITS'(TAIL_GROUPS - 1)) ? '0 : tail_read + 1'b1;
        end
      end
    end

    // Room and slot accounting
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stored     <= '0;
        slots_used <= '0;
        slot       <= '0;
        word       <= '0;
      end else begin
        stored     <= stored + (accept_here ? {2'd0, history_count} + 4'd1 : 4'd0) + {3'd0, capture}
                    - {3'd0, group_done & present};
        slots_used <= slots_used + {4'd0, accept_here} - {4'd0, slot_released[e]};
        if (window_done) begin
          word <= '0;
          slot <= slot + 4'd1;
        end else if (emit) begin
          word <= word + 5'd1;
        end
      end
    end

    // Write port, registered at the detector. window_written follows a
    // window's last write by a cycle, which also covers one more register
    // stage on the way to the macro.
    logic write_last;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        bank_write_enable[e] <= 1'b0;
        write_last           <= 1'b0;
        window_written[e]    <= 1'b0;
      end else begin
        bank_write_enable[e] <= emit;
        write_last           <= window_done;
        window_written[e]    <= bank_write_enable[e] & write_last;
      end
    end

    always_ff @(posedge clock) begin
      if (emit) begin
        bank_write_address[e] <= {slot, word};
        bank_write_data[e]    <= {info, sample};
      end
    end

  end

endmodule
