// ---------------------------------------------------------------------------
// fit_engine.sv : waveform fit engine with two window stores
// ---------------------------------------------------------------------------
module fit_engine (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_en,
  input  logic                       window_written,
  output logic                       bank_read_enable,
  output logic [8:0]                 bank_read_address,
  input  logic [31:0]                bank_read_data,
  output logic                       slot_released,
  input  logic                       template_write,
  input  logic [3:0]                 template_select,
  input  logic [3:0]                 template_tap,
  input  logic [11:0]                template_value,
  output logic                       result_valid,
  input  logic                       result_ready,
  output waxwing_pkg::fit_result_t   result,
  output waxwing_pkg::history_mark_t result_mark,
  output logic                       idle
);

  import waxwing_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam logic [4:0] LAST_WORD    = 5'd31;
  localparam logic [4:0] LAST_LAG     = 5'd16;
  localparam logic [4:0] LAST_SHIFT   = 5'd19;
  localparam logic [4:0] COARSE_END   = 5'd20;
  localparam logic [4:0] LAST_PHASE   = 5'd7;

  typedef enum logic [1:0] {
    STORE_EMPTY,
    STORE_LOADING,
    STORE_FULL
  } store_state_t;

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_COARSE,
    FIT_FINE
  } fit_state_t;

  typedef enum logic [2:0] {
    INTERP_IDLE,
    INTERP_TRACK,
    INTERP_PREPARE,
    INTERP_DIVIDE,
    INTERP_FINISH
  } interp_state_t;

  store_state_t  store_state [2];
  fit_state_t    fit_state;
  interp_state_t interp_state;

  logic       fit_select;
  logic [4:0] fit_count;
  logic       handover;

  // ---------------------------------------------------------------------------
  // Bank reads
  // ---------------------------------------------------------------------------
  // Windows are read whole, slot after slot, into the two stores in turn. A
  // window starts only when its store is empty, so read data always have a
  // place to go and nothing is overwritten while the engine is stalled.
  logic [4:0] pending_count;
  logic [3:0] read_slot;
  logic       read_store;
  logic       load_select;
  logic       read_last;
  logic       read_start;

  assign read_last  = bank_read_enable && bank_read_address[4:0] == LAST_WORD;
  assign read_start = pending_count != '0 && (!bank_read_enable || read_last)
                      && store_state[load_select] == STORE_EMPTY;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_count     <= '0;
      read_slot         <= '0;
      read_store        <= 1'b0;
      load_select       <= 1'b0;
      bank_read_enable  <= 1'b0;
      bank_read_address <= '0;
    end else begin
      pending_count <= pending_count + 5'(window_written) - 5'(read_start);
      if (read_start) begin
        read_slot         <= read_slot + 4'd1;
        read_store        <= load_select;
        load_select       <= !load_select;
        bank_read_enable  <= 1'b1;
        bank_read_address <= {read_slot, 5'd0};
      end else if (bank_read_enable) begin
        bank_read_enable       <= !read_last;
        bank_read_address[4:0] <= bank_read_address[4:0] + 5'd1;
      end
    end
  end

  // Read data arrive two cycles after the read
  logic       middle_valid;
  logic [4:0] middle_word;
  logic       middle_store;
  logic       arrive_valid;
  logic [4:0] arrive_word;
  logic       arrive_store;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      middle_valid  <= 1'b0;
      arrive_valid  <= 1'b0;
      slot_released <= 1'b0;
    end else begin
      middle_valid  <= bank_read_enable;
      arrive_valid  <= middle_valid;
      slot_released <= middle_valid && middle_word == LAST_WORD;
    end
  end

  always_ff @(posedge clock) begin
    middle_word  <= bank_read_address[4:0];
    middle_store <= read_store;
    arrive_word  <= middle_word;
    arrive_store <= middle_store;
  end

  // ---------------------------------------------------------------------------
  // Window stores
  // ---------------------------------------------------------------------------
  logic [1:0][15:0][12:0] store_operand;
  logic [1:0][15:0][12:0] store_capture;
  logic [1:0][31:0]       store_timestamp;
  logic [1:0][11:0]       store_line;
  logic [1:0][9:0]        store_column;
  logic [1:0][11:0]       store_start_group;
  logic [1:0]             store_merged;
  history_mark_t [1:0]    store_mark;
  logic                   coarse_shift;

  for (genvar s = 0; s < 2; s++) begin : g_store
    fit_window_store u_window_store (
      .clock       (clock),
      .scan_en     (scan_en),
      .load        (arrive_valid && arrive_store == 1'(s)),
      .load_word   (arrive_word),
      .load_data   (bank_read_data),
      .advance     (coarse_shift && fit_select == 1'(s)),
      .operand     (store_operand[s]),
      .capture     (store_capture[s]),
      .timestamp   (store_timestamp[s]),
      .line        (store_line[s]),
      .column      (store_column[s]),
      .start_group (store_start_group[s]),
      .merged      (store_merged[s]),
      .mark        (store_mark[s])
    );

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        store_state[s] <= STORE_EMPTY;
      end else if (read_start && load_select == 1'(s)) begin
        store_state[s] <= STORE_LOADING;
      end else if (arrive_valid && arrive_store == 1'(s) && arrive_word == LAST_WORD) begin
        store_state[s] <= STORE_FULL;
      end else if (handover && fit_select == 1'(s)) begin
        store_state[s] <= STORE_EMPTY;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fit sequence
  // ---------------------------------------------------------------------------
  // Coarse count 0 to 16 issues the lags and the store shifts through count 19,
  // so the last lag's sum is compared at count 20 against samples four places
  // behind the taps. The fine pass waits there until the interpolation is free.
  // Its first cycle hands the window over: the store is released and the
  // window information moves on with the coarse peak.
  fit_state_t fit_state_next;
  logic [4:0] fit_count_next;
  logic       interp_free;
  logic       issue_valid;
  logic       issue_fine;

  assign interp_free  = interp_state == INTERP_IDLE;
  assign handover     = fit_state == FIT_FINE && fit_count == '0;
  assign issue_fine   = fit_state == FIT_FINE;
  assign issue_valid  = issue_fine || (fit_state == FIT_COARSE && fit_count <= LAST_LAG);
  assign coarse_shift = fit_state == FIT_COARSE && fit_count <= LAST_SHIFT;

  always_comb begin
    fit_state_next = fit_state;
    fit_count_next = fit_count;
    case (fit_state)
      FIT_IDLE: begin
        if (store_state[fit_select] == STORE_FULL) begin
          fit_state_next = FIT_COARSE;
          fit_count_next = '0;
        end
      end
      FIT_COARSE: begin
        if (fit_count != COARSE_END) begin
          fit_count_next = fit_count + 5'd1;
        end else if (interp_free) begin
          fit_state_next = FIT_FINE;
          fit_count_next = '0;
        end
      end
      FIT_FINE: begin
        fit_count_next = fit_count + 5'd1;
        if (fit_count == LAST_PHASE) begin
          fit_state_next = FIT_IDLE;
        end
      end
      default: begin
        fit_state_next = FIT_IDLE;
      end
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fit_state  <= FIT_IDLE;
      fit_count  <= '0;
      fit_select <= 1'b0;
    end else begin
      fit_state <= fit_state_next;
      fit_count <= fit_count_next;
      if (handover) begin
        fit_select <= !fit_select;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Templates and correlator
  // ---------------------------------------------------------------------------
  logic [15:0][11:0]  taps;
  logic [15:0][12:0]  fine_samples;
  logic [15:0][12:0]  samples;
  logic               sum_valid;
  logic               sum_fine;
  logic [4:0]         sum_index;
  logic signed [27:0] sum;

  fit_template_store u_template_store (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .template_write  (template_write),
    .template_select (template_select),
    .template_tap    (template_tap),
    .template_value  (template_value),
    .fine            (fit_state_next == FIT_FINE),
    .phase           (fit_count_next[2:0]),
    .taps            (taps)
  );

  // The multiplier operands are selected by registers decided a cycle ahead,
  // one copy for each group of four multipliers. The copies must not be
  // merged, because a single select net for all sixteen multipliers needs a
  // buffer tree across the engine ahead of the first multiplier stage.
  localparam int OPERAND_GROUPS = 4;
  localparam int GROUP_SIZE     = 16 / OPERAND_GROUPS;

  logic [OPERAND_GROUPS-1:0] operand_fine;
  logic [OPERAND_GROUPS-1:0] operand_store;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_fine  <= '0;
      operand_store <= '0;
    end else begin
      operand_fine  <= {OPERAND_GROUPS{fit_state_next == FIT_FINE}};
      operand_store <= {OPERAND_GROUPS{handover ? !fit_select : fit_select}};
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      if (operand_fine[n / GROUP_SIZE]) begin
        samples[n] = fine_samples[n];
      end else if (operand_store[n / GROUP_SIZE]) begin
        samples[n] = store_operand[1][n];
      end else begin
        samples[n] = store_operand[0][n];
      end
    end
  end

  fit_correlator u_correlator (
    .clock       (clock),
    .reset_n     (reset_n),
    .issue_valid (issue_valid),
    .issue_fine  (issue_fine),
    .issue_index (fit_count),
    .samples     (samples),
    .taps        (taps),
    .sum_valid   (sum_valid),
    .sum_fine    (sum_fine),
    .sum_index   (sum_index),
    .sum         (sum)
  );

  // ---------------------------------------------------------------------------
  // Coarse peak
  // ---------------------------------------------------------------------------
  // A strictly larger sum replaces the peak, so the smallest lag wins a tie.
  // The peak registers and the fine-pass samples load only on a new peak, so
  // their clock is gated by it.
  logic signed [27:0] coarse_best;
  logic [4:0]         best_lag;
  logic               coarse_peak;
  logic               peak_clock;

  assign coarse_peak = sum_valid && !sum_fine && (sum_index == '0 || sum > coarse_best);

  clock_gate u_peak_clock_gate (
    .clock       (clock),
    .enable      (coarse_peak),
    .test_enable (scan_en),
    .gated_clock (peak_clock)
  );

  always_ff @(posedge peak_clock) begin
    coarse_best  <= sum;
    best_lag     <= sum_index;
    fine_samples <= store_capture[fit_select];
  end

  // ---------------------------------------------------------------------------
  // Fine peak and its neighbors
  // ---------------------------------------------------------------------------
  // The phases arrive in order. A new peak takes the previous phase as its
  // lower neighbor and itself as its upper one until the next phase arrives,
  // which covers the ends at phases 0 and 7.
  logic signed [27:0] fine_best;
  logic signed [27:0] fine_minus;
  logic signed [27:0] fine_plus;
  logic signed [27:0] fine_previous;
  logic [2:0]         best_phase;
  logic               need_plus;
  logic               fine_sum;
  logic               fine_peak;

  assign fine_sum  = sum_valid && sum_fine;
  assign fine_peak = sum_index == '0 || sum > fine_best;

  always_ff @(posedge clock) begin
    if (fine_sum) begin
      fine_previous <= sum;
      if (fine_peak) begin
        fine_best  <= sum;
        fine_minus <= (sum_index == '0) ? sum : fine_previous;
        fine_plus  <= sum;
        best_phase <= sum_index[2:0];
        need_plus  <= 1'b1;
      end else if (need_plus) begin
        fine_plus <= sum;
        need_plus <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Interpolation
  // ---------------------------------------------------------------------------
  // n = Fp - Fm and d = 2 s with s = 2 F - Fm - Fp, so 16 |n| / d = 8 |n| / s.
  logic [31:0]        interp_timestamp;
  logic [11:0]        interp_line;
  logic [9:0]         interp_column;
  logic [11:0]        interp_start_group;
  logic               interp_merged;
  history_mark_t      interp_mark;
  logic [4:0]         interp_lag;
  logic               plus_below_minus;
  logic [28:0]        curvature;
  logic [27:0]        difference_size;
  logic               delta_negative;
  logic               divider_start;
  logic               divider_done;
  logic [3:0]         quotient;

  assign plus_below_minus = fine_plus < fine_minus;
  assign difference_size  = plus_below_minus ? 28'(fine_minus - fine_plus) : 28'(fine_plus - fine_minus);
  assign curvature        = 29'(fine_best) + 29'(fine_best) - 29'(fine_minus) - 29'(fine_plus);
  assign divider_start    = interp_state == INTERP_PREPARE;

  always_ff @(posedge clock) begin
    if (handover) begin
      interp_timestamp   <= store_timestamp[fit_select];
      interp_line        <= store_line[fit_select];
      interp_column      <= store_column[fit_select];
      interp_start_group <= store_start_group[fit_select];
      interp_merged      <= store_merged[fit_select];
      interp_mark        <= store_mark[fit_select];
      interp_lag         <= best_lag;
    end
    if (divider_start) begin
      delta_negative <= plus_below_minus;
    end
  end

  fit_divider u_divider (
    .clock    (clock),
    .reset_n  (reset_n),
    .start    (divider_start),
    .dividend (difference_size),
    .divisor  (curvature),
    .done     (divider_done),
    .quotient (quotient)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interp_state <= INTERP_IDLE;
    end else begin
      case (interp_state)
        INTERP_IDLE: begin
          if (handover) begin
            interp_state <= INTERP_TRACK;
          end
        end
        INTERP_TRACK: begin
          if (fine_sum && sum_index == LAST_PHASE) begin
            interp_state <= INTERP_PREPARE;
          end
        end
        INTERP_PREPARE: begin
          interp_state <= INTERP_DIVIDE;
        end
        INTERP_DIVIDE: begin
          if (divider_done) begin
            interp_state <= INTERP_FINISH;
          end
        end
        INTERP_FINISH: begin
          if (!result_valid || result_ready) begin
            interp_state <= INTERP_IDLE;
          end
        end
        default: begin
          interp_state <= INTERP_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  // Position and range in 1/128 sample: 512 W + 128 L + 16 p + delta.
  logic signed [4:0]  delta;
  logic signed [22:0] position;
  logic [15:0]        intensity_wide;
  logic [11:0]        intensity;
  logic               result_load;

  assign delta          = delta_negative ? -5'(quotient) : 5'(quotient);
  assign position       = signed'({2'b00, interp_start_group, 9'd0})
                        + signed'({11'd0, interp_lag, 7'd0})
                        + signed'({16'd0, best_phase, 4'd0})
                        + 23'(delta);
  assign intensity_wide = fine_best[27:12];
  assign result_load    = interp_state == INTERP_FINISH && (!result_valid || result_ready);

  always_comb begin
    if (intensity_wide[15]) begin
      intensity = '0;
    end else if (intensity_wide[14:12] != '0) begin
      intensity = '1;
    end else begin
      intensity = intensity_wide[11:0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (result_load) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (result_load) begin
      result.timestamp <= interp_timestamp;
      result.line      <= interp_line;
      result.column    <= interp_column;
      result.range     <= position[22] ? '0 : {2'b00, position[21:0]};
      result.intensity <= intensity;
      result.merged    <= interp_merged;
      result_mark      <= interp_mark;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign idle = pending_count == '0
             && store_state[0] == STORE_EMPTY
             && store_state[1] == STORE_EMPTY
             && interp_free
             && !result_valid;

endmodule
