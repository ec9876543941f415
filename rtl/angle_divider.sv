// ---------------------------------------------------------------------------
// angle_divider.sv : radix-4 fraction divider, 16-bit saturating quotient
// ---------------------------------------------------------------------------
module angle_divider (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [31:0] numerator,
  input  logic [31:0] denominator,
  output logic        done,
  output logic [15:0] quotient
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [3:0]  steps_left;
  logic [31:0] remainder;
  logic [31:0] divisor;
  logic [33:0] divisor_triple;
  logic        saturated;
  logic [15:0] digits;

  // ---------------------------------------------------------------------------
  // One radix-4 step
  // ---------------------------------------------------------------------------
  // The remainder stays below the divisor, so four times it stays below four
  // divisors and one digit of 0 to 3 covers it.
  logic [34:0] shifted;
  logic [34:0] less_one;
  logic [34:0] less_two;
  logic [34:0] less_three;
  logic [1:0]  digit;
  logic [31:0] remainder_next;
  logic        unused_difference_bits;

  assign shifted    = {1'b0, remainder, 2'b00};
  assign less_one   = shifted - {3'b000, divisor};
  assign less_two   = shifted - {2'b00, divisor, 1'b0};
  assign less_three = shifted - {1'b0, divisor_triple};

  assign unused_difference_bits = ^{shifted[34:32], less_one[33:32], less_two[33:32], less_three[33:32]};

  always_comb begin
    if (!less_three[34]) begin
      digit          = 2'd3;
      remainder_next = less_three[31:0];
    end else if (!less_two[34]) begin
      digit          = 2'd2;
      remainder_next = less_two[31:0];
    end else if (!less_one[34]) begin
      digit          = 2'd1;
      remainder_next = less_one[31:0];
    end else begin
      digit          = 2'd0;
      remainder_next = shifted[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // A saturated quotient replaces the digits in the last step, so the product
  // stage reads the quotient straight from its register.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      steps_left     <= '0;
      remainder      <= '0;
      divisor        <= '0;
      divisor_triple <= '0;
      saturated      <= 1'b0;
      digits         <= '0;
    end else if (start) begin
      steps_left     <= 4'd8;
      remainder      <= numerator;
      divisor        <= denominator;
      divisor_triple <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
      saturated      <= numerator >= denominator;
      digits         <= '0;
    end else if (steps_left == 4'd1 && saturated) begin
      steps_left     <= 4'd0;
      digits         <= 16'hFFFF;
    end else if (steps_left != 4'd0) begin
      steps_left     <= steps_left - 4'd1;
      remainder      <= remainder_next;
      digits         <= {digits[13:0], digit};
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  assign done     = steps_left == 4'd0;
  assign quotient = digits;

endmodule
