// ---------------------------------------------------------------------------
// fit_engine_tb.sv : unit testbench of the waveform fit engine
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module fit_engine_tb;
  import waxwing_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and watchdog
  // ---------------------------------------------------------------------------
  localparam int WATCHDOG_CYCLES = 200000;

  real  period_ns = 10.0;
  logic clock     = 1'b0;
  logic reset_n   = 1'b0;
  int   cycle     = 0;
  int   errors    = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clock = !clock;
  end

  always @(posedge clock) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog expired at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        window_written  = 1'b0;
  logic        bank_read_enable;
  logic [8:0]  bank_read_address;
  logic [31:0] bank_read_data  = '0;
  logic        slot_released;
  logic        template_write  = 1'b0;
  logic [3:0]  template_select = '0;
  logic [3:0]  template_tap    = '0;
  logic [11:0] template_value  = '0;
  logic        result_valid;
  logic        result_ready    = 1'b0;
  fit_result_t result;
  history_mark_t result_mark;
  logic        idle;

  fit_engine dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .window_written    (window_written),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .slot_released     (slot_released),
    .template_write    (template_write),
    .template_select   (template_select),
    .template_tap      (template_tap),
    .template_value    (template_value),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result            (result),
    .result_mark       (result_mark),
    .idle              (idle)
  );

  function automatic void report_error(string message);
    errors++;
    $error("%s", message);
  endfunction

  // ---------------------------------------------------------------------------
  // Windows and templates
  // ---------------------------------------------------------------------------
  typedef struct {
    int          samples [32];
    int          baseline;
    int          start_group;
    logic [31:0] timestamp;
    logic [11:0] line;
    logic [9:0]  column;
    logic        merged;
    history_mark_t mark;
    int          last;
  } window_t;

  int coarse_template [16];
  int phase_template  [8][16];

  window_t       window_queue   [$];
  fit_result_t   expected_queue [$];
  history_mark_t expected_marks [$];

  // Coverage of the interesting cases, counted by the reference
  int seen_phase     [8];
  int seen_delta     [17];
  int seen_lag       [17];
  int seen_lag_tie;
  int seen_phase_tie;
  int seen_zero_d;
  int seen_negative_x;
  int seen_range_clamp;
  int seen_intensity_high;
  int seen_intensity_low;
  int seen_cut [32];

  // ---------------------------------------------------------------------------
  // Reference fit, from the formulas of the specification
  // ---------------------------------------------------------------------------
  function automatic fit_result_t reference_fit(window_t window);
    longint      x [32];
    longint      coarse [17];
    longint      fine [8];
    longint      best;
    longint      minus;
    longint      plus;
    longint      n;
    longint      d;
    longint      q;
    longint      delta;
    longint      position;
    longint      range;
    longint      level;
    int          lag;
    int          phase;
    int          ties;
    fit_result_t expected;

    for (int j = 0; j < 32; j++) begin
      x[j] = longint'(window.samples[j]) - longint'(window.baseline);
      if (x[j] < 0) seen_negative_x++;
    end

    lag = 0;
    for (int l = 0; l <= 16; l++) begin
      coarse[l] = 0;
      for (int k = 0; k < 16; k++) coarse[l] += x[l + k] * longint'(coarse_template[k]);
      if (coarse[l] >= (longint'(1) <<< 29) || coarse[l] < -(longint'(1) <<< 29)) begin
        report_error($sformatf("coarse sum %0d outside 30 bits", coarse[l]));
      end
      if (coarse[l] > coarse[lag]) lag = l;
    end
    ties = 0;
    for (int l = 0; l <= 16; l++) if (coarse[l] == coarse[lag]) ties++;
    if (ties > 1) seen_lag_tie++;

    phase = 0;
    for (int p = 0; p < 8; p++) begin
      fine[p] = 0;
      for (int k = 0; k < 16; k++) fine[p] += x[lag + k] * longint'(phase_template[p][k]);
      if (fine[p] > fine[phase]) phase = p;
    end
    ties = 0;
    for (int p = 0; p < 8; p++) if (fine[p] == fine[phase]) ties++;
    if (ties > 1) seen_phase_tie++;

    best  = fine[phase];
    minus = (phase == 0) ? best : fine[phase - 1];
    plus  = (phase == 7) ? best : fine[phase + 1];
    n     = plus - minus;
    d     = 2 * (2 * best - minus - plus);
    if (d == 0) begin
      q = 0;
      seen_zero_d++;
    end else begin
      q = (16 * (n < 0 ? -n : n)) / d;
      if (q > 8) q = 8;
    end
    delta    = (n >= 0) ? q : -q;
    position = 128 * lag + 16 * phase + delta;
    range    = 512 * longint'(window.start_group) + position;
    if (range < 0) begin
      range = 0;
      seen_range_clamp++;
    end
    level = best >>> 12;
    if (level < 0) begin
      level = 0;
      seen_intensity_low++;
    end
    if (level > 4095) begin
      level = 4095;
      seen_intensity_high++;
    end

    seen_lag[lag]++;
    seen_phase[phase]++;
    seen_delta[delta + 8]++;

    expected.timestamp = window.timestamp;
    expected.line      = window.line;
    expected.column    = window.column;
    expected.range     = 24'(range);
    expected.intensity = 12'(level);
    expected.merged    = window.merged;
    return expected;
  endfunction

  // Bank word j of a window, laid out as the detector writes it
  function automatic logic [31:0] bank_word(window_t window, int j);
    logic [19:0] information;
    case (j)
      0:       information = window.timestamp[19:0];
      1:       information = {window.timestamp[31:20], window.line[7:0]};
      2:       information = {window.line[11:8], window.column, 6'd0};
      3:       information = {12'(window.start_group), 8'd0};
      4:       information = {12'(window.baseline), 8'd0};
      5:       information = {window.mark.horizontal, 4'd0};
      6:       information = {window.mark.vertical, 4'd0};
      31:      information = {window.merged, 19'd0};
      default: information = '0;
    endcase
    if (j == window.last && window.last < 31) information = {1'b1, window.merged, 18'd0};
    return {information, 12'(window.samples[j])};
  endfunction

  // ---------------------------------------------------------------------------
  // Record bank with two-cycle read latency, and the window writer
  // ---------------------------------------------------------------------------
  logic [31:0] bank [512];
  logic [31:0] macro_output;
  logic        read_pending = 1'b0;
  bit          slot_full [16];
  int          write_slot      = 0;
  int          write_word      = -1;
  window_t     write_window;
  bit          instant_writes  = 1'b1;
  int          gap_percent     = 0;
  int          read_slot       = 0;
  int          read_word       = 0;
  int          release_slot    = 0;
  int          last_read_cycle [16];
  int          outstanding     = 0;
  int          windows_written = 0;

  task automatic finish_window();
    slot_full[write_slot] = 1'b1;
    expected_queue.push_back(reference_fit(write_window));
    expected_marks.push_back(write_window.mark);
    window_written <= 1'b1;
    windows_written++;
    write_slot = (write_slot + 1) % 16;
  endtask

  always @(posedge clock) begin
    // read port
    if (bank_read_enable) macro_output <= bank[bank_read_address];
    read_pending <= bank_read_enable;
    if (read_pending) bank_read_data <= macro_output;

    // engine reads whole written slots in order
    if (reset_n && bank_read_enable) begin
      if (bank_read_address != 9'({read_slot[3:0], read_word[4:0]})) begin
        report_error($sformatf("read of slot %0d word %0d, expected slot %0d word %0d",
               bank_read_address[8:5], bank_read_address[4:0], read_slot, read_word));
      end
      if (!slot_full[bank_read_address[8:5]]) begin
        report_error($sformatf("read of slot %0d, which holds no window", bank_read_address[8:5]));
      end
      if (read_word == 31) begin
        last_read_cycle[read_slot] = cycle;
        read_slot = (read_slot + 1) % 16;
        read_word = 0;
      end else begin
        read_word++;
      end
    end

    // release after the last word has arrived
    if (reset_n && slot_released) begin
      if (!slot_full[release_slot]) begin
        report_error($sformatf("release of slot %0d, which holds no window", release_slot));
      end else if (cycle != last_read_cycle[release_slot] + 2) begin
        report_error($sformatf("slot %0d released %0d cycles after its last read", release_slot,
               cycle - last_read_cycle[release_slot]));
      end
      slot_full[release_slot] = 1'b0;
      release_slot = (release_slot + 1) % 16;
    end

    // writer, one window per free slot in slot order
    window_written <= 1'b0;
    if (reset_n) begin
      if (write_word < 0) begin
        if (window_queue.size() > 0 && !slot_full[write_slot]) begin
          write_window = window_queue.pop_front();
          if (instant_writes) begin
            for (int j = 0; j <= write_window.last; j++) bank[9'({write_slot[3:0], 5'(j)})] = bank_word(write_window, j);
            finish_window();
          end else begin
            write_word = 0;
          end
        end
      end else if ($urandom_range(99) >= gap_percent) begin
        bank[9'({write_slot[3:0], 5'(write_word)})] = bank_word(write_window, write_word);
        write_word++;
        if (write_word > write_window.last) begin
          finish_window();
          write_word = -1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result side: handshake, order, stability, idle and throughput
  // ---------------------------------------------------------------------------
  int          ready_percent  = 100;
  int          results_taken  = 0;
  int          transfer_cycle [$];
  logic        held_valid     = 1'b0;
  fit_result_t held_result;
  history_mark_t held_mark;

  always @(posedge clock) begin
    if (reset_n) begin
      if (idle !== (outstanding == 0)) begin
        report_error($sformatf("idle is %b with %0d windows outstanding", idle, outstanding));
      end

      if (held_valid && (result_valid !== 1'b1 || result !== held_result || result_mark !== held_mark)) begin
        report_error("result changed while result_ready was low");
      end
      held_valid  = result_valid && !result_ready;
      held_result = result;
      held_mark   = result_mark;

      if (result_valid && result_ready) begin
        if (expected_queue.size() == 0) begin
          report_error("result without a window");
        end else begin
          fit_result_t   expected;
          history_mark_t expected_mark;
          expected      = expected_queue.pop_front();
          expected_mark = expected_marks.pop_front();
          if (result_mark !== expected_mark) begin
            report_error($sformatf("result %0d: marks %h and %h, expected %h and %h", results_taken,
                   result_mark.horizontal, result_mark.vertical, expected_mark.horizontal, expected_mark.vertical));
          end
          if (result !== expected) begin
            report_error($sformatf("result %0d: range %0d intensity %0d time %h line %0d column %0d merged %b, expected range %0d intensity %0d time %h line %0d column %0d merged %b",
                   results_taken, result.range, result.intensity, result.timestamp, result.line,
                   result.column, result.merged, expected.range, expected.intensity,
                   expected.timestamp, expected.line, expected.column, expected.merged));
          end
        end
        results_taken++;
        transfer_cycle.push_back(cycle);
      end

      outstanding += int'(window_written) - int'(result_valid && result_ready);
      result_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------
  // Template taps go to the engine from a clocked block, as from the register
  // bank. Inputs changed by the sequence itself would race the gated clock in
  // the simulator.
  logic [19:0] template_queue [$];

  always @(posedge clock) begin
    if (template_queue.size() > 0) begin
      logic [19:0] entry;
      entry = template_queue.pop_front();
      template_write  <= 1'b1;
      template_select <= entry[19:16];
      template_tap    <= entry[15:12];
      template_value  <= entry[11:0];
    end else begin
      template_write  <= 1'b0;
      template_value  <= '0;
    end
  end

  task automatic write_templates();
    if (!idle) report_error("templates written while the engine is busy");
    for (int t = 0; t < 9; t++) begin
      for (int k = 0; k < 16; k++) begin
        template_queue.push_back({4'(t), 4'(k), 12'((t == 0) ? coarse_template[k] : phase_template[t - 1][k])});
      end
    end
    while (template_queue.size() > 0) @(posedge clock);
    repeat (2) @(posedge clock);
  endtask

  function automatic int limit(int value, int low, int high);
    return (value < low) ? low : (value > high) ? high : value;
  endfunction

  function automatic int gauss(real amplitude, real center, real width, real t);
    return int'($rtoi(amplitude * $exp(-((t - center) * (t - center)) / (2.0 * width * width)) + 0.5));
  endfunction

  function automatic int random_in(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic window_t new_window();
    window_t window;
    window.baseline    = random_in(0, 600);
    window.start_group = random_in(0, 4095);
    window.timestamp   = $urandom();
    window.line        = 12'($urandom());
    window.column      = 10'($urandom());
    window.merged      = 1'($urandom());
    window.mark        = $urandom();
    window.last        = 31;
    for (int j = 0; j < 32; j++) window.samples[j] = window.baseline;
    return window;
  endfunction

  // A window cut after k groups ends with the flag in word 4k - 1 or with an
  // end word at 4k. The engine reads the later words, still those of an
  // older window, as BASELINE.
  function automatic window_t cut_window(window_t window, int groups, bit end_word);
    window.last = end_word ? 4 * groups : 4 * groups - 1;
    for (int j = 4 * groups; j < 32; j++) window.samples[j] = window.baseline;
    return window;
  endfunction

  function automatic window_t pulse_window(real amplitude, real center, int noise);
    window_t window;
    window = new_window();
    for (int j = 0; j < 32; j++) begin
      window.samples[j] = limit(window.baseline + gauss(amplitude, center, 2.0, real'(j))
                                + random_in(-noise, noise), 0, 4095);
    end
    return window;
  endfunction

  function automatic window_t random_window();
    window_t window;
    window = new_window();
    window.baseline = random_in(0, 4095);
    for (int j = 0; j < 32; j++) window.samples[j] = random_in(0, 4095);
    return window;
  endfunction

  function automatic window_t periodic_window(int period);
    window_t window;
    int      pattern [8];
    window = new_window();
    for (int k = 0; k < period; k++) pattern[k] = random_in(0, 4095);
    for (int j = 0; j < 32; j++) window.samples[j] = pattern[j % period];
    return window;
  endfunction

  task automatic pulse_templates(real coarse_amplitude, real phase_amplitude, real phase_step);
    for (int k = 0; k < 16; k++) begin
      coarse_template[k] = gauss(coarse_amplitude, 7.5, 2.5, real'(k));
      for (int p = 0; p < 8; p++) begin
        phase_template[p][k] = gauss(phase_amplitude, 7.0 + phase_step * real'(p), 2.0, real'(k));
      end
    end
  endtask

  task automatic random_templates();
    for (int k = 0; k < 16; k++) begin
      coarse_template[k] = random_in(-2048, 2047);
      for (int p = 0; p < 8; p++) phase_template[p][k] = random_in(-2048, 2047);
    end
  endtask

  task automatic wait_drained();
    int start;
    start = cycle;
    while (window_queue.size() != 0 || expected_queue.size() != 0 || outstanding != 0
           || write_word >= 0) begin
      @(posedge clock);
      if (cycle - start > 40000) begin
        report_error("engine did not drain");
        break;
      end
    end
    repeat (3) @(posedge clock);
    if (!idle) report_error("engine not idle after draining");
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  int first_window;
  int interval_errors;

  initial begin
    repeat (5) @(posedge clock);
    #1 reset_n = 1'b1;
    @(posedge clock);
    if (!idle || result_valid || bank_read_enable || slot_released) begin
      report_error("engine not idle after reset");
    end

    // Pulses against pulse templates, words written one per cycle with gaps
    $display("pulses, word writes with gaps");
    pulse_templates(2000.0, 2000.0, 0.125);
    write_templates();
    instant_writes = 1'b0;
    gap_percent    = 30;
    ready_percent  = 100;
    for (int i = 0; i < 60; i++) begin
      window_queue.push_back(pulse_window(real'(random_in(100, 3500)), 7.0 + real'(random_in(0, 1700)) / 100.0, 4));
    end
    wait_drained();

    // Flat, negative and periodic windows
    $display("flat, negative and periodic windows");
    instant_writes = 1'b1;
    begin
      window_t window;
      window = new_window();
      window_queue.push_back(window);
      window = new_window();
      window.baseline = 3000;
      for (int j = 0; j < 32; j++) window.samples[j] = 2800 - gauss(1500.0, 15.0, 2.0, real'(j));
      window_queue.push_back(window);
      for (int period = 1; period <= 8; period++) begin
        window_queue.push_back(periodic_window(period));
        window_queue.push_back(periodic_window(period));
      end
    end
    wait_drained();

    // Phase ends: falling phases give p* = 0 and a negative range at W = 0
    $display("phase ends and range limit");
    for (int k = 0; k < 16; k++) begin
      coarse_template[k] = gauss(2000.0, 7.5, 2.5, real'(k));
      for (int p = 0; p < 8; p++) phase_template[p][k] = gauss(2000.0 - 200.0 * real'(p), 7.5, 2.0, real'(k));
    end
    write_templates();
    for (int i = 0; i < 4; i++) begin
      window_t window;
      window = pulse_window(2000.0, 7.5 + real'(i) * 0.1, 0);
      window.start_group = i;
      window_queue.push_back(window);
    end
    wait_drained();
    for (int k = 0; k < 16; k++) begin
      for (int p = 0; p < 8; p++) phase_template[p][k] = gauss(600.0 + 200.0 * real'(p), 7.5, 2.0, real'(k));
    end
    write_templates();
    for (int i = 0; i < 4; i++) window_queue.push_back(pulse_window(2000.0, 10.0 + real'(i), 2));
    wait_drained();

    // Equal phases give d = 0, twin phases give a phase tie
    $display("equal and twin phase templates");
    for (int k = 0; k < 16; k++) begin
      for (int p = 0; p < 8; p++) phase_template[p][k] = gauss(1800.0, 7.5, 2.0, real'(k));
    end
    write_templates();
    for (int i = 0; i < 6; i++) window_queue.push_back(pulse_window(2500.0, 8.0 + real'(i) * 2.3, 3));
    wait_drained();
    for (int k = 0; k < 16; k++) begin
      for (int p = 0; p < 8; p++) phase_template[p][k] = gauss(900.0, 7.5, 2.0, real'(k));
      phase_template[3][k] = gauss(1800.0, 7.5, 2.0, real'(k));
      phase_template[6][k] = phase_template[3][k];
    end
    write_templates();
    for (int i = 0; i < 6; i++) window_queue.push_back(pulse_window(2500.0, 8.0 + real'(i) * 2.3, 3));
    wait_drained();

    // Extreme taps: large sums clamp the intensity at both ends
    $display("extreme templates");
    for (int k = 0; k < 16; k++) begin
      coarse_template[k] = (k % 2 == 0) ? 2047 : -2048;
      for (int p = 0; p < 8; p++) phase_template[p][k] = (p % 2 == 0) ? 2047 : -2048;
    end
    write_templates();
    for (int i = 0; i < 8; i++) begin
      window_t window;
      window = new_window();
      window.baseline = (i % 2 == 0) ? 0 : 4095;
      for (int j = 0; j < 32; j++) window.samples[j] = ((j + i / 2) % 2 == 0) ? 4095 : 0;
      window_queue.push_back(window);
    end
    wait_drained();

    // Random taps and windows under random result backpressure
    $display("random windows with backpressure");
    random_templates();
    write_templates();
    ready_percent = 40;
    for (int i = 0; i < 120; i++) begin
      if (i % 3 == 0) window_queue.push_back(random_window());
      else            window_queue.push_back(pulse_window(real'(random_in(100, 3500)), 7.0 + real'(random_in(0, 1700)) / 100.0, 20));
    end
    wait_drained();

    // A long stall fills the bank; the engine must stop and lose nothing
    $display("long stall");
    pulse_templates(1500.0, 1700.0, 0.125);
    write_templates();
    ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      window_queue.push_back(pulse_window(real'(random_in(100, 3500)), 7.0 + real'(random_in(0, 1700)) / 100.0, 4));
    end
    repeat (1500) @(posedge clock);
    if (!result_valid) report_error("no result waiting during the stall");
    ready_percent = 100;
    wait_drained();

    // Cut windows written over older whole ones, which hold a late pulse and
    // a set merged flag
    $display("cut windows over older windows");
    pulse_templates(2000.0, 2000.0, 0.125);
    write_templates();
    instant_writes = 1'b1;
    for (int i = 0; i < 16; i++) begin
      window_t window;
      window = pulse_window(3000.0, 22.0, 4);
      window.merged = 1'b1;
      window_queue.push_back(window);
    end
    wait_drained();
    instant_writes = 1'b0;
    gap_percent    = 30;
    for (int i = 0; i < 32; i++) begin
      window_t window;
      window = pulse_window(real'(random_in(800, 3000)), 4.0 + real'(random_in(0, 300)) / 100.0, 4);
      window.merged = 1'(i / 4);
      window = cut_window(window, 2 + i % 2, i % 4 < 2);
      seen_cut[window.last]++;
      window_queue.push_back(window);
    end
    wait_drained();
    instant_writes = 1'b1;
    gap_percent    = 0;

    // Full bank: one result every 32 cycles
    $display("full bank throughput");
    first_window = results_taken;
    for (int i = 0; i < 80; i++) begin
      window_queue.push_back(pulse_window(real'(random_in(100, 3500)), 7.0 + real'(random_in(0, 1700)) / 100.0, 4));
    end
    wait_drained();
    interval_errors = 0;
    for (int i = first_window + 1; i < results_taken; i++) begin
      if (transfer_cycle[i] - transfer_cycle[i - 1] != 32) interval_errors++;
    end
    $display("full bank: %0d results, cycles %0d to %0d, %0d intervals not 32",
             results_taken - first_window, transfer_cycle[first_window],
             transfer_cycle[results_taken - 1], interval_errors);
    if (interval_errors != 0) report_error("full-bank results not every 32 cycles");
    if (transfer_cycle[results_taken - 1] - transfer_cycle[first_window + 1] != 32 * (results_taken - first_window - 2)) begin
      report_error("full-bank rate differs from 32 cycles per result");
    end

    // Case coverage
    $display("windows %0d, results %0d", windows_written, results_taken);
    $write("phases 0 to 7:");
    foreach (seen_phase[p]) $write(" %0d", seen_phase[p]);
    $write("\ndeltas -8 to 8:");
    foreach (seen_delta[k]) $write(" %0d", seen_delta[k]);
    $write("\nlags 0 to 16:");
    foreach (seen_lag[l]) $write(" %0d", seen_lag[l]);
    $display("");
    $display("lag ties %0d, phase ties %0d, d zero %0d, range limits %0d, intensity high %0d low %0d",
             seen_lag_tie, seen_phase_tie, seen_zero_d, seen_range_clamp, seen_intensity_high,
             seen_intensity_low);
    $display("cut windows ending at words 7, 8, 11 and 12: %0d %0d %0d %0d",
             seen_cut[7], seen_cut[8], seen_cut[11], seen_cut[12]);
    if (seen_phase[0] == 0 || seen_phase[7] == 0 || seen_lag_tie == 0 || seen_phase_tie == 0
        || seen_zero_d == 0 || seen_range_clamp == 0 || seen_intensity_high == 0
        || seen_intensity_low == 0 || seen_negative_x == 0 || seen_delta[0] == 0 || seen_delta[16] == 0
        || seen_cut[7] == 0 || seen_cut[8] == 0 || seen_cut[11] == 0 || seen_cut[12] == 0) begin
      report_error("a required case was not reached");
    end
    if (windows_written != results_taken) report_error($sformatf("%0d windows but %0d results", windows_written, results_taken));

    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
