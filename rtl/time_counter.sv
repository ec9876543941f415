// ---------------------------------------------------------------------------
// time_counter.sv : free-running core cycle counter
// ---------------------------------------------------------------------------
module time_counter (
  input  logic        clock,
  input  logic        reset_n,
  output logic [31:0] time_now
);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_now + 32'd1;
    end
  end

endmodule
