// ---------------------------------------------------------------------------
// fit_correlator.sv : sixteen multipliers and adder tree, four stages
// ---------------------------------------------------------------------------
module fit_correlator (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               issue_valid,
  input  logic               issue_fine,
  input  logic [4:0]         issue_index,
  input  logic [15:0][12:0]  samples,
  input  logic [15:0][11:0]  taps,
  output logic               sum_valid,
  output logic               sum_fine,
  output logic [4:0]         sum_index,
  output logic signed [27:0] sum
);

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------
  logic [3:0]      stage_valid;
  logic [3:0]      stage_fine;
  logic [3:0][4:0] stage_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], issue_valid};
    end
  end

  always_ff @(posedge clock) begin
    stage_fine  <= {stage_fine[2:0], issue_fine};
    stage_index <= {stage_index[2:0], issue_index};
  end

  assign sum_valid = stage_valid[3];
  assign sum_fine  = stage_fine[3];
  assign sum_index = stage_index[3];

  // ---------------------------------------------------------------------------
  // Multiplier stage 1: partial products of the low and high tap halves
  // ---------------------------------------------------------------------------
  // The low six tap bits are taken unsigned and the high six signed, so the
  // product is high * 64 + low.
  logic signed [19:0] product_low  [16];
  logic signed [18:0] product_high [16];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 16; n++) begin
      product_low[n]  <= 20'(signed'(samples[n])) * 20'(signed'({1'b0, taps[n][5:0]}));
      product_high[n] <= 19'(signed'(samples[n])) * 19'(signed'(taps[n][11:6]));
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier stage 2: products
  // ---------------------------------------------------------------------------
  // A sample minus baseline lies within +/-4,095, so every product fits in 24
  // bits and the sum of sixteen in 28.
  logic signed [23:0] product [16];

  always_ff @(posedge clock) begin
    for (int n = 0; n < 16; n++) begin
      product[n] <= (24'(product_high[n]) <<< 6) + 24'(product_low[n]);
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree stage 1: four groups of four
  // ---------------------------------------------------------------------------
  logic signed [25:0] group_sum [4];

  always_ff @(posedge clock) begin
    for (int g = 0; g < 4; g++) begin
      group_sum[g] <= 26'(product[4 * g])     + 26'(product[4 * g + 1])
                    + 26'(product[4 * g + 2]) + 26'(product[4 * g + 3]);
    end
  end

  // ---------------------------------------------------------------------------
  // Adder tree stage 2: sum
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    sum <= 28'(group_sum[0]) + 28'(group_sum[1]) + 28'(group_sum[2]) + 28'(group_sum[3]);
  end

endmodule
