// ---------------------------------------------------------------------------
// motion_comp_tb.sv : motion compensator unit testbench with reference model
// ---------------------------------------------------------------------------
module motion_comp_tb;
  import waxwing_pkg::*;

  timeunit      1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Clock, reset and run options
  // ---------------------------------------------------------------------------
  // The clock runs in steps of 0.5 ns, so periods are whole multiples of 1 ns.
  real    period_ns;
  string  test_name;
  int     seed;
  int     half_steps;
  logic   clock;
  logic   reset_n;
  bit     checking;
  longint cycle;
  int     errors;

  initial begin
    period_ns = 10.0;
    test_name = "random";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    half_steps = $rtoi(period_ns + 0.5);
    clock      = 1'b0;
    forever begin
      repeat (half_steps) #0.5ns;
      clock = ~clock;
    end
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clock);
      cycle++;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic              in_valid;
  logic              in_ready;
  tagged_point_t     in_point;
  logic [3:0]        n_candidates;
  logic [19:0]       ambiguity_interval;
  logic [15:0]       tolerance;
  logic [3:0]        line_write_enable;
  logic [3:0][8:0]   line_write_address;
  logic [3:0][31:0]  line_write_data;
  logic [3:0]        line_read_enable;
  logic [3:0][8:0]   line_read_address;
  logic [3:0][31:0]  line_read_data;
  logic              out_valid;
  logic              out_ready;
  resolved_point_t   out_point;

  motion_comp dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_point           (in_point),
    .n_candidates       (n_candidates),
    .ambiguity_interval (ambiguity_interval),
    .tolerance          (tolerance),
    .line_write_enable  (line_write_enable),
    .line_write_address (line_write_address),
    .line_write_data    (line_write_data),
    .line_read_enable   (line_read_enable),
    .line_read_address  (line_read_address),
    .line_read_data     (line_read_data),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_point          (out_point)
  );

  // ---------------------------------------------------------------------------
  // Line buffers: 512 x 32, read data two cycles after the read
  // ---------------------------------------------------------------------------
  // Contents start random, and a reset leaves them as they are, so only the
  // valid flags can keep old words from voting.
  logic [31:0] line_memory [4][512];
  logic [31:0] read_stage  [4];
  logic [3:0]  read_pending;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 512; address++)
        line_memory[bank][address] = $urandom;
      read_stage[bank]     = $urandom;
      line_read_data[bank] = $urandom;
    end
    read_pending = '0;
  end

  always @(posedge clock) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_pending[bank] <= line_read_enable[bank];
      if (line_read_enable[bank])
        read_stage[bank] <= line_memory[bank][line_read_address[bank]];
      if (read_pending[bank])
        line_read_data[bank] <= read_stage[bank];
      if (line_write_enable[bank])
        line_memory[bank][line_write_address[bank]] <= line_write_data[bank];
    end
  end

  // a read skipped for a write shows as a gap in a burst of window reads
  int         read_gaps;
  logic [3:0] last_read_enable;
  logic [3:0] before_read_enable;
  logic [3:0] last_write_enable;

  initial begin
    read_gaps          = 0;
    last_read_enable   = '0;
    before_read_enable = '0;
    last_write_enable  = '0;
    forever begin
      @(posedge clock);
      for (int bank = 0; bank < 4; bank++) begin
        if (line_read_enable[bank] && line_write_enable[bank]
            && line_read_address[bank] == line_write_address[bank]) begin
          $error("bank %0d: read and write of address %0d in one cycle", bank, line_read_address[bank]);
          errors++;
        end
        if (before_read_enable[bank] && !last_read_enable[bank] && last_write_enable[bank]
            && line_read_enable[bank])
          read_gaps++;
      end
      before_read_enable = last_read_enable;
      last_read_enable   = line_read_enable;
      last_write_enable  = line_write_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Reference model, written from the specification
  // ---------------------------------------------------------------------------
  bit          model_flag  [2][1024];
  logic [23:0] model_range [2][1024];
  logic [11:0] model_line;
  int          recent_count;
  int          recent_column [3];
  logic [23:0] recent_range  [3];
  logic [11:0] previous_line;
  int          previous_column;
  bit          previous_exists;

  int count_ties;
  int count_saturated;
  int count_skips;
  int count_next_lines;
  int count_two_echoes;
  int count_forwards;
  int count_voted;
  int count_per_n [9];

  function automatic void model_reset();
    foreach (model_flag[parity, column])
      model_flag[parity][column] = 1'b0;
    model_line      = '0;
    recent_count    = 0;
    previous_exists = 1'b0;
  endfunction

  typedef struct {
    resolved_point_t point;
    int              expect_candidate;
  } expected_t;

  typedef struct {
    int          bank;
    int          address;
    logic [31:0] data;
  } write_t;

  expected_t expected_queue [$];
  write_t    write_queue    [$];

  function automatic void model_point(tagged_point_t point, logic [3:0] n_raw, logic [19:0] interval,
                                      logic [15:0] margin, int expect_candidate, bit pending_ahead);
    logic [11:0] line;
    int          column;
    longint      range;
    int          count;
    longint      neighbors [$];
    int          best_candidate;
    int          best_score;
    int          best_ties;
    longint      chosen;
    logic [23:0] resolved;
    expected_t   entry;
    write_t      write;

    line   = point.fit.line;
    column = int'(point.fit.column);
    range  = longint'(point.fit.range);
    count  = n_raw == 4'd0 ? 1 : (n_raw > 4'd8 ? 8 : int'(n_raw));
    count_per_n[count]++;

    if (previous_exists && previous_line == line && previous_column == column)
      count_two_echoes++;
    if (previous_exists && pending_ahead && previous_line == line - 12'd1
        && previous_column >= column - 2 && previous_column <= column + 2)
      count_forwards++;

    // line tracking
    if (line != model_line) begin
      if (line == model_line + 12'd1) begin
        count_next_lines++;
        for (int index = 0; index < 1024; index++)
          model_flag[line[0]][index] = 1'b0;
      end else begin
        count_skips++;
        for (int index = 0; index < 1024; index++) begin
          model_flag[0][index] = 1'b0;
          model_flag[1][index] = 1'b0;
        end
      end
      recent_count = 0;
      model_line   = line;
    end

    // neighbors
    for (int offset = -2; offset <= 2; offset++) begin
      int neighbor_column;
      neighbor_column = column + offset;
      if (neighbor_column >= 0 && neighbor_column <= 1023 && model_flag[~line[0]][neighbor_column])
        neighbors.push_back(longint'(model_range[~line[0]][neighbor_column]));
    end
    for (int index = 0; index < recent_count; index++)
      if (recent_column[index] >= column - 3 && recent_column[index] <= column + 3)
        neighbors.push_back(longint'(recent_range[index]));

    // candidates
    best_candidate = 0;
    best_score     = -1;
    best_ties      = 0;
    for (int candidate = 0; candidate < count; candidate++) begin
      longint candidate_range;
      int     score;
      candidate_range = range + longint'(candidate) * longint'(interval);
      score = 0;
      foreach (neighbors[index]) begin
        longint difference;
        difference = candidate_range - neighbors[index];
        if (difference < 0)
          difference = -difference;
        if (difference <= longint'(margin))
          score++;
      end
      if (score > best_score) begin
        best_score     = score;
        best_candidate = candidate;
        best_ties      = 0;
      end else if (score == best_score) begin
        best_ties++;
      end
    end
    if (best_ties > 0 && best_score > 0)
      count_ties++;
    if (best_score > 0)
      count_voted++;

    chosen = range + longint'(best_candidate) * longint'(interval);
    if (chosen > 64'hFF_FFFF) begin
      count_saturated++;
      resolved = 24'hFF_FFFF;
    end else begin
      resolved = chosen[23:0];
    end

    // decision
    model_flag[line[0]][column]  = 1'b1;
    model_range[line[0]][column] = resolved;
    for (int index = 2; index > 0; index--) begin
      recent_column[index] = recent_column[index - 1];
      recent_range[index]  = recent_range[index - 1];
    end
    recent_column[0] = column;
    recent_range[0]  = resolved;
    if (recent_count < 3)
      recent_count++;
    previous_exists = 1'b1;
    previous_line   = line;
    previous_column = column;

    entry.point            = {point, resolved, 3'(best_candidate)};
    entry.expect_candidate = expect_candidate;
    expected_queue.push_back(entry);
    write.bank    = int'({line[0], point.fit.column[9]});
    write.address = int'(point.fit.column[8:0]);
    write.data    = {point.fit.intensity[11:4], resolved};
    write_queue.push_back(write);
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [11:0] line;
    logic [9:0]  column;
    logic [23:0] range;
    logic [3:0]  n_raw;
    logic [19:0] interval;
    logic [15:0] margin;
    int          gap;
    int          stall_after;
    int          expect_candidate;
  } item_t;

  item_t  stimulus [$];
  bit     accepted_flag;
  bit     config_jitter;
  int     ready_percent;
  int     stall_request;
  int     accepted;
  int     delivered;
  int     current_expect;
  int     current_stall;
  longint output_cycles [$];

  function automatic item_t make_item(int line, int column, longint range, int n_raw,
                                      longint interval, int margin, int expect_candidate);
    item_t item;
    if (line < 0 || line > 4095 || column < 0 || column > 1023 || range < 0 || range > 64'hFF_FFFF
        || n_raw < 0 || n_raw > 15 || interval < 0 || interval > 64'hF_FFFF || margin < 0 || margin > 65535)
      $error("stimulus field out of range: line %0d column %0d range %0d", line, column, range);
    item.line             = 12'(line);
    item.column           = 10'(column);
    item.range            = 24'(range);
    item.n_raw            = 4'(n_raw);
    item.interval         = 20'(interval);
    item.margin           = 16'(margin);
    item.gap              = 0;
    item.stall_after      = 0;
    item.expect_candidate = expect_candidate;
    return item;
  endfunction

  task automatic add(int line, int column, longint range, int n_raw, longint interval, int margin,
                     int expect_candidate);
    stimulus.push_back(make_item(line, column, range, n_raw, interval, margin, expect_candidate));
  endtask

  // driven on the falling edge, sampled by the design on the rising one
  task automatic drive_all();
    while (stimulus.size() > 0) begin
      item_t item;
      item = stimulus.pop_front();
      repeat (item.gap) @(negedge clock);
      in_valid               = 1'b1;
      in_point.fit.timestamp = $urandom;
      in_point.fit.line      = item.line;
      in_point.fit.column    = item.column;
      in_point.fit.range     = item.range;
      in_point.fit.intensity = 12'($urandom);
      in_point.fit.merged    = 1'($urandom);
      in_point.h_angle       = 24'($urandom);
      in_point.v_angle       = 24'($urandom);
      in_point.h_status      = 2'($urandom_range(0, 2));
      in_point.v_status      = 2'($urandom_range(0, 2));
      n_candidates           = item.n_raw;
      ambiguity_interval     = item.interval;
      tolerance              = item.margin;
      current_expect         = item.expect_candidate;
      current_stall          = item.stall_after;
      @(negedge clock);
      while (!accepted_flag) begin
        if (config_jitter) begin
          n_candidates       = 4'($urandom);
          ambiguity_interval = 20'($urandom);
          tolerance          = 16'($urandom);
        end
        @(negedge clock);
      end
      accepted_flag = 1'b0;
      in_valid      = 1'b0;
    end
  endtask

  // each transfer enters the reference model with the configuration of its cycle
  initial begin
    accepted_flag = 1'b0;
    accepted      = 0;
    stall_request = 0;
    forever begin
      @(posedge clock);
      if (checking && in_valid && in_ready) begin
        model_point(in_point, n_candidates, ambiguity_interval, tolerance, current_expect,
                    expected_queue.size() > 0);
        accepted++;
        accepted_flag = 1'b1;
        if (current_stall > 0)
          stall_request = current_stall;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output backpressure
  // ---------------------------------------------------------------------------
  initial begin
    int stall_remaining;
    stall_remaining = 0;
    out_ready       = 1'b1;
    forever begin
      @(negedge clock);
      if (stall_request > 0) begin
        stall_remaining = stall_request;
        stall_request   = 0;
      end
      if (stall_remaining > 0) begin
        out_ready       = 1'b0;
        stall_remaining = stall_remaining - 1;
      end else begin
        out_ready = $urandom_range(0, 99) < ready_percent;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output and write checks
  // ---------------------------------------------------------------------------
  resolved_point_t held_point;
  logic            held_valid;

  initial begin
    held_valid = 1'b0;
    delivered  = 0;
    forever begin
      @(posedge clock);
      if (!checking)
        continue;
      if (held_valid && (!out_valid || out_point != held_point)) begin
        $error("output changed while out_ready was low");
        errors++;
      end
      held_valid = out_valid && !out_ready;
      held_point = out_point;

      if (out_valid && out_ready) begin
        if (expected_queue.size() == 0) begin
          $error("output without an accepted point");
          errors++;
        end else begin
          expected_t     entry;
          tagged_point_t expected_tagged;
          tagged_point_t observed_tagged;
          logic [26:0]   expected_tail;
          logic [26:0]   observed_tail;
          entry = expected_queue.pop_front();
          {expected_tagged, expected_tail} = entry.point;
          {observed_tagged, observed_tail} = out_point;
          if (out_point != entry.point) begin
            $error("point %0d (line %0d column %0d): got range %h k %0d, expected range %h k %0d%s",
                   delivered, expected_tagged.fit.line, expected_tagged.fit.column,
                   observed_tail[26:3], observed_tail[2:0], expected_tail[26:3], expected_tail[2:0],
                   observed_tagged != expected_tagged ? ", point fields differ" : "");
            errors++;
          end
          if (entry.expect_candidate >= 0 && int'(expected_tail[2:0]) != entry.expect_candidate) begin
            $error("point %0d: reference chose k %0d where the case needs k %0d",
                   delivered, expected_tail[2:0], entry.expect_candidate);
            errors++;
          end
        end
        delivered++;
        output_cycles.push_back(cycle);
      end

      if ($countones(line_write_enable) > 1) begin
        $error("more than one line-buffer write in a cycle");
        errors++;
      end
      for (int bank = 0; bank < 4; bank++) begin
        if (line_write_enable[bank]) begin
          if (write_queue.size() == 0) begin
            $error("line-buffer write without a decision");
            errors++;
          end else begin
            write_t write;
            write = write_queue.pop_front();
            if (write.bank != bank || write.address != int'(line_write_address[bank])
                || write.data != line_write_data[bank]) begin
              $error("write: bank %0d address %0d data %h, expected bank %0d address %0d data %h",
                     bank, line_write_address[bank], line_write_data[bank],
                     write.bank, write.address, write.data);
              errors++;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------
  task automatic apply_reset(int cycles);
    @(negedge clock);
    checking = 1'b0;
    reset_n  = 1'b0;
    in_valid = 1'b0;
    repeat (cycles) @(negedge clock);
    expected_queue.delete();
    write_queue.delete();
    model_reset();
    reset_n  = 1'b1;
    checking = 1'b1;
    repeat (2) @(negedge clock);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected_queue.size() > 0 || write_queue.size() > 0) && waited < 5000) begin
      @(negedge clock);
      waited++;
    end
    if (waited >= 5000) begin
      $error("%0d points never came out", expected_queue.size());
      errors++;
    end
  endtask

  task automatic run_directed();
    localparam longint A = 10000;
    localparam longint T = 200000;

    // first line after reset: nothing votes, then the next line sees it
    add(0, 10, 20000, 4, 5000, 100, 0);
    add(1, 11, 10000, 4, 5000, 100, 2);
    drive_all();
    drain();
    apply_reset(8);
    add(1, 11, 10000, 4, 5000, 100, 0);
    add(1, 12, 0, 4, 5000, 100, 2);
    drive_all();
    drain();

    // stale line: column 500 of line 0 must not reach line 5
    apply_reset(8);
    add(0, 500, 30000, 1, 0, 0, 0);
    add(1, 200, 1000, 1, 0, 0, 0);
    add(2, 300, 1000, 1, 0, 0, 0);
    add(3, 300, 1000, 1, 0, 0, 0);
    add(4, 100, 1000, 1, 0, 0, 0);
    add(5, 500, 10000, 4, 10000, 0, 0);
    drive_all();
    drain();

    // forwarding behind a stalled decision; an earlier echo of the column is in the buffer
    add(105, 499, T, 1, 0, 0, 0);
    add(105, 500, T, 1, 0, 0, 0);
    add(105, 501, T, 1, 0, 0, 0);
    add(106, 500, T + 4 * A, 1, 0, 0, 0);
    add(106, 500, T - 2 * 4 * A, 8, 4 * A, 50, 2);
    stimulus[$].stall_after = 30;
    add(107, 500, T - 3 * 4 * A, 8, 4 * A, 50, 3);
    drive_all();
    drain();

    // forwarding where the write meets a window read (decision 1 to 4 candidates ahead)
    add(108, 600, T, 1, 0, 0, 0);
    add(109, 601, T - 3 * A, 8, A, 20, 3);
    add(110, 700, T, 2, A, 0, 0);
    add(111, 700, T - 3 * A, 8, A, 20, 3);
    add(112, 800, T, 3, A, 0, 0);
    add(113, 799, T - 3 * A, 8, A, 20, 3);
    add(114, 900, T, 4, A, 0, 0);
    add(115, 898, T - 3 * A, 8, A, 20, 3);
    add(116, 1023, T, 1, A, 0, 0);
    add(117, 1021, T - 2 * A, 8, A, 20, 2);
    add(118, 0, T, 1, A, 0, 0);
    add(119, 2, T - 5 * A, 8, A, 20, 5);
    drive_all();
    drain();

    // two echoes in one column: the later one is the next line's neighbor
    add(120, 300, 65000, 1, 0, 0, 0);
    add(120, 300, 75000, 1, 0, 0, 0);
    add(121, 300, 55000, 8, A, 100, 2);
    add(122, 300, 30000, 1, 0, 0, 0);
    add(122, 300, 10000, 4, A, 100, 2);
    drive_all();
    drain();

    // ties take the smallest candidate
    add(130, 100, 40000, 1, 0, 0, 0);
    add(130, 101, 60000, 1, 0, 0, 0);
    add(131, 100, 20000, 8, A, 0, 2);
    drive_all();
    drain();

    // saturation
    add(140, 10, 64'hFF_FFF0, 1, 0, 0, 0);
    add(140, 11, 64'hF8_0000, 2, 64'h8_0000, 16, 1);
    add(141, 11, 64'hFF_FFFF, 8, 64'hF_FFFF, 32'hFFFF, 0);
    add(141, 12, 64'hE0_0001, 8, 64'hF_FFFF, 0, 2);
    drive_all();
    drain();

    // candidate count held to 1..8
    add(150, 10, 30000, 1, 0, 0, 0);
    add(151, 10, 30000 - 7 * 1000, 15, 1000, 0, 7);
    add(151, 20, 5000, 0, 1000, 0, 0);
    add(152, 10, 30000 - 7 * 1000, 9, 1000, 0, 7);
    drive_all();
    drain();

    // skipped line and a line that goes back
    add(160, 10, 40000, 1, 0, 0, 0);
    add(161, 10, 40000, 1, 0, 0, 0);
    add(163, 10, 20000, 8, A, 0, 0);
    add(163, 11, 5000, 1, 0, 0, 0);
    add(163, 12, 20000, 8, A, 0, 0);
    add(164, 10, 20000, 1, 0, 0, 0);
    add(163, 30, 7000, 1, 0, 0, 0);
    add(163, 10, 10000, 4, A, 0, 0);
    drive_all();
    drain();

    // skipped columns: the current-line reach is 3 columns
    add(170, 100, 40000, 1, 0, 0, 0);
    add(170, 104, 20000, 4, A, 0, 0);
    add(170, 107, 0, 4, A, 0, 2);
    drive_all();
    drain();

    // three most recent decisions of the line, not the three nearest
    add(180, 200, 10000, 1, 0, 0, 0);
    add(180, 201, 20000, 1, 0, 0, 0);
    add(180, 202, 30000, 1, 0, 0, 0);
    add(180, 203, 40000, 1, 0, 0, 0);
    add(180, 202, 0, 8, A, 0, 2);
    drive_all();
    drain();

    // window across the bank boundary at column 512
    add(190, 510, 10000, 1, 0, 0, 0);
    add(190, 511, 20000, 1, 0, 0, 0);
    add(190, 512, 30000, 1, 0, 0, 0);
    add(190, 513, 30000, 1, 0, 0, 0);
    add(191, 511, 0, 8, A, 0, 3);
    add(192, 512, 0, 8, A, 0, 3);
    drive_all();
    drain();

    // line number wraps
    add(4095, 5, 40000, 1, 0, 0, 0);
    add(0, 5, 20000, 4, A, 0, 2);
    drive_all();
    drain();
  endtask

  // a scene of smooth ranges folded by the ambiguity interval; near-top
  // patches fold ranges that cross 2^24 - 1
  task automatic add_scene(int lines, int first_line, bit dense);
    int     line;
    int     last_column;
    bit     top;
    longint interval;
    int     margin;
    int     n_raw;
    longint base;
    int     slope;
    line        = first_line;
    last_column = 0;
    top         = 1'b0;
    interval    = longint'($urandom_range(1 << 16, (1 << 20) - 1));
    margin      = $urandom_range(100, 3000);
    n_raw       = $urandom_range(1, 8);
    base        = longint'($urandom_range(0, 4 * int'(interval)));
    slope       = $urandom_range(0, 400) - 200;
    for (int count = 0; count < lines; count++) begin
      int column;
      int points;
      int choice;
      column = dense ? $urandom_range(0, 1023) : $urandom_range(0, 40);
      choice = $urandom_range(0, 9);
      if (choice < 3)
        column = last_column + $urandom_range(0, 4) - 2;
      else if (choice == 3)
        column = $urandom_range(505, 512);
      else if (choice == 4)
        column = 1023 - $urandom_range(0, 3);
      if (column < 0)
        column = 0;
      if (column > 1023)
        column = 1023;
      if ($urandom_range(0, 5) == 0)
        top = !top;
      points = dense ? $urandom_range(1, 4) : $urandom_range(1, 40);
      for (int point = 0; point < points && column <= 1023; point++) begin
        longint truth;
        longint measured;
        item_t  item;
        int     step;
        int     fold;
        if ($urandom_range(0, 19) == 0)
          n_raw = $urandom_range(0, 15);
        if ($urandom_range(0, 29) == 0)
          margin = $urandom_range(0, 65535);
        if ($urandom_range(0, 29) == 0)
          margin = $urandom_range(100, 3000);
        if (top) begin
          truth    = 64'hFF_FFFF - longint'($urandom_range(0, margin / 2));
          fold     = $urandom_range(0, 7);
          measured = truth - longint'(fold) * interval + longint'($urandom_range(0, margin / 2));
          if (measured > 64'hFF_FFFF)
            measured = 64'hFF_FFFF;
        end else begin
          truth = base + longint'(slope) * longint'(column) + longint'(line) % 64'd64 * 64'd300
                  + longint'($urandom_range(0, 400)) - 200;
          if (truth < 0)
            truth = -truth;
          measured = truth % interval;
        end
        if ($urandom_range(0, 29) == 0)
          measured = longint'($urandom_range(0, 32'hFF_FFFF));
        item = make_item(line, column, measured, n_raw, interval, margin, -1);
        choice = $urandom_range(0, 9);
        item.gap = dense ? (choice < 7 ? 0 : $urandom_range(0, 12)) : (choice < 5 ? 0 : $urandom_range(0, 20));
        if ($urandom_range(0, 49) == 0)
          item.stall_after = $urandom_range(5, 40);
        stimulus.push_back(item);
        last_column = column;
        step = $urandom_range(0, 9);
        column += step == 0 ? 0 : (step < 6 ? 1 : (step < 8 ? $urandom_range(2, 4) : $urandom_range(5, 60)));
      end
      choice = $urandom_range(0, 99);
      if (choice < 82)
        line = (line + 1) % 4096;
      else if (choice < 90)
        line = (line + $urandom_range(2, 5)) % 4096;
      else if (choice < 95)
        line = (line + 4096 - $urandom_range(1, 3)) % 4096;
      else
        line = $urandom_range(0, 4095);
    end
  endtask

  task automatic run_random(bit dense);
    config_jitter = 1'b1;
    ready_percent = dense ? 90 : 70;
    for (int round = 0; round < 3; round++) begin
      add_scene(dense ? 400 : 100, round == 1 ? 4090 : $urandom_range(0, 4095), dense);
      drive_all();
      drain();
      apply_reset($urandom_range(8, 12));
    end
    config_jitter = 1'b0;
  endtask

  // back-to-back points of one line with every output taken
  task automatic run_rate();
    ready_percent = 100;
    for (int n = 1; n <= 8; n++) begin
      longint first;
      longint last;
      longint spacing;
      int     taken;
      output_cycles.delete();
      for (int column = 0; column < 60; column++)
        add(200 + n, column, 1000 * column, n, 20000, 500, -1);
      drive_all();
      drain();
      taken   = output_cycles.size();
      first   = output_cycles[10];
      last    = output_cycles[taken - 1];
      spacing = 0;
      for (int index = 11; index < taken; index++)
        if (output_cycles[index] - output_cycles[index - 1] > spacing)
          spacing = output_cycles[index] - output_cycles[index - 1];
      $display("FIGURE cycles_per_point_n%0d %0d", n, spacing);
      if (spacing > 10 || (last - first) > 10 * (longint'(taken) - 64'd11)) begin
        $error("%0d candidates: %0d cycles per point, more than 10", n, spacing);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    reset_n            = 1'b0;
    checking           = 1'b0;
    errors             = 0;
    in_valid           = 1'b0;
    in_point           = '0;
    n_candidates       = 4'd1;
    ambiguity_interval = '0;
    tolerance          = '0;
    config_jitter      = 1'b0;
    ready_percent      = 100;
    current_expect     = -1;
    current_stall      = 0;
    count_ties         = 0;
    count_saturated    = 0;
    count_skips        = 0;
    count_next_lines   = 0;
    count_two_echoes   = 0;
    count_forwards     = 0;
    count_voted        = 0;
    foreach (count_per_n[index])
      count_per_n[index] = 0;
    model_reset();
    apply_reset(8);
    case (test_name)
      "directed": run_directed();
      "random":   run_random(1'b0);
      "dense":    run_random(1'b1);
      "rate":     run_rate();
      default: begin
        $error("unknown test %s", test_name);
        errors++;
      end
    endcase
    drain();
    repeat (10) @(negedge clock);

    $display("points %0d in, %0d out; per candidate count %p", accepted, delivered, count_per_n);
    $display("next lines %0d, skipped or other line changes %0d, two-echo columns %0d",
             count_next_lines, count_skips, count_two_echoes);
    $display("voted %0d, ties %0d, saturated %0d, forwarding cases %0d, reads skipped at a write %0d",
             count_voted, count_ties, count_saturated, count_forwards, read_gaps);
    if (test_name == "directed" && read_gaps == 0) begin
      $error("no window read was skipped for a write");
      errors++;
    end
    if (test_name == "random" || test_name == "dense") begin
      if (count_ties == 0 || count_saturated == 0 || count_skips == 0 || count_two_echoes == 0
          || count_forwards == 0 || count_voted == 0 || (test_name == "dense" && read_gaps == 0)) begin
        $error("the scene left a case unexercised");
        errors++;
      end
    end
    if (accepted != delivered || expected_queue.size() != 0 || write_queue.size() != 0) begin
      $error("points lost: %0d in, %0d out", accepted, delivered);
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    repeat (300000) @(posedge clock);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
