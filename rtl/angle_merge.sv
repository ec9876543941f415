// ---------------------------------------------------------------------------
// angle_merge.sv : encoder history and per-axis angle at shot time
// ---------------------------------------------------------------------------
module angle_merge (
  input  logic                       clock,
  input  logic                       reset_n,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  waxwing_pkg::fit_result_t   in_result,
  input  waxwing_pkg::history_mark_t in_mark,

  input  logic                       enc_valid,
  input  logic [63:0]                enc_data,
  output logic                       enc_ready,
  output waxwing_pkg::history_mark_t sample_count,

  output logic                       h_angle_write_enable,
  output logic [7:0]                 h_angle_write_address,
  output logic [31:0]                h_angle_write_data,
  output logic                       h_angle_read_enable,
  output logic [7:0]                 h_angle_read_address,
  input  logic [31:0]                h_angle_read_data,

  output logic                       h_time_write_enable,
  output logic [7:0]                 h_time_write_address,
  output logic [31:0]                h_time_write_data,
  output logic                       h_time_read_enable,
  output logic [7:0]                 h_time_read_address,
  input  logic [31:0]                h_time_read_data,

  output logic                       v_angle_write_enable,
  output logic [7:0]                 v_angle_write_address,
  output logic [31:0]                v_angle_write_data,
  output logic                       v_angle_read_enable,
  output logic [7:0]                 v_angle_read_address,
  input  logic [31:0]                v_angle_read_data,

  output logic                       v_time_write_enable,
  output logic [7:0]                 v_time_write_address,
  output logic [31:0]                v_time_write_data,
  output logic                       v_time_read_enable,
  output logic [7:0]                 v_time_read_address,
  input  logic [31:0]                v_time_read_data,

  input  logic [31:0]                time_now,
  input  logic [15:0]                age_limit,

  output logic                       out_valid,
  input  logic                       out_ready,
  output waxwing_pkg::tagged_point_t out_point
);

  import waxwing_pkg::*;

  localparam int          AXES         = 2;
  localparam logic [31:0] RECENT_LIMIT = 32'd16384;

  // ---------------------------------------------------------------------------
  // Encoder capture
  // ---------------------------------------------------------------------------
  // A sample is written in the cycle after its capture, so the histories know
  // one cycle ahead which ring address is written and hold back a read of it.
  // enc_ready also serves as the out-of-reset flag of the point input.
  logic        capture_valid;
  logic        capture_axis;
  logic [31:0] capture_angle;
  logic [31:0] capture_time;
  logic [31:0] write_angle;
  logic [31:0] write_time;
  logic        encoder_take;
  logic        unused_encoder_bits;

  assign encoder_take        = enc_valid && enc_ready;
  assign unused_encoder_bits = ^enc_data[62:32];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enc_ready     <= 1'b0;
      capture_valid <= 1'b0;
      capture_axis  <= 1'b0;
      capture_angle <= '0;
      capture_time  <= '0;
      write_angle   <= '0;
      write_time    <= '0;
    end else begin
      enc_ready     <= 1'b1;
      capture_valid <= encoder_take;
      if (encoder_take) begin
        capture_axis  <= enc_data[63];
        capture_angle <= enc_data[31:0];
        capture_time  <= time_now;
      end
      if (capture_valid) begin
        write_angle <= capture_angle;
        write_time  <= capture_time;
      end
    end
  end

  // Samples taken per axis, for the detector's marks
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= '0;
    end else if (encoder_take) begin
      if (enc_data[63])
        sample_count.vertical <= sample_count.vertical + 1'b1;
      else
        sample_count.horizontal <= sample_count.horizontal + 1'b1;
    end
  end

  assign h_angle_write_data = write_angle;
  assign v_angle_write_data = write_angle;
  assign h_time_write_data  = write_time;
  assign v_time_write_data  = write_time;

  // ---------------------------------------------------------------------------
  // Stage handshakes
  // ---------------------------------------------------------------------------
  logic search_valid;
  logic divide_valid;
  logic product_valid;
  logic load;
  logic search_move;
  logic divide_move;
  logic product_move;
  logic divide_free;
  logic product_free;
  logic output_free;

  logic [AXES-1:0] decided;
  logic [AXES-1:0] quotient_done;

  assign in_ready     = enc_ready && !search_valid;
  assign load         = in_valid && in_ready;
  assign output_free  = !out_valid || out_ready;
  assign product_free = !product_valid || output_free;
  assign product_move = product_valid && output_free;
  assign divide_move  = divide_valid && (&quotient_done) && product_free;
  assign divide_free  = !divide_valid || divide_move;
  assign search_move  = search_valid && (&decided) && divide_free;

  // ---------------------------------------------------------------------------
  // Search stage
  // ---------------------------------------------------------------------------
  fit_result_t search_point;
  logic [15:0] search_age_limit;
  logic        expired;
  logic [31:0] age;
  logic        age_over;

  // A sample reaches the ring count three cycles after it is taken. The flag
  // is registered from the sum time - shot - limit - 2, so it rises at an age
  // of the limit plus three, once every sample stamped at the shot or under
  // the limit has been counted, the limit 0 included. The sign of the sum
  // holds for ages below 2^31 cycles.
  assign age      = time_now + ~search_point.timestamp + ~{16'd0, search_age_limit};
  assign age_over = $signed(age) >= 0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      search_valid     <= 1'b0;
      search_point     <= '0;
      search_age_limit <= '0;
      expired          <= 1'b0;
    end else begin
      search_valid <= load || (search_valid && !search_move);
      expired      <= search_valid && age_over;
      if (load) begin
        search_point     <= in_result;
        search_age_limit <= age_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Axis histories (0 horizontal, 1 vertical)
  // ---------------------------------------------------------------------------
  // The histories decide a jump in the load cycle, from the offered point
  // rather than search_point. Fewer than 2^14 samples arrive within 2^14
  // cycles of a shot, so a recent point's marks are within reach of the
  // 16-bit sample indices.
  logic [31:0] shot_age;
  logic        recent;

  assign shot_age = time_now - in_result.timestamp;
  assign recent   = shot_age < RECENT_LIMIT;

  logic [AXES-1:0][1:0]  search_status;
  logic [AXES-1:0][31:0] search_base;
  logic [AXES-1:0][31:0] search_step;
  logic [AXES-1:0][31:0] search_numerator;
  logic [AXES-1:0][31:0] search_denominator;

  angle_history u_history_h (
    .clock               (clock),
    .reset_n             (reset_n),
    .sample_valid        (capture_valid && !capture_axis),
    .angle_write_enable  (h_angle_write_enable),
    .angle_write_address (h_angle_write_address),
    .time_write_enable   (h_time_write_enable),
    .time_write_address  (h_time_write_address),
    .angle_read_enable   (h_angle_read_enable),
    .angle_read_address  (h_angle_read_address),
    .angle_read_data     (h_angle_read_data),
    .time_read_enable    (h_time_read_enable),
    .time_read_address   (h_time_read_address),
    .time_read_data      (h_time_read_data),
    .start               (load),
    .recent              (recent),
    .mark                (in_mark.horizontal),
    .retire              (search_move),
    .shot_time           (search_point.timestamp),
    .age_limit           (search_age_limit),
    .expired             (expired),
    .decided             (decided[0]),
    .status              (search_status[0]),
    .base_angle          (search_base[0]),
    .angle_step          (search_step[0]),
    .numerator           (search_numerator[0]),
    .denominator         (search_denominator[0])
  );

  angle_history u_history_v (
    .clock               (clock),
    .reset_n             (reset_n),
    .sample_valid        (capture_valid && capture_axis),
    .angle_write_enable  (v_angle_write_enable),
    .angle_write_address (v_angle_write_address),
    .time_write_enable   (v_time_write_enable),
    .time_write_address  (v_time_write_address),
    .angle_read_enable   (v_angle_read_enable),
    .angle_read_address  (v_angle_read_address),
    .angle_read_data     (v_angle_read_data),
    .time_read_enable    (v_time_read_enable),
    .time_read_address   (v_time_read_address),
    .time_read_data      (v_time_read_data),
    .start               (load),
    .recent              (recent),
    .mark                (in_mark.vertical),
    .retire              (search_move),
    .shot_time           (search_point.timestamp),
    .age_limit           (search_age_limit),
    .expired             (expired),
    .decided             (decided[1]),
    .status              (search_status[1]),
    .base_angle          (search_base[1]),
    .angle_step          (search_step[1]),
    .numerator           (search_numerator[1]),
    .denominator         (search_denominator[1])
  );

  // ---------------------------------------------------------------------------
  // Divide stage
  // ---------------------------------------------------------------------------
  fit_result_t           divide_point;
  logic [AXES-1:0][1:0]  divide_status;
  logic [AXES-1:0][31:0] divide_base;
  logic [AXES-1:0][31:0] divide_step;
  logic [AXES-1:0][15:0] fraction;

  for (genvar axis = 0; axis < AXES; axis++) begin : g_divider
    angle_divider u_divider (
      .clock       (clock),
      .reset_n     (reset_n),
      .start       (search_move),
      .numerator   (search_numerator[axis]),
      .denominator (search_denominator[axis]),
      .done        (quotient_done[axis]),
      .quotient    (fraction[axis])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      divide_valid  <= 1'b0;
      divide_point  <= '0;
      divide_status <= '0;
      divide_base   <= '0;
      divide_step   <= '0;
    end else begin
      divide_valid <= search_move || (divide_valid && !divide_move);
      if (search_move) begin
        divide_point  <= search_point;
        divide_status <= search_status;
        divide_base   <= search_base;
        divide_step   <= search_step;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Product stage
  // ---------------------------------------------------------------------------
  // The 32 x 16 product is formed as four 32 x 4 parts here and summed with
  // the base angle in the output stage.
  localparam int PARTS = 4;

  fit_result_t                       product_point;
  logic [AXES-1:0][1:0]              product_status;
  logic [AXES-1:0][31:0]             product_base;
  logic [AXES-1:0][PARTS-1:0][35:0]  product_part;
  logic [AXES-1:0][PARTS-1:0][35:0]  part_next;

  always_comb begin
    for (int axis = 0; axis < AXES; axis++)
      for (int part = 0; part < PARTS; part++)
        part_next[axis][part] = $signed(divide_step[axis]) * $signed({1'b0, fraction[axis][4*part +: 4]});
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid  <= 1'b0;
      product_point  <= '0;
      product_status <= '0;
      product_base   <= '0;
      product_part   <= '0;
    end else begin
      product_valid <= divide_move || (product_valid && !product_move);
      if (divide_move) begin
        product_point  <= divide_point;
        product_status <= divide_status;
        product_base   <= divide_base;
        product_part   <= part_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  // Adding the base at bit 16 before the shift leaves the floor unchanged.
  logic [AXES-1:0][47:0] total;
  logic [AXES-1:0][23:0] angle;

  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      total[axis] = {{12{product_part[axis][0][35]}}, product_part[axis][0]}
                  + {{8{product_part[axis][1][35]}}, product_part[axis][1], 4'd0}
                  + {{4{product_part[axis][2][35]}}, product_part[axis][2], 8'd0}
                  + {product_part[axis][3], 12'd0}
                  + {product_base[axis], 16'd0};
      angle[axis] = total[axis][47:24];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_point <= '0;
    end else begin
      out_valid <= product_move || (out_valid && !out_ready);
      if (product_move) begin
        out_point.fit      <= product_point;
        out_point.h_angle  <= angle[0];
        out_point.v_angle  <= angle[1];
        out_point.h_status <= product_status[0];
        out_point.v_status <= product_status[1];
      end
    end
  end

endmodule
