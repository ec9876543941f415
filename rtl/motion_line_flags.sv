// ---------------------------------------------------------------------------
// motion_line_flags.sv : line-buffer valid flags by parity and column
// ---------------------------------------------------------------------------
module motion_line_flags (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [1:0] clear,
  input  logic       set_request,
  input  logic       set_parity,
  input  logic [9:0] set_column,
  input  logic       read_parity,
  input  logic [9:0] read_column,
  output logic       read_flag
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int GROUP_SIZE   = 32;
  localparam int GROUP_COUNT  = 64;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  // The set lands one edge after its request, in the cycle in which the
  // decision's line-buffer write is on the macro pins, so a flag and its word
  // become readable together. A clear in that same cycle comes from a later
  // point and wins.
  logic        set_pending;
  logic [10:0] set_address;
  logic [10:0] read_address;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      set_pending  <= 1'b0;
      set_address  <= '0;
      read_address <= '0;
    end else begin
      set_pending  <= set_request;
      read_address <= {read_parity, read_column};
      if (set_request)
        set_address <= {set_parity, set_column};
    end
  end

  // ---------------------------------------------------------------------------
  // Flags, group {parity, column[9:5]}, bit column[4:0]
  // ---------------------------------------------------------------------------
  logic [GROUP_COUNT-1:0][GROUP_SIZE-1:0] flags;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flags <= '0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++) begin
        if (clear[group / (GROUP_COUNT / 2)])
          flags[group] <= '0;
        else if (set_pending && set_address[10:5] == 6'(group))
          flags[group][set_address[4:0]] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readout in two stages
  // ---------------------------------------------------------------------------
  logic [GROUP_COUNT-1:0] group_flags;
  logic [5:0]             group_select;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      group_flags  <= '0;
      group_select <= '0;
      read_flag    <= 1'b0;
    end else begin
      for (int group = 0; group < GROUP_COUNT; group++)
        group_flags[group] <= flags[group][read_address[4:0]];
      group_select <= read_address[10:5];
      read_flag    <= group_flags[group_select];
    end
  end

endmodule
