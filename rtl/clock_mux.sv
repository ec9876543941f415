// ---------------------------------------------------------------------------
// clock_mux.sv : functional or test clock select
// ---------------------------------------------------------------------------
module clock_mux (
  input  logic clock_function,
  input  logic clock_test,
  input  logic test_mode,
  output logic clock_out
);

  // The kit cell is instantiated so that synthesis neither merges nor
  // restructures the clock path, and the tree starts at a known pin.
  sky130_fd_sc_hd__mux2_2 u_mux (
    .A0 (clock_function),
    .A1 (clock_test),
    .S  (test_mode),
    .X  (clock_out)
  );

endmodule
