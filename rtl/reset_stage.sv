// ---------------------------------------------------------------------------
// reset_stage.sv : per-unit reset release register with scan bypass
// ---------------------------------------------------------------------------
module reset_stage (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic release_stage;

  // Release register
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_stage <= 1'b0;
    end else begin
      release_stage <= 1'b1;
    end
  end

  // As in reset_sync, the raw reset passes in test mode, so that a pattern
  // shifted through the release register never pulses the unit's reset.
  sky130_fd_sc_hd__mux2_1 u_bypass_mux (
    .A0 (release_stage),
    .A1 (reset_n_in),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
