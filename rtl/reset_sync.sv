// ---------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with scan bypass
// ---------------------------------------------------------------------------
module reset_sync (
  input  logic clock,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first_stage;
  logic second_stage;

  // Release stages
  always_ff @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The bypass is a kit cell so that synthesis keeps it and the constraints
  // can hold its select. In test mode the raw reset passes, so a pattern
  // shifted through the stages never pulses the domain's reset.
  sky130_fd_sc_hd__mux2_1 u_bypass_mux (
    .A0 (second_stage),
    .A1 (reset_n_in),
    .S  (test_mode),
    .X  (reset_n_out)
  );

endmodule
