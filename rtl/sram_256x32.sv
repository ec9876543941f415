// ---------------------------------------------------------------------------
// sram_256x32.sv : 256 x 32 SRAM, write and read port
// ---------------------------------------------------------------------------
module sram_256x32 (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] macro_read_data;
  logic        read_pending;

  // ---------------------------------------------------------------------------
  // Macro: port 0 writes, port 1 reads
  // ---------------------------------------------------------------------------
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clock),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (write_data),
    // verilator lint_off PINCONNECTEMPTY
    .dout0  (),
    // verilator lint_on PINCONNECTEMPTY
    .clk1   (clock),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (macro_read_data)
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  // dout1 changes after the falling edge, so it is taken at the next rising
  // edge by a register placed beside the pins, with no logic in between.
  always_ff @(posedge clock) begin
    read_pending <= read_enable;
  end

  always_ff @(posedge clock) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
