// ---------------------------------------------------------------------------
// point_out.sv : output point queue and two-beat packing
// ---------------------------------------------------------------------------
module point_out
  import waxwing_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,

  input  logic            in_valid,
  output logic            in_ready,
  input  resolved_point_t in_point,

  output logic            pt_valid,
  output logic            pt_last,
  output logic [63:0]     pt_data,
  input  logic            pt_ready,

  output logic            point_sent
);

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Beat packing
  // ---------------------------------------------------------------------------
  tagged_point_t          inner;
  logic [63:0]            beat0_in;
  logic [63:0]            beat1_in;

  assign inner = in_point.point;

  assign beat0_in = {in_point.resolved_range,
                     inner.fit.intensity,
                     inner.fit.column,
                     inner.fit.line[9:0],
                     in_point.candidate,
                     inner.fit.merged,
                     inner.v_status,
                     inner.h_status};

  assign beat1_in = {inner.h_angle,
                     inner.v_angle,
                     inner.fit.timestamp[15:0]};

  // Fit range, upper line bits and upper stamp bits do not leave the block
  logic                   unused_point_bits;

  assign unused_point_bits = ^{inner.fit.range, inner.fit.line[11:10], inner.fit.timestamp[31:16]};

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][63:0] beat0;
  logic [DEPTH-1:0][63:0] beat1;
  logic [2:0]             write_index;
  logic [2:0]             read_index;
  logic [2:0]             next_index;
  logic [3:0]             count;
  logic                   push;
  logic                   pop;
  logic                   advance;

  assign in_ready   = count != 4'(DEPTH);
  assign push       = in_valid & in_ready;
  assign pop        = pt_valid & pt_last & pt_ready;
  assign advance    = ~pt_valid | pt_ready;

  assign next_index = read_index + 3'd1;

  // An entry loads only on a push to it, so its clock is gated by exactly
  // that and its registers need no enable.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_clock_gate (
      .clock       (clock),
      .enable      (push && write_index == 3'(i)),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [63:0] beat0_held;
    logic [63:0] beat1_held;

    always_ff @(posedge entry_clock) begin
      beat0_held <= beat0_in;
      beat1_held <= beat1_in;
    end

    assign beat0[i] = beat0_held;
    assign beat1[i] = beat1_held;
  end

  // point_sent is registered, because pt_ready arrives late in the cycle
  // and the POINTS counter stands away from the port.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      point_sent  <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= next_index;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
      point_sent <= pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pt_valid <= 1'b0;
      pt_last  <= 1'b0;
      pt_data  <= '0;
    end else begin
      if (advance) begin
        if (pt_valid & ~pt_last) begin
          pt_last <= 1'b1;
          pt_data <= beat1[read_index];
        end else if (pt_valid) begin
          pt_valid <= count >= 4'd2;
          pt_last  <= 1'b0;
          if (count >= 4'd2) begin
            pt_data <= beat0[next_index];
          end
        end else if (count != 4'd0) begin
          pt_valid <= 1'b1;
          pt_last  <= 1'b0;
          pt_data  <= beat0[read_index];
        end
      end
    end
  end

endmodule
