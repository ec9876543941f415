// ---------------------------------------------------------------------------
// fit_template_store.sv : coarse and phase templates of one engine
// ---------------------------------------------------------------------------
module fit_template_store (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              template_write,
  input  logic [3:0]        template_select,
  input  logic [3:0]        template_tap,
  input  logic [11:0]       template_value,
  input  logic              fine,
  input  logic [2:0]        phase,
  output logic [15:0][11:0] taps
);

  // ---------------------------------------------------------------------------
  // Write registers
  // ---------------------------------------------------------------------------
  // The register bank's template write crosses the die to all four engines
  // and fans out to every tap's decode, which missed setup by up to 4.1 ns
  // at ss into engine 3 (run 24). Each engine registers the write first, so
  // every engine still takes it in one and the same cycle, one cycle later.
  logic        write_held;
  logic [3:0]  select_held;
  logic [3:0]  tap_held;
  logic [11:0] value_held;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_held <= 1'b0;
    end else begin
      write_held <= template_write;
    end
  end

  always_ff @(posedge clock) begin
    select_held <= template_select;
    tap_held    <= template_tap;
    value_held  <= template_value;
  end

  // ---------------------------------------------------------------------------
  // Write clock
  // ---------------------------------------------------------------------------
  logic template_clock;

  clock_gate u_template_clock_gate (
    .clock       (clock),
    .enable      (write_held),
    .test_enable (scan_en),
    .gated_clock (template_clock)
  );

  // ---------------------------------------------------------------------------
  // Tap registers
  // ---------------------------------------------------------------------------
  // The gated clock carries the write strobe, so the taps load on the
  // select and tap decode alone.
  logic [11:0] coarse_taps [16];
  logic [11:0] phase_taps  [8][16];

  always_ff @(posedge template_clock) begin
    for (int n = 0; n < 16; n++) begin
      if (select_held == 4'd0 && tap_held == 4'(n)) begin
        coarse_taps[n] <= value_held;
      end
      for (int p = 0; p < 8; p++) begin
        if (select_held == 4'(p + 1) && tap_held == 4'(n)) begin
          phase_taps[p][n] <= value_held;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tap selection
  // ---------------------------------------------------------------------------
  // The selection is registered, so fine and phase name the template of the
  // next issue cycle and the multipliers see no template multiplexer.
  always_ff @(posedge clock) begin
    for (int n = 0; n < 16; n++) begin
      taps[n] <= fine ? phase_taps[phase][n] : coarse_taps[n];
    end
  end

endmodule
