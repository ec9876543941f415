// ---------------------------------------------------------------------------
// waxwing.sv : kinematic scanning range processor top level
// ---------------------------------------------------------------------------
module waxwing
  import waxwing_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [15:0] lane_data0,
  input  logic [15:0] lane_data1,
  input  logic [15:0] lane_data2,
  input  logic [15:0] lane_data3,
  input  logic        enc_valid,
  input  logic [63:0] enc_data,
  output logic        enc_ready,
  output logic        pt_valid,
  output logic        pt_last,
  output logic [63:0] pt_data,
  input  logic        pt_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        test_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and core reset
  // ---------------------------------------------------------------------------
  logic                          core_clock;
  logic                          core_reset_n;
  logic [3:0]                    lane_clock_pin;
  logic [3:0]                    lane_reset_pin_n;
  logic [3:0][15:0]              lane_data_pin;
  logic [3:0]                    lane_clock;

  assign lane_clock_pin   = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_reset_pin_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data_pin    = {lane_data3, lane_data2, lane_data1, lane_data0};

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

  // ---------------------------------------------------------------------------
  // Reset distribution
  // ---------------------------------------------------------------------------
  // Each unit releases from a register of its own, placed with the unit, so
  // that no reset net spans the die within one cycle. Every unit leaves reset
  // in the same cycle, three edges after core_rst_n rises.
  localparam int RESET_LANE_RX  = 0;
  localparam int RESET_DESKEW   = 4;
  localparam int RESET_TIME     = 5;
  localparam int RESET_REGISTER = 6;
  localparam int RESET_DETECT   = 7;
  localparam int RESET_ENGINE   = 8;
  localparam int RESET_COLLECT  = RESET_ENGINE + NUM_ENGINES;
  localparam int RESET_ANGLE    = RESET_COLLECT + 1;
  localparam int RESET_MOTION   = RESET_COLLECT + 2;
  localparam int RESET_POINT    = RESET_COLLECT + 3;
  localparam int RESET_UNITS    = RESET_COLLECT + 4;

  logic [RESET_UNITS-1:0]        unit_reset_n;

  for (genvar n = 0; n < RESET_UNITS; n++) begin : u_unit_reset
    reset_stage u_stage (
      .clock       (core_clock),
      .reset_n_in  (core_reset_n),
      .test_mode   (scan_mode),
      .reset_n_out (unit_reset_n[n])
    );
  end

  for (genvar n = 0; n < 4; n++) begin : u_lane_clock_mux
    clock_mux u_mux (
      .clock_function (lane_clock_pin[n]),
      .clock_test     (test_clk),
      .test_mode      (scan_mode),
      .clock_out      (lane_clock[n])
    );
  end

  // Scan chains are stitched after placement
  logic                          unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // ---------------------------------------------------------------------------
  // Lane receive and deskew
  // ---------------------------------------------------------------------------
  logic [3:0]                    lane_pop;
  logic [3:0][13:0]              lane_head;
  logic [3:0][5:0]               lane_fill;
  logic [3:0]                    lane_up;
  logic [3:0]                    lane_overflow;
  logic [3:0]                    lane_underflow;
  logic [3:0]                    underflow_clear;
  logic                          lane_flush;

  for (genvar n = 0; n < 4; n++) begin : u_lane_rx
    lane_rx u_rx (
      .lane_clock       (lane_clock[n]),
      .lane_reset_raw_n (lane_reset_pin_n[n]),
      .core_reset_raw_n (core_rst_n),
      .test_mode        (scan_mode),
      .lane_data        (lane_data_pin[n]),
      .core_clock       (core_clock),
      .core_reset_n     (unit_reset_n[RESET_LANE_RX + n]),
      .pop              (lane_pop[n]),
      .flush            (lane_flush),
      .head_word        (lane_head[n]),
      .fill             (lane_fill[n]),
      .lane_up          (lane_up[n]),
      .overflow         (lane_overflow[n])
    );
  end

  logic                          record_start;
  logic [9:0]                    record_column;
  logic [11:0]                   record_line;
  logic                          record_abort;
  logic                          group_valid;
  logic [3:0][11:0]              group_samples;
  logic                          aligned;
  logic                          align_error;

  lane_deskew u_lane_deskew (
    .clock           (core_clock),
    .reset_n         (unit_reset_n[RESET_DESKEW]),
    .head_word       (lane_head),
    .fill            (lane_fill),
    .lane_up         (lane_up),
    .pop             (lane_pop),
    .record_start    (record_start),
    .record_column   (record_column),
    .record_line     (record_line),
    .record_abort    (record_abort),
    .group_valid     (group_valid),
    .group_samples   (group_samples),
    .aligned         (aligned),
    .align_error     (align_error),
    .underflow       (lane_underflow),
    .underflow_clear (underflow_clear),
    .flush           (lane_flush)
  );

  // ---------------------------------------------------------------------------
  // Time base and registers
  // ---------------------------------------------------------------------------
  logic [31:0]                   time_now;
  logic                          run;
  logic [11:0]                   baseline;
  logic [11:0]                   threshold;
  logic [3:0]                    n_candidates;
  logic [19:0]                   ambiguity_interval;
  logic [15:0]                   tolerance;
  logic [15:0]                   age_limit;
  logic                          template_write;
  logic [3:0]                    template_select;
  logic [3:0]                    template_tap;
  logic [11:0]                   template_value;
  logic                          engines_idle;
  logic                          echo_opened;
  logic                          echo_dropped;
  logic [1:0]                    echo_merged;
  logic                          point_sent;

  time_counter u_time_counter (
    .clock    (core_clock),
    .reset_n  (unit_reset_n[RESET_TIME]),
    .time_now (time_now)
  );

  reg_bank u_reg_bank (
    .clock              (core_clock),
    .reset_n            (unit_reset_n[RESET_REGISTER]),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .run                (run),
    .baseline           (baseline),
    .threshold          (threshold),
    .n_candidates       (n_candidates),
    .ambiguity_interval (ambiguity_interval),
    .tolerance          (tolerance),
    .age_limit          (age_limit),
    .template_write     (template_write),
    .template_select    (template_select),
    .template_tap       (template_tap),
    .template_value     (template_value),
    .lane_up            (lane_up),
    .aligned            (aligned),
    .overflow           (lane_overflow),
    .underflow          (lane_underflow),
    .underflow_clear    (underflow_clear),
    .engines_idle       (engines_idle),
    .echo_opened        (echo_opened),
    .echo_dropped       (echo_dropped),
    .echo_merged        (echo_merged),
    .point_sent         (point_sent),
    .record_started     (record_start),
    .align_error        (align_error),
    .time_now           (time_now)
  );

  // ---------------------------------------------------------------------------
  // Detection and record banks
  // ---------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0]        bank_write_enable;
  logic [NUM_ENGINES-1:0][8:0]   bank_write_address;
  logic [NUM_ENGINES-1:0][31:0]  bank_write_data;
  logic [NUM_ENGINES-1:0]        bank_read_enable;
  logic [NUM_ENGINES-1:0][8:0]   bank_read_address;
  logic [NUM_ENGINES-1:0][31:0]  bank_read_data;
  logic [NUM_ENGINES-1:0]        window_written;
  logic [NUM_ENGINES-1:0]        slot_released;
  history_mark_t                 sample_count;

  echo_detect #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_echo_detect (
    .clock              (core_clock),
    .reset_n            (unit_reset_n[RESET_DETECT]),
    .scan_en            (scan_en),
    .record_start       (record_start),
    .record_column      (record_column),
    .record_line        (record_line),
    .record_abort       (record_abort),
    .group_valid        (group_valid),
    .group_samples      (group_samples),
    .time_now           (time_now),
    .sample_count       (sample_count),
    .run                (run),
    .baseline           (baseline),
    .threshold          (threshold),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .window_written     (window_written),
    .slot_released      (slot_released),
    .echo_opened        (echo_opened),
    .echo_dropped       (echo_dropped),
    .echo_merged        (echo_merged)
  );

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : u_record_bank
    sram_512x32 u_sram (
      .clock         (core_clock),
      .write_enable  (bank_write_enable[e]),
      .write_address (bank_write_address[e]),
      .write_data    (bank_write_data[e]),
      .read_enable   (bank_read_enable[e]),
      .read_address  (bank_read_address[e]),
      .read_data     (bank_read_data[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Fit engines and collector
  // ---------------------------------------------------------------------------
  logic [NUM_ENGINES-1:0]        result_valid;
  logic [NUM_ENGINES-1:0]        result_ready;
  fit_result_t                   result [NUM_ENGINES];
  history_mark_t                 result_mark [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]        engine_idle;

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : u_fit_engine
    fit_engine u_engine (
      .clock             (core_clock),
      .reset_n           (unit_reset_n[RESET_ENGINE + e]),
      .scan_en           (scan_en),
      .window_written    (window_written[e]),
      .bank_read_enable  (bank_read_enable[e]),
      .bank_read_address (bank_read_address[e]),
      .bank_read_data    (bank_read_data[e]),
      .slot_released     (slot_released[e]),
      .template_write    (template_write),
      .template_select   (template_select),
      .template_tap      (template_tap),
      .template_value    (template_value),
      .result_valid      (result_valid[e]),
      .result_ready      (result_ready[e]),
      .result            (result[e]),
      .result_mark       (result_mark[e]),
      .idle              (engine_idle[e])
    );
  end

  assign engines_idle = &engine_idle;

  logic                          collect_valid;
  logic                          collect_ready;
  fit_result_t                   collect_result;
  history_mark_t                 collect_mark;

  fit_collect #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_fit_collect (
    .clock        (core_clock),
    .reset_n      (unit_reset_n[RESET_COLLECT]),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result       (result),
    .result_mark  (result_mark),
    .out_valid    (collect_valid),
    .out_ready    (collect_ready),
    .out_result   (collect_result),
    .out_mark     (collect_mark)
  );

  // ---------------------------------------------------------------------------
  // Angle merge and encoder history
  // ---------------------------------------------------------------------------
  // History macros in instance order: H angle, H time, V angle, V time
  logic [3:0]                    history_write_enable;
  logic [3:0][7:0]               history_write_address;
  logic [3:0][31:0]              history_write_data;
  logic [3:0]                    history_read_enable;
  logic [3:0][7:0]               history_read_address;
  logic [3:0][31:0]              history_read_data;
  logic                          merge_valid;
  logic                          merge_ready;
  tagged_point_t                 merge_point;

  angle_merge u_angle_merge (
    .clock                 (core_clock),
    .reset_n               (unit_reset_n[RESET_ANGLE]),
    .in_valid              (collect_valid),
    .in_ready              (collect_ready),
    .in_result             (collect_result),
    .in_mark               (collect_mark),
    .enc_valid             (enc_valid),
    .enc_data              (enc_data),
    .enc_ready             (enc_ready),
    .sample_count          (sample_count),
    .h_angle_write_enable  (history_write_enable[0]),
    .h_angle_write_address (history_write_address[0]),
    .h_angle_write_data    (history_write_data[0]),
    .h_angle_read_enable   (history_read_enable[0]),
    .h_angle_read_address  (history_read_address[0]),
    .h_angle_read_data     (history_read_data[0]),
    .h_time_write_enable   (history_write_enable[1]),
    .h_time_write_address  (history_write_address[1]),
    .h_time_write_data     (history_write_data[1]),
    .h_time_read_enable    (history_read_enable[1]),
    .h_time_read_address   (history_read_address[1]),
    .h_time_read_data      (history_read_data[1]),
    .v_angle_write_enable  (history_write_enable[2]),
    .v_angle_write_address (history_write_address[2]),
    .v_angle_write_data    (history_write_data[2]),
    .v_angle_read_enable   (history_read_enable[2]),
    .v_angle_read_address  (history_read_address[2]),
    .v_angle_read_data     (history_read_data[2]),
    .v_time_write_enable   (history_write_enable[3]),
    .v_time_write_address  (history_write_address[3]),
    .v_time_write_data     (history_write_data[3]),
    .v_time_read_enable    (history_read_enable[3]),
    .v_time_read_address   (history_read_address[3]),
    .v_time_read_data      (history_read_data[3]),
    .time_now              (time_now),
    .age_limit             (age_limit),
    .out_valid             (merge_valid),
    .out_ready             (merge_ready),
    .out_point             (merge_point)
  );

  for (genvar i = 0; i < 4; i++) begin : u_encoder_history
    sram_256x32 u_sram (
      .clock         (core_clock),
      .write_enable  (history_write_enable[i]),
      .write_address (history_write_address[i]),
      .write_data    (history_write_data[i]),
      .read_enable   (history_read_enable[i]),
      .read_address  (history_read_address[i]),
      .read_data     (history_read_data[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Motion compensator and line buffers
  // ---------------------------------------------------------------------------
  logic [3:0]                    line_write_enable;
  logic [3:0][8:0]               line_write_address;
  logic [3:0][31:0]              line_write_data;
  logic [3:0]                    line_read_enable;
  logic [3:0][8:0]               line_read_address;
  logic [3:0][31:0]              line_read_data;
  logic                          resolved_valid;
  logic                          resolved_ready;
  resolved_point_t               resolved_point;

  motion_comp u_motion_comp (
    .clock              (core_clock),
    .reset_n            (unit_reset_n[RESET_MOTION]),
    .in_valid           (merge_valid),
    .in_ready           (merge_ready),
    .in_point           (merge_point),
    .n_candidates       (n_candidates),
    .ambiguity_interval (ambiguity_interval),
    .tolerance          (tolerance),
    .line_write_enable  (line_write_enable),
    .line_write_address (line_write_address),
    .line_write_data    (line_write_data),
    .line_read_enable   (line_read_enable),
    .line_read_address  (line_read_address),
    .line_read_data     (line_read_data),
    .out_valid          (resolved_valid),
    .out_ready          (resolved_ready),
    .out_point          (resolved_point)
  );

  for (genvar b = 0; b < 4; b++) begin : u_line_buffer
    sram_512x32 u_sram (
      .clock         (core_clock),
      .write_enable  (line_write_enable[b]),
      .write_address (line_write_address[b]),
      .write_data    (line_write_data[b]),
      .read_enable   (line_read_enable[b]),
      .read_address  (line_read_address[b]),
      .read_data     (line_read_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Point output
  // ---------------------------------------------------------------------------
  point_out u_point_out (
    .clock      (core_clock),
    .reset_n    (unit_reset_n[RESET_POINT]),
    .scan_en    (scan_en),
    .in_valid   (resolved_valid),
    .in_ready   (resolved_ready),
    .in_point   (resolved_point),
    .pt_valid   (pt_valid),
    .pt_last    (pt_last),
    .pt_data    (pt_data),
    .pt_ready   (pt_ready),
    .point_sent (point_sent)
  );

endmodule
