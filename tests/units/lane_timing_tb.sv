// ---------------------------------------------------------------------------
// lane_timing_tb.sv : shot timestamp cycle and lane write stage
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// The checker keeps its bookkeeping in blocking assignments.
// verilator lint_off BLKSEQ

module lane_timing_tb;

  import waxwing_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD  = 10.0;
  localparam real LANE_PERIOD  = 10.0;
  localparam real INPUT_DELAY  = 2.0;
  localparam real STOP_LENGTH  = 20.0 * LANE_PERIOD;
  localparam int  GROUPS       = 12;
  localparam int  IDLE_GROUP   = 6;
  localparam int  TRIGGER      = 3;
  localparam int  RECORDS      = 3;
  localparam int  STOPPED_LANE = 2;
  localparam int  RESET_LANE   = 1;

  localparam logic [11:0] BASELINE_VALUE  = 12'd100;
  localparam logic [11:0] THRESHOLD_VALUE = 12'd50;
  localparam logic [11:0] PEAK_VALUE      = 12'd1000;

  // The two words that the stopped lane holds, told apart by their payloads
  localparam logic [15:0] HELD_FIRST  = {WORD_IDLE, 2'b00, 12'hA11};
  localparam logic [15:0] HELD_SECOND = {WORD_IDLE, 2'b00, 12'hB22};

  // Lane clock phases against the core clock, in ns
  localparam real LANE_PHASE [4] = '{2.1, 4.3, 6.7, 8.9};

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       core_clock = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  logic       core_reset_n;

  always #(CORE_PERIOD / 2.0) core_clock = ~core_clock;

  reset_sync u_core_reset_sync (
    .clock       (core_clock),
    .reset_n_in  (core_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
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
  logic [31:0]      time_now;

  logic [3:0]       bank_write_enable;
  logic [3:0][8:0]  bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [3:0]       window_written;
  logic             echo_opened;
  logic             echo_dropped;
  logic [1:0]       echo_merged;

  typedef struct {
    logic [15:0] word;
    bit          stop_after;
  } lane_entry_t;

  typedef lane_entry_t entry_queue_t [$];

  entry_queue_t lane_queue   [4];
  int           stop_edge    [4];
  int           rising_edges [4];
  realtime      restart_time [4];
  bit           restarted    [4];

  for (genvar n = 0; n < 4; n++) begin : g_lane
    logic        clock = 1'b0;
    logic [15:0] data  = {WORD_IDLE, 14'd0};

    // Clock, stopped low after edge stop_edge for STOP_LENGTH
    initial begin
      #(LANE_PHASE[n]);
      forever begin
        clock = 1'b1;
        rising_edges[n]++;
        #(LANE_PERIOD / 2.0);
        clock = 1'b0;
        if (rising_edges[n] == stop_edge[n]) begin
          $display("lane %0d clock stopped after edge %0d at %0.3f ns", n, rising_edges[n], $realtime);
          #(STOP_LENGTH);
          restart_time[n] = $realtime + LANE_PERIOD / 2.0;
          restarted[n]    = 1'b1;
        end
        #(LANE_PERIOD / 2.0);
      end
    end

    // Transmitter: queued words, else idle, valid after the input delay
    always @(posedge clock) begin
      lane_entry_t entry;
      #(INPUT_DELAY);
      if (lane_queue[n].size() != 0) begin
        entry = lane_queue[n].pop_front();
        data <= entry.word;
        if (entry.stop_after) begin
          stop_edge[n] = rising_edges[n] + 1;
        end
      end else begin
        data <= {WORD_IDLE, 14'd0};
      end
    end

    lane_rx u_lane_rx (
      .lane_clock       (clock),
      .lane_reset_raw_n (lane_rst_n[n]),
      .core_reset_raw_n (core_rst_n),
      .test_mode        (1'b0),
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

  time_counter u_time_counter (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .time_now (time_now)
  );

  echo_detect #(.NUM_ENGINES(4)) u_detect (
    .clock              (core_clock),
    .reset_n            (core_reset_n),
    .scan_en            (1'b0),
    .record_start       (record_start),
    .record_column      (record_column),
    .record_line        (record_line),
    .record_abort       (record_abort),
    .group_valid        (group_valid),
    .group_samples      (group_samples),
    .time_now           (time_now),
    .run                (1'b1),
    .baseline           (BASELINE_VALUE),
    .threshold          (THRESHOLD_VALUE),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .window_written     (window_written),
    .slot_released      (4'b0000),
    .echo_opened        (echo_opened),
    .echo_dropped       (echo_dropped),
    .echo_merged        (echo_merged)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int    errors;
  string first_error;

  function automatic void fail(input string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] alignment_word(input int lane, input int record);
    logic [1:0]  sequence_number;
    logic [9:0]  column;
    logic [11:0] line;
    logic [11:0] header;
    sequence_number = 2'(record);
    column          = 10'(record);
    line            = 12'(12'h5A0 + record);
    case (lane)
      0:       header = {sequence_number, column};
      1:       header = {sequence_number, line[9:0]};
      2:       header = {sequence_number, 8'd0, line[11:10]};
      default: header = {sequence_number, 10'd0};
    endcase
    return {WORD_ALIGN, 2'b00, header};
  endfunction

  // A lane word as the buffer keeps it, without bits 13 and 12
  function automatic logic [13:0] stored(input logic [15:0] word);
    return {word[15:14], word[11:0]};
  endfunction

  // One lane's words of a record, with one idle word and one trigger on lane 1
  task automatic queue_record(input int lane, input int record);
    logic [11:0] sample;
    lane_queue[lane].push_back('{word: alignment_word(lane, record), stop_after: 1'b0});
    for (int group = 0; group < GROUPS; group++) begin
      if (group == IDLE_GROUP) begin
        lane_queue[lane].push_back('{word: {WORD_IDLE, 14'd0}, stop_after: 1'b0});
      end
      sample = (group == TRIGGER && lane == 1) ? PEAK_VALUE : BASELINE_VALUE;
      lane_queue[lane].push_back('{word: {WORD_SAMPLE, 2'b00, sample}, stop_after: 1'b0});
    end
  endtask

  // ---------------------------------------------------------------------------
  // Record pops and timestamps
  // ---------------------------------------------------------------------------
  // Everything in the core domain is sampled at the falling edge, which sees
  // the values of the cycle that the next rising edge closes.
  logic [31:0] pop_time    [int];
  logic [31:0] stamp       [int];
  logic [31:0] stamp_low   [4];
  logic [31:0] stamp_high  [4];
  int          windows_seen;

  always @(negedge core_clock) begin
    if (core_reset_n && !flush && pop == 4'b1111 &&
        head_word[0][13:12] == WORD_ALIGN && head_word[1][13:12] == WORD_ALIGN &&
        head_word[2][13:12] == WORD_ALIGN && head_word[3][13:12] == WORD_ALIGN) begin
      pop_time[int'(head_word[0][9:0])] = time_now;
      $display("record %0d: alignment words popped at time %0d", head_word[0][9:0], time_now);
    end
  end

  always @(negedge core_clock) begin
    for (int engine = 0; engine < 4; engine++) begin
      if (core_reset_n && bank_write_enable[engine]) begin
        case (bank_write_address[engine][4:0])
          5'd0: stamp_low[engine]  = {12'd0, bank_write_data[engine][31:12]};
          5'd1: stamp_high[engine] = {bank_write_data[engine][31:20], 20'd0};
          5'd2: begin
            stamp[int'(bank_write_data[engine][27:18])] = stamp_high[engine] | stamp_low[engine];
            windows_seen++;
          end
          default: ;
        endcase
      end
    end
  end

  task automatic check_stamps();
    for (int record = 0; record < RECORDS; record++) begin
      if (!pop_time.exists(record)) begin
        fail($sformatf("record %0d: alignment words never popped", record));
      end else if (!stamp.exists(record)) begin
        fail($sformatf("record %0d: no window written", record));
      end else begin
        $display("record %0d: shot timestamp %0d, pop cycle plus %0d", record, stamp[record],
                 int'(stamp[record] - pop_time[record]));
        if (stamp[record] !== pop_time[record] + 32'd1) begin
          fail($sformatf("record %0d: shot timestamp %0d, expected %0d, one after the pop cycle %0d",
                         record, stamp[record], pop_time[record] + 32'd1, pop_time[record]));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Writes of the stopped lane and of the reset lane
  // ---------------------------------------------------------------------------
  // The write port is sampled at each falling lane edge and belongs to the
  // rising edge that follows it, which also comes after a stop.
  logic        stopped_enable;
  logic [13:0] stopped_word;
  int          restart_edges;
  logic [13:0] restart_words [$];

  always @(negedge g_lane[STOPPED_LANE].clock) begin
    stopped_enable = g_lane[STOPPED_LANE].u_lane_rx.u_ebuf.write_enable;
    stopped_word   = g_lane[STOPPED_LANE].u_lane_rx.u_ebuf.write_word;
  end

  always @(posedge g_lane[STOPPED_LANE].clock) begin
    if (restarted[STOPPED_LANE] && restart_edges < 4) begin
      restart_edges++;
      if (stopped_enable) begin
        restart_words.push_back(stopped_word);
        $display("lane %0d restart edge %0d writes %h", STOPPED_LANE, restart_edges, stopped_word);
      end else begin
        restart_words.push_back('x);
        $display("lane %0d restart edge %0d writes nothing", STOPPED_LANE, restart_edges);
      end
    end
  end

  logic        reset_enable;
  realtime     reset_start;
  realtime     reset_end;
  int          reset_edges;
  int          reset_writes;
  int          reset_first_write;

  always @(negedge g_lane[RESET_LANE].clock) begin
    reset_enable = g_lane[RESET_LANE].u_lane_rx.u_ebuf.write_enable;
  end

  always @(posedge g_lane[RESET_LANE].clock) begin
    if (reset_start != 0.0 && $realtime > reset_start && (reset_end == 0.0 || $realtime < reset_end)) begin
      reset_edges++;
      if (reset_enable) begin
        reset_writes++;
        if (reset_first_write == 0) begin
          reset_first_write = reset_edges;
        end
      end
    end
  end

  // Words that the stopped lane pops at the core, from the stop on
  logic [13:0] stopped_pops [$];
  realtime     first_held_pop;
  bit          drained;

  always @(negedge core_clock) begin
    if (stop_edge[STOPPED_LANE] != 0 && rising_edges[STOPPED_LANE] >= stop_edge[STOPPED_LANE]) begin
      if (!restarted[STOPPED_LANE] && fill[STOPPED_LANE] == 6'd0) begin
        drained = 1'b1;
      end
      if (pop[STOPPED_LANE]) begin
        stopped_pops.push_back(head_word[STOPPED_LANE]);
        if (head_word[STOPPED_LANE] == stored(HELD_FIRST) && first_held_pop == 0.0) begin
          first_held_pop = $realtime;
        end
      end
    end
  end

  task automatic check_restart();
    logic [13:0] expected [3];
    int          position;
    expected[0] = stored(HELD_FIRST);
    expected[1] = stored(HELD_SECOND);
    expected[2] = stored(alignment_word(STOPPED_LANE, 2));

    // Lane side: the held words at restart edges 1 and 2, the alignment word at 3
    if (restart_words.size() < 3) begin
      fail($sformatf("lane %0d: %0d edges seen after the restart", STOPPED_LANE, restart_words.size()));
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (restart_words[index] !== expected[index]) begin
          fail($sformatf("lane %0d restart edge %0d: wrote %h, expected %h", STOPPED_LANE, index + 1,
                         restart_words[index], expected[index]));
        end
      end
    end

    // Core side: the lane ran empty, and the held words follow the restart in order
    if (!drained) begin
      fail($sformatf("lane %0d: fill never read 0 while its clock was stopped", STOPPED_LANE));
    end
    position = -1;
    for (int index = 0; index < stopped_pops.size(); index++) begin
      if (stopped_pops[index] == expected[0]) begin
        position = index;
        break;
      end
    end
    if (position < 0 || position + 2 >= stopped_pops.size()) begin
      fail($sformatf("lane %0d: held words not popped after the restart", STOPPED_LANE));
    end else begin
      for (int index = 0; index < 3; index++) begin
        if (stopped_pops[position + index] !== expected[index]) begin
          fail($sformatf("lane %0d pop %0d after the restart: %h, expected %h", STOPPED_LANE, index + 1,
                         stopped_pops[position + index], expected[index]));
        end
      end
      if (first_held_pop < restart_time[STOPPED_LANE]) begin
        fail($sformatf("lane %0d: first held word popped at %0.3f ns, before the restart at %0.3f ns",
                       STOPPED_LANE, first_held_pop, restart_time[STOPPED_LANE]));
      end
    end
  endtask

  task automatic check_lane_reset();
    $display("lane %0d reset: %0d writes over %0d edges, first at edge %0d", RESET_LANE, reset_writes,
             reset_edges, reset_first_write);
    if (reset_writes != 1 || reset_first_write != 1) begin
      fail($sformatf("lane %0d reset: %0d writes, first at edge %0d, expected exactly one at edge 1",
                     RESET_LANE, reset_writes, reset_first_write));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    errors            = 0;
    windows_seen      = 0;
    restart_edges     = 0;
    reset_edges       = 0;
    reset_writes      = 0;
    reset_first_write = 0;
    reset_start       = 0.0;
    reset_end         = 0.0;
    drained           = 1'b0;
    first_held_pop    = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      stop_edge[lane]    = 0;
      rising_edges[lane] = 0;
      restarted[lane]    = 1'b0;
    end

    // Lane resets released first, so that no lane looks down to the core
    #(8.0 * CORE_PERIOD + 0.3);
    lane_rst_n = 4'b1111;
    #(6.0 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(10.0 * CORE_PERIOD);

    // Records 0 and 1, back to back
    for (int lane = 0; lane < 4; lane++) begin
      queue_record(lane, 0);
      queue_record(lane, 1);
    end

    // The stopped lane ends on the two held words, and record 2 waits behind
    // them. The other lanes get record 2 when the clock restarts.
    for (int count = 0; count < 4; count++) begin
      lane_queue[STOPPED_LANE].push_back('{word: {WORD_IDLE, 14'd0}, stop_after: 1'b0});
    end
    lane_queue[STOPPED_LANE].push_back('{word: HELD_FIRST, stop_after: 1'b0});
    lane_queue[STOPPED_LANE].push_back('{word: HELD_SECOND, stop_after: 1'b1});
    queue_record(STOPPED_LANE, 2);

    wait (restarted[STOPPED_LANE]);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != STOPPED_LANE) begin
        queue_record(lane, 2);
      end
    end

    // All three windows written, then a lane reset while the lanes idle
    wait (windows_seen == RECORDS);
    #(20.0 * CORE_PERIOD + 3.7);
    reset_start            = $realtime;
    lane_rst_n[RESET_LANE] = 1'b0;
    #(8.0 * CORE_PERIOD);
    lane_rst_n[RESET_LANE] = 1'b1;
    reset_end              = $realtime;
    #(10.0 * CORE_PERIOD);

    check_stamps();
    check_restart();
    check_lane_reset();
    if (overflow !== 4'b0000 || align_error !== 1'b0) begin
      fail($sformatf("overflow %b, alignment error %b", overflow, align_error));
    end

    if (errors == 0) begin
      $display("LANE-TIMING PASS");
      $finish;
    end else begin
      $display("LANE-TIMING FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
  end

  // Watchdog
  initial begin
    #(5000.0 * CORE_PERIOD);
    $display("LANE-TIMING FAIL watchdog, %0d of %0d windows written", windows_seen, RECORDS);
    $fatal(1);
  end

endmodule
