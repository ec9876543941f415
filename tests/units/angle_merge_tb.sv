// ---------------------------------------------------------------------------
// angle_merge_tb.sv : angle merge unit testbench with reference rule
// ---------------------------------------------------------------------------
`timescale 1ns/1ps
module angle_merge_tb;

  import waxwing_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and time base
  // ---------------------------------------------------------------------------
  logic        clock     = 1'b0;
  logic        reset_n   = 1'b0;
  int          cycle     = 0;
  logic [31:0] time_base = 32'd0;
  logic [31:0] time_now;
  logic [15:0] age_limit = 16'd400;

  always #5 clock = ~clock;

  assign time_now = time_base + 32'(cycle);

  always @(posedge clock) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  // Memory ports by index: 0 horizontal angle, 1 horizontal time,
  // 2 vertical angle, 3 vertical time.
  logic              in_valid = 1'b0;
  logic              in_ready;
  fit_result_t       in_result;
  history_mark_t     in_mark = '0;
  history_mark_t     sample_count;
  logic              enc_valid = 1'b0;
  logic [63:0]       enc_data = '0;
  logic              enc_ready;
  logic              out_valid;
  logic              out_ready = 1'b1;
  tagged_point_t     out_point;
  logic [3:0]        ram_write_enable;
  logic [3:0][7:0]   ram_write_address;
  logic [3:0][31:0]  ram_write_data;
  logic [3:0]        ram_read_enable;
  logic [3:0][7:0]   ram_read_address;
  logic [3:0][31:0]  ram_read_data;

  angle_merge dut (
    .clock                 (clock),
    .reset_n               (reset_n),
    .in_valid              (in_valid),
    .in_ready              (in_ready),
    .in_result             (in_result),
    .in_mark               (in_mark),
    .enc_valid             (enc_valid),
    .enc_data              (enc_data),
    .enc_ready             (enc_ready),
    .sample_count          (sample_count),
    .h_angle_write_enable  (ram_write_enable[0]),
    .h_angle_write_address (ram_write_address[0]),
    .h_angle_write_data    (ram_write_data[0]),
    .h_angle_read_enable   (ram_read_enable[0]),
    .h_angle_read_address  (ram_read_address[0]),
    .h_angle_read_data     (ram_read_data[0]),
    .h_time_write_enable   (ram_write_enable[1]),
    .h_time_write_address  (ram_write_address[1]),
    .h_time_write_data     (ram_write_data[1]),
    .h_time_read_enable    (ram_read_enable[1]),
    .h_time_read_address   (ram_read_address[1]),
    .h_time_read_data      (ram_read_data[1]),
    .v_angle_write_enable  (ram_write_enable[2]),
    .v_angle_write_address (ram_write_address[2]),
    .v_angle_write_data    (ram_write_data[2]),
    .v_angle_read_enable   (ram_read_enable[2]),
    .v_angle_read_address  (ram_read_address[2]),
    .v_angle_read_data     (ram_read_data[2]),
    .v_time_write_enable   (ram_write_enable[3]),
    .v_time_write_address  (ram_write_address[3]),
    .v_time_write_data     (ram_write_data[3]),
    .v_time_read_enable    (ram_read_enable[3]),
    .v_time_read_address   (ram_read_address[3]),
    .v_time_read_data      (ram_read_data[3]),
    .time_now              (time_now),
    .age_limit             (age_limit),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_point             (out_point)
  );

  // ---------------------------------------------------------------------------
  // Failure count
  // ---------------------------------------------------------------------------
  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20)
      $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Behavioural 256 x 32 memories, read data two cycles after the read
  // ---------------------------------------------------------------------------
  logic [31:0]  ram_cells   [4][256];
  logic [31:0]  ram_stage   [4];
  logic [3:0]   ram_pending = '0;
  logic [255:0] ram_written [4];

  initial begin
    for (int port = 0; port < 4; port++) begin
      ram_written[port] = '0;
      for (int word = 0; word < 256; word++)
        ram_cells[port][word] = $urandom;
    end
  end

  always @(posedge clock) begin
    for (int port = 0; port < 4; port++) begin
      if (ram_read_enable[port]) begin
        if (ram_write_enable[port] && ram_write_address[port] == ram_read_address[port])
          fail($sformatf("memory %0d read and written at address %0d in one cycle", port, ram_read_address[port]));
        if (!ram_written[port][ram_read_address[port]])
          fail($sformatf("memory %0d read at unwritten address %0d", port, ram_read_address[port]));
        ram_stage[port] <= ram_cells[port][ram_read_address[port]];
      end
      ram_pending[port] <= ram_read_enable[port];
      if (ram_pending[port])
        ram_read_data[port] <= ram_stage[port];
      if (ram_write_enable[port]) begin
        ram_cells[port][ram_write_address[port]]   <= ram_write_data[port];
        ram_written[port][ram_write_address[port]] <= 1'b1;
      end
      if (!reset_n)
        ram_written[port] <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Encoder driver and received history
  // ---------------------------------------------------------------------------
  typedef struct {
    int          due;
    logic [31:0] angle;
  } sample_t;

  sample_t     encoder_queue [2][$];
  logic [31:0] history_time  [2][$];
  logic [31:0] history_angle [2][$];
  int          history_cycle [2][$];

  always @(posedge clock) begin
    if (!reset_n && enc_ready)
      fail("enc_ready high during reset");
    if (!reset_n && in_ready)
      fail("in_ready high during reset");
    if (enc_valid && enc_ready) begin
      history_time[enc_data[63]].push_back(time_now);
      history_angle[enc_data[63]].push_back(enc_data[31:0]);
      history_cycle[enc_data[63]].push_back(cycle);
    end
    if (!enc_valid || enc_ready) begin
      if (encoder_queue[0].size() > 0 && encoder_queue[0][0].due <= cycle + 1) begin
        enc_valid <= 1'b1;
        enc_data  <= {1'b0, 31'($urandom), encoder_queue[0][0].angle};
        void'(encoder_queue[0].pop_front());
      end else if (encoder_queue[1].size() > 0 && encoder_queue[1][0].due <= cycle + 1) begin
        enc_valid <= 1'b1;
        enc_data  <= {1'b1, 31'($urandom), encoder_queue[1][0].angle};
        void'(encoder_queue[1].pop_front());
      end else begin
        enc_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Marks of the offered point and the block's sample counts
  // ---------------------------------------------------------------------------
  // At the falling edge the history holds every sample taken before this
  // cycle, and a sample taken in this cycle is on the encoder port, so the
  // marks are exact for every shot up to the present time. A later shot gets
  // the samples so far, which is what a detector could have counted.
  function automatic logic [15:0] mark_of(input int axis, input logic [31:0] ts);
    int count;
    count = samples_at_or_before(axis, ts);
    if (enc_valid && enc_ready && enc_data[63] == 1'(axis) && $signed(time_now - ts) <= 0)
      count++;
    return 16'(count);
  endfunction

  always @(negedge clock) begin
    in_mark.horizontal = mark_of(0, in_result.timestamp);
    in_mark.vertical   = mark_of(1, in_result.timestamp);
    if (reset_n && sample_count !== {16'(history_time[0].size()), 16'(history_time[1].size())})
      fail($sformatf("sample counts %0d and %0d, history holds %0d and %0d", sample_count.horizontal,
                     sample_count.vertical, history_time[0].size(), history_time[1].size()));
  end

  // ---------------------------------------------------------------------------
  // Point driver
  // ---------------------------------------------------------------------------
  typedef struct {
    int          due;
    fit_result_t fit;
  } shot_t;

  typedef struct {
    fit_result_t fit;
    int          entry_cycle;
    logic [15:0] limit;
  } entry_t;

  shot_t  shot_queue  [$];
  entry_t entry_queue [$];
  int     backlog_peak = 0;

  always @(posedge clock) begin
    if (in_valid && in_ready)
      entry_queue.push_back('{fit: in_result, entry_cycle: cycle, limit: age_limit});
    if (!reset_n) begin
      in_valid <= 1'b0;
    end else if (!in_valid || in_ready) begin
      if (shot_queue.size() > 0 && shot_queue[0].due <= cycle + 1) begin
        in_valid  <= 1'b1;
        in_result <= shot_queue[0].fit;
        void'(shot_queue.pop_front());
      end else begin
        in_valid <= 1'b0;
      end
    end
    begin
      int waiting;
      waiting = 0;
      while (waiting < shot_queue.size() && shot_queue[waiting].due <= cycle)
        waiting++;
      if (waiting > backlog_peak)
        backlog_peak = waiting;
    end
  end

  // ---------------------------------------------------------------------------
  // Output ready patterns
  // ---------------------------------------------------------------------------
  // Mode 0 always ready, 1 ready one cycle in three with long pauses.
  int ready_mode = 0;

  always @(posedge clock) begin
    if (ready_mode == 0)
      out_ready <= 1'b1;
    else if (cycle % 1000 < 150)
      out_ready <= 1'b0;
    else
      out_ready <= ($urandom % 3) == 0;
  end

  // ---------------------------------------------------------------------------
  // Reference rule
  // ---------------------------------------------------------------------------
  // Case codes of the reference: 0 no sample, 1 older than every retained
  // sample, 2 interpolated, 3 extrapolated, 4 extrapolated and saturated,
  // 5 extrapolated from a single retained sample.
  localparam int CASES = 6;

  function automatic int samples_at_or_before(input int axis, input logic [31:0] ts);
    int low  = 0;
    int high = history_time[axis].size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if ($signed(history_time[axis][middle] - ts) <= 0)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int samples_by_cycle(input int axis, input int at_cycle);
    int low  = 0;
    int high = history_cycle[axis].size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (history_cycle[axis][middle] <= at_cycle)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // Evaluates the rule as seen with the first `visible` samples received, of
  // which the 256 newest are retained. A newer sample that does not count is
  // taken as never received.
  function automatic void reference(input int axis, input logic [31:0] ts, input logic [15:0] limit,
                                    input int visible, output logic [1:0] status,
                                    output logic [31:0] angle, output int code);
    int          earlier;
    int          oldest;
    int          p;
    longint      numerator;
    longint      denominator;
    longint      fraction;
    logic [31:0] step;
    longint      product;

    earlier = samples_at_or_before(axis, ts);
    if (visible == 0) begin
      status = ANGLE_STALE;
      angle  = 32'd0;
      code   = 0;
      return;
    end
    oldest = visible > 256 ? visible - 256 : 0;
    p      = (earlier < visible ? earlier : visible) - 1;
    if (p < oldest) begin
      status = ANGLE_STALE;
      if ((history_time[axis][oldest] - ts) < {16'd0, limit}) begin
        angle = history_angle[axis][oldest];
        code  = 1;
      end else begin
        angle = 32'd0;
        code  = 0;
      end
      return;
    end
    numerator = longint'(32'(ts - history_time[axis][p]));
    if (p + 1 < visible && (history_time[axis][p + 1] - ts) < {16'd0, limit}) begin
      denominator = longint'(32'(history_time[axis][p + 1] - history_time[axis][p]));
      fraction    = (numerator <<< 16) / denominator;
      step        = history_angle[axis][p + 1] - history_angle[axis][p];
      status      = ANGLE_INTERPOLATED;
      code        = 2;
    end else if (p - 1 >= oldest) begin
      denominator = longint'(32'(history_time[axis][p] - history_time[axis][p - 1]));
      fraction    = numerator >= denominator ? 65535 : (numerator <<< 16) / denominator;
      step        = history_angle[axis][p] - history_angle[axis][p - 1];
      status      = ANGLE_EXTRAPOLATED;
      code        = numerator >= denominator ? 4 : 3;
    end else begin
      status = ANGLE_EXTRAPOLATED;
      angle  = history_angle[axis][p];
      code   = 5;
      return;
    end
    product = longint'($signed(step)) * fraction;
    angle   = history_angle[axis][p] + 32'(product >>> 16);
  endfunction

  // ---------------------------------------------------------------------------
  // Output monitor and deferred check
  // ---------------------------------------------------------------------------
  // A point is judged once every sample that could count for it has arrived.
  // The retained set may be taken at any cycle between the point's entry and
  // its output, so every sample count in that span is tried.
  typedef struct {
    entry_t      entry;
    logic [23:0] angle  [2];
    logic [1:0]  status [2];
    int          out_cycle;
  } result_t;

  result_t       check_queue [$];
  int            expect_queue [2][$];
  int            checked = 0;
  int            ambiguous = 0;
  int            case_count [2][CASES];
  int            fraction_zero = 0;
  int            outputs = 0;
  int            last_output = 0;
  int            gap_peak = 0;
  int            gap_sum = 0;
  int            gap_count = 0;
  logic          held_valid = 1'b0;
  tagged_point_t held_point;

  initial begin
    for (int axis = 0; axis < 2; axis++)
      for (int code = 0; code < CASES; code++)
        case_count[axis][code] = 0;
  end

  function automatic void judge(input result_t result);
    logic [31:0] ts;
    logic [15:0] limit;
    int          earlier;
    int          need;
    int          low;
    int          high;
    logic [1:0]  status;
    logic [31:0] angle;
    int          code;
    int          matched_code;
    logic        matched;
    logic        differs;
    logic [25:0] first;
    int          expected [2];

    ts    = result.entry.fit.timestamp;
    limit = result.entry.limit;
    if (expect_queue[0].size() == 0)
      fail("no expectation for a point");
    for (int axis = 0; axis < 2; axis++)
      expected[axis] = expect_queue[axis].pop_front();
    for (int axis = 0; axis < 2; axis++) begin
      earlier = samples_at_or_before(axis, ts);
      need   = earlier;
      if (earlier < history_time[axis].size() && (history_time[axis][earlier] - ts) < {16'd0, limit})
        need = earlier + 1;
      low  = samples_by_cycle(axis, result.entry.entry_cycle - 3);
      low  = low > need ? low : need;
      high = samples_by_cycle(axis, result.out_cycle);
      matched      = 1'b0;
      differs      = 1'b0;
      matched_code = -1;
      for (int visible = low; visible <= high; visible++) begin
        reference(axis, ts, limit, visible, status, angle, code);
        if (visible == low)
          first = {status, angle[31:8]};
        else if (first != {status, angle[31:8]})
          differs = 1'b1;
        if (!matched && status == result.status[axis] && angle[31:8] == result.angle[axis]) begin
          matched      = 1'b1;
          matched_code = code;
        end
      end
      if (differs)
        ambiguous++;
      if (!matched) begin
        reference(axis, ts, limit, high, status, angle, code);
        if (failures < 20)
          for (int index = earlier > 2 ? earlier - 2 : 0; index < earlier + 2 && index < history_time[axis].size(); index++)
            $display("    sample %0d stamp %08h angle %08h", index, history_time[axis][index], history_angle[axis][index]);
        fail($sformatf("axis %0d ts %08h limit %0d: got status %0d angle %06h, expected status %0d angle %06h (case %0d, samples %0d to %0d)",
                       axis, ts, limit, result.status[axis], result.angle[axis], status, angle[31:8], code, low, high));
      end else begin
        if (expected[axis] >= 0 && expected[axis] != matched_code)
          fail($sformatf("axis %0d ts %08h: case %0d where the scenario expects %0d", axis, ts, matched_code, expected[axis]));
        case_count[axis][matched_code]++;
        if (matched_code == 2 && earlier > 0 && history_time[axis][earlier - 1] == ts)
          fraction_zero++;
      end
    end
    checked++;
  endfunction

  always @(posedge clock) begin
    if (held_valid && (!out_valid || out_point != held_point))
      fail("output changed while held");
    held_valid <= out_valid && !out_ready;
    held_point <= out_point;

    if (out_valid && out_ready) begin
      if (entry_queue.size() == 0) begin
        fail("output without a point");
      end else begin
        result_t result;
        result.entry     = entry_queue.pop_front();
        result.angle[0]  = out_point.h_angle;
        result.angle[1]  = out_point.v_angle;
        result.status[0] = out_point.h_status;
        result.status[1] = out_point.v_status;
        result.out_cycle = cycle;
        if (out_point.fit != result.entry.fit)
          fail("fit fields changed");
        check_queue.push_back(result);
        if (outputs > 0) begin
          gap_sum += cycle - last_output;
          gap_count++;
          if (cycle - last_output > gap_peak)
            gap_peak = cycle - last_output;
        end
        outputs++;
        last_output = cycle;
      end
    end

    while (check_queue.size() > 0 &&
           $signed(time_now - check_queue[0].entry.fit.timestamp) > $signed({16'd0, check_queue[0].entry.limit} + 32'd8))
      judge(check_queue.pop_front());
  end

  // ---------------------------------------------------------------------------
  // Search cycles per point at saturation
  // ---------------------------------------------------------------------------
  // A point's cost runs from its load to the next load. It is counted only
  // while the input is valid in every cycle and the output is always ready,
  // and is split by whether the point is the first of its shot time.
  logic [31:0] loaded_ts;
  logic [31:0] before_ts;
  int          loaded_cycle = -1;
  bit          loaded_first;
  bit          saturated = 1'b0;
  int          first_peak = 0;
  int          first_sum = 0;
  int          first_count = 0;
  int          same_peak = 0;
  int          same_sum = 0;
  int          same_count = 0;

  always @(posedge clock) begin
    if (!in_valid || ready_mode != 0)
      saturated = 1'b0;
    if (in_valid && in_ready) begin
      if (loaded_cycle >= 0 && saturated) begin
        if (loaded_first) begin
          first_sum += cycle - loaded_cycle;
          first_count++;
          if (cycle - loaded_cycle > first_peak)
            first_peak = cycle - loaded_cycle;
        end else begin
          same_sum += cycle - loaded_cycle;
          same_count++;
          if (cycle - loaded_cycle > same_peak)
            same_peak = cycle - loaded_cycle;
        end
      end
      loaded_first = loaded_cycle < 0 || in_result.timestamp != loaded_ts;
      loaded_ts    = in_result.timestamp;
      loaded_cycle = cycle;
      saturated    = 1'b1;
    end
  end

  // Jumps and their special cycles, from the histories' own signals
  int jumps = 0;
  int jumps_on_write = 0;
  int jumps_on_drop = 0;
  int jumps_for_slip = 0;
  int starts_behind = 0;
  int starts_old = 0;

  task automatic count_start(input logic jump, input logic recent, input logic write, input logic drop,
                             input logic [8:0] behind);
    if (jump) begin
      jumps++;
      jumps_on_write += int'(write);
      jumps_on_drop  += int'(drop);
      jumps_for_slip += int'(drop && behind == 9'd0);
    end else if (recent) begin
      starts_behind++;
    end else begin
      starts_old++;
    end
  endtask

  always @(posedge clock) begin
    if (reset_n && in_valid && in_ready) begin
      count_start(dut.u_history_h.jump, dut.u_history_h.recent, dut.u_history_h.angle_write_enable,
                  dut.u_history_h.drop, dut.u_history_h.behind);
      count_start(dut.u_history_v.jump, dut.u_history_v.recent, dut.u_history_v.angle_write_enable,
                  dut.u_history_v.drop, dut.u_history_v.behind);
    end
  end

  function automatic void report_jumps(input string name);
    $display("scenario %-12s jumps %0d (on a write %0d, on a drop %0d, in place of a slip %0d), without %0d recent and %0d old",
             name, jumps, jumps_on_write, jumps_on_drop, jumps_for_slip, starts_behind, starts_old);
  endfunction

  function automatic void clear_counts();
    first_peak     = 0;
    first_sum      = 0;
    first_count    = 0;
    same_peak      = 0;
    same_sum       = 0;
    same_count     = 0;
    loaded_cycle   = -1;
    jumps          = 0;
    jumps_on_write = 0;
    jumps_on_drop  = 0;
    jumps_for_slip = 0;
    starts_behind  = 0;
    starts_old     = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scenario helpers
  // ---------------------------------------------------------------------------
  task automatic settle();
    @(posedge clock);
    #1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clock);
    #1;
  endtask

  // Resets the block with the time counter at `start_time`; a sample still
  // offered stays offered through the reset.
  task automatic restart(input logic [31:0] start_time);
    settle();
    reset_n = 1'b0;
    for (int axis = 0; axis < 2; axis++) begin
      encoder_queue[axis].delete();
      history_time[axis].delete();
      history_angle[axis].delete();
      history_cycle[axis].delete();
    end
    shot_queue.delete();
    entry_queue.delete();
    check_queue.delete();
    expect_queue[0].delete();
    expect_queue[1].delete();
    time_base   = start_time - 32'(cycle);
    outputs     = 0;
    gap_peak    = 0;
    gap_sum     = 0;
    gap_count   = 0;
    backlog_peak = 0;
    clear_counts();
    wait_cycles(8);
    reset_n = 1'b1;
    settle();
  endtask

  function automatic logic [31:0] time_at(input int at_cycle);
    return time_base + 32'(at_cycle);
  endfunction

  task automatic add_samples(input int axis, input int first_cycle, input int interval, input int count,
                             input logic [31:0] first_angle, input logic [31:0] step);
    for (int index = 0; index < count; index++)
      encoder_queue[axis].push_back('{due: first_cycle + index * interval, angle: first_angle + 32'(index) * step});
  endtask

  // Expected cases per axis use the reference's codes, -1 for any.
  task automatic add_shot(input logic [31:0] ts, input int due, input int expect_h = -1, input int expect_v = -1);
    shot_t shot;
    expect_queue[0].push_back(expect_h);
    expect_queue[1].push_back(expect_v);
    shot.due            = due;
    shot.fit.timestamp  = ts;
    shot.fit.line       = 12'($urandom);
    shot.fit.column     = 10'($urandom);
    shot.fit.range      = 24'($urandom);
    shot.fit.intensity  = 12'($urandom);
    shot.fit.merged     = 1'($urandom);
    shot_queue.push_back(shot);
  endtask

  task automatic drain(input string name);
    int limit = cycle + 20000;
    if (shot_queue.size() > 0 && shot_queue[$].due > cycle)
      limit += shot_queue[$].due - cycle;
    while ((shot_queue.size() > 0 || entry_queue.size() > 0 || check_queue.size() > 0 || in_valid) && cycle < limit)
      settle();
    if (cycle >= limit)
      fail($sformatf("%s: points left after drain (%0d queued, %0d inside, %0d unchecked)",
                     name, shot_queue.size(), entry_queue.size(), check_queue.size()));
    $display("scenario %-12s outputs %5d  checked %5d  backlog peak %3d  mean gap %0d.%02d  peak gap %0d",
             name, outputs, checked, backlog_peak,
             gap_count > 0 ? gap_sum / gap_count : 0,
             gap_count > 0 ? (gap_sum * 100 / gap_count) % 100 : 0, gap_peak);
    outputs      = 0;
    gap_peak     = 0;
    gap_sum      = 0;
    gap_count    = 0;
    backlog_peak = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------
  // No sample, oldest retained only, waiting then interpolating, a shot on a
  // sample stamp, waiting until the age limit then extrapolating.
  task automatic scenario_cases();
    int start;
    restart(32'd1000);
    age_limit = 16'd400;
    start     = cycle;
    add_shot(time_at(start + 5), start + 10, 0, 1);
    add_samples(1, start + 100, 150, 20, 32'h8000_0000, -32'h0234_5678);
    add_samples(0, start + 600, 100, 30, 32'h1000_0000, 32'h0123_4567);
    add_shot(time_at(start + 650), start + 660, 2, 2);
    wait_cycles(720 - (cycle - start));
    add_shot(history_time[0][1], start + 900, 2, 2);
    add_shot(history_time[0][1] + 32'd1, start + 901, 2, 2);
    for (int index = 0; index < 12; index++)
      add_shot(time_at(start + 1000 + 97 * index), start + 1000 + 97 * index + 450, 2, 2);
    wait_cycles(3500 - (cycle - start));
    add_shot(time_at(start + 3550), start + 3555, 3, 4);
    add_shot(time_at(start + 3700), start + 3705, 4, 4);
    add_shot(time_at(start + 75000), start + 75005, 4, 4);
    drain("cases");

    // The time base jumps forward while the block is idle, which the merge
    // sees as a long encoder stop. Without saturation the quotient of this
    // ratio would wrap in its remainder.
    restart(32'h0000_8000);
    start = cycle;
    add_samples(0, start + 10, 500, 2, 32'h1000_0000, 32'h0020_0000);
    add_samples(1, start + 20, 500, 2, 32'h2000_0000, -32'h0020_0000);
    wait_cycles(600);
    time_base += 32'd16_777_715;
    add_shot(history_time[0][1] + 32'd16_777_715, cycle + 5, 4, 4);
    drain("long_stop");

    // Only newer samples, present when the shot arrives: the horizontal one
    // does not count and is taken as never received.
    restart(32'h0000_c000);
    start = cycle;
    add_samples(0, start + 500, 1, 1, 32'h3000_0000, 32'd0);
    add_samples(1, start + 100, 1, 1, 32'h4000_0000, 32'd0);
    add_shot(time_at(start + 50), start + 600, 0, 1);
    drain("ignored");

    restart(32'h0001_0000);
    start = cycle;
    add_samples(0, start + 50, 1, 1, 32'h0abc_def0, 32'd0);
    add_samples(1, start + 60, 1, 1, 32'hfedc_ba98, 32'd0);
    add_shot(time_at(start + 100), start + 110, 5, 5);
    drain("single");
  endtask

  // Newer samples that arrive late, the limit boundary, limit changes.
  task automatic scenario_late();
    int start;
    restart(32'h0100_0000);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 20, 130, 2, 32'h2000_0000, 32'h0100_0000);
    add_samples(0, start + 1000, 1, 1, 32'h2300_0000, 32'd0);
    add_samples(1, start + 30, 110, 2, 32'h4000_0000, -32'h0080_0000);
    add_samples(1, start + 1010, 1, 1, 32'h3e00_0000, 32'd0);
    add_shot(time_at(start + 200), start + 1100, 3, 3);

    add_samples(0, start + 1100, 80, 2, 32'h2400_0000, 32'h0010_0000);
    add_samples(1, start + 1120, 60, 2, 32'h3d00_0000, -32'h0010_0000);
    add_samples(0, start + 1200 + 400, 1, 1, 32'h2480_0000, 32'd0);
    add_samples(1, start + 1200 + 399, 1, 1, 32'h3c00_0000, 32'd0);
    add_shot(time_at(start + 1200), start + 1210, 3, 2);

    add_samples(0, start + 2100, 80, 2, 32'h2500_0000, 32'h0010_0000);
    add_samples(1, start + 2120, 60, 2, 32'h3b00_0000, -32'h0010_0000);
    add_samples(0, start + 2200 + 400, 1, 1, 32'h2580_0000, 32'd0);
    add_samples(1, start + 2200 + 399, 1, 1, 32'h3a00_0000, 32'd0);
    add_shot(time_at(start + 2200), start + 2200 + 460, 3, 2);
    drain("late");

    start = cycle;
    add_samples(0, start + 10, 40, 2, 32'h0000_1000, 32'h0000_1000);
    add_samples(1, start + 15, 40, 2, 32'h0000_2000, 32'h0000_1000);
    add_samples(0, start + 100 + 300, 1, 1, 32'h0000_5000, 32'd0);
    add_samples(1, start + 100 + 300, 1, 1, 32'h0000_6000, 32'd0);
    add_shot(time_at(start + 100), start + 105, 2, 2);
    add_samples(0, start + 450 + 150, 1, 1, 32'h0000_7000, 32'd0);
    add_samples(1, start + 450 + 80, 1, 1, 32'h0000_8000, 32'd0);
    add_shot(time_at(start + 450), start + 455, 3, 2);
    wait_cycles(120);
    age_limit = 16'd100;
    drain("limit");
    age_limit = 16'd0;
    start = cycle;
    add_samples(0, start + 10, 20, 10, 32'h0000_1000, 32'h0000_1000);
    add_samples(1, start + 15, 20, 10, 32'h0000_2000, 32'h0000_1000);
    for (int index = 0; index < 8; index++)
      add_shot(time_at(start + 30 + 20 * index), start + 35 + 20 * index, 3, 3);
    add_shot(time_at(start + 250), start + 250, 4, 4);
    add_samples(0, start + 300, 1, 1, 32'h0000_f000, 32'd0);
    add_shot(time_at(start + 300), start + 300, 3, 4);
    drain("zero_limit");
    age_limit = 16'd400;
  endtask

  // More than 256 samples: stale shots, a single retained sample, and a long
  // run that wraps the ring several times.
  task automatic scenario_ring();
    int start;
    restart(32'h0200_0000);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 10, 2, 45, 32'h0100_0000, 32'h0001_0000);
    add_samples(0, start + 10 + 88 + 500, 3, 255, 32'h0200_0000, 32'h0001_0000);
    add_samples(1, start + 5, 40, 40, 32'h7000_0000, -32'h0003_0000);
    wait_cycles(1400);
    add_shot(history_time[0][10] + 32'd1, cycle + 5, 1, 2);
    add_shot(history_time[0][44] + 32'd1, cycle + 5, 5, 2);
    add_shot(history_time[0][100] + 32'd1, cycle + 5, 2, 2);
    add_shot(history_time[0][299] + 32'd1, cycle + 5, 3, 2);
    drain("ring_stale");

    start = cycle;
    add_samples(0, start + 10, 3, 1000, 32'hff00_0000, 32'h0000_8000);
    add_samples(1, start + 11, 7, 430, 32'h0000_4000, -32'h0000_9000);
    for (int index = 0; index < 190; index++)
      add_shot(time_at(start + 40 + 15 * index), start + 70 + 15 * index);
    drain("ring_stream");
  endtask

  // Samples every `interval` cycles into a full ring while shots older than
  // the ring, and shot pairs whose p is near the oldest retained sample, are
  // searched. The limit is raised so that their m counts. At interval 1 every
  // read of the oldest sample meets its overwrite, so those shots are only
  // decided after the flood.
  task automatic scenario_flood(input int interval);
    int start;
    int flood_end;
    restart(32'h0280_0000);
    age_limit = 16'd2000;
    start     = cycle;
    flood_end = start + 50 + 700 * interval;
    add_samples(1, start + 10, 10, 3, 32'h5000_0000, 32'h0100_0000);
    add_samples(0, start + 50, interval, 700, 32'h0000_0000, 32'h0040_0000);
    add_samples(1, start + 100, 100, (flood_end - start) / 100 + 3, 32'h5400_0000, 32'h0100_0000);
    add_shot(time_at(start + 5), start + 300 * interval, interval > 1 ? 1 : -1, 1);
    if (interval > 1)
      for (int index = 0; index < 30; index++)
        add_shot(time_at(start + 300 * interval + 50 + 24 * (index / 2) - 252 * interval),
                 start + 300 * interval + 50 + 12 * index);
    add_shot(time_at(start + 400 * interval), start + 480 * interval, interval > 1 ? 2 : -1, 2);
    add_shot(time_at(flood_end - 50), flood_end - 50, 2, 2);
    wait_cycles(flood_end - cycle - 60);
    if (interval > 1 && outputs < 32)
      fail($sformatf("flood at interval %0d: %0d shots out before its end", interval, outputs));
    drain($sformatf("flood_%0d", interval));
    age_limit = 16'd400;
  endtask

  // The 32-bit time wraps mid-run; angles wrap both ways.
  task automatic scenario_time_wrap();
    int start;
    int shot_cycle;
    restart(32'hffff_f600);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 3, 97, 40, 32'hfff0_0000, 32'h0010_0000);
    add_samples(1, start + 7, 131, 20, 32'h0008_0000, -32'h0003_0000);
    add_samples(1, start + 7 + 131 * 19 + 700, 131, 20, 32'hffcc_0000, -32'h0003_0000);
    shot_cycle = start + 20;
    for (int index = 0; index < 240; index++) begin
      add_shot(time_at(shot_cycle), shot_cycle + 1 + ($urandom % 300));
      shot_cycle += 1 + ($urandom % 25);
    end
    drain("time_wrap");
  endtask

  // Points offered back to back whose samples exist already.
  task automatic scenario_rate();
    int start;
    restart(32'h0300_0000);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 1, 20, 200, 32'h1234_0000, 32'h0001_2345);
    add_samples(1, start + 2, 30, 140, 32'h4321_0000, -32'h0002_3456);
    for (int index = 0; index < 300; index++)
      add_shot(time_at(start + 100 + 9 * index), start + 400);
    drain("rate");
    if (gap_peak > 10)
      fail($sformatf("back-to-back points took up to %0d cycles", gap_peak));
  endtask

  // One shot per 10 cycles against slow encoders, limit 400.
  task automatic scenario_intervals(input string name, input int interval_h, input int interval_v);
    int start;
    restart(32'h0400_0000);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 1, interval_h, 22000 / interval_h, 32'h1000_0000, 32'h0040_0000);
    add_samples(1, start + 3, interval_v, 22000 / interval_v, 32'h2000_0000, -32'h0020_0000);
    for (int index = 0; index < 2000; index++)
      add_shot(time_at(start + 100 + 10 * index), start + 150 + 10 * index);
    drain(name);
    if (backlog_peak > 48)
      fail($sformatf("%s: %0d points queued", name, backlog_peak));
  endtask

  // Random arrivals, encoder gaps and output backpressure.
  task automatic scenario_backpressure();
    int start;
    int shot_cycle;
    int sample_cycle;
    restart(32'h7fff_0000);
    age_limit  = 16'd300;
    ready_mode = 1;
    start      = cycle;
    sample_cycle = start + 1;
    for (int index = 0; index < 600; index++) begin
      add_samples(0, sample_cycle, 1, 1, 32'($urandom), 32'd0);
      sample_cycle += 1 + ($urandom % 70) + ((index % 97 == 0) ? 600 : 0);
    end
    sample_cycle = start + 2;
    for (int index = 0; index < 500; index++) begin
      add_samples(1, sample_cycle, 1, 1, 32'h3000_0000 + 32'(index) * 32'h0011_0000 + 32'($urandom % 32'h0004_0000), 32'd0);
      sample_cycle += 2 + ($urandom % 90);
    end
    shot_cycle = start + 20;
    for (int index = 0; index < 900; index++) begin
      add_shot(time_at(shot_cycle), shot_cycle + ($urandom % 200));
      shot_cycle += 1 + ($urandom % 40);
    end
    drain("backpressure");
    ready_mode = 0;
  endtask

  // Records of `spacing` cycles (groups plus 4) against an encoder with one
  // sample per axis every `interval` cycles. The points of a shot time are
  // offered together, at most 41 and one more than 10 cycles per point
  // allow, so the input stays valid through them. They are offered well after
  // the age limit, so no point waits for a sample, and every one is
  // interpolated.
  task automatic scenario_new_shot(input int interval, input int spacing, input int records);
    int    start;
    int    per_record;
    int    span;
    string name;
    name = $sformatf("shot_%0d_%0d", interval, spacing);
    restart(32'h0500_0000 + 32'(spacing));
    age_limit  = 16'd400;
    start      = cycle;
    per_record = spacing / 10 + 1 > 41 ? 41 : spacing / 10 + 1;
    span       = 600 + spacing * records;
    add_samples(0, start + 1, interval, span / interval, 32'h1100_0000, 32'h0003_0000);
    add_samples(1, start + 1 + interval / 2, interval, span / interval, 32'h2200_0000, -32'h0001_8000);
    for (int record = 0; record < records; record++)
      for (int index = 0; index < per_record; index++)
        add_shot(time_at(start + 100 + spacing * record), start + 550 + spacing * record, 2, 2);
    drain(name);
    report_jumps(name);
    $display("scenario %-12s cycles per point at saturation: new shot time mean %0d.%02d peak %0d (%0d points), same shot time mean %0d.%02d peak %0d (%0d points)",
             name, first_count > 0 ? first_sum / first_count : 0, first_count > 0 ? (first_sum * 100 / first_count) % 100 : 0,
             first_peak, first_count, same_count > 0 ? same_sum / same_count : 0,
             same_count > 0 ? (same_sum * 100 / same_count) % 100 : 0, same_peak, same_count);
    if (first_count < records / 2 || same_count == 0)
      fail($sformatf("%s: only %0d new and %0d same shot times measured at saturation", name, first_count, same_count));
    if (first_peak > 10)
      fail($sformatf("%s: a point of a new shot time took %0d cycles", name, first_peak));
    if (same_peak > 10)
      fail($sformatf("%s: a point of the same shot time took %0d cycles", name, same_peak));
    clear_counts();
  endtask

  // The horizontal axis takes a sample every other cycle, so that more than
  // 256 samples lie between shots and half of all jumps meet a ring write and
  // a drop. The pauses between shots let the cursor fall to the oldest sample
  // and slip, so that jumps also replace a slip.
  task automatic scenario_ring_jump();
    int start;
    int shot_cycle;
    restart(32'h0600_0000);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 2, 2, 15000, 32'h0100_0000, 32'h0000_1000);
    add_samples(1, start + 3, 4, 7500, 32'h0200_0000, -32'h0000_2000);
    shot_cycle = start + 700;
    for (int index = 0; index < 120; index++) begin
      add_shot(time_at(shot_cycle), shot_cycle + 30 + ($urandom % 400));
      if (index % 3 == 2)
        shot_cycle += 600 + ($urandom % 100);
    end
    drain("ring_jump");
    report_jumps("ring_jump");
    if (jumps_on_write == 0 || jumps_on_drop == 0 || jumps_for_slip == 0)
      fail("ring_jump: a jump on a write, on a drop or in place of a slip was never seen");
    clear_counts();
  endtask

  // Shots older than 2^14 cycles do not jump. The first is offered once the
  // horizontal sample index has run 2^16 past its mark, where its distance
  // taken modulo 2^16 would lead a jump into the ring. The second is 40
  // cycles inside the guard and jumps on both axes.
  task automatic scenario_wrap_guard();
    int start;
    int mark;
    restart(32'h0700_0000);
    age_limit = 16'd400;
    start     = cycle;
    add_samples(0, start + 10, 1, 65536 + 400, 32'h0400_0000, 32'h0000_0100);
    add_samples(1, start + 66000, 100, 260, 32'h0500_0000, 32'h0000_0300);
    mark = 91;
    add_shot(time_at(start + 100), start + 10 + mark - 2 + 65536 + 128, 0, -1);
    add_shot(time_at(start + 72050), start + 72050 + 16384 - 40, 4, 2);
    drain("wrap_guard");
    report_jumps("wrap_guard");
    if (starts_old != 2 || jumps != 2)
      fail($sformatf("wrap_guard: %0d old starts and %0d jumps, expected 2 and 2", starts_old, jumps));
    clear_counts();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "all";

    fork
      begin
        wait_cycles(2_000_000);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (name == "all" || name == "cases")        scenario_cases();
    if (name == "all" || name == "late")         scenario_late();
    if (name == "all" || name == "ring")         scenario_ring();
    if (name == "all" || name == "flood")
      for (int interval = 1; interval <= 4; interval++)
        scenario_flood(interval);
    if (name == "all" || name == "time_wrap")    scenario_time_wrap();
    if (name == "all" || name == "rate")         scenario_rate();
    if (name == "all" || name == "intervals") begin
      scenario_intervals("interval_500", 500, 500);
      scenario_intervals("interval_1000", 1000, 1000);
      scenario_intervals("interval_mix", 500, 1000);
    end
    if (name == "all" || name == "backpressure") scenario_backpressure();
    if (name == "all" || name == "new_shot") begin
      scenario_new_shot(8, 404, 30);
      scenario_new_shot(8, 12, 100);
      scenario_new_shot(8, 44, 60);
      scenario_new_shot(8, 1004, 12);
      scenario_new_shot(8, 2052, 12);
      scenario_new_shot(8, 4099, 12);
      scenario_new_shot(9, 404, 12);
      scenario_new_shot(13, 2004, 8);
      scenario_new_shot(100, 404, 12);
    end
    if (name == "all" || name == "ring_jump")    scenario_ring_jump();
    if (name == "all" || name == "wrap_guard")   scenario_wrap_guard();

    $display("cases by axis (none, oldest, interpolated, extrapolated, saturated, single):");
    for (int axis = 0; axis < 2; axis++)
      $display("  axis %0d: %0d %0d %0d %0d %0d %0d", axis, case_count[axis][0], case_count[axis][1],
               case_count[axis][2], case_count[axis][3], case_count[axis][4], case_count[axis][5]);
    $display("checked %0d points, %0d axis results with a retention-dependent reference, %0d with fraction 0",
             checked, ambiguous, fraction_zero);
    if (name == "all")
      for (int code = 0; code < CASES; code++)
        if (case_count[0][code] + case_count[1][code] == 0)
          fail($sformatf("case %0d never reached", code));
    if (checked == 0)
      fail("nothing checked");
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
