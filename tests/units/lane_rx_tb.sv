// ---------------------------------------------------------------------------
// lane_rx_tb.sv : lane receive and deskew testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// The checker keeps its bookkeeping in blocking assignments, and the lane
// clocks take their periods from the run's setup.
// verilator lint_off BLKSEQ
// verilator lint_off ZERODLY

module lane_rx_tb;

  localparam logic [1:0] WORD_SAMPLE   = 2'b00;
  localparam logic [1:0] WORD_IDLE     = 2'b01;
  localparam logic [1:0] WORD_ALIGN    = 2'b10;
  localparam logic [1:0] WORD_RESERVED = 2'b11;

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD   = 10.0;
  localparam real LANE_NOMINAL  = 10.0;
  localparam int  TRAFFIC_CYCLES = 40000;
  localparam real INPUT_DELAY   = 2.0;

  string test_name;
  int    seed;
  real   lane_period [4];
  real   lane_phase  [4];
  int    lane_skew   [4];
  int    shortest_record;
  int    longest_record;
  real   slowest_period;
  logic  settings_ready = 1'b0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       core_clk;
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  logic       test_clk = 1'b0;
  logic       scan_mode = 1'b0;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic             core_clock;
  logic             core_reset_n;
  logic [3:0][13:0] head_word;
  logic [3:0][5:0]  fill;
  logic [3:0]       lane_up;
  logic [3:0]       overflow;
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
  logic             flush;

  clock_mux u_core_clock_mux (
    .clock_function (core_clk),
    .clock_test     (test_clk),
    .test_mode      (scan_mode),
    .clock_out      (core_clock)
  );

  reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_rst_n),
    .test_mode   (scan_mode),
    .reset_n_out (core_reset_n)
  );

  typedef logic [15:0] word_queue_t [$];
  word_queue_t lane_words [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        clock = 1'b0;
    logic        lane_clock;
    logic [15:0] data;

    initial begin
      data = {WORD_IDLE, 14'd0};
      wait (settings_ready);
      #(lane_phase[n]);
      forever begin
        #(lane_period[n] / 2.0);
        clock = ~clock;
      end
    end

    // Lane transmitter: queued words, else idle, valid after the input delay
    always @(posedge clock) begin
      #(INPUT_DELAY);
      if (lane_words[n].size() != 0) begin
        data <= lane_words[n].pop_front();
      end else begin
        data <= {WORD_IDLE, 2'b00, 12'($urandom)};
      end
    end

    clock_mux u_lane_clock_mux (
      .clock_function (clock),
      .clock_test     (test_clk),
      .test_mode      (scan_mode),
      .clock_out      (lane_clock)
    );

    lane_rx u_lane_rx (
      .lane_clock       (lane_clock),
      .lane_reset_raw_n (lane_rst_n[n]),
      .core_reset_raw_n (core_rst_n),
      .test_mode        (scan_mode),
      .lane_data        (data),
      .core_clock       (core_clock),
      .core_reset_n     (core_reset_n),
      .pop              (pop[n]),
      .flush            (flush),
      .head_word        (head_word[n]),
      .fill             (fill[n]),
      .lane_up          (lane_up[n]),
      .overflow         (overflow[n])
    );
  end

  lane_deskew u_deskew (
    .clock         (core_clock),
    .reset_n       (core_reset_n),
    .head_word     (head_word),
    .fill          (fill),
    .lane_up       (lane_up),
    .pop           (pop),
    .record_start  (record_start),
    .record_column (record_column),
    .record_line   (record_line),
    .record_abort  (record_abort),
    .group_valid   (group_valid),
    .group_samples (group_samples),
    .aligned       (aligned),
    .align_error   (align_error),
    .underflow     (underflow),
    .flush         (flush)
  );

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  typedef struct {
    int          length;
    int          first_sample;
    logic [9:0]  column;
    logic [11:0] line;
    logic [1:0]  sequence_number;
    int          lost_lane;
    bit          lost_as_idle;
    realtime     issued;
    realtime     due;
    bit          delivered;
    bit          aborted;
    bit          started;
  } record_t;

  record_t     records [$];
  logic [11:0] samples [$];

  int errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int draw_length();
    int choice;
    choice = $urandom_range(3);
    if (choice == 0) begin
      return shortest_record;
    end else if (choice == 1) begin
      return longest_record;
    end
    return $urandom_range(longest_record, shortest_record);
  endfunction

  // One lane's words of a record: alignment word, samples, and one idle or
  // reserved word after the alignment word. The header bits that the format
  // ignores are sent random. A lost alignment word is left out or sent as an
  // idle word.
  task automatic send_record(input int lane, input int index);
    record_t     record;
    int          idle_position;
    logic [11:0] header;
    logic [11:0] ignored;
    logic [1:0]  idle_kind;

    record  = records[index];
    ignored = 12'($urandom);
    #(lane_skew[lane] * LANE_NOMINAL);
    case (lane)
      0:       header = {record.sequence_number, record.column};
      1:       header = {record.sequence_number, record.line[9:0]};
      2:       header = {record.sequence_number, ignored[7:0], record.line[11:10]};
      default: header = {record.sequence_number, ignored[9:0]};
    endcase
    if (lane != record.lost_lane) begin
      lane_words[lane].push_back({WORD_ALIGN, 2'b00, header});
    end else if (record.lost_as_idle) begin
      lane_words[lane].push_back({WORD_IDLE, 2'b00, header});
    end
    idle_position = $urandom_range(record.length, 0);
    idle_kind     = ($urandom_range(3) == 0) ? WORD_RESERVED : WORD_IDLE;
    for (int group = 0; group <= record.length; group++) begin
      if (group == idle_position) begin
        lane_words[lane].push_back({idle_kind, 2'b00, 12'($urandom)});
      end
      if (group < record.length) begin
        lane_words[lane].push_back({WORD_SAMPLE, 2'b00, samples[record.first_sample + 4 * group + lane]});
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Source: records at the rate of the slowest lane
  // ---------------------------------------------------------------------------
  realtime traffic_end;
  bit      traffic_on;
  int      boundary_resets_left;
  int      lost_alignment_every;
  int      lost_alignments;

  initial begin
    record_t record;
    int      gap;
    wait (settings_ready);
    wait (traffic_on);
    while ($realtime < traffic_end) begin
      record.length          = draw_length();
      record.first_sample    = samples.size();
      record.column          = 10'(records.size());
      record.line            = 12'($urandom);
      record.sequence_number = 2'(records.size());
      record.lost_lane       = -1;
      record.lost_as_idle    = 1'b0;
      if (lost_alignment_every != 0 && records.size() % lost_alignment_every == lost_alignment_every / 2 &&
          $realtime < traffic_end - 2000.0 * CORE_PERIOD) begin
        record.lost_lane    = lost_alignments % 4;
        record.lost_as_idle = 1'($urandom);
        lost_alignments++;
        if (record.lost_as_idle) begin
          $display("record %0d: alignment word of lane %0d sent as an idle word", records.size(), record.lost_lane);
        end else begin
          $display("record %0d: alignment word of lane %0d left out", records.size(), record.lost_lane);
        end
      end
      record.issued          = $realtime;
      record.due             = $realtime + (record.length + 80) * slowest_period;
      record.delivered       = 1'b0;
      record.aborted         = 1'b0;
      record.started         = 1'b0;
      for (int i = 0; i < 4 * record.length; i++) begin
        samples.push_back(12'($urandom));
      end
      records.push_back(record);
      if (boundary_resets_left != 0 && records.size() % 3 == 0) begin
        fork
          automatic int fork_lane = boundary_resets_left % 4;
          begin
            #(lane_skew[fork_lane] * LANE_NOMINAL + 1.0);
            pulse_lane_reset(fork_lane, 80.0);
          end
        join_none
        boundary_resets_left--;
      end
      for (int lane = 0; lane < 4; lane++) begin
        fork
          automatic int fork_lane = lane;
          automatic int fork_index = records.size() - 1;
          send_record(fork_lane, fork_index);
        join_none
      end
      gap = $urandom_range(3);
      #((record.length + 2 + gap) * slowest_period + 0.5);
    end
  end

  // ---------------------------------------------------------------------------
  // Checker
  // ---------------------------------------------------------------------------
  int current;
  int groups_seen;
  int next_index;
  int delivered;
  int aborted;
  int skipped;
  int overflow_events;
  int underflow_events;
  int align_errors;
  int flushes;
  int max_fill [4];
  int group_count;

  typedef struct {
    realtime start;
    realtime stop;
  } window_t;

  window_t excused [$];
  logic    flush_before;

  initial begin
    current      = -1;
    next_index   = 0;
    groups_seen  = 0;
    flush_before = 1'b0;
  end

  function automatic int find_record(input logic [9:0] column, input logic [11:0] line);
    for (int index = next_index; index < records.size(); index++) begin
      if (records[index].column == column && records[index].line == line) begin
        return index;
      end
    end
    return -1;
  endfunction

  always @(negedge core_clk) begin
    if (!core_reset_n) begin
      current = -1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pop[lane] && (!lane_up[lane] || fill[lane] == '0)) begin
          fail($sformatf("lane %0d popped while down or empty", lane));
        end
        if (int'(fill[lane]) > max_fill[lane]) begin
          max_fill[lane] = int'(fill[lane]);
        end
      end
      if (|overflow) begin
        overflow_events++;
      end
      if (|underflow) begin
        underflow_events++;
      end
      if (align_error) begin
        align_errors++;
        if (lost_alignment_every == 0) begin
          fail("alignment error");
        end
      end
      if (flush && !flush_before) begin
        flushes++;
        $display("flush at %0.3f ns, fills %0d %0d %0d %0d", $realtime, fill[0], fill[1], fill[2], fill[3]);
      end
      flush_before = flush;

      if (record_abort) begin
        if (current < 0) begin
          fail("record abort outside a record");
        end else begin
          records[current].aborted = 1'b1;
          aborted++;
        end
        current = -1;
      end

      if (record_start) begin
        int index;
        if (current >= 0 && groups_seen != records[current].length) begin
          fail($sformatf("record %0d ended after %0d of %0d groups", current, groups_seen,
                         records[current].length));
        end
        index = find_record(record_column, record_line);
        if (index >= 0 && records[index].lost_lane >= 0) begin
          fail($sformatf("record %0d started without the alignment word of lane %0d", index,
                         records[index].lost_lane));
        end
        if (index < 0) begin
          fail($sformatf("record header %0d/%0d matches no record due", record_column, record_line));
          current = -1;
        end else begin
          skipped += index - next_index;
          next_index = index + 1;
          current = index;
          groups_seen = 0;
          records[index].started = 1'b1;
          if (records[index].length == 0) begin
            records[index].delivered = 1'b1;
          end
        end
      end

      if (group_valid) begin
        group_count++;
        if (current < 0) begin
          fail("sample group outside a record");
        end else if (groups_seen >= records[current].length) begin
          fail($sformatf("record %0d longer than %0d groups", current, records[current].length));
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            logic [11:0] expected;
            expected = samples[records[current].first_sample + 4 * groups_seen + lane];
            if (group_samples[lane] !== expected) begin
              fail($sformatf("record %0d group %0d lane %0d: %03h, expected %03h", current, groups_seen,
                             lane, group_samples[lane], expected));
            end
          end
          groups_seen++;
          if (groups_seen == records[current].length) begin
            records[current].delivered = 1'b1;
            delivered++;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset events
  // ---------------------------------------------------------------------------
  task automatic pulse_lane_reset(input int lane, input real low_time);
    realtime start;
    start = $realtime;
    lane_rst_n[lane] = 1'b0;
    #(3.0 * CORE_PERIOD);
    if (lane_up[lane] !== 1'b0) begin
      fail($sformatf("lane %0d still up three cycles into its reset", lane));
    end
    #(low_time - 3.0 * CORE_PERIOD);
    lane_rst_n[lane] = 1'b1;
    excused.push_back('{start: start, stop: $realtime});
    $display("lane %0d reset at %0.3f ns for %0.1f ns", lane, start, low_time);
  endtask

  task automatic pulse_core_reset(input real low_time);
    realtime start;
    start = $realtime;
    core_rst_n = 1'b0;
    #(low_time);
    core_rst_n = 1'b1;
    excused.push_back('{start: start, stop: $realtime});
    $display("core reset at %0.3f ns for %0.1f ns", start, low_time);
  endtask

  // A reset may cost the record in progress and the records that start
  // before realignment; the specification allows the three that follow the
  // release, which covers a flush and one sequence mismatch.
  localparam int RECORDS_AFTER_RELEASE = 3;

  function automatic bit is_excused(input int index);
    foreach (excused[i]) begin
      int after;
      after = 0;
      for (int other = 0; other < index; other++) begin
        if (records[other].issued >= excused[i].stop) begin
          after++;
        end
      end
      if (records[index].due + 100.0 > excused[i].start && after < RECORDS_AFTER_RELEASE) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Records issued after a release and lost before the first one delivered,
  // counted up to the first record that a later reset can cost
  function automatic int lost_after_release(input int window);
    int lost;
    lost = 0;
    foreach (records[index]) begin
      if (records[index].issued >= excused[window].stop && records[index].due < $realtime &&
          records[index].lost_lane < 0) begin
        if (records[index].delivered) begin
          return lost;
        end
        foreach (excused[other]) begin
          if (excused[other].stop > excused[window].stop && records[index].due + 100.0 > excused[other].start) begin
            return lost;
          end
        end
        lost++;
      end
    end
    return lost;
  endfunction

  // ---------------------------------------------------------------------------
  // Setups
  // ---------------------------------------------------------------------------
  function automatic real period_for(input int ppm);
    return LANE_NOMINAL / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic set_lanes(input int ppm [4], input int skew [4]);
    slowest_period = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = period_for(ppm[lane]);
      lane_skew[lane]   = skew[lane];
      lane_phase[lane]  = $urandom_range(9999) / 1000.0;
      if (lane_period[lane] > slowest_period) begin
        slowest_period = lane_period[lane];
      end
      $display("lane %0d: %0d ppm, period %0.3f ns, skew %0d words", lane, ppm[lane], lane_period[lane],
               skew[lane]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  realtime start_time;
  int      reset_lane;
  bit      expect_aborts;
  bit      lane_in_reset [4];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "mixed";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    shortest_record = 8;
    longest_record  = 4095;
    expect_aborts   = 1'b0;

    case (test_name)
      "slow_late": set_lanes('{200, 0, 200, -200}, '{0, 3, 1, 6});
      "all_slow":  set_lanes('{-200, -200, -200, -200}, '{2, 6, 0, 4});
      "mixed":     set_lanes('{200, -200, 200, -200}, '{6, 0, 2, 4});
      "lane_reset", "lane_hold", "core_reset": begin
        set_lanes('{200, -200, 200, -200}, '{6, 0, 2, 4});
        shortest_record = 600;
        expect_aborts   = 1'b1;
      end
      "boundary_lane_reset": begin
        set_lanes('{200, -200, 200, -200}, '{6, 0, 2, 4});
        shortest_record      = 600;
        expect_aborts        = 1'b1;
        boundary_resets_left = 4;
      end
      "short_lane_reset": begin
        set_lanes('{200, -200, 200, -200}, '{6, 0, 2, 4});
        longest_record = 8;
        expect_aborts  = 1'b1;
      end
      "dense_lane_reset": begin
        set_lanes('{200, -200, 200, -200}, '{6, 0, 2, 4});
        longest_record = 8;
        expect_aborts  = 1'b1;
      end
      "lost_alignment": begin
        set_lanes('{200, -200, 200, -200}, '{6, 0, 2, 4});
        longest_record       = 8;
        expect_aborts        = 1'b1;
        lost_alignment_every = 40;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    $display("test %s, seed %0d", test_name, seed);
    settings_ready = 1'b1;

    // Resets released, then traffic
    #(25.0 * CORE_PERIOD);
    lane_rst_n = 4'b1111;
    #(3.3 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(20.0 * CORE_PERIOD);
    start_time  = $realtime;
    traffic_end = start_time + TRAFFIC_CYCLES * CORE_PERIOD;
    traffic_on  = 1'b1;

    case (test_name)
      "lane_reset": begin
        for (int lane = 0; lane < 4; lane++) begin
          #((lane == 0 ? 5000.0 : 8000.0) * CORE_PERIOD + $urandom_range(9999) / 1000.0);
          pulse_lane_reset(lane, 80.0 + $urandom_range(250));
        end
      end
      "lane_hold": begin
        #(15000.0 * CORE_PERIOD + $urandom_range(9999) / 1000.0);
        reset_lane = $urandom_range(3);
        pulse_lane_reset(reset_lane, 1000.0 * CORE_PERIOD);
      end
      "core_reset": begin
        #(20000.0 * CORE_PERIOD + $urandom_range(9999) / 1000.0);
        pulse_core_reset(80.0 + $urandom_range(250));
      end
      "short_lane_reset": begin
        for (int event_index = 0; event_index < 40; event_index++) begin
          #(900.0 * CORE_PERIOD + $urandom_range(9999) / 1000.0);
          pulse_lane_reset(event_index % 4, 80.0);
        end
      end
      "dense_lane_reset": begin
        for (int event_index = 0; event_index < 300; event_index++) begin
          #($urandom_range(120000, 2000) / 100.0);
          reset_lane = $urandom_range(3);
          if (!lane_in_reset[reset_lane]) begin
            fork
              automatic int fork_lane = reset_lane;
              begin
                lane_in_reset[fork_lane] = 1'b1;
                pulse_lane_reset(fork_lane, 80.0 + ($urandom_range(3) == 0 ? $urandom_range(200) : 0));
                lane_in_reset[fork_lane] = 1'b0;
              end
            join_none
          end
        end
      end
      default: ;
    endcase

    if ($realtime < traffic_end) begin
      #(traffic_end - $realtime);
    end
    #(100.0 * CORE_PERIOD);
    finish_run();
  end

  // Watchdog
  initial begin
    #((TRAFFIC_CYCLES + 5000) * CORE_PERIOD);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  task automatic finish_run();
    int due;
    int missing;
    int most_lost;
    due       = 0;
    missing   = 0;
    most_lost = 0;
    foreach (records[index]) begin
      if (records[index].due < $realtime) begin
        due++;
        if (!records[index].delivered && !is_excused(index) && records[index].lost_lane < 0) begin
          missing++;
          fail($sformatf("record %0d (%0d groups, issued %0.3f ns) not delivered", index,
                         records[index].length, records[index].issued));
        end
      end
    end
    if (overflow_events != 0) begin
      fail($sformatf("overflow seen in %0d cycles", overflow_events));
    end
    if (underflow_events != 0) begin
      fail($sformatf("underflow seen in %0d cycles", underflow_events));
    end
    if (!expect_aborts && aborted != 0) begin
      fail($sformatf("%0d records aborted", aborted));
    end
    if (!expect_aborts && !aligned) begin
      fail("deskew not aligned at the end");
    end
    if (lost_alignment_every != 0) begin
      if (align_errors != lost_alignments) begin
        fail($sformatf("%0d alignment errors for %0d lost alignment words", align_errors, lost_alignments));
      end
      if (!aligned) begin
        fail("deskew not aligned at the end");
      end
    end
    if ((!expect_aborts || lost_alignment_every != 0) && flushes != 0) begin
      fail($sformatf("%0d flushes", flushes));
    end
    if (flush) begin
      fail("flush still requested at the end");
    end
    if (delivered == 0) begin
      fail("no record delivered");
    end
    foreach (excused[window]) begin
      int lost;
      lost = lost_after_release(window);
      if (lost > most_lost) begin
        most_lost = lost;
      end
    end
    $display("records issued %0d, due %0d, delivered %0d, aborted %0d, skipped %0d, missing %0d, flushes %0d",
             records.size(), due, delivered, aborted, skipped, missing, flushes);
    $display("groups %0d, alignment errors %0d, largest core-side fill %0d %0d %0d %0d", group_count, align_errors,
             max_fill[0], max_fill[1], max_fill[2], max_fill[3]);
    $display("resets %0d, at most %0d records lost after a release", excused.size(), most_lost);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

endmodule
