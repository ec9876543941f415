// ---------------------------------------------------------------------------
// lane_rx.sv : lane capture, resets and elastic buffer
// ---------------------------------------------------------------------------
module lane_rx (
  input  logic        lane_clock,
  input  logic        lane_reset_raw_n,
  input  logic        core_reset_raw_n,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] lane_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        pop,
  input  logic        flush,
  output logic [13:0] head_word,
  output logic [5:0]  fill,
  output logic        lane_up,
  output logic        overflow
);

  // ---------------------------------------------------------------------------
  // Lane domain resets
  // ---------------------------------------------------------------------------
  // The core reset gets a release stage of its own on the lane clock. It clears
  // the buffer's lane side together with the core side, while the lane reset
  // clears only the capture register. The overflow flag, cleared by either,
  // has a synchronizer of the combined raw resets, so that no gate joins two
  // released resets.
  logic lane_reset_n;
  logic pointer_reset_n;
  logic overflow_reset_n;
  logic either_reset_raw_n;

  reset_sync u_lane_reset_sync (
    .clock       (lane_clock),
    .reset_n_in  (lane_reset_raw_n),
    .test_mode   (test_mode),
    .reset_n_out (lane_reset_n)
  );

  reset_sync u_pointer_reset_sync (
    .clock       (lane_clock),
    .reset_n_in  (core_reset_raw_n),
    .test_mode   (test_mode),
    .reset_n_out (pointer_reset_n)
  );

  assign either_reset_raw_n = lane_reset_raw_n & core_reset_raw_n;

  reset_sync u_overflow_reset_sync (
    .clock       (lane_clock),
    .reset_n_in  (either_reset_raw_n),
    .test_mode   (test_mode),
    .reset_n_out (overflow_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Capture register
  // ---------------------------------------------------------------------------
  // Bits 13 and 12 of a lane word are zero by format and are not stored.
  logic        capture_valid;
  logic [13:0] capture_word;

  always_ff @(posedge lane_clock or negedge lane_reset_n) begin
    if (!lane_reset_n) begin
      capture_valid <= 1'b0;
      capture_word  <= '0;
    end else begin
      capture_valid <= 1'b1;
      capture_word  <= {lane_data[15:14], lane_data[11:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Flush request into the lane
  // ---------------------------------------------------------------------------
  logic flush_seen;

  sync_2ff #(.WIDTH(1)) u_flush_sync (
    .clock    (lane_clock),
    .reset_n  (pointer_reset_n),
    .data_in  (flush),
    .data_out (flush_seen)
  );

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------
  logic overflow_flag;

  lane_ebuf u_ebuf (
    .lane_clock       (lane_clock),
    .pointer_reset_n  (pointer_reset_n),
    .overflow_reset_n (overflow_reset_n),
    .capture_valid    (capture_valid),
    .capture_word     (capture_word),
    .flush_seen       (flush_seen),
    .overflow_flag    (overflow_flag),
    .core_clock       (core_clock),
    .core_reset_n     (core_reset_n),
    .lane_up          (lane_up),
    .pop              (pop),
    .head_word        (head_word),
    .fill             (fill)
  );

  // ---------------------------------------------------------------------------
  // Lane state into the core
  // ---------------------------------------------------------------------------
  // lane_up leaves the core reset high. A lane that is not in reset then never
  // looks down, so the read pointer does not jump to the write pointer while
  // the lane side, released on its own clock, is already writing.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_lane_up_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (lane_reset_n),
    .data_out (lane_up)
  );

  sync_2ff #(.WIDTH(1)) u_overflow_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (overflow_flag),
    .data_out (overflow)
  );

endmodule
