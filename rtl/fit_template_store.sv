// ---------------------------------------------------------------------------
// fit_template_store.sv : coarse and phase templates of one engine
// ---------------------------------------------------------------------------
module fit_template_store (
  input  logic              clock,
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
  // Write clock
  // ---------------------------------------------------------------------------
  logic template_clock;

  clock_gate u_template_clock_gate (
    .clock       (clock),
    .enable      (template_write),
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
      if (template_select == 4'd0 && template_tap == 4'(n)) begin
        coarse_taps[n] <= template_value;
      end
      for (int p = 0; p < 8; p++) begin
        if (template_select == 4'(p + 1) && template_tap == 4'(n)) begin
          phase_taps[p][n] <= template_value;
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
