// ---------------------------------------------------------------------------
// lane_ebuf.sv : 32-word elastic buffer, lane clock to core
// ---------------------------------------------------------------------------
module lane_ebuf (
  // Lane side
  input  logic        lane_clock,
  input  logic        pointer_reset_n,     // core reset, released on the lane clock
  input  logic        overflow_reset_n,    // lane or core reset
  input  logic        capture_valid,
  input  logic [13:0] capture_word,
  input  logic        flush_seen,          // flush request after its synchronizer
  output logic        overflow_flag,

  // Core side
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        lane_up,
  input  logic        pop,
  output logic [13:0] head_word,
  output logic [5:0]  fill
);

  // ---------------------------------------------------------------------------
  // Lane word kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] WORD_IDLE     = 2'b01;
  localparam logic [1:0] WORD_RESERVED = 2'b11;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int         DEPTH         = 32;
  localparam logic [5:0] CENTRE        = 6'd16;
  localparam int         POINTER_BITS  = 6;
  localparam int         ADDRESS_BITS  = 5;

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [ADDRESS_BITS-1:0] address_t;

  function automatic pointer_t binary_to_gray(input pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [13:0] storage [DEPTH];

  pointer_t    write_pointer_gray;
  pointer_t    read_pointer_gray;

  // ===========================================================================
  // Lane side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  // The capture register is cleared asynchronously by the lane reset, which
  // the pointers do not see. Its word passes this stage first, so a clear
  // close to a lane edge has a full cycle to settle before it can steer the
  // write pointer.
  logic        write_valid;
  logic [13:0] write_word;

  always_ff @(posedge lane_clock or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= capture_valid;
    end
  end

  always_ff @(posedge lane_clock) begin
    write_word <= capture_word;
  end

  // ---------------------------------------------------------------------------
  // Read pointer as the lane sees it
  // ---------------------------------------------------------------------------
  pointer_t read_pointer_gray_synced;
  pointer_t synced_read_pointer;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_read_pointer_sync (
    .clock    (lane_clock),
    .reset_n  (pointer_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_synced)
  );

  always_ff @(posedge lane_clock or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      synced_read_pointer <= '0;
    end else begin
      synced_read_pointer <= gray_to_binary(read_pointer_gray_synced);
    end
  end

  // ---------------------------------------------------------------------------
  // Flush, idle deletion and overflow
  // ---------------------------------------------------------------------------
  // The binary write pointer keeps only its address bits, because its top bit
  // equals the top bit of the Gray code.
  address_t write_address;
  pointer_t write_pointer;
  pointer_t write_pointer_next;
  pointer_t write_fill;
  logic     word_ignored;
  logic     word_deleted;
  logic     buffer_full;
  logic     write_enable;
  logic     word_lost;

  assign write_pointer      = {write_pointer_gray[POINTER_BITS-1], write_address};
  assign write_pointer_next = write_pointer + 1'b1;
  assign write_fill         = write_pointer - synced_read_pointer;

  assign word_ignored = (write_word[13:12] == WORD_IDLE) || (write_word[13:12] == WORD_RESERVED);
  assign word_deleted = flush_seen || (word_ignored && (write_fill > CENTRE));
  assign buffer_full  = write_fill[POINTER_BITS-1];
  assign write_enable = write_valid && !word_deleted && !buffer_full;
  assign word_lost    = write_valid && !word_deleted && buffer_full;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  always_ff @(posedge lane_clock or negedge pointer_reset_n) begin
    if (!pointer_reset_n) begin
      write_address      <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_address      <= write_pointer_next[ADDRESS_BITS-1:0];
      write_pointer_gray <= binary_to_gray(write_pointer_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge lane_clock) begin
    if (write_enable) begin
      storage[write_address] <= write_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Overflow flag
  // ---------------------------------------------------------------------------
  always_ff @(posedge lane_clock or negedge overflow_reset_n) begin
    if (!overflow_reset_n) begin
      overflow_flag <= 1'b0;
    end else if (word_lost) begin
      overflow_flag <= 1'b1;
    end
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Write pointer as the core sees it
  // ---------------------------------------------------------------------------
  pointer_t write_pointer_gray_synced;
  pointer_t synced_write_pointer;

  sync_2ff #(.WIDTH(POINTER_BITS)) u_write_pointer_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_synced)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      synced_write_pointer <= '0;
    end else begin
      synced_write_pointer <= gray_to_binary(write_pointer_gray_synced);
    end
  end

  // ---------------------------------------------------------------------------
  // Read pointer and fill
  // ---------------------------------------------------------------------------
  // Every candidate is formed from registers, so the late pop only selects.
  // fetch_address is the word that the head register loads next: the word at
  // the read pointer while the buffer is empty, else the one behind it.
  address_t read_address;
  address_t fetch_address;
  pointer_t read_pointer;
  pointer_t read_pointer_plus1;
  address_t read_address_plus2;
  pointer_t fill_held;
  pointer_t fill_popped;
  pointer_t read_pointer_next;
  pointer_t fill_next;
  address_t fetch_address_next;
  logic     buffer_empty;

  assign read_pointer       = {read_pointer_gray[POINTER_BITS-1], read_address};
  assign read_pointer_plus1 = read_pointer + 6'd1;
  assign read_address_plus2 = read_address + 5'd2;
  assign fill_held          = synced_write_pointer - read_pointer;
  assign fill_popped        = synced_write_pointer - read_pointer_plus1;
  assign buffer_empty       = (fill == '0);

  // While the lane is down the read pointer follows the write pointer, which
  // discards every word written before the lane reset. The Gray read pointer
  // may then jump by several steps. That is safe only because the lane side
  // has stopped writing, and the reset's minimum length lets its synchronizer
  // settle before the writes resume.
  always_comb begin
    if (!lane_up) begin
      read_pointer_next  = synced_write_pointer;
      fill_next          = '0;
      fetch_address_next = synced_write_pointer[ADDRESS_BITS-1:0];
    end else if (pop) begin
      read_pointer_next  = read_pointer_plus1;
      fill_next          = fill_popped;
      fetch_address_next = (fill_popped == '0) ? read_pointer_plus1[ADDRESS_BITS-1:0]
                                               : read_address_plus2;
    end else begin
      read_pointer_next  = read_pointer;
      fill_next          = fill_held;
      fetch_address_next = (fill_held == '0) ? read_pointer[ADDRESS_BITS-1:0]
                                             : read_pointer_plus1[ADDRESS_BITS-1:0];
    end
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_address      <= '0;
      read_pointer_gray <= '0;
      fetch_address     <= '0;
      fill              <= '0;
    end else begin
      read_address      <= read_pointer_next[ADDRESS_BITS-1:0];
      read_pointer_gray <= binary_to_gray(read_pointer_next);
      fetch_address     <= fetch_address_next;
      fill              <= fill_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Head word
  // ---------------------------------------------------------------------------
  // A word is loaded here no earlier than the edge at which the synchronized
  // write pointer admits it, two core cycles after the Gray pointer first
  // showed the write, so the storage word is settled by then.
  always_ff @(posedge core_clock) begin
    if (buffer_empty || pop) begin
      head_word <= storage[fetch_address];
    end
  end

endmodule
