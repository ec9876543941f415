// ---------------------------------------------------------------------------
// fit_divider.sv : four-step divider for the interpolation offset
// ---------------------------------------------------------------------------
module fit_divider (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        start,
  input  logic [27:0] dividend,
  input  logic [28:0] divisor,
  output logic        done,
  output logic [3:0]  quotient
);

  // ---------------------------------------------------------------------------
  // Restoring steps
  // ---------------------------------------------------------------------------
  // The steps find the quotient bits of weight 8, 4, 2 and 1 of
  // 8 * dividend / divisor. The first step compares without doubling, and a
  // set weight-8 bit alone decides the result, so the lower bits that follow
  // it are not used.
  logic [1:0]  step;
  logic        busy;
  logic [29:0] remainder;
  logic [28:0] held_divisor;
  logic [3:0]  bits;
  logic [29:0] trial;
  logic        fits;

  assign trial = (step == 2'd0) ? remainder : {remainder[28:0], 1'b0};
  assign fits  = trial >= {1'b0, held_divisor};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      step <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= busy && step == 2'd3;
      if (start) begin
        busy <= 1'b1;
        step <= 2'd0;
      end else if (busy) begin
        busy <= step != 2'd3;
        step <= step + 2'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (start) begin
      remainder    <= {2'b00, dividend};
      held_divisor <= divisor;
    end else if (busy) begin
      remainder <= fits ? trial - {1'b0, held_divisor} : trial;
      bits      <= {bits[2:0], fits};
    end
  end

  // ---------------------------------------------------------------------------
  // Quotient, limited to 8 and 0 for a zero divisor
  // ---------------------------------------------------------------------------
  always_comb begin
    if (held_divisor == '0) begin
      quotient = 4'd0;
    end else if (bits[3]) begin
      quotient = 4'd8;
    end else begin
      quotient = bits;
    end
  end

endmodule
