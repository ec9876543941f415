// ---------------------------------------------------------------------------
// fit_collect.sv : engine results in dispatch order
// ---------------------------------------------------------------------------
module fit_collect
  import waxwing_pkg::*;
#(
  parameter int NUM_ENGINES = 4
) (
  input  logic                   clock,
  input  logic                   reset_n,

  input  logic [NUM_ENGINES-1:0] result_valid,
  output logic [NUM_ENGINES-1:0] result_ready,
  input  fit_result_t            result [NUM_ENGINES],
  input  history_mark_t          result_mark [NUM_ENGINES],

  output logic                   out_valid,
  input  logic                   out_ready,
  output fit_result_t            out_result,
  output history_mark_t          out_mark
);

  localparam int ENGINE_BITS = (NUM_ENGINES > 1) ? $clog2(NUM_ENGINES) : 1;

  // ---------------------------------------------------------------------------
  // Turn and take
  // ---------------------------------------------------------------------------
  // The spare register holds a result taken while the output stalls, so the
  // engines see a ready that comes from registers only.
  logic [ENGINE_BITS-1:0] turn;
  logic                   spare_valid;
  fit_result_t            spare;
  fit_result_t            selected;
  history_mark_t          spare_mark;
  history_mark_t          selected_mark;
  logic                   take;
  logic                   pop;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      result_ready[e] = (turn == ENGINE_BITS'(e)) & ~spare_valid;
    end
  end

  assign selected      = result[turn];
  assign selected_mark = result_mark[turn];
  assign take          = result_valid[turn] & ~spare_valid;
  assign pop           = out_valid & out_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      turn <= '0;
    end else if (take) begin
      turn <= (turn == ENGINE_BITS'(NUM_ENGINES - 1)) ? '0 : turn + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output and spare registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || pop) begin
        out_valid   <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!out_valid || pop) begin
      if (spare_valid) begin
        out_result <= spare;
        out_mark   <= spare_mark;
      end else if (take) begin
        out_result <= selected;
        out_mark   <= selected_mark;
      end
    end else if (take) begin
      spare      <= selected;
      spare_mark <= selected_mark;
    end
  end

endmodule
