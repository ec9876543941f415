// ---------------------------------------------------------------------------
// echo_detect_tb.sv : detector unit testbench with its own window model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module echo_detect_tb;

  localparam int ENGINES       = 4;
  localparam int SLOTS         = 16;
  localparam int MAX_CYCLES    = 400000;

  // ---------------------------------------------------------------------------
  // Clock, reset and time base
  // ---------------------------------------------------------------------------
  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [31:0] time_now = 32'hFFFF_FF00;
  int          cycle = 0;

  always #5 clock = ~clock;

  always @(posedge clock) begin
    time_now <= time_now + 32'd1;
    cycle    <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic                     scan_en = 1'b0;
  logic                     record_start = 1'b0;
  logic [9:0]               record_column = '0;
  logic [11:0]              record_line = '0;
  logic                     record_abort = 1'b0;
  logic                     group_valid = 1'b0;
  logic [3:0][11:0]         group_samples = '0;
  logic                     run = 1'b0;
  logic [11:0]              baseline = '0;
  logic [11:0]              threshold = '0;
  logic [ENGINES-1:0]       bank_write_enable;
  logic [ENGINES-1:0][8:0]  bank_write_address;
  logic [ENGINES-1:0][31:0] bank_write_data;
  logic [ENGINES-1:0]       window_written;
  logic [ENGINES-1:0]       slot_released = '0;
  logic                     echo_opened;
  logic                     echo_dropped;
  logic [1:0]               echo_merged;
  waxwing_pkg::history_mark_t sample_count = '0;

  echo_detect #(.NUM_ENGINES(ENGINES)) dut (.*);

  // ---------------------------------------------------------------------------
  // Window model, written from the detection and merge rules
  // ---------------------------------------------------------------------------
  typedef struct {
    int          record;
    int          start;
    bit          merged;
    logic [11:0] line;
    logic [9:0]  column;
    logic [11:0] base;
    logic [11:0] samples [32];
  } window_t;

  window_t     expected_windows [$];
  int          model_merges = 0;
  int          model_windows = 0;
  int          errors = 0;
  int          records_sent = 0;
  int          records_seen = 0;
  logic [31:0] record_stamp [int];
  logic [31:0] record_mark [int];
  int          record_groups [int];
  int          record_end_cycle [int];
  int          group_cycle [int][int];

  function automatic void model_record(input logic [11:0] samples [$], input bit record_run,
                                       input logic [11:0] record_base, input logic [11:0] record_threshold,
                                       input int record, input logic [11:0] line,
                                       input logic [9:0] column);
    int      level;
    bit      previous;
    bit      exists;
    int      last;
    window_t window;
    window_t record_windows [$];

    level    = int'(record_base) + int'(record_threshold);
    previous = 1'b0;
    exists   = 1'b0;
    last     = 0;
    for (int i = 0; i < samples.size(); i++) begin
      bit above;
      above = int'(samples[i]) > level;
      if (above && !previous && record_run) begin
        if (exists && (i - 4 * record_windows[last].start) <= 24) begin
          record_windows[last].merged = 1'b1;
          model_merges++;
        end else begin
          window.start  = (i / 4 >= 2) ? i / 4 - 2 : 0;
          window.merged = 1'b0;
          window.record = record;
          window.line   = line;
          window.column = column;
          window.base   = record_base;
          for (int j = 0; j < 32; j++) begin
            int index;
            index = 4 * window.start + j;
            window.samples[j] = (index < samples.size()) ? samples[index] : record_base;
          end
          record_windows.push_back(window);
          last   = record_windows.size() - 1;
          exists = 1'b1;
        end
      end
      previous = above;
    end
    foreach (record_windows[n]) begin
      expected_windows.push_back(record_windows[n]);
      model_windows++;
    end
    record_groups[record] = samples.size() / 4;
  endfunction

  // Groups of a window taken from its record, the rest being BASELINE
  function automatic int stored_groups(input window_t window);
    int left;
    left = record_groups[window.record] - window.start;
    return left < 8 ? left : 8;
  endfunction

  // The window has all its groups in the detector by the given cycle: its
  // last group or its record's end was seen two cycles earlier.
  function automatic bit window_complete(input window_t window, input int at_cycle);
    int last;
    last = window.start + 7;
    if (last < record_groups[window.record] && group_cycle[window.record].exists(last)
        && group_cycle[window.record][last] + 2 <= at_cycle)
      return 1'b1;
    return record_end_cycle.exists(window.record) && record_end_cycle[window.record] + 2 <= at_cycle;
  endfunction

  // A cut window is written up to its stored groups, at least two. Its last
  // word carries the end flag if the record had ended by then, else an end
  // word follows at word 4k once it ends. The slot's later words keep older data.
  function automatic int written_groups(input window_t window);
    int groups;
    groups = stored_groups(window);
    if (groups >= 8)
      return 8;
    return groups > 2 ? groups : 2;
  endfunction

  // A record end seen in cycle c can mark a write seen from cycle c + 3 on:
  // the detector registers the end, then the queued window, then the write.
  function automatic bit ended_by(input int record, input int write_cycle);
    return record_end_cycle.exists(record) && record_end_cycle[record] + 3 <= write_cycle;
  endfunction

  function automatic logic [31:0] expected_word(input window_t window, input int j, input int last);
    logic [19:0] info;
    logic [31:0] stamp;
    stamp = record_stamp[window.record];
    case (j)
      0:       info = stamp[19:0];
      1:       info = {stamp[31:20], window.line[7:0]};
      2:       info = {window.line[11:8], window.column, 6'd0};
      3:       info = {12'(window.start), 8'd0};
      4:       info = {window.base, 8'd0};
      5:       info = {record_mark[window.record][31:16], 4'd0};
      6:       info = {record_mark[window.record][15:0], 4'd0};
      31:      info = {window.merged, 19'd0};
      default: info = '0;
    endcase
    if (last < 31 && j == last)
      return {1'b1, window.merged, 18'd0, window.samples[j]};
    return {info, window.samples[j]};
  endfunction

  // ---------------------------------------------------------------------------
  // Bank and engine model
  // ---------------------------------------------------------------------------
  logic [31:0] bank_memory [ENGINES][512];
  bit [31:0]   written_mask [ENGINES][SLOTS];
  bit          slot_full [ENGINES][SLOTS];
  int          write_slot [ENGINES];
  int          write_word [ENGINES];
  int          read_slot [ENGINES];
  int          windows_done [ENGINES];
  int          window_words [ENGINES];
  int          last_write [ENGINES];
  int          window_last [ENGINES][$];
  int          releases [ENGINES];
  int          accepted [ENGINES];
  int          engine_free_at [ENGINES];
  int          release_due [ENGINES][$];
  window_t     bank_expected [ENGINES][$];
  int          hold_until [ENGINES];
  int          release_mode = 0;
  int          turn = 0;
  int          opened_count = 0;
  int          dropped_count = 0;
  int          merged_count = 0;
  int          checked_count = 0;
  int          flag_endings = 0;
  int          word_endings = 0;
  int          snapshot_done [int][ENGINES];
  int          snapshot_words [int][ENGINES];
  int          snapshot_releases [int][ENGINES];
  int          snapshot_stored [int][ENGINES];
  int          stored_words [ENGINES];
  int          groups_taken [ENGINES];
  window_t     last_window [ENGINES];
  int          groups_seen = 0;
  int          encoder_percent [2] = '{50, 25};
  logic [15:0] samples_through [2] = '{16'hFFC0, 16'h0010};

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      write_slot[e]     = 0;
      write_word[e]     = 0;
      read_slot[e]      = 0;
      windows_done[e]   = 0;
      window_words[e]   = 0;
      last_write[e]     = -1;
      stored_words[e]   = 0;
      groups_taken[e]   = 0;
      releases[e]       = 0;
      accepted[e]       = 0;
      engine_free_at[e] = 0;
      hold_until[e]     = 0;
      for (int s = 0; s < SLOTS; s++) begin
        written_mask[e][s] = '0;
        slot_full[e][s]    = 1'b0;
      end
    end
  end

  function automatic int engine_time(input int e);
    // Mode 0: a real engine, one window per 32 cycles; mode 1: random service
    if (release_mode == 0) begin
      return 33;
    end
    return 1 + ($urandom % 60);
  endfunction

  always @(posedge clock) begin
    if (reset_n) begin
      automatic logic [ENGINES-1:0] release_next = '0;

      // Encoder samples stamped in the cycle that ends, counted per axis as
      // the angle merge counts them
      for (int axis = 0; axis < 2; axis++) begin
        if (($urandom % 100) < encoder_percent[axis]) begin
          samples_through[axis]++;
        end
      end
      sample_count <= {samples_through[0], samples_through[1]};

      // The record stamp is the time in the record start cycle, and its marks
      // count the samples stamped up to that time
      if (record_abort && records_seen > 0 && !record_end_cycle.exists(records_seen - 1)) begin
        record_end_cycle[records_seen - 1] = cycle;
      end
      if (record_start) begin
        if (records_seen > 0 && !record_end_cycle.exists(records_seen - 1)) begin
          record_end_cycle[records_seen - 1] = cycle;
        end
        record_stamp[records_seen] = time_now;
        record_mark[records_seen]  = {samples_through[0], samples_through[1]};
        records_seen++;
        groups_seen = 0;
      end
      if (group_valid && records_seen > 0) begin
        group_cycle[records_seen - 1][groups_seen] = cycle;
        groups_seen++;
      end

      // Event pulses, decided in the previous cycle
      merged_count += int'(echo_merged);
      if (echo_dropped && !echo_opened) begin
        $error("cycle %0d: drop without an opened window", cycle);
        errors++;
      end
      if (echo_opened) begin
        automatic window_t window;
        automatic int      used;
        automatic int      queued;
        automatic int      stored;
        automatic int      drain_group;
        automatic bit      complete;
        automatic bit      expect_accept;
        opened_count++;
        if (expected_windows.size() == 0) begin
          $error("cycle %0d: window opened that the model does not have", cycle);
          errors++;
        end else begin
          // The bank takes a window with a free slot, at most one earlier
          // window not fully written, that one with all its groups in, and at
          // most one of its stored groups unwritten, that one in the tail.
          window        = expected_windows.pop_front();
          used          = accepted[turn] - snapshot_releases[cycle - 2][turn];
          queued        = accepted[turn] - snapshot_done[cycle - 1][turn];
          stored        = groups_taken[turn] - snapshot_stored[cycle - 1][turn] / 4;
          drain_group   = snapshot_words[cycle - 1][turn] / 4;
          complete      = queued == 0 || window_complete(last_window[turn], cycle - 1);
          expect_accept = (used < SLOTS) && (queued <= 1) && complete
                       && (stored == 0 || (stored <= 1 && drain_group >= 2));
          if (expect_accept == echo_dropped) begin
            $error("cycle %0d: engine %0d %s, expected %s (slots used %0d, windows queued %0d, complete %0d, stored groups unwritten %0d, drain group %0d)",
                   cycle, turn, echo_dropped ? "dropped" : "accepted",
                   expect_accept ? "accept" : "drop", used, queued, complete, stored, drain_group);
            errors++;
          end
          if (echo_dropped) begin
            dropped_count++;
          end else begin
            bank_expected[turn].push_back(window);
            accepted[turn]++;
            groups_taken[turn] += stored_groups(window);
            last_window[turn]   = window;
            turn = (turn + 1) % ENGINES;
          end
        end
      end

      for (int e = 0; e < ENGINES; e++) begin
        // Completed slots, checked before this cycle's writes
        if (window_written[e]) begin
          automatic int slot = read_slot[e];
          if (last_write[e] != cycle - 1) begin
            $error("cycle %0d: bank %0d slot %0d announced %0d cycles after its last write",
                   cycle, e, slot, cycle - last_write[e]);
            errors++;
          end
          if (bank_expected[e].size() == 0) begin
            $error("cycle %0d: bank %0d announced a window it was never given", cycle, e);
            errors++;
          end else begin
            automatic window_t window = bank_expected[e].pop_front();
            automatic int      last = (window_last[e].size() != 0) ? window_last[e].pop_front() : 31;
            automatic bit [31:0] mask = 32'hFFFF_FFFF >> (31 - last);
            if (written_mask[e][slot] != mask) begin
              $error("cycle %0d: bank %0d slot %0d announced with words %h written, expected %h (start group %0d, %0d stored groups)",
                     cycle, e, slot, written_mask[e][slot], mask, window.start, stored_groups(window));
              errors++;
            end
            for (int j = 0; j <= last; j++) begin
              if (bank_memory[e][slot * 32 + j] !== expected_word(window, j, last)) begin
                $error("cycle %0d: bank %0d slot %0d word %0d is %h, expected %h (start group %0d)",
                       cycle, e, slot, j, bank_memory[e][slot * 32 + j], expected_word(window, j, last),
                       window.start);
                errors++;
              end
            end
            checked_count++;
          end
          slot_full[e][slot]    = 1'b1;
          written_mask[e][slot] = '0;
          read_slot[e]          = (slot + 1) % SLOTS;
          engine_free_at[e]     = ((engine_free_at[e] > cycle) ? engine_free_at[e] : cycle) + engine_time(e);
          release_due[e].push_back(engine_free_at[e]);
        end

        // Bank writes
        if (bank_write_enable[e]) begin
          automatic int slot = int'(bank_write_address[e][8:5]);
          automatic int word = int'(bank_write_address[e][4:0]);
          if (slot != write_slot[e] || word != write_word[e]) begin
            $error("cycle %0d: bank %0d wrote slot %0d word %0d, expected slot %0d word %0d",
                   cycle, e, slot, word, write_slot[e], write_word[e]);
            errors++;
          end
          if (slot_full[e][slot]) begin
            $error("cycle %0d: bank %0d overwrote slot %0d before its release", cycle, e, slot);
            errors++;
          end
          bank_memory[e][bank_write_address[e]] = bank_write_data[e];
          written_mask[e][slot][word] = 1'b1;
          last_write[e] = cycle;
          if (bank_expected[e].size() == 0) begin
            $error("cycle %0d: bank %0d written with no window accepted", cycle, e);
            errors++;
          end else if (word < 4 * stored_groups(bank_expected[e][0])) begin
            stored_words[e]++;
          end
          write_word[e] = (word + 1) % 32;
          window_words[e]++;
          if (bank_expected[e].size() > 0) begin
            automatic window_t window = bank_expected[e][0];
            automatic int      groups = written_groups(window);
            automatic bit      done   = word == 31;
            // end flag in the last group's last word, or an end word after it
            if (groups < 8 && word == 4 * groups - 1) begin
              done = bank_write_data[e][31];
              flag_endings += int'(done);
              if (done != ended_by(window.record, cycle)) begin
                $error("cycle %0d: bank %0d word %0d %s the end flag, record end seen in cycle %0d",
                       cycle, e, word, done ? "carries" : "lacks",
                       record_end_cycle.exists(window.record) ? record_end_cycle[window.record] : -1);
                errors++;
              end
            end
            if (groups < 8 && word == 4 * groups) begin
              done = 1'b1;
              word_endings++;
              if (!ended_by(window.record, cycle)) begin
                $error("cycle %0d: bank %0d end word at word %0d before its record ended", cycle, e, word);
                errors++;
              end
            end
            if (done) begin
              window_last[e].push_back(word);
              write_word[e]   = 0;
              write_slot[e]   = (slot + 1) % SLOTS;
              window_words[e] = 0;
              windows_done[e]++;
            end
          end
        end

        // Releases seen in this cycle, and the next one
        if (slot_released[e]) begin
          releases[e]++;
        end
        if (release_due[e].size() != 0 && release_due[e][0] <= cycle && cycle >= hold_until[e]) begin
          automatic int slot = (read_slot[e] - release_due[e].size() + SLOTS) % SLOTS;
          void'(release_due[e].pop_front());
          slot_full[e][slot] = 1'b0;
          release_next[e]    = 1'b1;
        end
        snapshot_done[cycle][e]     = windows_done[e];
        snapshot_words[cycle][e]    = window_words[e];
        snapshot_releases[cycle][e] = releases[e];
        snapshot_stored[cycle][e]   = stored_words[e];
      end
      slot_released <= release_next;
      if (snapshot_words.exists(cycle - 8)) begin
        snapshot_done.delete(cycle - 8);
        snapshot_words.delete(cycle - 8);
        snapshot_releases.delete(cycle - 8);
        snapshot_stored.delete(cycle - 8);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  int          line_number = 0;
  int          gap_percent = 0;
  int          config_noise = 0;

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  // Sends one record; the previous one ends at this record start
  task automatic send_record(input logic [11:0] samples [$], input bit record_run,
                             input logic [11:0] record_base, input logic [11:0] record_threshold);
    logic [9:0] column;
    column = 10'($urandom);
    @(posedge clock);
    run           <= record_run;
    baseline      <= record_base;
    threshold     <= record_threshold;
    record_start  <= 1'b1;
    record_column <= column;
    record_line   <= 12'(line_number);
    group_valid   <= 1'b0;
    model_record(samples, record_run, record_base, record_threshold, records_sent,
                 12'(line_number), column);
    records_sent++;
    line_number++;
    @(posedge clock);
    record_start <= 1'b0;
    // Later writes to the configuration belong to the next record
    if (config_noise != 0) begin
      run       <= 1'($urandom);
      baseline  <= 12'($urandom);
      threshold <= 12'($urandom);
    end
    for (int g = 0; g < samples.size() / 4; g++) begin
      while (($urandom % 100) < gap_percent) begin
        group_valid <= 1'b0;
        @(posedge clock);
      end
      group_valid <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        group_samples[k] <= samples[4 * g + k];
      end
      @(posedge clock);
    end
    group_valid <= 1'b0;
  endtask

  task automatic abort_record();
    @(posedge clock);
    record_abort <= 1'b1;
    @(posedge clock);
    record_abort <= 1'b0;
  endtask

  function automatic void quiet_record(ref logic [11:0] samples [$], input int groups, input int level);
    samples.delete();
    for (int i = 0; i < 4 * groups; i++) begin
      samples.push_back(12'($urandom % (level + 1)));
    end
  endfunction

  function automatic void pulse(ref logic [11:0] samples [$], input int at, input int width, input int level);
    for (int i = at; i < at + width && i < samples.size(); i++) begin
      samples[i] = 12'(level + 1 + ($urandom % (4095 - level)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_merge();
    logic [11:0] samples [$];
    for (int width = 1; width <= 3; width += 2) begin
      for (int separation = 1; separation <= 40; separation++) begin
        for (int phase = 0; phase < 4; phase++) begin
          quiet_record(samples, 20, 300);
          pulse(samples, 36 + phase, width, 300);
          pulse(samples, 36 + phase + separation, width, 300);
          send_record(samples, 1'b1, 12'd100, 12'd200);
          idle($urandom % 4);
        end
      end
    end
  endtask

  task automatic test_edges();
    logic [11:0] samples [$];
    // Triggers in the first groups, sample 0 included
    for (int at = 0; at < 12; at++) begin
      quiet_record(samples, 12, 1000);
      pulse(samples, at, 2, 1000);
      pulse(samples, at + 26, 1, 1000);
      send_record(samples, 1'b1, 12'd600, 12'd400);
    end
    // Windows cut short by the next record start
    for (int groups = 8; groups < 16; groups++) begin
      for (int at = 4 * groups - 12; at < 4 * groups; at++) begin
        quiet_record(samples, groups, 700);
        pulse(samples, at, 1, 700);
        pulse(samples, at - 27, 1, 700);
        send_record(samples, 1'b1, 12'd650, 12'd50);
        idle($urandom % 3);
      end
    end
    // Windows cut short by an abort, with pauses between groups
    gap_percent = 40;
    for (int at = 20; at < 32; at++) begin
      quiet_record(samples, 8, 300);
      pulse(samples, at, 3, 300);
      send_record(samples, 1'b1, 12'd0, 12'd300);
      if (at % 2 == 0) begin
        abort_record();
      end
      idle($urandom % 40);
    end
    gap_percent = 0;
    // Above from the first sample, a level past 12 bits and run low
    quiet_record(samples, 10, 4095);
    for (int i = 0; i < 40; i++) begin
      samples[i] = 12'd4095;
    end
    send_record(samples, 1'b1, 12'd4000, 12'd200);
    send_record(samples, 1'b1, 12'd4000, 12'd94);
    send_record(samples, 1'b0, 12'd0, 12'd0);
    quiet_record(samples, 10, 20);
    pulse(samples, 0, 1, 20);
    send_record(samples, 1'b1, 12'd20, 12'd0);
  endtask

  task automatic test_drop();
    logic [11:0] samples [$];
    // Engine 1 holds its slots, so its turn stays and later windows drop
    release_mode  = 1;
    hold_until[1] = 3000;
    for (int n = 0; n < 120; n++) begin
      quiet_record(samples, 24, 500);
      pulse(samples, 10 + ($urandom % 20), 1, 500);
      pulse(samples, 50 + ($urandom % 20), 1, 500);
      send_record(samples, 1'b1, 12'd250, 12'd250);
      idle($urandom % 8);
    end
  endtask

  task automatic test_rate(input int period, input int echoes);
    logic [11:0] samples [$];
    release_mode = 0;
    quiet_record(samples, period * echoes + 16, 800);
    for (int n = 0; n < echoes; n++) begin
      pulse(samples, 32 + 4 * period * n + ($urandom % 2), 1, 800);
    end
    send_record(samples, 1'b1, 12'd300, 12'd500);
  endtask

  task automatic test_random();
    logic [11:0] samples [$];
    release_mode = 1;
    config_noise = 1;
    gap_percent  = 10;
    for (int n = 0; n < 300; n++) begin
      automatic int groups = 8 + ($urandom % 40);
      automatic int level  = 64 + ($urandom % 4000);
      quiet_record(samples, groups, level > 4095 ? 4095 : level);
      repeat ($urandom % 6) begin
        pulse(samples, $urandom % (4 * groups), 1 + ($urandom % 4), level > 4095 ? 4095 : level);
      end
      send_record(samples, ($urandom % 8) != 0, 12'(level / 2), 12'(level - level / 2));
      if (($urandom % 5) == 0) begin
        abort_record();
      end
      idle($urandom % 10);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence and verdict
  // ---------------------------------------------------------------------------
  string test_name;

  task automatic finish_and_check();
    int pending;
    abort_record();
    for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
      @(posedge clock);
      if (wait_cycles > 2000 && hold_until[1] > cycle) begin
        hold_until[1] = cycle;
      end
      pending = expected_windows.size();
      for (int e = 0; e < ENGINES; e++) begin
        pending += bank_expected[e].size() + release_due[e].size();
      end
      if (pending == 0) begin
        break;
      end
    end
    idle(10);
    $display("opened %0d (model %0d), dropped %0d, checked %0d, merged %0d (model %0d), cut windows ended by a flag %0d, by an end word %0d",
             opened_count, model_windows, dropped_count, checked_count, merged_count, model_merges,
             flag_endings, word_endings);
    if (opened_count != model_windows || merged_count != model_merges) begin
      $error("event counts differ from the model");
      errors++;
    end
    if (checked_count + dropped_count != opened_count || pending != 0) begin
      $error("%0d windows never arrived", pending);
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "merge";
    end
    repeat (4) @(posedge clock);
    reset_n <= 1'b1;
    idle(3);
    case (test_name)
      "merge":  test_merge();
      "edges":  test_edges();
      "drop":   test_drop();
      "rate": begin
        test_rate(8, 480);
        finish_and_check();
        if (dropped_count != 0) begin
          $error("%0d windows dropped at one echo per 8 cycles", dropped_count);
          errors++;
        end
        test_rate(7, 200);
      end
      "random": test_random();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    finish_and_check();
    if (test_name == "rate" && dropped_count == 0) begin
      $error("no drop at one echo per 7 cycles");
      errors++;
    end
    if (test_name == "edges" && (flag_endings == 0 || word_endings == 0)) begin
      $error("cut windows ended by a flag %0d times and by an end word %0d times", flag_endings, word_endings);
      errors++;
    end
    if (test_name == "drop" && dropped_count == 0) begin
      $error("no drop with a held bank");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(MAX_CYCLES * 10);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
