// ---------------------------------------------------------------------------
// waxwing_tb.sv : self-checking top-level testbench of waxwing
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module waxwing_tb;

  // =========================================================================
  // Sizes and constants
  // =========================================================================

  localparam int LANE_DEPTH      = 262144;
  localparam int ENCODER_DEPTH   = 131072;
  localparam int CONFIG_DEPTH    = 1024;
  localparam int EXPECTED_DEPTH  = 65536;
  localparam int RECORD_DEPTH    = 65536;
  localparam int HISTORY_DEPTH   = 131072;
  localparam int POINT_DEPTH     = 65536;
  localparam int RING_DEPTH      = 256;
  localparam int SET_DEPTH       = 16;

  localparam logic [15:0] IDLE_WORD  = 16'h4000;
  localparam logic [15:0] FLOOD_WORD = 16'h0000;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_BASELINE     = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD    = 16'h0010;
  localparam logic [15:0] ADDR_N_CAND       = 16'h0014;
  localparam logic [15:0] ADDR_R_AMB        = 16'h0018;
  localparam logic [15:0] ADDR_TOLERANCE    = 16'h001C;
  localparam logic [15:0] ADDR_AGE_LIMIT    = 16'h0020;
  localparam logic [15:0] ADDR_ECHOES       = 16'h0040;
  localparam logic [15:0] ADDR_DROPPED      = 16'h0044;
  localparam logic [15:0] ADDR_MERGED       = 16'h0048;
  localparam logic [15:0] ADDR_POINTS       = 16'h004C;
  localparam logic [15:0] ADDR_RECORDS      = 16'h0050;
  localparam logic [15:0] ADDR_ALIGN_ERRORS = 16'h0054;
  localparam logic [15:0] ADDR_TIME         = 16'h0058;
  localparam logic [15:0] ADDR_TEMPLATE     = 16'h0400;

  localparam logic [31:0] ID_VALUE          = 32'h574B_5250;
  localparam logic [31:0] TEMPLATE_ERROR    = 32'h0001_0000;

  localparam logic [1:0] INTERPOLATED = 2'b00;
  localparam logic [1:0] EXTRAPOLATED = 2'b01;
  localparam logic [1:0] STALE        = 2'b10;

  localparam int READY_ALWAYS   = 0;
  localparam int READY_PERIODIC = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_SPARSE   = 3;
  localparam int READY_HOLD     = 4;

  localparam int MATCH_STRICT   = 0;
  localparam int MATCH_SUBSET   = 1;
  localparam int MATCH_HYBRID   = 2;
  localparam int MATCH_OWN      = 3;

  localparam int COUNTS_EXACT   = 0;
  localparam int COUNTS_AT_MOST = 1;

  // Shot timestamp window after the capture of the last alignment word. The
  // word waits behind at most a full buffer (32), then for the start level
  // (4 more words) and the pointer synchronizer.
  localparam int SHOT_LATENCY_MIN = 2;
  localparam int SHOT_LATENCY_MAX = 48;

  // =========================================================================
  // Design
  // =========================================================================

  logic        core_clk;
  logic        core_rst_n;
  logic        lane_clk   [4];
  logic        lane_rst_n [4];
  logic [15:0] lane_data  [4];
  logic        enc_valid;
  logic [63:0] enc_data;
  wire         enc_ready;
  wire         pt_valid;
  wire         pt_last;
  wire  [63:0] pt_data;
  logic        pt_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        test_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  waxwing dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_rst_n0 (lane_rst_n[0]),
    .lane_rst_n1 (lane_rst_n[1]),
    .lane_rst_n2 (lane_rst_n[2]),
    .lane_rst_n3 (lane_rst_n[3]),
    .lane_data0  (lane_data[0]),
    .lane_data1  (lane_data[1]),
    .lane_data2  (lane_data[2]),
    .lane_data3  (lane_data[3]),
    .enc_valid   (enc_valid),
    .enc_data    (enc_data),
    .enc_ready   (enc_ready),
    .pt_valid    (pt_valid),
    .pt_last     (pt_last),
    .pt_data     (pt_data),
    .pt_ready    (pt_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_clk    (test_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =========================================================================
  // Run state
  // =========================================================================

  string  test_name;
  string  case_name;
  string  case_dir;
  real    core_period;
  real    tick_skew;
  longint cycle = 0;
  longint watchdog_cycles;
  bit     clocks_ready;
  int     match_mode;
  int     counts_mode;
  int     ready_mode = READY_ALWAYS;
  bit     judging = 1'b0;
  bit     held_from_start = 1'b0;
  int     segment = 0;

  // -------------------------------------------------------------------------
  // Failure report
  // -------------------------------------------------------------------------

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d)", reason, test_name, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  real lane_period [4];
  real lane_phase  [4];
  real lane_rise   [4];

  // a stopped lane clock rises again when the flag falls
  bit  lane_stopped [4] = '{default: 1'b0};

  initial begin : core_clock
    real next_edge;
    core_clk = 1'b0;
    wait (clocks_ready);
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      core_clk = ~core_clk;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_lane_clock
    initial begin
      real next_edge;
      lane_clk[n] = 1'b0;
      wait (clocks_ready);
      next_edge = lane_phase[n];
      #(next_edge - $realtime);
      forever begin
        if (lane_stopped[n]) begin
          wait (!lane_stopped[n]);
          next_edge = $realtime;
        end
        lane_rise[n] = next_edge;
        lane_clk[n]  = 1'b1;
        next_edge    = next_edge + lane_period[n] / 2.0;
        #(next_edge - $realtime);
        lane_clk[n]  = 1'b0;
        next_edge    = next_edge + lane_period[n] / 2.0;
        #(next_edge - $realtime);
      end
    end
  end

  initial test_clk = 1'b0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: run did not finish within %0d cycles", watchdog_cycles));
  end

  task automatic tick();
    @(posedge core_clk);
    #(tick_skew);
  endtask

  task automatic ticks(input longint count);
    repeat (count) tick();
  endtask

  task automatic wait_until(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  // the core cycle that contains time t (cycle m starts at the edge at (m - 0.5) periods)
  function automatic longint cycle_at(input real t);
    return longint'($floor(t / core_period + 0.5));
  endfunction

  // time of the rising edge that starts cycle m
  function automatic real edge_time(input longint m);
    return (real'(m) - 0.5) * core_period;
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  logic [16:0] lane_file0 [LANE_DEPTH];
  logic [16:0] lane_file1 [LANE_DEPTH];
  logic [16:0] lane_file2 [LANE_DEPTH];
  logic [16:0] lane_file3 [LANE_DEPTH];
  logic [96:0] encoder_file  [ENCODER_DEPTH];
  logic [48:0] config_file   [CONFIG_DEPTH];
  logic [64:0] expected_file [EXPECTED_DEPTH];
  logic [32:0] counts_file   [16];
  logic [64:0] records_file  [RECORD_DEPTH];
  logic [64:0] ppm_file      [8];
  int          records_length;
  int          ppm_length;

  int lane_length [4];
  int encoder_length;
  int config_length;
  int expected_length;
  int counts_length;

  function automatic logic [16:0] lane_word(input int n, input int index);
    case (n)
      0:       return lane_file0[index];
      1:       return lane_file1[index];
      2:       return lane_file2[index];
      default: return lane_file3[index];
    endcase
  endfunction

  function automatic string case_path(input string name);
    return {case_dir, "/", name};
  endfunction

  task automatic require_file(input string name);
    int handle;
    handle = $fopen(case_path(name), "r");
    if (handle == 0)
      fail($sformatf("case file %s is missing", case_path(name)));
    $fclose(handle);
  endtask

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(case_path(name), "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    for (int i = 0; i < LANE_DEPTH; i++) begin
      lane_file0[i] = '1;
      lane_file1[i] = '1;
      lane_file2[i] = '1;
      lane_file3[i] = '1;
    end
    for (int i = 0; i < ENCODER_DEPTH; i++)
      encoder_file[i] = '1;
    for (int i = 0; i < CONFIG_DEPTH; i++)
      config_file[i] = '1;
    for (int i = 0; i < EXPECTED_DEPTH; i++)
      expected_file[i] = '1;
    for (int i = 0; i < 16; i++)
      counts_file[i] = '1;

    require_file("lane0.hex");
    require_file("lane1.hex");
    require_file("lane2.hex");
    require_file("lane3.hex");
    require_file("encoder.hex");
    require_file("config.hex");
    require_file("expected.hex");
    require_file("counts.hex");

    $readmemh(case_path("lane0.hex"),    lane_file0);
    $readmemh(case_path("lane1.hex"),    lane_file1);
    $readmemh(case_path("lane2.hex"),    lane_file2);
    $readmemh(case_path("lane3.hex"),    lane_file3);
    $readmemh(case_path("encoder.hex"),  encoder_file);
    $readmemh(case_path("config.hex"),   config_file);
    $readmemh(case_path("expected.hex"), expected_file);
    $readmemh(case_path("counts.hex"),   counts_file);
    for (int i = 0; i < RECORD_DEPTH; i++)
      records_file[i] = '1;
    for (int i = 0; i < 8; i++)
      ppm_file[i] = '1;
    if (file_exists("records.hex"))
      $readmemh(case_path("records.hex"), records_file);
    if (file_exists("lane_ppm.hex"))
      $readmemh(case_path("lane_ppm.hex"), ppm_file);
    records_length = 0;
    while (records_length < RECORD_DEPTH && records_file[records_length][64] !== 1'b1)
      records_length++;
    ppm_length = 0;
    while (ppm_length < 8 && ppm_file[ppm_length][64] !== 1'b1)
      ppm_length++;

    for (int n = 0; n < 4; n++) begin
      lane_length[n] = 0;
      while (lane_length[n] < LANE_DEPTH && lane_word(n, lane_length[n])[16] !== 1'b1)
        lane_length[n]++;
      if (lane_length[n] == LANE_DEPTH)
        fail($sformatf("lane%0d.hex holds more than %0d words", n, LANE_DEPTH - 1));
    end
    encoder_length = 0;
    while (encoder_length < ENCODER_DEPTH && encoder_file[encoder_length][96] !== 1'b1)
      encoder_length++;
    config_length = 0;
    while (config_length < CONFIG_DEPTH && config_file[config_length][48] !== 1'b1)
      config_length++;
    expected_length = 0;
    while (expected_length < EXPECTED_DEPTH && expected_file[expected_length][64] !== 1'b1)
      expected_length++;
    counts_length = 0;
    while (counts_length < 16 && counts_file[counts_length][32] !== 1'b1)
      counts_length++;

    if (encoder_length == ENCODER_DEPTH || expected_length == EXPECTED_DEPTH)
      fail("case file longer than the bench's memories");
    if (counts_length < 3)
      fail("counts.hex holds fewer than three lines");
    for (int i = 1; i < encoder_length; i++)
      if (encoder_file[i][95:64] < encoder_file[i - 1][95:64])
        fail($sformatf("encoder.hex offer cycles decrease at line %0d", i));
  endtask

  // -------------------------------------------------------------------------
  // Records and expected points
  // -------------------------------------------------------------------------

  int          record_count;
  int          record_word  [4][RECORD_DEPTH];
  logic [9:0]  record_column [RECORD_DEPTH];
  logic [11:0] record_line   [RECORD_DEPTH];
  int          expected_record [EXPECTED_DEPTH];
  int          latest_lane;

  task automatic parse_records();
    int count [4];
    int pointer;
    logic [63:0] entry;
    for (int n = 0; n < 4; n++) begin
      count[n] = 0;
      for (int i = 0; i < lane_length[n]; i++)
        if (lane_word(n, i)[15:14] == 2'b10) begin
          if (count[n] < RECORD_DEPTH)
            record_word[n][count[n]] = i;
          count[n]++;
        end
    end
    record_count = count[0];
    for (int n = 1; n < 4; n++)
      if (count[n] < record_count)
        record_count = count[n];
    if (record_count >= RECORD_DEPTH)
      fail("case holds more records than the bench's memories");
    for (int r = 0; r < record_count; r++) begin
      record_column[r] = lane_word(0, record_word[0][r])[9:0];
      record_line[r]   = {lane_word(2, record_word[2][r])[1:0], lane_word(1, record_word[1][r])[9:0]};
    end

    latest_lane = 0;
    for (int n = 1; n < 4; n++)
      if (record_count > 0 && record_word[n][0] > record_word[latest_lane][0])
        latest_lane = n;

    // the case's own record list, where it has one, must agree
    if (records_length > 0) begin
      if (records_length != record_count)
        fail($sformatf("records.hex lists %0d records, the lane files hold %0d", records_length, record_count));
      for (int r = 0; r < record_count; r++)
        if (records_file[r][63:40] != 24'(record_word[0][r]))
          fail($sformatf("records.hex line %0d names lane 0 word %0d, the alignment word is %0d",
                         r, records_file[r][63:40], record_word[0][r]));
    end

    pointer = 0;
    for (int e = 0; e < expected_length; e++) begin
      entry = expected_file[e][63:0];
      while (pointer < record_count &&
             !(record_column[pointer] == entry[27:18] && record_line[pointer][9:0] == entry[17:8]))
        pointer++;
      if (pointer == record_count)
        fail($sformatf("expected.hex line %0d (column %0d, line %0d) names no record of the lane files",
                       e, entry[27:18], entry[17:8]));
      expected_record[e] = pointer;
    end
    if (records_length > 0)
      for (int r = 0; r < record_count; r++)
        for (int i = 0; i < int'(records_file[r][15:0]); i++)
          if (expected_record[records_file[r][39:16] + i] != r)
            fail($sformatf("records.hex gives point %0d to record %0d, its column and line name record %0d",
                           records_file[r][39:16] + i, r, expected_record[records_file[r][39:16] + i]));
  endtask

  // A later segment of a run takes another case, loaded once the traffic of
  // the one before has stopped.
  task automatic switch_case(input string name);
    case_name = name;
    case_dir  = {"tests/cases/", name};
    load_case();
    parse_records();
    if (cycle + 3 * longint'(lane_length[0]) + 200000 > watchdog_cycles)
      watchdog_cycles = cycle + 3 * longint'(lane_length[0]) + 200000;
    $display("case %s: %0d records, %0d lane words, %0d encoder samples, %0d expected points",
             case_name, record_count, lane_length[0], encoder_length, expected_length);
  endtask

  // =========================================================================
  // Register shadow
  // =========================================================================

  logic        shadow_run;
  logic [11:0] shadow_baseline;
  logic [11:0] shadow_threshold;
  logic [3:0]  shadow_n_cand;
  logic [19:0] shadow_r_amb;
  logic [15:0] shadow_tolerance;
  logic [15:0] shadow_age_limit;

  // candidate sets of the motion compensator and the age limit, in write order
  int     set_n_cand    [SET_DEPTH];
  int     set_r_amb     [SET_DEPTH];
  int     set_tolerance [SET_DEPTH];
  longint set_cycle     [SET_DEPTH];
  int     set_count;
  int     set_current;
  int     age_value [SET_DEPTH];
  longint age_cycle [SET_DEPTH];
  int     age_count;
  int     age_current;

  // the configuration that the case model used
  int     model_r_amb = 0;

  function automatic void shadow_reset();
    shadow_run       = 1'b0;
    shadow_baseline  = '0;
    shadow_threshold = '0;
    shadow_n_cand    = 4'd1;
    shadow_r_amb     = '0;
    shadow_tolerance = '0;
    shadow_age_limit = 16'd400;
    templates_clear();
  endfunction

  function automatic void shadow_write(input logic [15:0] address, input logic [31:0] data);
    case ({address[15:2], 2'b00})
      ADDR_CONTROL:   shadow_run       = data[0];
      ADDR_BASELINE:  shadow_baseline  = data[11:0];
      ADDR_THRESHOLD: shadow_threshold = data[11:0];
      ADDR_N_CAND:    shadow_n_cand    = (data[3:0] == 0) ? 4'd1 : (data[3:0] > 8) ? 4'd8 : data[3:0];
      ADDR_R_AMB:     shadow_r_amb     = data[19:0];
      ADDR_TOLERANCE: shadow_tolerance = data[15:0];
      ADDR_AGE_LIMIT: shadow_age_limit = (data[15:0] > 400) ? 16'd400 : data[15:0];
      default:
        if ({address[15:2], 2'b00} >= ADDR_TEMPLATE && {address[15:2], 2'b00} < ADDR_TEMPLATE + 16'h0240 && !shadow_run)
          template_tap[address[9:6] - 4'd0][address[5:2]] = data[11:0];
    endcase
  endfunction

  function automatic logic [31:0] shadow_read(input logic [15:0] address);
    case ({address[15:2], 2'b00})
      ADDR_ID:        return ID_VALUE;
      ADDR_CONTROL:   return {31'd0, shadow_run};
      ADDR_BASELINE:  return {20'd0, shadow_baseline};
      ADDR_THRESHOLD: return {20'd0, shadow_threshold};
      ADDR_N_CAND:    return {28'd0, shadow_n_cand};
      ADDR_R_AMB:     return {12'd0, shadow_r_amb};
      ADDR_TOLERANCE: return {16'd0, shadow_tolerance};
      ADDR_AGE_LIMIT: return {16'd0, shadow_age_limit};
      default:        return 32'd0;
    endcase
  endfunction

  function automatic void sets_restart();
    set_count        = 1;
    set_current      = 0;
    set_n_cand[0]    = shadow_n_cand;
    set_r_amb[0]     = shadow_r_amb;
    set_tolerance[0] = shadow_tolerance;
    set_cycle[0]     = 0;
    age_count        = 1;
    age_current      = 0;
    age_value[0]     = shadow_age_limit;
    age_cycle[0]     = 0;
  endfunction

  // a write during traffic opens a new set, used by every point from some point on
  function automatic void sets_follow(input logic [15:0] address, input longint effect_cycle);
    case ({address[15:2], 2'b00})
      ADDR_N_CAND, ADDR_R_AMB, ADDR_TOLERANCE: begin
        if (set_count == SET_DEPTH)
          fail("too many motion compensator sets");
        set_n_cand[set_count]    = shadow_n_cand;
        set_r_amb[set_count]     = shadow_r_amb;
        set_tolerance[set_count] = shadow_tolerance;
        set_cycle[set_count]     = effect_cycle;
        set_count++;
      end
      ADDR_AGE_LIMIT: begin
        if (age_count == SET_DEPTH)
          fail("too many age limit values");
        age_value[age_count] = shadow_age_limit;
        age_cycle[age_count] = effect_cycle;
        age_count++;
      end
      default: ;
    endcase
  endfunction

  // =========================================================================
  // Resets and epochs
  // =========================================================================

  int     core_reset_count = 0;
  real    core_release_time = 0.0;
  longint core_release_cycle = 0;
  bit     core_in_reset = 1'b0;

  // time base of the current epoch: counter = cycle - time_offset
  longint time_offset;
  bit     time_known;

  always @(negedge core_rst_n) begin
    if (clocks_ready) begin
      core_reset_count++;
      core_in_reset = 1'b1;
      judging       = 1'b1;
      epoch_clear();
    end
  end

  always @(posedge core_rst_n) begin
    if (clocks_ready) begin
      core_in_reset      = 1'b0;
      core_release_time  = $realtime;
      core_release_cycle = cycle_at($realtime);
    end
  end

  // =========================================================================
  // Register port
  // =========================================================================

  bit     reg_busy = 1'b0;
  longint reg_present_cycle = 0;
  longint last_ack_cycle = -10;
  int     reg_count = 0;

  // Callers hand their request to one server process, so that the protocol
  // exists once in the simulation model rather than at every call site.
  bit          server_start = 1'b0;
  bit          server_write;
  logic [15:0] server_address;
  logic [31:0] server_wdata;
  logic [31:0] server_rdata;
  longint      server_sampled;

  task automatic reg_access(input  bit          write,
                            input  logic [15:0] address,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output longint      sampled);
    while (reg_busy)
      tick();
    reg_busy       = 1'b1;
    server_write   = write;
    server_address = address;
    server_wdata   = wdata;
    server_start   = 1'b1;
    wait (server_start == 1'b0);
    rdata   = server_rdata;
    sampled = server_sampled;
    reg_busy = 1'b0;
  endtask

  initial begin : register_server
    forever begin
      wait (server_start == 1'b1);
      reg_serve(server_write, server_address, server_wdata, server_rdata, server_sampled);
      server_start = 1'b0;
    end
  end

  // The block registers the request before decoding it, so reg_ack follows two
  // cycles after the request. A request presented before the core leaves reset,
  // or in the first cycle after, is acknowledged in the fifth cycle after the
  // release at the earliest; the bench allows up to the seventh. A release that
  // falls on a clock edge counts as made before that edge.
  task automatic reg_serve(input  bit          write,
                           input  logic [15:0] address,
                           input  logic [31:0] wdata,
                           output logic [31:0] rdata,
                           output longint      sampled);
    longint presented;
    longint first_edge;
    int     resets;
    bit     near_reset;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? wdata : $urandom();
    presented = cycle;
    reg_present_cycle = presented;
    resets = core_reset_count;
    forever begin
      tick();
      if (reg_ack === 1'b1)
        break;
      near_reset = core_in_reset || core_reset_count != resets ||
                   (core_reset_count > 0 && core_release_cycle + 1 >= presented);
      if (!near_reset && cycle >= presented + 2)
        fail($sformatf("reg_ack missing two cycles after request %s 0x%04h", write ? "write" : "read", address));
      if (cycle - presented > 100000)
        fail("register request never acknowledged");
    end
    near_reset = core_reset_count != resets ||
                 (core_reset_count > 0 && core_release_cycle + 1 >= presented);
    if (near_reset) begin
      first_edge = cycle_at(core_release_time - 0.001) + 1;
      if (cycle < first_edge + 4 || cycle > first_edge + 6)
        fail($sformatf("reg_ack in cycle %0d after a core reset released before cycle %0d", cycle, first_edge));
    end else if (cycle != presented + 2) begin
      fail($sformatf("reg_ack in cycle %0d for a request presented in cycle %0d", cycle, presented));
    end
    rdata   = reg_rdata;
    sampled = cycle - 1;
    if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata unknown for address 0x%04h", address));
    if (write && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata 0x%08h is not zero for a write to 0x%04h", reg_rdata, address));
    tick();
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_count++;
    if (!write && {address[15:2], 2'b00} == ADDR_TIME)
      time_read_check(rdata, sampled);
    if (write)
      shadow_write(address, wdata);
  endtask

  task automatic reg_write_to(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    longint      sampled;
    reg_access(1'b1, address, data, rdata, sampled);
  endtask

  task automatic reg_read_from(input logic [15:0] address, output logic [31:0] data);
    longint sampled;
    reg_access(1'b0, address, 32'd0, data, sampled);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_from(address, data);
    if (data !== value)
      fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, address, data, value));
  endtask

  function automatic void time_read_check(input logic [31:0] value, input longint sampled);
    logic [31:0] expected;
    if (!time_known) begin
      time_offset = sampled - longint'(value);
      time_known  = 1'b1;
      if (value > 32'd16)
        fail($sformatf("TIME read %0d cycles after the core reset reads %0d", sampled - core_release_cycle, value));
    end else begin
      expected = 32'(sampled - time_offset);
      if (value !== expected)
        fail($sformatf("TIME read 0x%08h, expected 0x%08h from the earlier read", value, expected));
    end
  endfunction

  // =========================================================================
  // Lane drivers
  // =========================================================================

  bit  traffic_on = 1'b0;
  bit  lane_flood  [4] = '{default: 1'b0};
  bit  lane_reserved [4] = '{default: 1'b0};
  int  reserved_sent [4] = '{default: 0};
  bit  lane_go     [4] = '{default: 1'b0};
  bit  trailer_sent [4] = '{default: 1'b0};
  bit  lane_trailer = 1'b0;
  int  lane_index  [4] = '{default: 0};
  real lane_start  [4] = '{default: 0.0};
  int  lane_record [4] = '{default: 0};
  real align_capture [4][RECORD_DEPTH];

  // idle words sent in place of word pause_index, then an optional clock stop
  int  pause_index [4] = '{default: -1};
  int  pause_words [4] = '{default: 0};
  bit  pause_stop  [4] = '{default: 1'b0};
  bit  pause_force [4] = '{default: 1'b0};
  int  align_pending [4] = '{default: -1};

  for (genvar n = 0; n < 4; n++) begin : g_lane_driver
    always @(posedge lane_clk[n]) begin
      real edge_at;
      logic [16:0] word;
      edge_at = lane_rise[n];
      #(2.0);
      // an alignment word is captured at the edge after it is set, which a
      // stopped clock delays
      if (align_pending[n] >= 0)
        align_capture[n][align_pending[n]] = edge_at;
      align_pending[n] = -1;
      if (traffic_on && !lane_go[n]) begin
        lane_go[n]      = 1'b1;
        lane_index[n]   = 0;
        lane_record[n]  = 0;
        lane_start[n]   = edge_at;
        trailer_sent[n] = 1'b0;
      end
      if (!traffic_on)
        lane_go[n] = 1'b0;
      if (lane_go[n] && lane_index[n] < lane_length[n]) begin
        word = lane_word(n, lane_index[n]);
      end
      // The clock stops before the edge that would capture the word set
      // here, so the capture register keeps the last idle word.
      if (lane_go[n] && lane_index[n] == pause_index[n] && pause_words[n] == 0) begin
        pause_index[n] = -1;
        pause_force[n] = 1'b1;
        if (pause_stop[n])
          lane_stopped[n] = 1'b1;
        pause_stop[n] = 1'b0;
      end
      // The digitizer's words arrive at one rate on every lane, so a lane
      // whose clock runs fast pads with idle words before each record
      // (specification, section 2.2): an alignment word waits until the
      // slowest lane would send it.
      if (lane_go[n] && lane_index[n] == pause_index[n]) begin
        lane_data[n] = IDLE_WORD;
        pause_words[n]--;
      end else if (lane_go[n] && lane_index[n] < lane_length[n] && word[15:14] == 2'b10 && !pause_force[n] &&
          edge_at < lane_start[n] + real'(lane_index[n]) * slowest_lane_period() - lane_period[n] / 2.0) begin
        lane_data[n] = IDLE_WORD;
      end else if (lane_go[n] && lane_index[n] < lane_length[n]) begin
        lane_data[n] = word[15:0];
        pause_force[n] = 1'b0;
        if (word[15:14] == 2'b10) begin
          if (alignment_dropped(n, lane_record[n]))
            lane_data[n] = IDLE_WORD;
          align_capture[n][lane_record[n]] = edge_at + lane_period[n];
          align_pending[n] = lane_record[n];
          lane_record[n]++;
        end
        lane_index[n]++;
      end else if (lane_flood[n]) begin
        lane_data[n] = FLOOD_WORD;
      end else if (lane_reserved[n]) begin
        lane_data[n] = (reserved_sent[n] == 0) ? FLOOD_WORD : {4'b1100, 12'(reserved_sent[n])};
        reserved_sent[n]++;
      end else if (lane_go[n] && lane_trailer && !trailer_sent[n]) begin
        lane_data[n]    = {2'b10, 2'b00, 2'(record_count), 10'd0};
        trailer_sent[n] = 1'b1;
      end else begin
        lane_data[n] = IDLE_WORD;
      end
    end
  end

  // Alignment words that the PHY loses: the lane sends an idle word in place
  // of the alignment word of record lost_record[i] on lane lost_lane[i].
  int lost_lane   [16];
  int lost_record [16];
  int lost_count = 0;

  function automatic bit alignment_dropped(input int n, input int r);
    for (int i = 0; i < lost_count; i++)
      if (lost_lane[i] == n && lost_record[i] == r)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit record_lost(input int r);
    for (int i = 0; i < lost_count; i++)
      if (lost_record[i] == r)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic real slowest_lane_period();
    real slowest;
    slowest = lane_period[0];
    for (int n = 1; n < 4; n++)
      if (lane_period[n] > slowest)
        slowest = lane_period[n];
    return slowest;
  endfunction

  // capture time of word `index` of lane n, valid while the lane period is unchanged
  function automatic real word_capture(input int n, input int index);
    return lane_start[n] + real'(index + 1) * lane_period[n];
  endfunction

  function automatic bit lanes_done();
    for (int n = 0; n < 4; n++)
      if (!lane_go[n] || lane_index[n] < lane_length[n])
        return 1'b0;
    return 1'b1;
  endfunction

  // first core edge after the middle word of record r on lane n
  function automatic real record_middle(input int n, input int r);
    int  first;
    int  last;
    real at;
    first = record_word[n][r];
    last  = (r + 1 < record_count) ? record_word[n][r + 1] : lane_length[n];
    at = word_capture(n, (first + last) / 2);
    return edge_time(cycle_at(at) + 1);
  endfunction

  // =========================================================================
  // Encoder driver
  // =========================================================================

  longint traffic_cycle0;
  bit     encoder_done = 1'b0;
  int     encoder_index;

  logic [31:0] history_angle [2][HISTORY_DEPTH];
  longint      history_cycle [2][HISTORY_DEPTH];
  int          history_count [2];

  task automatic encoder_driver();
    longint offer;
    longint taken;
    int     resets;
    encoder_done = 1'b0;
    for (encoder_index = 0; encoder_index < encoder_length; encoder_index++) begin
      offer = traffic_cycle0 + longint'(encoder_file[encoder_index][95:64]);
      while (cycle < offer)
        tick();
      enc_valid = 1'b1;
      enc_data  = encoder_file[encoder_index][63:0];
      forever begin
        if (enc_ready === 1'b1 && core_rst_n === 1'b1) begin
          taken  = cycle;
          resets = core_reset_count;
          tick();
          if (core_reset_count == resets) begin
            history_add(enc_data, taken);
            break;
          end
        end else begin
          tick();
        end
      end
      enc_valid = 1'b0;
    end
    encoder_done = 1'b1;
  endtask

  function automatic void history_add(input logic [63:0] data, input longint taken);
    int axis;
    axis = data[63];
    if (history_count[axis] == HISTORY_DEPTH)
      fail("encoder history of the bench is full");
    history_angle[axis][history_count[axis]] = data[31:0];
    history_cycle[axis][history_count[axis]] = taken;
    history_count[axis]++;
  endfunction

  // =========================================================================
  // Angle merge reference
  // =========================================================================

  // number of samples of an axis accepted in cycles up to and including `last`
  function automatic int samples_until(input int axis, input longint last);
    int low;
    int high;
    int middle;
    low  = 0;
    high = history_count[axis];
    while (low < high) begin
      middle = (low + high) / 2;
      if (history_cycle[axis][middle] <= last)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic logic [31:0] angle_step(input logic [31:0] base, input logic [31:0] other,
                                             input longint elapsed, input longint span,
                                             input bit hold);
    longint fraction;
    longint product;
    logic signed [31:0] difference;
    if (hold && elapsed >= span)
      fraction = 65535;
    else
      fraction = (elapsed <<< 16) / span;
    difference = $signed(other - base);
    product    = longint'(difference) * fraction;
    return base + 32'(product >>> 16);
  endfunction

  // Outcome for the ring holding the first `count` samples of the epoch, of
  // which those from `counted` on came too late for the shot and are ignored.
  function automatic logic [33:0] angle_outcome(input int axis, input longint shot, input int count,
                                                input int counted, input int previous, input bit next_counts);
    int oldest;
    int p;
    logic [31:0] angle;
    oldest = (count > RING_DEPTH) ? count - RING_DEPTH : 0;
    if ((count < counted ? count : counted) <= oldest)
      return {STALE, 32'd0};
    if (previous < oldest)
      return {STALE, history_angle[axis][oldest]};
    p = previous;
    if (next_counts) begin
      angle = angle_step(history_angle[axis][p], history_angle[axis][p + 1],
                         shot - history_cycle[axis][p],
                         history_cycle[axis][p + 1] - history_cycle[axis][p], 1'b0);
      return {INTERPOLATED, angle};
    end
    if (p - 1 >= oldest) begin
      // extrapolation continues the step from p - 1 to p
      angle = angle_step(history_angle[axis][p],
                         history_angle[axis][p] + (history_angle[axis][p] - history_angle[axis][p - 1]),
                         shot - history_cycle[axis][p],
                         history_cycle[axis][p] - history_cycle[axis][p - 1], 1'b1);
      return {EXTRAPOLATED, angle};
    end
    return {EXTRAPOLATED, history_angle[axis][p]};
  endfunction

  // Every ring state from the shot to the delivery is a possible state at the
  // point's entry into the angle merge. They give one result unless 256
  // samples of the axis arrive in between, which the specification leaves open.
  function automatic bit angle_matches(input int axis, input longint shot, input longint delivered,
                                       input int age, input logic [1:0] status,
                                       input logic [23:0] angle, output logic [33:0] first_outcome);
    int previous;
    int low;
    int high;
    int counted;
    bit next_counts;
    bit first;
    logic [33:0] outcome;
    previous    = samples_until(axis, shot) - 1;
    next_counts = previous + 1 < history_count[axis] &&
                  history_cycle[axis][previous + 1] - shot < longint'(age);
    counted = samples_until(axis, shot + longint'(age) - 1);
    low   = previous + 1;
    high  = samples_until(axis, delivered - 1);
    first = 1'b1;
    first_outcome = '0;
    for (int count = low; count <= high; count++) begin
      if (next_counts && count < previous + 2)
        continue;
      outcome = angle_outcome(axis, shot, count, counted, previous, next_counts);
      if (first)
        first_outcome = outcome;
      first = 1'b0;
      if (outcome[33:32] == status && outcome[31:8] == angle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // =========================================================================
  // Motion compensator reference
  // =========================================================================

  logic [11:0] mc_line;
  bit          mc_valid [2][1024];
  logic [23:0] mc_range [2][1024];
  int          mc_recent_count;
  logic [9:0]  mc_recent_column [3];
  logic [23:0] mc_recent_range  [3];

  function automatic void mc_reset();
    mc_line = '0;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 1024; c++)
        mc_valid[p][c] = 1'b0;
    mc_recent_count = 0;
  endfunction

  function automatic void mc_track(input logic [11:0] line);
    if (line == mc_line)
      return;
    if (line == 12'(mc_line + 1)) begin
      for (int c = 0; c < 1024; c++)
        mc_valid[line[0]][c] = 1'b0;
    end else begin
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 1024; c++)
          mc_valid[p][c] = 1'b0;
    end
    mc_recent_count = 0;
    mc_line = line;
  endfunction

  // {k, resolved range} for range r with the set's candidates
  function automatic logic [26:0] mc_decide(input logic [9:0] column, input logic [11:0] line,
                                            input logic [23:0] r, input int n_cand,
                                            input int r_amb, input int tolerance);
    int neighbors [8];
    int count;
    int parity;
    int score;
    int best_score;
    int best_k;
    longint candidate;
    longint distance;
    count  = 0;
    parity = (line[0] == 1'b1) ? 0 : 1;
    for (int c = int'(column) - 2; c <= int'(column) + 2; c++)
      if (c >= 0 && c < 1024 && mc_valid[parity][c]) begin
        neighbors[count] = mc_range[parity][c];
        count++;
      end
    for (int i = 0; i < mc_recent_count; i++)
      if (int'(mc_recent_column[i]) - int'(column) <= 3 && int'(column) - int'(mc_recent_column[i]) <= 3) begin
        neighbors[count] = mc_recent_range[i];
        count++;
      end
    best_score = -1;
    best_k     = 0;
    for (int k = 0; k < n_cand; k++) begin
      candidate = longint'(r) + longint'(k) * longint'(r_amb);
      score = 0;
      for (int i = 0; i < count; i++) begin
        distance = candidate - longint'(neighbors[i]);
        if (distance < 0)
          distance = -distance;
        if (distance <= longint'(tolerance))
          score++;
      end
      if (score > best_score) begin
        best_score = score;
        best_k     = k;
      end
    end
    candidate = longint'(r) + longint'(best_k) * longint'(r_amb);
    if (candidate > 64'd16777215)
      candidate = 16777215;
    return {3'(best_k), 24'(candidate)};
  endfunction

  function automatic void mc_commit(input logic [9:0] column, input logic [11:0] line,
                                    input logic [23:0] resolved);
    mc_range[line[0]][column] = resolved;
    mc_valid[line[0]][column] = 1'b1;
    if (mc_recent_count == 3) begin
      mc_recent_column[0] = mc_recent_column[1];
      mc_recent_range[0]  = mc_recent_range[1];
      mc_recent_column[1] = mc_recent_column[2];
      mc_recent_range[1]  = mc_recent_range[2];
      mc_recent_count     = 2;
    end
    mc_recent_column[mc_recent_count] = column;
    mc_recent_range[mc_recent_count]  = resolved;
    mc_recent_count++;
  endfunction

  // first set, from the current one on, with which the compensator reproduces the point
  function automatic int mc_try(input logic [63:0] point, input logic [11:0] line, input logic [23:0] r,
                                input longint shot);
    int lowest;
    logic [26:0] decision;
    lowest = set_current;
    for (int s = set_current + 1; s < set_count; s++)
      if (shot > set_cycle[s])
        lowest = s;
    for (int s = lowest; s < set_count; s++) begin
      decision = mc_decide(point[27:18], line, r, set_n_cand[s], set_r_amb[s], set_tolerance[s]);
      if (decision == {point[7:5], point[63:40]})
        return s;
    end
    return -1;
  endfunction

  // =========================================================================
  // Detection and fit reference, for records cut short by a lane reset
  // =========================================================================

  logic signed [11:0] template_tap [9][16];
  logic [11:0] cut_sample [16384];
  int          cut_groups;
  int          cut_window_start   [64];
  int          cut_window_trigger [64];
  int          cut_window_merge   [64];
  int          cut_windows;
  int          cut_merges;
  longint      cut_fine_best;
  int          cut_pairs;
  real         lane_reset_time [256];
  int          lane_reset_count = 0;
  int          cut_points = 0;

  // intervals in which records may be lost: from a reset's assertion to its
  // release, or to the end of the configuration after a core reset
  real         loss_from  [256];
  real         loss_until [256];
  bit          loss_lane  [256];
  int          loss_entry [256];
  int          loss_count = 0;

  function automatic void templates_clear();
    for (int t = 0; t < 9; t++)
      for (int k = 0; k < 16; k++)
        template_tap[t][k] = '0;
  endfunction

  // samples of record r as the lane files carry them
  function automatic void cut_load(input int r);
    int count [4];
    int last;
    logic [16:0] word;
    for (int n = 0; n < 4; n++) begin
      count[n] = 0;
      last = (r + 1 < record_count) ? record_word[n][r + 1] : lane_length[n];
      for (int i = record_word[n][r] + 1; i < last; i++) begin
        word = lane_word(n, i);
        if (word[15:14] == 2'b00 && 4 * count[n] + n < 16384) begin
          cut_sample[4 * count[n] + n] = word[11:0];
          count[n]++;
        end
      end
    end
    cut_groups = count[0];
    for (int n = 1; n < 4; n++)
      if (count[n] < cut_groups)
        cut_groups = count[n];
  endfunction

  // windows of the whole record: start group, opening trigger, first merged trigger
  function automatic void cut_detect();
    bit previous_above;
    bit above;
    int last_trigger;
    logic [12:0] level;
    level = 13'(shadow_baseline) + 13'(shadow_threshold);
    previous_above = 1'b0;
    last_trigger   = -8;
    cut_windows = 0;
    cut_merges  = 0;
    cut_pairs   = 0;
    for (int i = 0; i < 4 * cut_groups; i++) begin
      above = {1'b0, cut_sample[i]} > level;
      if (above && !previous_above && shadow_run) begin
        if (last_trigger / 4 == i / 4)
          cut_pairs++;
        last_trigger = i;
        if (cut_windows > 0 && i - 4 * cut_window_start[cut_windows - 1] <= 24) begin
          cut_merges++;
          if (cut_window_merge[cut_windows - 1] < 0)
            cut_window_merge[cut_windows - 1] = i;
        end else if (cut_windows == 64) begin
          fail("a record opens more windows than the bench's reference holds");
        end else begin
          cut_window_start[cut_windows]   = (i / 4 >= 2) ? i / 4 - 2 : 0;
          cut_window_trigger[cut_windows] = i;
          cut_window_merge[cut_windows]   = -1;
          cut_windows++;
        end
      end
      previous_above = above;
    end
  endfunction

  // {range, intensity} of window w when only groups below `groups` arrived
  function automatic logic [35:0] cut_fit(input int w, input int groups);
    longint x [32];
    longint sum;
    longint best;
    longint fine [8];
    longint below;
    longint above;
    longint numerator;
    longint denominator;
    longint step;
    longint range;
    longint intensity;
    int     lag;
    int     phase;
    int     index;
    for (int j = 0; j < 32; j++) begin
      index = 4 * cut_window_start[w] + j;
      x[j] = (index < 4 * groups) ? longint'(cut_sample[index]) - longint'(shadow_baseline) : 0;
    end
    lag  = 0;
    best = 0;
    for (int l = 0; l <= 16; l++) begin
      sum = 0;
      for (int n = 0; n < 16; n++)
        sum += x[l + n] * longint'(template_tap[0][n]);
      if (l == 0 || sum > best) begin
        best = sum;
        lag  = l;
      end
    end
    phase = 0;
    for (int p = 0; p < 8; p++) begin
      fine[p] = 0;
      for (int n = 0; n < 16; n++)
        fine[p] += x[lag + n] * longint'(template_tap[1 + p][n]);
      if (fine[p] > fine[phase])
        phase = p;
    end
    below       = (phase > 0) ? fine[phase - 1] : fine[phase];
    above = (phase < 7) ? fine[phase + 1] : fine[phase];
    numerator   = above - below;
    denominator = 2 * (2 * fine[phase] - below - above);
    if (denominator == 0)
      step = 0;
    else
      step = ((numerator < 0 ? -numerator : numerator) * 16) / denominator;
    if (step > 8)
      step = 8;
    if (numerator < 0)
      step = -step;
    range = 512 * longint'(cut_window_start[w]) + 128 * lag + 16 * phase + step;
    if (range < 0)
      range = 0;
    cut_fine_best = fine[phase];
    intensity = fine[phase] >>> 12;
    if (intensity < 0)
      intensity = 0;
    if (intensity > 4095)
      intensity = 4095;
    return {24'(range), 12'(intensity)};
  endfunction

  // a record whose groups may have been in delivery while a lane reset hit
  function automatic bit record_cut(input int r);
    real first;
    real last;
    first = align_capture[0][r];
    last  = (r + 1 < record_count) ? align_capture[0][r + 1] : 1.0e18;
    for (int n = 1; n < 4; n++) begin
      if (align_capture[n][r] < first)
        first = align_capture[n][r];
      if (r + 1 < record_count && align_capture[n][r + 1] > last)
        last = align_capture[n][r + 1];
    end
    for (int i = 0; i < lane_reset_count && i < 256; i++)
      if (lane_reset_time[i] >= first - 2.0 * core_period &&
          lane_reset_time[i] <= last + real'(SHOT_LATENCY_MAX) * core_period)
        return 1'b1;
    return 1'b0;
  endfunction

  // The point must be some window of record r fitted with its samples up to a
  // cut, the rest BASELINE, and resolved by the compensator.
  function automatic bit cut_match(input int r, input logic [63:0] point, input logic [11:0] line,
                                   input longint shot);
    logic [35:0] result;
    int          chosen;
    int          first_entry;
    cut_load(r);
    cut_detect();
    for (int w = 0; w < cut_windows; w++)
      for (int groups = cut_window_trigger[w] / 4 + 1; groups <= cut_groups; groups++) begin
        if (groups > cut_window_start[w] + 8 && groups < cut_groups)
          continue;
        if (point[4] != (cut_window_merge[w] >= 0 && cut_window_merge[w] < 4 * groups))
          continue;
        result = cut_fit(w, groups);
        if (result[11:0] != point[39:28])
          continue;
        chosen = mc_try(point, line, result[35:12], shot);
        if (chosen < 0)
          continue;
        set_current = chosen;
        first_entry = expected_index;
        while (first_entry < expected_length && expected_record[first_entry] < r)
          first_entry++;
        if (first_entry + w < expected_length && expected_record[first_entry + w] == r)
          expected_taken[first_entry + w] = 1'b1;
        if (first_entry + w + 1 > expected_index)
          expected_index = first_entry + w + 1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Own reference for whole records
  // -------------------------------------------------------------------------

  // Points follow the windows in echo order; a window passed over was dropped.
  int own_record;
  int own_window;
  int own_passed;
  int own_clamped;
  int own_negative;

  function automatic void own_clear();
    own_record   = 0;
    own_window   = 0;
    own_passed   = 0;
    own_clamped  = 0;
    own_negative = 0;
  endfunction

  // The point must be the next window of record r, or a later one, fitted
  // with the whole record and resolved by the compensator.
  function automatic bit own_match(input int r, input logic [63:0] point, input logic [11:0] line,
                                   input longint shot);
    logic [35:0] result;
    int          chosen;
    if (r < own_record)
      return 1'b0;
    for (int q = own_record; q < r; q++) begin
      cut_load(q);
      cut_detect();
      own_passed += cut_windows - ((q == own_record) ? own_window : 0);
    end
    if (r != own_record)
      own_window = 0;
    own_record = r;
    cut_load(r);
    cut_detect();
    for (int w = own_window; w < cut_windows; w++) begin
      if (point[4] != (cut_window_merge[w] >= 0))
        continue;
      result = cut_fit(w, cut_groups);
      if (result[11:0] != point[39:28])
        continue;
      chosen = mc_try(point, line, result[35:12], shot);
      if (chosen < 0)
        continue;
      set_current = chosen;
      own_passed += w - own_window;
      own_window  = w + 1;
      if (cut_window_start[w] == 0 && result[35:12] == 0)
        own_clamped++;
      if (cut_fine_best < 0)
        own_negative++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // windows, merged triggers and groups with two triggers of records first to last
  function automatic void own_totals(input int first, input int last, output int windows, output int merges,
                                     output int pairs);
    windows = 0;
    merges  = 0;
    pairs   = 0;
    for (int r = first; r <= last; r++) begin
      cut_load(r);
      cut_detect();
      windows += cut_windows;
      merges  += cut_merges;
      pairs   += cut_pairs;
    end
  endfunction

  // =========================================================================
  // Point checker
  // =========================================================================

  int     expected_index;
  int     expected_align_errors;
  bit     expected_taken [EXPECTED_DEPTH];
  int     record_pointer;
  int     delivered_total;
  int     points_checked = 0;
  int     delivered_epoch;
  longint delivery_cycle [POINT_DEPTH];
  longint last_delivery = 0;
  int     latency_min;
  int     latency_max;
  int     status_seen [4];
  int     resolved_seen;
  logic [63:0] beat0;
  longint      shot_cycle [RECORD_DEPTH];
  longint      delay_max;

  function automatic void epoch_clear();
    history_count[0] = 0;
    history_count[1] = 0;
    mc_reset();
    delivered_epoch  = 0;
    time_known       = 1'b0;
    shadow_reset();
    sets_restart();
  endfunction

  function automatic void segment_clear();
    loss_count            = 0;
    lost_count            = 0;
    expected_align_errors = 0;
    expected_index        = 0;
    record_pointer        = 0;
    delivered_total       = 0;
    latency_min           = 1 << 30;
    latency_max           = -(1 << 30);
    for (int e = 0; e < expected_length; e++)
      expected_taken[e] = 1'b0;
    for (int s = 0; s < 4; s++)
      status_seen[s] = 0;
    resolved_seen = 0;
    delay_max     = 0;
    for (int r = 0; r < record_count; r++)
      shot_cycle[r] = -1;
    own_clear();
  endfunction

  function automatic int find_record(input logic [9:0] column, input logic [9:0] line);
    for (int r = record_pointer; r < record_count; r++)
      if (record_column[r] == column && record_line[r][9:0] == line)
        return r;
    return -1;
  endfunction

  function automatic int find_expected(input logic [63:0] point);
    logic [63:0] entry;
    for (int e = expected_index; e < expected_length; e++) begin
      entry = expected_file[e][63:0];
      if (record_lost(expected_record[e]))
        continue;
      if (match_mode == MATCH_HYBRID) begin
        if (entry[39:8] == point[39:8] && entry[4] == point[4])
          return e;
      end else if (entry[63:8] == point[63:8] && entry[4] == point[4]) begin
        return e;
      end else if (match_mode == MATCH_STRICT) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic void check_point(input logic [63:0] first, input logic [63:0] second,
                                      input longint delivered);
    logic [63:0] entry;
    logic [33:0] outcome_h;
    logic [33:0] outcome_v;
    logic [26:0] decision;
    logic [23:0] r;
    logic [11:0] line;
    logic [15:0] now_low;
    longint      shot;
    longint      captured;
    real         last_capture;
    int          e;
    int          record;
    int          latency;
    int          chosen;
    int          lowest;
    bit          ok_h;
    bit          ok_v;

    if (!time_known)
      fail("point delivered before the time base was read");
    if (first[1:0] == 2'b11 || first[3:2] == 2'b11)
      fail($sformatf("point with angle status code 11: 0x%016h", first));

    // shot time from beat 1 and the bench's cycle count
    now_low = 16'(delivered - time_offset);
    shot    = delivered - longint'(16'(now_low - second[15:0]));

    // record and shot timestamp
    record = find_record(first[27:18], first[17:8]);
    if (record < 0)
      fail($sformatf("point for column %0d, line %0d names no record still to come", first[27:18], first[17:8]));
    record_pointer = record;
    if (shot_cycle[record] < 0)
      shot_cycle[record] = shot;
    line = record_line[record];
    last_capture = align_capture[0][record];
    for (int n = 1; n < 4; n++)
      if (align_capture[n][record] > last_capture)
        last_capture = align_capture[n][record];
    captured = cycle_at(last_capture);
    latency  = int'(shot - captured);
    if (latency < SHOT_LATENCY_MIN || latency > SHOT_LATENCY_MAX)
      fail($sformatf("shot timestamp %0d cycles after the last alignment word of column %0d, line %0d",
                     latency, first[27:18], line));
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;

    // beat 0 against the case, or against a window cut short by a lane reset
    mc_track(line);
    e = (match_mode == MATCH_OWN) ? -1 : find_expected(first);
    if (e >= 0)
      entry = expected_file[e][63:0];
    if (match_mode == MATCH_OWN) begin
      if (!own_match(record, first, line, shot))
        fail($sformatf("point 0x%016h (column %0d, line %0d) is no later window of the bench's own detection and fit",
                       first, first[27:18], line));
    end else if (e >= 0 && (match_mode == MATCH_HYBRID ? (entry[39:8] === first[39:8] && entry[4] === first[4])
                                              : entry[63:4] === first[63:4])) begin
      expected_taken[e] = 1'b1;
      expected_index = e + 1;

      // range ambiguity against the bench's own compensator
      r = entry[63:40] - 24'(int'(entry[7:5]) * model_r_amb);
      if (!(entry[63:40] == 24'hFFFFFF && entry[7:5] != 0)) begin
        chosen = mc_try(first, line, r, shot);
        if (chosen < 0) begin
          decision = mc_decide(first[27:18], line, r, set_n_cand[set_current], set_r_amb[set_current],
                               set_tolerance[set_current]);
          fail($sformatf("point %0d (column %0d, line %0d) chose k %0d range %0d, compensator reference k %0d range %0d",
                         e, first[27:18], line, first[7:5], first[63:40], decision[26:24], decision[23:0]));
        end
        set_current = chosen;
      end
    end else if (match_mode != MATCH_STRICT && record_cut(record) && cut_match(record, first, line, shot)) begin
      cut_points++;
    end else if (e < 0) begin
      fail($sformatf("point 0x%016h (column %0d, line %0d, range %0d) is not among the expected points from %0d on",
                     first, first[27:18], first[17:8], first[63:40], expected_index));
    end else if (match_mode == MATCH_HYBRID) begin
      fail($sformatf("point %0d beat 0 0x%016h, expected intensity, column, line and merged of 0x%016h",
                     e, first, entry));
    end else begin
      fail($sformatf("point %0d beat 0 0x%016h, expected 0x%016h", e, first & ~64'hF, entry));
    end
    mc_commit(first[27:18], line, first[63:40]);

    // angles against the bench's own merge
    lowest = age_current;
    for (int s = age_current + 1; s < age_count; s++)
      if (shot > age_cycle[s])
        lowest = s;
    chosen = -1;
    for (int s = lowest; s < age_count && chosen < 0; s++) begin
      ok_h = angle_matches(0, shot, delivered, age_value[s], first[1:0], second[63:40], outcome_h);
      ok_v = angle_matches(1, shot, delivered, age_value[s], first[3:2], second[39:16], outcome_v);
      if (ok_h && ok_v)
        chosen = s;
    end
    if (chosen < 0) begin
      ok_h = angle_matches(0, shot, delivered, age_value[lowest], first[1:0], second[63:40], outcome_h);
      ok_v = angle_matches(1, shot, delivered, age_value[lowest], first[3:2], second[39:16], outcome_v);
      fail($sformatf("point %0d (column %0d, line %0d, shot %0d): angles H %02b %06h V %02b %06h, reference H %02b %06h V %02b %06h",
                     e, first[27:18], line, 32'(shot - time_offset),
                     first[1:0], second[63:40], first[3:2], second[39:16],
                     outcome_h[33:32], outcome_h[31:8], outcome_v[33:32], outcome_v[31:8]));
    end
    age_current = chosen;
    status_seen[first[1:0]]++;
    if (first[7:5] != 0)
      resolved_seen++;
    status_seen[first[3:2]]++;

    if (delivered - shot > delay_max)
      delay_max = delivered - shot;
    delivery_cycle[delivered_total % POINT_DEPTH] = delivered;
    delivered_total++;
    delivered_epoch++;
    last_delivery = delivered;
  endfunction

  // -------------------------------------------------------------------------
  // Point port receiver
  // -------------------------------------------------------------------------

  bit          previous_valid;
  bit          previous_ready;
  bit          previous_last;
  logic [63:0] previous_data;
  bit          expect_last;
  int          resets_seen = 0;

  function automatic bit ready_value();
    case (ready_mode)
      READY_PERIODIC: return (cycle % 8) != 5;
      READY_RANDOM:   return ($urandom() % 4) != 0;
      READY_SPARSE:   return ($urandom() % 3) == 0;
      READY_HOLD:     return 1'b0;
      default:        return 1'b1;
    endcase
  endfunction

  initial begin : point_receiver
    bit          valid;
    bit          last;
    logic [63:0] data;
    pt_ready = 1'b1;
    wait (clocks_ready);
    forever begin
      tick();
      if (core_reset_count != resets_seen || core_in_reset) begin
        resets_seen    = core_reset_count;
        previous_valid = 1'b0;
        expect_last    = 1'b0;
      end
      pt_ready = ready_value();
      if (!judging)
        continue;
      if (core_in_reset) begin
        if (pt_valid !== 1'b0 || enc_ready !== 1'b0 || reg_ack !== 1'b0)
          fail("pt_valid, enc_ready or reg_ack high while the core is in reset");
        continue;
      end
      if ($isunknown(pt_valid))
        fail("pt_valid unknown after reset");
      valid = pt_valid;
      last  = pt_last;
      data  = pt_data;
      if (previous_valid && !previous_ready) begin
        if (!valid)
          fail("pt_valid fell while pt_ready was low");
        if (last != previous_last || data !== previous_data)
          fail("beat changed while pt_ready was low");
      end
      if (valid) begin
        if ($isunknown({last, data}))
          fail("point beat holds unknown bits");
        if (last != expect_last)
          fail($sformatf("beat with pt_last %0d where the other beat was due", last));
        if (pt_ready) begin
          if (!last) begin
            beat0      = data;
          end else begin
            check_point(beat0, data, cycle);
          end
          expect_last = !last;
        end
      end
      previous_valid = valid;
      previous_ready = pt_ready;
      previous_last  = last;
      previous_data  = data;
    end
  end

  // -------------------------------------------------------------------------
  // Output monitor
  // -------------------------------------------------------------------------

  initial begin : output_monitor
    wait (clocks_ready);
    forever begin
      tick();
      if (!judging)
        continue;
      if (core_in_reset)
        continue;
      if ($isunknown({enc_ready, reg_ack}))
        fail("enc_ready or reg_ack unknown after reset");
      if (reg_ack) begin
        if (!reg_busy || cycle <= reg_present_cycle)
          fail("reg_ack without a request");
        if (last_ack_cycle == cycle - 1)
          fail("reg_ack high for more than one cycle");
        last_ack_cycle = cycle;
      end
      if (cycle > core_release_cycle + 6 && enc_ready !== 1'b1)
        fail("enc_ready low while the core is out of reset");
    end
  end

  // =========================================================================
  // Reset drivers
  // =========================================================================

  // Assert the given resets at time `at`, hold 8 core cycles, release together.
  task automatic pulse_resets(input bit core, input logic [3:0] lanes, input real at, input real hold);
    wait_until(at);
    if (core)
      core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++)
      if (lanes[n])
        lane_rst_n[n] = 1'b0;
    loss_from[loss_count % 256]  = $realtime;
    loss_until[loss_count % 256] = $realtime + hold;
    loss_lane[loss_count % 256]  = !core;
    loss_entry[loss_count % 256] = expected_index;
    loss_count++;
    if (!core && lanes != 0) begin
      lane_reset_time[lane_reset_count % 256] = $realtime;
      lane_reset_count++;
      if (hold > 16.0 * core_period)
        lane_reset_time[lane_reset_count % 256] = $realtime + hold;
      if (hold > 16.0 * core_period)
        lane_reset_count++;
    end
    #(hold);
    if (core)
      core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++)
      if (lanes[n])
        lane_rst_n[n] = 1'b1;
  endtask

  // wait for the tick of the first cycle that starts after time t
  task automatic tick_after(input real t);
    while (edge_time(cycle) <= t)
      tick();
  endtask

  // Core reset followed by the time base read in the first cycle after the
  // release, or already while the reset is still asserted, then configuration.
  task automatic core_restart(input bit core, input logic [3:0] lanes, input real at, input bit early_request);
    logic [31:0] value;
    longint      sampled;
    fork
      pulse_resets(core, lanes, at, 8.0 * core_period);
    join_none
    wait_until(at);
    #(1.0);
    if (early_request) begin
      tick_after($realtime + 4.0 * core_period);
      reg_access(1'b0, ADDR_TIME, 32'd0, value, sampled);
    end else begin
      wait (core_rst_n === 1'b1);
      tick_after($realtime);
      reg_access(1'b0, ADDR_TIME, 32'd0, value, sampled);
    end
    if (!time_known)
      fail("time base not read after the core reset");
    write_config();
    loss_until[(loss_count - 1) % 256] = $realtime;
  endtask

  // =========================================================================
  // Configuration and traffic
  // =========================================================================

  task automatic write_config();
    for (int i = 0; i < config_length; i++)
      reg_write_to(config_file[i][47:32], config_file[i][31:0]);
    for (int i = 0; i < config_length; i++)
      if ({config_file[i][47:34], 2'b00} == ADDR_R_AMB)
        model_r_amb = config_file[i][19:0];
    sets_restart();
  endtask

  task automatic start_traffic();
    traffic_cycle0 = cycle;
    traffic_on     = 1'b1;
    fork
      encoder_driver();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    ticks(4);
  endtask

  task automatic wait_traffic_sent();
    while (!(lanes_done() && encoder_done))
      tick();
  endtask

  // =========================================================================
  // End of traffic checks
  // =========================================================================

  logic [31:0] final_echoes;
  logic [31:0] final_dropped;
  logic [31:0] final_merged;
  logic [31:0] final_points;
  logic [31:0] final_records;
  logic [31:0] final_status;

  task automatic drain(input longint limit);
    logic [31:0] echoes;
    logic [31:0] dropped;
    logic [31:0] points;
    logic [31:0] status;
    longint      deadline;
    deadline = cycle + limit;
    forever begin
      ticks(200);
      reg_read_from(ADDR_ECHOES, echoes);
      reg_read_from(ADDR_DROPPED, dropped);
      reg_read_from(ADDR_POINTS, points);
      reg_read_from(ADDR_STATUS, status);
      if (points == 32'(delivered_epoch) && points + dropped == echoes && status[17] &&
          cycle - last_delivery > 1000 && !pt_valid)
        break;
      if (cycle > deadline)
        fail($sformatf("points still missing at the end: ECHOES %0d, DROPPED %0d, POINTS %0d, delivered %0d, engines_idle %0d",
                       echoes, dropped, points, delivered_epoch, status[17]));
    end
  endtask

  task automatic final_checks(input logic [31:0] template_error);
    logic [31:0] align_errors;
    logic [31:0] echoes;
    logic [31:0] merged;
    logic [31:0] records;
    int          windows;
    int          merges;
    int          pairs;
    int          passed;
    reg_read_from(ADDR_ECHOES,       final_echoes);
    reg_read_from(ADDR_DROPPED,      final_dropped);
    reg_read_from(ADDR_MERGED,       final_merged);
    reg_read_from(ADDR_POINTS,       final_points);
    reg_read_from(ADDR_RECORDS,      final_records);
    reg_read_from(ADDR_ALIGN_ERRORS, align_errors);
    reg_read_from(ADDR_STATUS,       final_status);
    reg_expect(ADDR_ID, ID_VALUE, "identifier");

    $display("segment %0d: ECHOES %0d DROPPED %0d MERGED %0d POINTS %0d RECORDS %0d, delivered %0d, statuses i/e/s %0d/%0d/%0d, k above 0 %0d, shot latency %0d..%0d",
             segment, final_echoes, final_dropped, final_merged, final_points, final_records,
             delivered_total, status_seen[0], status_seen[1], status_seen[2], resolved_seen, latency_min, latency_max);

    points_checked += delivered_total;
    if (final_points != 32'(delivered_epoch))
      fail($sformatf("POINTS %0d but %0d points delivered", final_points, delivered_epoch));
    if (final_points + final_dropped != final_echoes)
      fail($sformatf("delivered %0d + dropped %0d differs from offered %0d", final_points, final_dropped, final_echoes));
    if (final_status[11:8] != 0 || final_status[15:12] != 0)
      fail($sformatf("STATUS 0x%08h: overflow %04b underflow %04b", final_status, final_status[11:8], final_status[15:12]));
    if (align_errors != 32'(expected_align_errors))
      fail($sformatf("ALIGN_ERRORS %0d, expected %0d", align_errors, expected_align_errors));
    if (final_status[3:0] != 4'hF || final_status[4] != 1'b1)
      fail($sformatf("STATUS 0x%08h: lanes not all up and aligned at the end", final_status));
    if (final_status[16] != template_error[16])
      fail($sformatf("STATUS 0x%08h: template_error %0d, expected %0d", final_status, final_status[16], template_error[16]));
    if (final_status[17] != 1'b1)
      fail($sformatf("STATUS 0x%08h: engines not idle at the end", final_status));

    // the case's counts, less the records whose alignment words were lost
    echoes  = counts_file[0][31:0];
    merged  = counts_file[1][31:0];
    records = counts_file[2][31:0];
    for (int r = 0; r < record_count; r++)
      if (record_lost(r)) begin
        cut_load(r);
        cut_detect();
        echoes  -= 32'(cut_windows);
        merged  -= 32'(cut_merges);
        records -= 32'd1;
      end

    if (match_mode == MATCH_SUBSET)
      check_missing();
    if (match_mode == MATCH_STRICT) begin
      if (final_dropped != 0)
        fail($sformatf("DROPPED %0d in a run without loss", final_dropped));
      if (expected_index != expected_length)
        fail($sformatf("%0d of %0d expected points delivered", expected_index, expected_length));
    end
    if (match_mode == MATCH_OWN) begin
      own_totals(own_record, record_count - 1, windows, merges, pairs);
      passed = own_passed + windows - own_window;
      own_totals(0, record_count - 1, windows, merges, pairs);
      echoes  = 32'(windows);
      merged  = 32'(merges);
      records = records + 32'(lane_trailer);
      $display("own reference: %0d windows passed over, %0d ranges held at 0, %0d negative fits, %0d groups with two triggers",
               passed, own_clamped, own_negative, pairs);
      if (final_dropped != 32'(passed))
        fail($sformatf("DROPPED %0d, but %0d windows of the bench's own detection were not delivered",
                       final_dropped, passed));
      if (own_clamped == 0 || own_negative == 0 || pairs == 0)
        fail("the fit limits segment reached no held range, negative fit or group with two triggers");
    end
    if (counts_mode == COUNTS_EXACT) begin
      if (final_echoes != echoes || final_merged != merged || final_records != records)
        fail($sformatf("ECHOES %0d MERGED %0d RECORDS %0d, expected %0d %0d %0d",
                       final_echoes, final_merged, final_records, echoes, merged, records));
    end else begin
      if (final_echoes > counts_file[0][31:0] || final_merged > counts_file[1][31:0] ||
          final_records > counts_file[2][31:0])
        fail($sformatf("ECHOES %0d MERGED %0d RECORDS %0d exceed the case's %0d %0d %0d",
                       final_echoes, final_merged, final_records,
                       counts_file[0][31:0], counts_file[1][31:0], counts_file[2][31:0]));
    end
  endtask

  function automatic real record_first_capture(input int r);
    real first;
    first = align_capture[0][r];
    for (int n = 1; n < 4; n++)
      if (align_capture[n][r] < first)
        first = align_capture[n][r];
    return first;
  endfunction

  // A core reset loses every point not yet delivered and the records that
  // start before the configuration is written again. A lane reset loses the
  // record in progress, those that start while it is asserted and the two
  // that start after its release.
  function automatic bit point_excused(input int e);
    real first;
    real next;
    int  after;
    int  r;
    r     = expected_record[e];
    first = record_first_capture(r);
    next  = 1.0e18;
    if (r + 1 < record_count) begin
      next = align_capture[0][r + 1];
      for (int n = 1; n < 4; n++)
        if (align_capture[n][r + 1] > next)
          next = align_capture[n][r + 1];
    end
    for (int i = 0; i < loss_count && i < 256; i++) begin
      if (!loss_lane[i] && e >= loss_entry[i] && first <= loss_until[i])
        return 1'b1;
      if (loss_lane[i] && next >= loss_from[i] - real'(SHOT_LATENCY_MAX) * core_period && first <= loss_until[i])
        return 1'b1;
      if (loss_lane[i]) begin
        after = 0;
        for (int q = r - 1; q >= 0 && record_first_capture(q) > loss_until[i]; q--)
          after++;
        if (first > loss_until[i] && after < 2)
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string nearest_loss(input real t);
    int best;
    best = -1;
    for (int i = 0; i < loss_count && i < 256; i++)
      if (best < 0 || (loss_from[i] <= t && loss_from[i] > loss_from[best]))
        best = i;
    if (best < 0)
      return "no reset before it";
    return $sformatf("after the %0s reset of cycles %0d to %0d", loss_lane[best] ? "lane" : "core",
                     cycle_at(loss_from[best]), cycle_at(loss_until[best]));
  endfunction

  // Every expected point that is missing was dropped at dispatch or belongs
  // to a record that a reset interrupted.
  task automatic check_missing();
    int  missing;
    int  excused;
    bit  failing;
    missing = 0;
    excused = 0;
    for (int e = 0; e < expected_length; e++)
      if (!expected_taken[e] && expected_record[e] <= record_last_sent()) begin
        if (loss_count > 1 && point_excused(e))
          excused++;
        else
          missing++;
      end
    $display("expected points missing: %0d excused by resets, %0d others, DROPPED %0d", excused, missing, final_dropped);
    failing = (loss_count > 1) ? missing > int'(final_dropped) : missing != int'(final_dropped);
    if (failing) begin
      missing = 0;
      for (int e = 0; e < expected_length && missing < 4; e++)
        if (!expected_taken[e] && expected_record[e] <= record_last_sent() && !(loss_count > 1 && point_excused(e))) begin
          missing++;
          $display("missing point %0d of record %0d (column %0d, line %0d), alignment word in cycle %0d, %0s",
                   e, expected_record[e], record_column[expected_record[e]], record_line[expected_record[e]],
                   cycle_at(record_first_capture(expected_record[e])), nearest_loss(record_first_capture(expected_record[e])));
        end
      fail("expected points missing outside reset intervals beyond the dropped windows");
    end
  endtask

  function automatic int record_last_sent();
    int last;
    last = lane_record[0];
    for (int n = 1; n < 4; n++)
      if (lane_record[n] < last)
        last = lane_record[n];
    return last - 1;
  endfunction

  // =========================================================================
  // Common sequences
  // =========================================================================

  task automatic set_lane_ppm(input int ppm0, input int ppm1, input int ppm2, input int ppm3);
    int ppm [4];
    ppm = '{ppm0, ppm1, ppm2, ppm3};
    for (int n = 0; n < 4; n++)
      lane_period[n] = 10.0 / (1.0 + real'(ppm[n]) * 1.0e-6);
    $display("lane ppm %0d %0d %0d %0d", ppm0, ppm1, ppm2, ppm3);
  endtask

  // all resets together at their minimum length, time base, configuration
  // The first power-up releases the resets held since time 0, later ones pulse them.
  task automatic power_up();
    real         at;
    logic [31:0] value;
    longint      sampled;
    if (held_from_start) begin
      held_from_start = 1'b0;
      at = edge_time(9) + real'($urandom_range(0, 7)) * core_period / 8.0;
      loss_from[loss_count % 256]  = 0.0;
      loss_until[loss_count % 256] = at;
      loss_lane[loss_count % 256]  = 1'b0;
      loss_entry[loss_count % 256] = 0;
      loss_count++;
      wait_until(at);
      core_rst_n = 1'b1;
      for (int n = 0; n < 4; n++)
        lane_rst_n[n] = 1'b1;
      tick_after($realtime);
      reg_access(1'b0, ADDR_TIME, 32'd0, value, sampled);
      write_config();
      loss_until[(loss_count - 1) % 256] = $realtime;
    end else begin
      tick();
      at = $realtime + real'($urandom_range(0, 7)) * core_period / 8.0;
      core_restart(1'b1, 4'hF, at, 1'b0);
    end
  endtask

  task automatic run_segment(input int mode, input int counts);
    match_mode  = mode;
    counts_mode = counts;
    segment_clear();
    power_up();
    start_traffic();
  endtask

  task automatic finish_segment(input logic [31:0] template_error);
    wait_traffic_sent();
    drain(40000);
    final_checks(template_error);
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // -------------------------------------------------------------------------
  // workload: overload, cycles per point while backlogged
  // -------------------------------------------------------------------------

  longint drop_first_cycle;
  longint drop_last_cycle;

  task automatic drop_watch();
    logic [31:0] dropped;
    logic [31:0] previous_drops;
    previous_drops = 0;
    drop_first_cycle = -1;
    drop_last_cycle  = -1;
    while (!lanes_done()) begin
      ticks(32);
      reg_read_from(ADDR_DROPPED, dropped);
      if (dropped != previous_drops) begin
        if (drop_first_cycle < 0)
          drop_first_cycle = cycle;
        drop_last_cycle = cycle;
        previous_drops = dropped;
      end
    end
  endtask

  // cycles per point delivered between the first and the last drop
  task automatic backlog_rate(output real per_point, output int points);
    int first;
    int last;
    if (drop_first_cycle < 0)
      fail("workload never dropped a window, so the output was never backlogged");
    if (delivered_total > POINT_DEPTH)
      fail("workload delivered more points than the bench records");
    first = -1;
    last  = -1;
    for (int i = 0; i < delivered_total; i++) begin
      if (first < 0 && delivery_cycle[i] >= drop_first_cycle)
        first = i;
      if (delivery_cycle[i] <= drop_last_cycle)
        last = i;
    end
    points = last - first;
    if (first < 0 || points < 1000)
      fail($sformatf("output backlogged over %0d points only", points));
    per_point = real'(delivery_cycle[last] - delivery_cycle[first]) / real'(points);
    $display("backlog from cycle %0d to %0d, %0d points", delivery_cycle[first], delivery_cycle[last], points);
  endtask

  // The second segment takes 400-group records and an encoder sample of
  // each axis every 8 cycles, so that a record change and hundreds of cycles
  // between shot times fall inside the backlog.
  task automatic run_workload();
    real per_point [2];
    int  points [2];
    set_lane_ppm(150, -200, 50, -100);
    ready_mode = READY_ALWAYS;
    run_segment(MATCH_SUBSET, COUNTS_EXACT);
    drop_watch();
    finish_segment(32'd0);
    backlog_rate(per_point[0], points[0]);
    stop_traffic();

    segment = 1;
    switch_case("workload_long");
    set_lane_ppm(-200, 100, 200, -60);
    run_segment(MATCH_SUBSET, COUNTS_EXACT);
    drop_watch();
    finish_segment(32'd0);
    backlog_rate(per_point[1], points[1]);

    $display("short records, encoder every 97 and 211 cycles: %0.3f cycles per point over %0d points",
             per_point[0], points[0]);
    $display("400-group records, encoder every 8 cycles: %0.3f cycles per point over %0d points",
             per_point[1], points[1]);
    $display("FIGURE cycles_per_point %0.3f", (per_point[1] > per_point[0]) ? per_point[1] : per_point[0]);
  endtask

  // -------------------------------------------------------------------------
  // sustained: rated load, no loss, one lane at -200 ppm over the whole run
  // -------------------------------------------------------------------------

  task automatic run_sustained();
    set_lane_ppm(-200, 100, 0, 200);
    ready_mode = READY_ALWAYS;
    run_segment(MATCH_STRICT, COUNTS_EXACT);
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // ebuf: three drift and skew setups, each 40,000 cycles at least
  // -------------------------------------------------------------------------

  task automatic run_ebuf();
    longint start;
    if (ppm_length < 3)
      fail("ebuf needs three lane clock setups in lane_ppm.hex");
    for (segment = 0; segment < ppm_length; segment++) begin
      set_lane_ppm(int'($signed(ppm_file[segment][15:0])),  int'($signed(ppm_file[segment][31:16])),
                   int'($signed(ppm_file[segment][47:32])), int'($signed(ppm_file[segment][63:48])));
      ready_mode = READY_PERIODIC;
      run_segment(MATCH_STRICT, COUNTS_EXACT);
      start = cycle;
      wait_traffic_sent();
      while (cycle - start < 40000)
        tick();
      drain(40000);
      final_checks(32'd0);
      stop_traffic();
      reserved_hold(segment, segment + 1);
      overflow_lane((segment + 2) % 4);
    end
  endtask

  // Lanes a and b each send one sample word and then reserved words only, at
  // their own rates. The sample stays at the head while the other lanes pop
  // their idle words, so the fill rises until the write side deletes the
  // reserved words above the centre. A buffer that stored them would fill up
  // within 30 cycles and set its overflow flag.
  task automatic reserved_hold(input int a, input int b);
    logic [31:0] status;
    reserved_sent[a] = 0;
    reserved_sent[b] = 0;
    lane_reserved[a] = 1'b1;
    lane_reserved[b] = 1'b1;
    ticks(200);
    reg_read_from(ADDR_STATUS, status);
    if (status[11:8] !== 4'd0 || status[15:12] !== 4'd0 || status[4] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while lanes %0d and %0d send reserved words: no flag may be set", status, a, b));
    lane_reserved[a] = 1'b0;
    lane_reserved[b] = 1'b0;
    $display("lanes %0d and %0d sent %0d and %0d reserved words behind a held sample, with no overflow",
             a, b, reserved_sent[a] - 1, reserved_sent[b] - 1);
  endtask

  // One lane sends sample words on a 6 ns clock while the others send idle
  // words. No group can be read, so its buffer stays full and every further
  // word must be lost. A buffer that wrote on would wrap its fill through 0,
  // which the underflow flags show.
  task automatic overflow_lane(input int n);
    logic [31:0] status;
    real         period;
    period = lane_period[n];
    lane_period[n] = 6.0;
    lane_flood[n]  = 1'b1;
    ticks(400);
    reg_read_from(ADDR_STATUS, status);
    if (status[11:8] !== 4'(1 << n) || status[15:12] !== 4'd0 || status[4] !== 1'b1)
      fail($sformatf("STATUS 0x%08h while lane %0d overflows: only its overflow flag should be set", status, n));
    lane_flood[n]  = 1'b0;
    lane_period[n] = period;
    ticks(100);
    reg_read_from(ADDR_STATUS, status);
    if (status[11:8] !== 4'(1 << n) || status[15:12] !== 4'd0)
      fail($sformatf("STATUS 0x%08h after the overflow of lane %0d: the flag did not hold", status, n));
    lane_event(n, edge_time(cycle + 3) + 1.3, 8.0 * core_period);
    $display("lane %0d overflowed and its reset cleared the flag", n);
  endtask

  // -------------------------------------------------------------------------
  // lane_reset: each lane alone across a core cycle, then one long hold
  // -------------------------------------------------------------------------

  task automatic lane_event(input int n, input real at, input real hold);
    logic [31:0] status;
    longint      asserted;
    fork
      pulse_resets(1'b0, 4'(1 << n), at, hold);
    join_none
    wait_until(at);
    asserted = cycle_at(at);
    // register access during the reset, after the core has seen it
    while (cycle < asserted + 4)
      tick();
    reg_read_from(ADDR_STATUS, status);
    if (status[3:0] !== (4'hF & ~(4'd1 << n)))
      fail($sformatf("STATUS 0x%08h during the reset of lane %0d: lane_up should show only that lane down", status, n));
    // register access in the first cycle after the release
    wait (lane_rst_n[n] === 1'b1);
    tick_after($realtime);
    reg_read_from(ADDR_STATUS, status);
    if (status[11:8] != 0 || status[15:12] != 0)
      fail($sformatf("STATUS 0x%08h: flags after the reset of lane %0d", status, n));
  endtask

  task automatic check_flags(input string when);
    logic [31:0] status;
    reg_read_from(ADDR_STATUS, status);
    if (status[11:8] != 0 || status[15:12] != 0)
      fail($sformatf("STATUS 0x%08h: overflow or underflow %s", status, when));
  endtask

  // next record at least `gap` records and `spacing` cycles ahead of the traffic
  function automatic int record_ahead(input int gap, input longint spacing);
    int r;
    r = lane_record[latest_lane] + gap;
    while (r < record_count && cycle_at(word_capture(latest_lane, record_word[latest_lane][r])) < cycle + spacing)
      r++;
    return r;
  endfunction

  function automatic int hold_offset(input int hold);
    case (hold)
      0:       return -3;
      1:       return -1;
      2:       return 1;
      default: return 4;
    endcase
  endfunction

  // earliest capture of record r's alignment words, valid before they are sent
  function automatic real predicted_first_capture(input int r);
    real first;
    first = word_capture(0, record_word[0][r]);
    for (int n = 1; n < 4; n++)
      if (word_capture(n, record_word[n][r]) < first)
        first = word_capture(n, record_word[n][r]);
    return first;
  endfunction

  task automatic run_lane_reset();
    int  r;
    int  events;
    real at;
    set_lane_ppm(-120, 200, -200, 60);
    ready_mode = READY_ALWAYS;
    run_segment(MATCH_SUBSET, COUNTS_AT_MOST);
    events = 0;
    for (int phase = 0; phase < 8; phase++)
      for (int n = 0; n < 4; n++) begin
        r = record_ahead(3, 60);
        if (r + 3 >= record_count)
          fail($sformatf("lane_reset case too short: %0d of 32 short resets placed", events));
        at = record_middle(n, r) + real'(phase) * core_period / 8.0;
        lane_event(n, at, 8.0 * core_period);
        events++;
      end
    check_flags("after the short lane resets");

    // Each lane held for 1,000 cycles while the others stream, released a few
    // cycles around the first alignment word of a record.
    for (int hold = 0; hold < 4; hold++) begin
      int  lane;
      real release_at;
      lane = (hold + 1) % 4;
      r = record_ahead(3, 1060);
      if (r + 6 >= record_count)
        fail($sformatf("lane_reset case too short for the long hold of lane %0d", lane));
      release_at = predicted_first_capture(r) + real'(hold_offset(hold)) * core_period;
      at = release_at - 1000.0 * core_period;
      fork
        pulse_resets(1'b0, 4'(1 << lane), at, 1000.0 * core_period);
      join_none
      wait_until(at);
      tick();
      repeat (10) begin
        ticks(90);
        check_flags($sformatf("while lane %0d is held in reset", lane));
      end
      wait (lane_rst_n[lane] === 1'b1);
      tick_after($realtime);
      check_flags($sformatf("after the long reset of lane %0d", lane));
    end
    r = record_ahead(4, 0);
    if (r + 4 >= record_count)
      fail("lane_reset case too short after the long holds");
    $display("%0d short lane resets and four of 1,000 cycles placed", events);
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // -------------------------------------------------------------------------

  task automatic run_core_reset();
    int  r;
    real at;
    set_lane_ppm(80, -200, 200, -40);
    ready_mode = READY_ALWAYS;
    run_segment(MATCH_SUBSET, COUNTS_AT_MOST);
    for (int k = 0; k < 4; k++) begin
      ticks(200);
      r = record_ahead(4, 300);
      if (r + 6 >= record_count)
        fail($sformatf("core_reset case too short: %0d of 4 core resets placed", k));
      at = record_middle(0, r) + real'(k) * core_period / 4.0 + 0.3;
      core_restart(1'b1, 4'h0, at, k[0]);
    end
    for (int k = 0; k < 2; k++) begin
      ticks(200);
      r = record_ahead(4, 300);
      if (r + 6 >= record_count)
        fail($sformatf("core_reset case too short: %0d of 2 core resets with a STATUS write placed", k));
      at = record_middle(1, r) + real'(k) * core_period / 2.0 + 0.6;
      core_restart_clear(at, k[0]);
    end
    r = record_ahead(4, 0);
    if (r + 4 >= record_count)
      fail("core_reset case too short after the last core reset");
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // reset_sweep: every reset at its minimum length from an unreset start
  // -------------------------------------------------------------------------

  task automatic run_reset_sweep();
    int  r;
    int  events;
    real at;
    set_lane_ppm(200, -200, -90, 130);
    ready_mode  = READY_ALWAYS;
    match_mode  = MATCH_SUBSET;
    counts_mode = COUNTS_AT_MOST;
    segment_clear();

    // traffic into a block that has not been reset
    ticks($urandom_range(1, 40));
    start_traffic();
    ticks($urandom_range(100, 300));

    // all resets together
    tick();
    at = $realtime + real'($urandom_range(0, 9)) * core_period / 10.0;
    core_restart(1'b1, 4'hF, at, 1'b0);
    loss_from[0] = 0.0;

    // each lane alone, swept across the transfer of an alignment word
    events = 0;
    for (int step = -2; step <= 12; step++)
      for (int n = 0; n < 4; n++) begin
        r = record_ahead(3, 40);
        if (r + 3 >= record_count)
          fail($sformatf("reset_sweep case too short: %0d of 60 lane resets placed", events));
        at = word_capture(n, record_word[n][r]) + real'(step) * core_period / 2.0;
        lane_event(n, at, 8.0 * core_period);
        events++;
      end

    // core alone, then everything together
    for (int k = 0; k < 2; k++) begin
      r = record_ahead(3, 60);
      if (r + 6 >= record_count)
        fail("reset_sweep case too short for the core resets");
      at = word_capture(latest_lane, record_word[latest_lane][r]) + real'(3 * k + 1) * core_period / 2.0;
      core_restart(1'b1, 4'h0, at, 1'b0);
    end
    r = record_ahead(3, 60);
    if (r + 6 >= record_count)
      fail("reset_sweep case too short for the final reset of all domains");
    at = record_middle(2, r) + 0.7;
    core_restart(1'b1, 4'hF, at, 1'b1);
    r = record_ahead(4, 0);
    if (r + 4 >= record_count)
      fail("reset_sweep case too short after the last reset");
    $display("%0d lane resets swept, 2 core resets, 1 reset of all domains", events);
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // registers: accesses that meet on one register or resource
  // -------------------------------------------------------------------------

  task automatic registers_idle_checks();
    logic [31:0] data;
    logic [15:0] unknown [12];
    unknown = '{16'h0024, 16'h0028, 16'h003C, 16'h005C, 16'h0060, 16'h00FC,
                16'h0100, 16'h03FC, 16'h0640, 16'h0800, 16'h4000, 16'hFFFC};

    // reset values
    reg_expect(ADDR_ID,           ID_VALUE,   "ID");
    reg_expect(ADDR_CONTROL,      32'd0,      "CONTROL reset");
    reg_expect(ADDR_BASELINE,     32'd0,      "BASELINE reset");
    reg_expect(ADDR_THRESHOLD,    32'd0,      "THRESHOLD reset");
    reg_expect(ADDR_N_CAND,       32'd1,      "N_CAND reset");
    reg_expect(ADDR_R_AMB,        32'd0,      "R_AMB reset");
    reg_expect(ADDR_TOLERANCE,    32'd0,      "TOLERANCE reset");
    reg_expect(ADDR_AGE_LIMIT,    32'd400,    "AGE_LIMIT reset");
    reg_expect(ADDR_ECHOES,       32'd0,      "ECHOES reset");
    reg_expect(ADDR_DROPPED,      32'd0,      "DROPPED reset");
    reg_expect(ADDR_MERGED,       32'd0,      "MERGED reset");
    reg_expect(ADDR_POINTS,       32'd0,      "POINTS reset");
    reg_expect(ADDR_RECORDS,      32'd0,      "RECORDS reset");
    reg_expect(ADDR_ALIGN_ERRORS, 32'd0,      "ALIGN_ERRORS reset");
    reg_read_from(ADDR_STATUS, data);
    if (data[31:18] != 0 || data[17] != 1'b1 || data[16:4] != 0)
      fail($sformatf("STATUS 0x%08h after reset", data));
    reg_read_from(ADDR_TIME, data);

    // address bits [1:0] are ignored
    reg_expect(16'h0001, ID_VALUE, "ID at byte offset 1");
    reg_expect(16'h0003, ID_VALUE, "ID at byte offset 3");
    reg_write_to(ADDR_BASELINE + 16'h2, 32'h0000_0ABC);
    reg_expect(ADDR_BASELINE, 32'h0000_0ABC, "BASELINE written at byte offset 2");

    // field widths and held values
    reg_write_to(ADDR_BASELINE,  32'hFFFF_FFFF);
    reg_write_to(ADDR_THRESHOLD, 32'hFFFF_FFFF);
    reg_write_to(ADDR_R_AMB,     32'hFFFF_FFFF);
    reg_write_to(ADDR_TOLERANCE, 32'hFFFF_FFFF);
    reg_write_to(ADDR_CONTROL,   32'hFFFF_FFFE);
    reg_expect(ADDR_BASELINE,  32'h0000_0FFF, "BASELINE width");
    reg_expect(ADDR_THRESHOLD, 32'h0000_0FFF, "THRESHOLD width");
    reg_expect(ADDR_R_AMB,     32'h000F_FFFF, "R_AMB width");
    reg_expect(ADDR_TOLERANCE, 32'h0000_FFFF, "TOLERANCE width");
    reg_expect(ADDR_CONTROL,   32'h0000_0000, "CONTROL width");
    for (int value = 0; value < 16; value++) begin
      reg_write_to(ADDR_N_CAND, value);
      reg_expect(ADDR_N_CAND, (value == 0) ? 1 : (value > 8) ? 8 : value, "N_CAND held");
    end
    reg_write_to(ADDR_N_CAND, 32'hFFFF_FFFF);
    reg_expect(ADDR_N_CAND, 32'd8, "N_CAND all ones");
    begin
      int ages [7];
      ages = '{0, 1, 399, 400, 401, 1000, 65535};
      foreach (ages[i]) begin
        reg_write_to(ADDR_AGE_LIMIT, ages[i]);
        reg_expect(ADDR_AGE_LIMIT, (ages[i] > 400) ? 400 : ages[i], "AGE_LIMIT held");
      end
    end
    reg_write_to(ADDR_AGE_LIMIT, 32'hFFFF_FFFF);
    reg_expect(ADDR_AGE_LIMIT, 32'd400, "AGE_LIMIT all ones");

    // read-only registers ignore writes
    reg_write_to(ADDR_ID, 32'h1234_5678);
    reg_write_to(ADDR_ECHOES, 32'h0000_0055);
    reg_write_to(ADDR_POINTS, 32'h0000_0055);
    reg_write_to(ADDR_TIME, 32'h8000_0000);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_ECHOES, 32'd0, "ECHOES after a write");
    reg_expect(ADDR_POINTS, 32'd0, "POINTS after a write");
    reg_read_from(ADDR_TIME, data);

    // unknown addresses read 0 and ignore writes, templates read 0
    for (int i = 0; i < 12; i++) begin
      reg_write_to(unknown[i], 32'hFFFF_FFFF);
      reg_expect(unknown[i], 32'd0, "unknown address");
    end
    reg_expect(ADDR_TEMPLATE, 32'd0, "template read");
    reg_expect(ADDR_TEMPLATE + 16'h023C, 32'd0, "template read");
    for (int a = 16'h0004; a <= 16'h0020; a += 4)
      if (a != ADDR_STATUS)
        reg_expect(a, shadow_read(a), "register after unknown writes");

    // template_error: a write while run is 1 is ignored and flagged
    reg_write_to(ADDR_CONTROL, 32'd1);
    reg_write_to(ADDR_TEMPLATE + 16'h0020, 32'h0000_0123);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b1)
      fail("template write with run 1 did not set template_error");
    reg_write_to(ADDR_STATUS, 32'h0000_0000);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b1)
      fail("writing 0 to STATUS cleared template_error");
    reg_write_to(ADDR_STATUS, TEMPLATE_ERROR);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b0)
      fail("W1C did not clear template_error");

    // error, then clear, back to back; clear, then error, back to back
    reg_write_to(ADDR_TEMPLATE + 16'h0024, 32'h0000_0456);
    reg_write_to(ADDR_STATUS, TEMPLATE_ERROR);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b0)
      fail("template_error set before a back-to-back W1C survived it");
    reg_write_to(ADDR_STATUS, TEMPLATE_ERROR);
    reg_write_to(ADDR_TEMPLATE + 16'h0028, 32'h0000_0789);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b1)
      fail("template_error raised right after a W1C was lost");
    reg_write_to(ADDR_STATUS, TEMPLATE_ERROR);

    // a write with run 0 and idle engines is taken silently
    reg_write_to(ADDR_CONTROL, 32'd0);
    reg_write_to(ADDR_TEMPLATE + 16'h0020, 32'h0000_0123);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b0)
      fail("template write with run 0 and idle engines set template_error");

    // back-to-back requests, alternating kinds
    for (int i = 0; i < 16; i++) begin
      reg_write_to(ADDR_TOLERANCE, i * 16'h0111);
      reg_expect(ADDR_TOLERANCE, i * 16'h0111, "back-to-back");
    end
    for (int i = 0; i < 8; i++)
      reg_read_from(ADDR_TIME, data);
  endtask

  // POINTS and TIME read while points move. POINTS counts a point in the
  // cycle after its beat 1 moves, so a read holds the moves of the cycles
  // before the one ahead of the decode cycle.
  task automatic registers_count_reads(input int reads);
    logic [31:0] value;
    longint      sampled;
    for (int i = 0; i < reads; i++) begin
      ticks($urandom_range(0, 7));
      reg_access(1'b0, ADDR_POINTS, 32'd0, value, sampled);
      if (value != 32'(points_before(sampled - 1)))
        fail($sformatf("POINTS read in cycle %0d gave %0d, %0d beat-1 moves happened two or more cycles before",
                       sampled, value, points_before(sampled - 1)));
      reg_read_from(ADDR_TIME, value);
    end
  endtask

  // points of this epoch whose beat 1 moved in a cycle before `sampled`
  function automatic int points_before(input longint sampled);
    int count;
    int first;
    count = delivered_epoch;
    first = delivered_total - delivered_epoch;
    for (int i = delivered_total - 1; i >= first && i >= 0; i--)
      if (delivery_cycle[i % POINT_DEPTH] >= sampled)
        count--;
      else
        break;
    return count;
  endfunction

  int  skip_first;
  int  skip_last;

  // Wait for a record, within the next 60, whose span at the core holds
  // `writes` back-to-back writes with two cycles of margin each side, and
  // return at the tick in which the first request must be presented. The span
  // is the alignment capture plus the shot latency measured so far.
  task automatic inside_record(input int writes, output int chosen);
    int     r;
    longint start;
    longint finish;
    longint last_capture;
    longint first_capture;
    if (latency_max < latency_min)
      fail("no point delivered yet to measure the shot latency");
    chosen = -1;
    for (r = record_ahead(1, 20); r + 1 < record_count && r < lane_record[latest_lane] + 60 && chosen < 0; r++) begin
      last_capture  = 0;
      first_capture = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int n = 0; n < 4; n++) begin
        if (cycle_at(word_capture(n, record_word[n][r])) > last_capture)
          last_capture = cycle_at(word_capture(n, record_word[n][r]));
        if (cycle_at(word_capture(n, record_word[n][r + 1])) < first_capture)
          first_capture = cycle_at(word_capture(n, record_word[n][r + 1]));
      end
      start  = last_capture + latency_max + 3;
      finish = first_capture + latency_min - 2;
      if (finish - start >= 3 * (writes - 1) && start - 2 > cycle) begin
        chosen = r;
        while (cycle < start - 2)
          tick();
      end
    end
    if (chosen < 0)
      fail($sformatf("registers case has no record that holds %0d writes at the core", writes));
  endtask

  // The case's first record holds one echo and the next six none, so after
  // reset engine 0 alone holds a window while it is fitted.
  task automatic registers_first_window();
    logic [31:0]        data;
    longint             sampled;
    logic signed [11:0] tap;
    longint             deadline;
    deadline = cycle + 4000;
    do begin
      reg_read_from(ADDR_STATUS, data);
      if (cycle > deadline)
        fail("registers case: the first window never reached an engine");
    end while (data[17] !== 1'b0);

    // the bench's own template copy keeps the tap, since the write must be ignored
    reg_write_to(ADDR_CONTROL, 32'd0);
    tap = template_tap[1][1];
    reg_access(1'b1, ADDR_TEMPLATE + 16'h0044, 32'h0000_0555, data, sampled);
    template_tap[1][1] = tap;
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b1)
      fail("template write while engine 0 held a window did not set template_error");
    if (data[17] !== 1'b0)
      fail("engine 0 finished its window before the template write was checked");
    reg_read_from(ADDR_ECHOES, data);
    if (data !== 32'd1)
      fail($sformatf("registers case: ECHOES %0d, the template write needs one window only", data));
    reg_write_to(ADDR_CONTROL, 32'd1);
    reg_write_to(ADDR_STATUS, TEMPLATE_ERROR);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b0)
      fail("W1C after the first window did not clear template_error");
  endtask

  task automatic run_registers();
    int          r;
    real         at;
    logic [31:0] data;
    logic [31:0] original_threshold;
    logic [31:0] original_baseline;
    logic [31:0] original_age;
    logic [31:0] original_n_cand;
    logic [31:0] original_tolerance;
    logic [31:0] original_r_amb;
    set_lane_ppm(30, -60, 90, -150);
    ready_mode  = READY_RANDOM;
    match_mode  = MATCH_STRICT;
    counts_mode = COUNTS_AT_MOST;
    segment_clear();
    wait_until(edge_time(9) + 0.4);
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++)
      lane_rst_n[n] = 1'b1;
    held_from_start = 1'b0;
    tick_after($realtime);
    reg_read_from(ADDR_TIME, data);
    registers_idle_checks();
    power_up();
    original_threshold = shadow_threshold;
    original_baseline  = shadow_baseline;
    original_age       = shadow_age_limit;
    original_n_cand    = shadow_n_cand;
    original_tolerance = shadow_tolerance;
    original_r_amb     = shadow_r_amb;
    start_traffic();
    registers_first_window();

    // counters read while they count
    ticks(300);
    registers_count_reads(40);

    // template write during fits: ignored and flagged
    reg_write_to(ADDR_TEMPLATE + 16'h0020, 32'h0000_07FF);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b1)
      fail("template write during traffic did not set template_error");
    reg_write_to(ADDR_STATUS, TEMPLATE_ERROR);
    reg_read_from(ADDR_STATUS, data);
    if (data[16] !== 1'b0)
      fail("W1C during traffic did not clear template_error");

    // detector settings changed and restored inside one record have no effect
    inside_record(2, r);
    reg_write_to(ADDR_THRESHOLD, 32'h0000_0FFF);
    reg_write_to(ADDR_THRESHOLD, original_threshold);
    inside_record(2, r);
    reg_write_to(ADDR_BASELINE, original_baseline ^ 32'h0000_0100);
    reg_write_to(ADDR_BASELINE, original_baseline);
    inside_record(2, r);
    reg_write_to(ADDR_CONTROL, 32'd0);
    reg_write_to(ADDR_CONTROL, 32'd1);
    registers_count_reads(10);

    // age limit changed while points wait
    reg_write_to(ADDR_AGE_LIMIT, 32'd1);
    sets_follow(ADDR_AGE_LIMIT, cycle);
    registers_count_reads(30);
    reg_write_to(ADDR_AGE_LIMIT, original_age);
    sets_follow(ADDR_AGE_LIMIT, cycle);
    registers_count_reads(10);

    // run 0 from inside record r to inside a record six or more later
    inside_record(1, r);
    match_mode = MATCH_HYBRID;
    skip_first = r + 1;
    reg_write_to(ADDR_CONTROL, 32'd0);
    ticks(150);
    inside_record(1, r);
    skip_last = r;
    reg_write_to(ADDR_CONTROL, 32'd1);

    // candidate set changed mid-line, field by field, to one whose short
    // ambiguity interval lets neighbors pick k above 0
    ticks(200);
    reg_write_to(ADDR_R_AMB, 32'd2048);
    sets_follow(ADDR_R_AMB, cycle);
    reg_write_to(ADDR_TOLERANCE, original_tolerance + 32'd64);
    sets_follow(ADDR_TOLERANCE, cycle);
    reg_write_to(ADDR_N_CAND, 32'd8);
    sets_follow(ADDR_N_CAND, cycle);
    registers_count_reads(60);
    reg_write_to(ADDR_N_CAND, original_n_cand);
    sets_follow(ADDR_N_CAND, cycle);
    reg_write_to(ADDR_TOLERANCE, original_tolerance);
    sets_follow(ADDR_TOLERANCE, cycle);
    reg_write_to(ADDR_R_AMB, original_r_amb);
    sets_follow(ADDR_R_AMB, cycle);

    finish_segment(32'd0);

    // the skipped records and only those are missing
    begin
      int missing_inside;
      int missing_outside;
      int opened_inside;
      missing_inside  = 0;
      missing_outside = 0;
      opened_inside   = 0;
      for (int e = 0; e < expected_length; e++) begin
        if (expected_record[e] >= skip_first && expected_record[e] <= skip_last) begin
          opened_inside++;
          if (!expected_taken[e])
            missing_inside++;
          else
            fail($sformatf("expected point %0d of a record started with run 0 was delivered", e));
        end else if (!expected_taken[e]) begin
          missing_outside++;
        end
      end
      if (missing_outside != int'(final_dropped))
        fail($sformatf("%0d expected points missing outside the skipped records, DROPPED %0d",
                       missing_outside, final_dropped));
      if (final_echoes != counts_file[0][31:0] - 32'(opened_inside))
        fail($sformatf("ECHOES %0d, expected %0d less the %0d windows of skipped records",
                       final_echoes, counts_file[0][31:0], opened_inside));
      if (final_records != counts_file[2][31:0])
        fail($sformatf("RECORDS %0d, expected %0d", final_records, counts_file[2][31:0]));
      $display("records %0d to %0d skipped with run 0, %0d windows", skip_first, skip_last, opened_inside);
    end
    stop_traffic();
    run_underflow();
  endtask

  // -------------------------------------------------------------------------
  // registers, second segment: underflow flags, write-one-to-clear
  // -------------------------------------------------------------------------

  localparam logic [31:0] UNDERFLOW_ALL = 32'h0000_F000;

  // Restart phase of a stopped lane clock after the core edge, away from it.
  localparam real RESTART_PHASE = 3.0;

  // After a restart the capture register writes its idle word, then the
  // alignment word. The idle word is popped alone, and the alignment words are
  // popped once the fill is back at the start level, five cycles after the
  // alignment word is seen. That puts the last underflow cycle six cycles
  // before the shot, an estimate that the interface description allows to be
  // about three cycles out at the ports.
  localparam int SHOT_AFTER_UNDERFLOW = 6;
  localparam int UNDERFLOW_WINDOW     = 3;

  logic [3:0] underflow_expected;
  int         underflow_latency;
  int         race_count;
  int         race_lane    [32];
  int         race_record  [32];
  longint     race_decode  [32];
  bit         race_outcome [32];

  function automatic bit record_has_point(input int r);
    for (int e = 0; e < expected_length; e++)
      if (expected_record[e] == r)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic status_expect(input logic [3:0] underflow, input bit template_error, input string when);
    logic [31:0] status;
    reg_read_from(ADDR_STATUS, status);
    if (status[15:12] !== underflow || status[16] !== template_error || status[11:8] !== 4'd0)
      fail($sformatf("STATUS 0x%08h %s: expected underflow %04b, template_error %0d, no overflow",
                     status, when, underflow, template_error));
  endtask

  task automatic status_write(input logic [31:0] data);
    logic [31:0] rdata;
    longint      sampled;
    reg_access(1'b1, ADDR_STATUS, data, rdata, sampled);
  endtask

  // template write with run 1: ignored, sets template_error
  task automatic raise_template_error();
    logic [31:0]        rdata;
    longint             sampled;
    logic signed [11:0] tap;
    tap = template_tap[2][3];
    reg_access(1'b1, ADDR_TEMPLATE + 16'h004C, 32'h0000_0321, rdata, sampled);
    template_tap[2][3] = tap;
  endtask

  task automatic wait_shot(input int r);
    longint deadline;
    deadline = cycle + 4000;
    while (shot_cycle[r] < 0) begin
      if (cycle > deadline)
        fail($sformatf("no point of record %0d delivered to time its alignment", r));
      tick();
    end
  endtask

  // Lane n pauses before the alignment word of a record that holds a point,
  // sends 12 idle words and stops its clock, so its fill runs to 0 in the
  // aligned state while the others pad `pads` idle words and run on. A lane
  // above the centre deletes some of the idle words, and at least four must
  // stay behind its last sample so that the sample can be popped. The
  // clock restarts once every other lane holds the alignment word with the
  // start level behind it. With race set, a clearing write is decoded
  // `offset` cycles after the predicted last underflow cycle. Returns the
  // record whose alignment words follow the restart.
  task automatic underflow_event(input int n, input int pads, input bit empty_clear,
                                 input bit race, input int offset, output int r);
    logic [31:0] status;
    longint      deadline;
    longint      restart;
    longint      decode;
    real         late_before [4];
    real         extra [4];
    r = record_ahead(1, 40);
    while (r < record_count && !record_has_point(r))
      r++;
    if (r + 4 >= record_count)
      fail($sformatf("registers case too short for the underflow of lane %0d", n));
    for (int m = 0; m < 4; m++)
      late_before[m] = lane_lateness(m);
    for (int m = 0; m < 4; m++) begin
      pause_words[m] = (m == n) ? 12 : pads;
      pause_stop[m]  = (m == n);
      pause_index[m] = record_word[m][r];
    end

    deadline = cycle + 2000;
    while (!lane_stopped[n]) begin
      if (cycle > deadline)
        fail($sformatf("lane %0d never reached the alignment word of record %0d", n, r));
      tick();
    end

    // the stopped lane empties and stays empty
    ticks(24);
    reg_read_from(ADDR_STATUS, status);
    if (status[15:12] !== (underflow_expected | 4'(1 << n)) || status[11:8] !== 4'd0 || status[4] !== 1'b1)
      fail($sformatf("STATUS 0x%08h with lane %0d stopped and empty: expected underflow %04b, aligned, no overflow",
                     status, n, underflow_expected | 4'(1 << n)));
    underflow_expected[n] = 1'b1;
    if (empty_clear) begin
      status_write(32'(1) << (12 + n));
      status_expect(underflow_expected, 1'b0, $sformatf("after a clear while lane %0d stays empty", n));
    end

    deadline = cycle + 2000;
    for (int m = 0; m < 4; m++)
      while (m != n && lane_record[m] <= r) begin
        if (cycle > deadline)
          fail($sformatf("lane %0d never sent the alignment word of record %0d", m, r));
        tick();
      end

    restart = cycle + 3;
    fork
      begin
        wait_until(edge_time(restart) + RESTART_PHASE);
        lane_stopped[n] = 1'b0;
      end
    join_none
    if (race) begin
      decode = restart + underflow_latency + offset;
      while (cycle < decode - 1)
        tick();
      status_write(32'(1) << (12 + n));
      reg_read_from(ADDR_STATUS, status);
      race_lane[race_count]    = n;
      race_record[race_count]  = r;
      race_decode[race_count]  = decode;
      race_outcome[race_count] = status[12 + n];
      race_count++;
      underflow_expected[n] = status[12 + n];
      if (status[15:12] !== underflow_expected || status[11:8] !== 4'd0)
        fail($sformatf("STATUS 0x%08h after a racing clear of lane %0d: other lanes changed", status, n));
    end
    while (cycle < restart + 20)
      tick();

    // The other lanes now hold the words that they sent while lane n was
    // stopped, and the read side cannot pop faster than they arrive. Their
    // clocks pause until each is as late as lane n, which restores the skew.
    for (int m = 0; m < 4; m++)
      extra[m] = lane_lateness(m) - late_before[m];
    for (int m = 0; m < 4; m++)
      if (m != n && extra[n] > extra[m] + 1.0)
        fork
          automatic int  lane = m;
          automatic real hold = extra[n] - extra[m];
          begin
            lane_stopped[lane] = 1'b1;
            #(hold);
            lane_stopped[lane] = 1'b0;
          end
        join_none
    ticks(int'(extra[n] / core_period) + 4);
    for (int m = 0; m < 4; m++)
      lane_start[m] += extra[n];
  endtask

  function automatic real lane_lateness(input int n);
    return lane_rise[n] - (lane_start[n] + real'(lane_index[n] - 1) * lane_period[n]);
  endfunction

  // first events on each lane, which also time the restart to the last underflow
  task automatic underflow_basic(input int n, input bit empty_clear, output int r);
    underflow_event(n, 40, empty_clear, 1'b0, 0, r);
    wait_shot(r);
    underflow_latency = int'(shot_cycle[r] - SHOT_AFTER_UNDERFLOW - cycle_at(align_capture[n][r]));
    status_expect(underflow_expected, 1'b0, $sformatf("after lane %0d refilled", n));
  endtask

  task automatic run_underflow();
    int          r;
    logic [31:0] status;
    set_lane_ppm(-80, 140, 20, -200);
    ready_mode = READY_ALWAYS;
    segment    = 1;
    run_segment(MATCH_SUBSET, COUNTS_AT_MOST);
    underflow_expected = 4'd0;
    race_count = 0;
    ticks(600);
    status_expect(4'd0, 1'b0, "before any underflow");

    // lane 0, with a clear while it stays empty, then lane 1
    underflow_basic(0, 1'b1, r);
    $display("lane 0 underflow: last set estimated %0d cycles after the restart edge", underflow_latency);
    underflow_basic(1, 1'b1, r);
    status_write(32'd0);
    status_expect(4'b0011, 1'b0, "after writing 0");
    status_write(32'hFFFF_0FFF & ~UNDERFLOW_ALL);
    status_expect(4'b0011, 1'b0, "after writing ones outside the underflow bits");
    reg_write_to(16'h0024, 32'hFFFF_FFFF);
    reg_write_to(ADDR_ID, 32'hFFFF_FFFF);
    status_expect(4'b0011, 1'b0, "after writing ones to other addresses");
    status_write(32'h0000_2000);
    underflow_expected = 4'b0001;
    status_expect(4'b0001, 1'b0, "after clearing lane 1 alone");
    raise_template_error();
    status_expect(4'b0001, 1'b1, "after a template write with run 1");
    status_write(TEMPLATE_ERROR);
    status_expect(4'b0001, 1'b0, "after clearing template_error alone");
    raise_template_error();
    status_write(32'h0000_E000);
    status_expect(4'b0001, 1'b1, "after clearing lanes 1 to 3");
    status_write(32'hFFFF_FFFF);
    underflow_expected = 4'b0000;
    status_expect(4'b0000, 1'b0, "after writing all ones");

    // lanes 2 and 3, cleared one at a time
    underflow_basic(2, 1'b0, r);
    underflow_basic(3, 1'b1, r);
    status_write(32'h0000_4000);
    underflow_expected = 4'b1000;
    status_expect(4'b1000, 1'b0, "after clearing lane 2 alone");
    status_write(32'h0000_8000);
    underflow_expected = 4'b0000;
    status_expect(4'b0000, 1'b0, "after clearing lane 3 alone");

    // clearing writes swept across the last underflow cycle: every offset on
    // lane 0, two on the others
    for (int offset = -5; offset <= 4; offset++) begin
      underflow_event(0, 32, 1'b0, 1'b1, offset, r);
      if (underflow_expected[0]) begin
        status_write(32'h0000_1000);
        underflow_expected[0] = 1'b0;
        status_expect(underflow_expected, 1'b0, "after clearing lane 0 once refilled");
      end
    end
    for (int n = 1; n < 4; n++)
      for (int offset = -2; offset <= 0; offset += 2) begin
        underflow_event(n, 32, 1'b0, 1'b1, offset, r);
        if (underflow_expected[n]) begin
          status_write(32'(1) << (12 + n));
          underflow_expected[n] = 1'b0;
          status_expect(underflow_expected, 1'b0, $sformatf("after clearing lane %0d once refilled", n));
        end
      end

    // a clear during a reset of the lane, in the hunt state
    underflow_event(2, 40, 1'b0, 1'b0, 0, r);
    underflow_reset_clear(2);

    finish_segment(32'd0);
    underflow_races();
    stop_traffic();
    overflow_kept(1);
  endtask

  task automatic underflow_reset_clear(input int n);
    logic [31:0] status;
    real         at;
    at = edge_time(cycle + 2) + 1.7;
    fork
      pulse_resets(1'b0, 4'(1 << n), at, 20.0 * core_period);
    join_none
    wait_until(at);
    ticks(4);
    reg_read_from(ADDR_STATUS, status);
    if (status[12 + n] !== 1'b1 || status[4] !== 1'b0 || status[n] !== 1'b0)
      fail($sformatf("STATUS 0x%08h during the reset of lane %0d: its underflow must hold, deskew hunting", status, n));
    status_write(32'(1) << (12 + n));
    underflow_expected[n] = 1'b0;
    reg_read_from(ADDR_STATUS, status);
    if (status[15:12] !== underflow_expected || status[4] !== 1'b0)
      fail($sformatf("STATUS 0x%08h after a clear during the reset of lane %0d, in hunt", status, n));
    wait (lane_rst_n[n] === 1'b1);
    tick_after($realtime);
    status_expect(underflow_expected, 1'b0, $sformatf("after the reset of lane %0d", n));
  endtask

  // Each racing clear against the last underflow cycle as estimated from the
  // shot timestamp of the record that followed. Outside the window the
  // outcome is fixed: a clear decoded before the last set reads 1, one after
  // it reads 0. Inside, either is allowed, but on each lane a later clear
  // never reads 1 where an earlier one read 0.
  task automatic underflow_races();
    int  offset;
    int  lowest_zero [4];
    int  highest_one [4];
    for (int n = 0; n < 4; n++) begin
      lowest_zero[n] = 1 << 20;
      highest_one[n] = -(1 << 20);
    end
    for (int i = 0; i < race_count; i++) begin
      if (shot_cycle[race_record[i]] < 0)
        fail($sformatf("no point of record %0d delivered to time the racing clear of lane %0d",
                       race_record[i], race_lane[i]));
      offset = int'(race_decode[i] - (shot_cycle[race_record[i]] - SHOT_AFTER_UNDERFLOW));
      $display("lane %0d clear decoded %0d cycles after its estimated last underflow reads %0d",
               race_lane[i], offset, race_outcome[i]);
      if (offset < -UNDERFLOW_WINDOW && race_outcome[i] !== 1'b1)
        fail($sformatf("lane %0d clear decoded %0d cycles before the last underflow read 0", race_lane[i], -offset));
      if (offset > UNDERFLOW_WINDOW && race_outcome[i] !== 1'b0)
        fail($sformatf("lane %0d clear decoded %0d cycles after the last underflow read 1", race_lane[i], offset));
      if (race_outcome[i] && offset > highest_one[race_lane[i]])
        highest_one[race_lane[i]] = offset;
      if (!race_outcome[i] && offset < lowest_zero[race_lane[i]])
        lowest_zero[race_lane[i]] = offset;
    end
    for (int n = 0; n < 4; n++)
      if (highest_one[n] > lowest_zero[n])
        fail($sformatf("lane %0d: a clear %0d cycles after the estimate read 1, one at %0d read 0",
                       n, highest_one[n], lowest_zero[n]));
  endtask

  // a write of all ones leaves an overflow flag set
  task automatic overflow_kept(input int n);
    logic [31:0] status;
    real         period;
    period = lane_period[n];
    lane_period[n] = 6.0;
    lane_flood[n]  = 1'b1;
    ticks(400);
    lane_flood[n]  = 1'b0;
    lane_period[n] = period;
    ticks(100);
    status_write(32'hFFFF_FFFF);
    reg_read_from(ADDR_STATUS, status);
    if (status[11:8] !== 4'(1 << n))
      fail($sformatf("STATUS 0x%08h after writing all ones: the overflow of lane %0d must stay set", status, n));
    lane_event(n, edge_time(cycle + 3) + 1.3, 8.0 * core_period);
  endtask

  // A STATUS write of all ones presented in the first cycle after the core
  // reset ends, or while the reset is still asserted: held, then taken.
  task automatic core_restart_clear(input real at, input bit early_request);
    logic [31:0] rdata;
    longint      sampled;
    logic [31:0] status;
    fork
      pulse_resets(1'b1, 4'h0, at, 8.0 * core_period);
    join_none
    wait_until(at);
    #(1.0);
    if (early_request) begin
      tick_after($realtime + 4.0 * core_period);
    end else begin
      wait (core_rst_n === 1'b1);
      tick_after($realtime);
    end
    reg_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, rdata, sampled);
    reg_access(1'b0, ADDR_TIME, 32'd0, rdata, sampled);
    reg_read_from(ADDR_STATUS, status);
    if (status[31:18] !== 14'd0 || status[17] !== 1'b1 || status[16:8] !== 9'd0)
      fail($sformatf("STATUS 0x%08h after a clearing write %s the core reset", status,
                     early_request ? "held through" : "in the first cycle after"));
    write_config();
    loss_until[(loss_count - 1) % 256] = $realtime;
  endtask

  // -------------------------------------------------------------------------
  // encoder_limits, scan_lines, merge: one clean segment each
  // -------------------------------------------------------------------------

  task automatic run_clean(input int ready, input int ppm0, input int ppm1, input int ppm2, input int ppm3);
    set_lane_ppm(ppm0, ppm1, ppm2, ppm3);
    ready_mode = ready;
    run_segment(MATCH_STRICT, COUNTS_EXACT);
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // encoder_limits: slow encoders, then the fastest at rated load
  // -------------------------------------------------------------------------

  // DROPPED is polled while traffic arrives, so a loss stops the run near
  // its cause rather than at the next point out of order.
  task automatic no_drop_watch();
    logic [31:0] dropped;
    while (!lanes_done()) begin
      ticks(32);
      reg_read_from(ADDR_DROPPED, dropped);
      if (dropped != 0)
        fail($sformatf("DROPPED %0d by cycle %0d, during record %0d of %0d, below the rated load (longest delay from shot to point %0d cycles)",
                       dropped, cycle - traffic_cycle0, lane_record[0] - 1, record_count, delay_max));
    end
  endtask

  // The run covers the encoder intervals that the specification supports,
  // so its second segment takes the shortest, 8 cycles per axis, at just
  // below the rated load, for long enough that a slow record change fills
  // the record banks.
  task automatic run_encoder_limits();
    run_clean(READY_ALWAYS, 200, -200, 0, 100);
    stop_traffic();

    segment = 1;
    switch_case("encoder_fast");
    set_lane_ppm(-200, 150, 200, -50);
    run_segment(MATCH_STRICT, COUNTS_EXACT);
    no_drop_watch();
    finish_segment(32'd0);
    $display("encoder every 8 cycles: %0d points, longest delay from shot to point %0d cycles",
             delivered_total, delay_max);
  endtask

  // -------------------------------------------------------------------------
  // single_engine: record pairs for a design built with one engine
  // -------------------------------------------------------------------------

  function automatic int idle_before(input int n, input int r);
    int count;
    count = 0;
    for (int i = record_word[n][r] - 1; i >= 0 && lane_word(n, i)[15:14] != 2'b00 &&
                                        lane_word(n, i)[15:14] != 2'b10; i--)
      count++;
    return count;
  endfunction

  // Records 2i and 2i + 1 form pair i, and the last record only ends the
  // last pair. The window of A runs past its record, so it completes only
  // at B's alignment words. Nothing here depends on the number of engines.
  // The second segment puts a cut window ahead of windows offered at the
  // engine's own rate.
  task automatic run_single_engine();
    int pairs;
    int lost;
    int past;
    int trigger;
    int gap;
    bit first_missing;
    bit second_missing;
    set_lane_ppm(120, -200, 200, -80);
    ready_mode = READY_ALWAYS;
    run_segment(MATCH_SUBSET, COUNTS_EXACT);
    finish_segment(32'd0);
    pairs = (record_count - 1) / 2;
    lost  = 0;
    for (int i = 0; i < pairs; i++) begin
      first_missing  = 1'b0;
      second_missing = 1'b0;
      for (int e = 0; e < expected_length; e++)
        if (!expected_taken[e] && expected_record[e] == 2 * i)
          first_missing = 1'b1;
        else if (!expected_taken[e] && expected_record[e] == 2 * i + 1)
          second_missing = 1'b1;
      cut_load(2 * i);
      cut_detect();
      if (cut_windows != 1)
        fail($sformatf("single_engine case: record %0d opens %0d windows, not one", 2 * i, cut_windows));
      past = cut_window_start[0] + 8 - cut_groups;
      cut_load(2 * i + 1);
      cut_detect();
      if (cut_windows != 1)
        fail($sformatf("single_engine case: record %0d opens %0d windows, not one", 2 * i + 1, cut_windows));
      trigger = cut_window_trigger[0] / 4;
      gap = idle_before(0, 2 * i + 1);
      if (first_missing || second_missing) begin
        lost++;
        $display("pair %0d (A's window %0d groups past its record, %0d idle words, B's trigger in group %0d): %0s lost",
                 i, past, gap, trigger, (first_missing && second_missing) ? "both windows" :
                 first_missing ? "A's window" : "B's window");
      end
    end
    $display("%0d of %0d pairs lost a window, DROPPED %0d", lost, pairs, final_dropped);
    if (lost != 0 || final_dropped != 0)
      fail($sformatf("%0d of %0d pairs lost a window, DROPPED %0d", lost, pairs, final_dropped));

    stop_traffic();
    segment = 1;
    switch_case("single_engine_cut");
    set_lane_ppm(-200, 60, 200, -140);
    run_segment(MATCH_SUBSET, COUNTS_EXACT);
    finish_segment(32'd0);
    cut_windows_report();
  endtask

  // groups by which the last window of record r runs past its end, 0 if none does
  function automatic int groups_past(input int r);
    int past;
    cut_load(r);
    cut_detect();
    if (cut_windows == 0)
      return 0;
    past = cut_window_start[cut_windows - 1] + 8 - cut_groups;
    return (past > 0) ? past : 0;
  endfunction

  int cut_first_point [RECORD_DEPTH];
  int cut_point_count [RECORD_DEPTH];
  int cut_past        [RECORD_DEPTH];

  localparam int CUT_DISTANCE [3] = '{34, 40, 48};

  function automatic int distance_index(input int distance);
    for (int d = 0; d < 3; d++)
      if (CUT_DISTANCE[d] == distance)
        return d;
    return -1;
  endfunction

  // Every window of single_engine_cut must be delivered. Two-window records
  // follow a record whose window runs past its end (pairs), and one-window
  // records after such a record form chains. The pairs cover A's window 1, 3
  // and 5 groups past its end, B's first trigger in group 0, 2 and 4 and its
  // second 34, 40 and 48 groups later, at gaps of about 30 and 300 idle words.
  task automatic cut_windows_report();
    int cell_seen [3][3][3][2];
    int lost_past [3];
    int lost_distance [3];
    int lost_second;
    int lost_other;
    int seconds;
    int others;
    int chained;
    int previous;
    int first;
    int distance;
    int gap;
    bit missing;

    // points and groups past the end of each record
    for (int r = 0; r < record_count; r++) begin
      cut_first_point[r] = -1;
      cut_point_count[r] = 0;
      cut_past[r]        = groups_past(r);
    end
    for (int e = 0; e < expected_length; e++) begin
      if (cut_first_point[expected_record[e]] < 0)
        cut_first_point[expected_record[e]] = e;
      cut_point_count[expected_record[e]]++;
    end

    for (int p = 0; p < 3; p++) begin
      lost_past[p]     = 0;
      lost_distance[p] = 0;
      for (int f = 0; f < 3; f++)
        for (int d = 0; d < 3; d++)
          for (int g = 0; g < 2; g++)
            cell_seen[p][f][d][g] = 0;
    end
    lost_second   = 0;
    lost_other    = 0;
    seconds       = 0;
    others        = 0;
    chained       = 0;
    for (int r = 0; r < record_count; r++) begin
      cut_load(r);
      cut_detect();
      if (cut_windows != cut_point_count[r])
        fail($sformatf("single_engine_cut case: record %0d opens %0d windows, the case lists %0d points",
                       r, cut_windows, cut_point_count[r]));
      previous = (r > 0) ? cut_past[r - 1] : 0;
      gap      = idle_before(0, r);
      first    = (cut_windows > 0) ? cut_window_trigger[0] / 4 : 0;
      distance = (cut_windows > 1) ? cut_window_trigger[1] / 4 - first : 0;

      // grid cell of a pair
      if (cut_windows == 2 && previous % 2 == 1 && first % 2 == 0 && first <= 4 && distance_index(distance) >= 0)
        cell_seen[previous / 2][first / 2][distance_index(distance)][gap >= 300]++;

      // second record after a cut window, both 20 to 60 idle words on
      if (cut_windows == 1 && r >= 2 && cut_past[r - 2] > 0 && gap >= 20 && gap <= 61 &&
          idle_before(0, r - 1) >= 20 && idle_before(0, r - 1) <= 61)
        chained++;

      for (int w = 0; w < cut_windows; w++) begin
        missing = !expected_taken[cut_first_point[r] + w];
        if (cut_windows == 2 && w == 1) begin
          seconds++;
          if (missing) begin
            lost_second++;
            if (previous % 2 == 1 && previous <= 5)
              lost_past[previous / 2]++;
            if (distance_index(distance) >= 0)
              lost_distance[distance_index(distance)]++;
          end
        end else begin
          others++;
          if (missing)
            lost_other++;
        end
        if (missing)
          $display("record %0d window %0d of %0d lost: trigger in group %0d of %0d, %0d idle words before, previous window %0d groups past its record",
                   r, w + 1, cut_windows, cut_window_trigger[w] / 4, cut_groups, gap, previous);
      end
    end

    $display("second windows of two-window records lost: %0d of %0d; after A's window 1/3/5 groups past its end %0d/%0d/%0d of 18 each; at 34/40/48 groups from the first %0d/%0d/%0d of 18 each",
             lost_second, seconds, lost_past[0], lost_past[1], lost_past[2],
             lost_distance[0], lost_distance[1], lost_distance[2]);
    $display("other windows lost: %0d of %0d; %0d windows in the second record after a cut window, 20 to 60 idle words apart",
             lost_other, others, chained);

    // the case must hold the whole grid and the chains
    for (int p = 0; p < 3; p++)
      for (int f = 0; f < 3; f++)
        for (int d = 0; d < 3; d++)
          for (int g = 0; g < 2; g++)
            if (cell_seen[p][f][d][g] != 1)
              fail($sformatf("single_engine_cut case holds %0d pairs with A %0d groups past, B triggering in group %0d and %0d groups later, at a %0s gap",
                             cell_seen[p][f][d][g], 2 * p + 1, 2 * f, CUT_DISTANCE[d], g ? "long" : "short"));
    if (chained < 10)
      fail($sformatf("single_engine_cut case holds only %0d chained windows after a cut one", chained));

    if (lost_second != 0 || lost_other != 0 || final_dropped != 0)
      fail($sformatf("cut windows: %0d of %0d second windows and %0d of %0d other windows lost, DROPPED %0d",
                     lost_second, seconds, lost_other, others, final_dropped));
  endtask

  // -------------------------------------------------------------------------
  // scan_lines: line changes, with two holds of the point port after which
  // points meet their previous-line neighbors 10 cycles apart
  // -------------------------------------------------------------------------

  task automatic run_scan_lines();
    longint traffic_cycles;
    set_lane_ppm(-200, 40, 160, -90);
    ready_mode = READY_PERIODIC;
    run_segment(MATCH_STRICT, COUNTS_EXACT);
    traffic_cycles = lane_length[0];
    for (int hold = 1; hold <= 2; hold++) begin
      while (cycle - traffic_cycle0 < traffic_cycles * hold / 3)
        tick();
      ready_mode = READY_HOLD;
      ticks(500);
      ready_mode = READY_ALWAYS;
      ticks(300);
      ready_mode = READY_PERIODIC;
    end
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // backpressure: ready patterns, a long hold, then a full-bank drain
  // -------------------------------------------------------------------------

  task automatic run_backpressure();
    longint      release_cycle;
    int          first;
    int          count;
    real         per_point;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    set_lane_ppm(-30, 170, -200, 10);
    ready_mode = READY_RANDOM;
    run_segment(MATCH_SUBSET, COUNTS_EXACT);
    ticks(1500);
    ready_mode = READY_SPARSE;
    ticks(1500);
    ready_mode = READY_PERIODIC;
    ticks(500);
    ready_mode = READY_HOLD;
    reg_read_from(ADDR_DROPPED, dropped_before);
    ticks(3000);
    reg_read_from(ADDR_DROPPED, dropped_after);
    if (dropped_after == dropped_before)
      fail("the hold did not fill the record banks: no window dropped during it");
    first = delivered_total;
    release_cycle = cycle;
    ready_mode = READY_ALWAYS;
    // the queue leaves first, then the banks drain at the pipeline's rate
    while (delivered_total < first + 60 && cycle < release_cycle + 5000)
      tick();
    count = delivered_total - first;
    if (count < 60)
      fail($sformatf("only %0d points in the 5,000 cycles after the hold", count));
    per_point = real'(delivery_cycle[(first + 59) % POINT_DEPTH] - delivery_cycle[(first + 19) % POINT_DEPTH]) / 40.0;
    $display("after the hold: points 20 to 60 at %0.2f cycles per point", per_point);
    if (per_point > 10.0)
      fail($sformatf("backlogged banks drain at %0.2f cycles per point", per_point));
    ready_mode = READY_PERIODIC;
    finish_segment(32'd0);
  endtask

  // -------------------------------------------------------------------------
  // limits: lost alignment words, then fits at the limits of their fields
  // -------------------------------------------------------------------------

  // Lane n loses the alignment words of `count` records from record r on.
  // The lanes that still hold theirs see a sample at lane n's head, which
  // ends the aligned state and counts one alignment error.
  function automatic void lose_alignment(input int n, input int r, input int count);
    for (int i = 0; i < count; i++) begin
      lost_lane[lost_count]   = n;
      lost_record[lost_count] = r + i;
      lost_count++;
    end
    expected_align_errors++;
  endfunction

  // Coarse taps of 0 put the lag at 0. Phase taps of -1 and then -2 put p at
  // 0 and delta at -8 for a window whose first 16 samples sum above 16
  // BASELINE, which gives a negative fine sum and, at group 0, a negative
  // position. A threshold of 1 lets the noise open windows and trigger twice
  // in one group.
  task automatic write_limit_templates();
    reg_write_to(ADDR_CONTROL, 32'd0);
    for (int t = 0; t < 9; t++)
      for (int n = 0; n < 16; n++)
        reg_write_to(ADDR_TEMPLATE + 16'(4 * (16 * t + n)), (t == 0) ? 32'd0 : (t == 1) ? 32'hFFF : 32'hFFE);
    reg_write_to(ADDR_THRESHOLD, 32'd1);
    reg_write_to(ADDR_CONTROL, 32'd1);
  endtask

  task automatic run_limits();
    int step;
    set_lane_ppm(190, -160, 70, -200);
    ready_mode = READY_ALWAYS;

    // one and two alignment words lost in a row, on each lane
    segment = 0;
    segment_clear();
    step = record_count / 10;
    for (int n = 0; n < 4; n++) begin
      lose_alignment(n, (2 * n + 1) * step, 1);
      lose_alignment(n, (2 * n + 2) * step, 2);
    end
    match_mode  = MATCH_STRICT;
    counts_mode = COUNTS_EXACT;
    power_up();
    start_traffic();
    finish_segment(32'd0);
    stop_traffic();

    // the bench's own detection and fit with the limit templates
    segment = 1;
    set_lane_ppm(-200, 120, 200, -40);
    ready_mode  = READY_RANDOM;
    match_mode  = MATCH_OWN;
    counts_mode = COUNTS_EXACT;
    segment_clear();
    power_up();
    write_limit_templates();
    // The noise opens windows in the case's last record too, so the lanes
    // end with the alignment word of one more record, which completes them.
    lane_trailer = 1'b1;
    start_traffic();
    finish_segment(32'd0);
    lane_trailer = 1'b0;
  endtask

  // =========================================================================
  // Main
  // =========================================================================

  function automatic void hold_resets();
    core_rst_n = 1'b0;
    for (int n = 0; n < 4; n++)
      lane_rst_n[n] = 1'b0;
    core_reset_count = 1;
    core_in_reset    = 1'b1;
    judging          = 1'b1;
    held_from_start  = 1'b1;
  endfunction

  // Initial state, set in a function so that no process sees the values as
  // constants of the main process.
  function automatic void bench_init();
    core_rst_n = 1'b1;
    for (int n = 0; n < 4; n++) begin
      lane_rst_n[n] = 1'b1;
      lane_data[n]  = IDLE_WORD;
    end
    enc_valid  = 1'b0;
    enc_data   = '0;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = '0;
    epoch_clear();
  endfunction

  initial begin : main
    real period;
    bench_init();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    period = 10.0;
    if ($value$plusargs("period_ns=%f", period) == 0)
      period = 10.0;
    core_period = period;
    tick_skew   = period / 10.0;
    if (!$value$plusargs("case=%s", case_name))
      case_name = test_name;
    case_dir    = {"tests/cases/", case_name};

    // every run but the sweep starts with all resets asserted
    if (test_name != "reset_sweep")
      hold_resets();
    for (int n = 0; n < 4; n++) begin
      lane_period[n] = 10.0;
      lane_phase[n]  = 0.5 + real'($urandom_range(0, 9000)) / 1000.0;
      lane_rise[n]   = 0.0;
    end

    load_case();
    parse_records();
    segment_clear();
    watchdog_cycles = 400000;
    for (int n = 0; n < 4; n++)
      if (3 * longint'(lane_length[n]) + 200000 > watchdog_cycles)
        watchdog_cycles = 3 * longint'(lane_length[n]) + 200000;
    $display("test %s: %0d records, %0d lane words, %0d encoder samples, %0d expected points",
             test_name, record_count, lane_length[0], encoder_length, expected_length);
    clocks_ready = 1'b1;

    case (test_name)
      "workload":       run_workload();
      "sustained":      run_sustained();
      "ebuf":           run_ebuf();
      "lane_reset":     run_lane_reset();
      "core_reset":     run_core_reset();
      "reset_sweep":    run_reset_sweep();
      "registers":      run_registers();
      "encoder_limits": run_encoder_limits();
      "scan_lines":     run_scan_lines();
      "merge":          run_clean(READY_RANDOM, 110, -170, 200, -20);
      "backpressure":   run_backpressure();
      "limits":         run_limits();
      "single_engine":  run_single_engine();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    $display("%0d register accesses, %0d points checked, %0d of them from records cut by a lane reset",
             reg_count, points_checked, cut_points);
    $display("BENCH PASS");
    $finish;
  end

endmodule
