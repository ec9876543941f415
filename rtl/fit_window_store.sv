// ---------------------------------------------------------------------------
// fit_window_store.sv : shifting window store with window information
// ---------------------------------------------------------------------------
module fit_window_store (
  input  logic                       clock,
  input  logic                       scan_en,
  input  logic                       load,
  input  logic [4:0]                 load_word,
  input  logic [31:0]                load_data,
  input  logic                       advance,
  output logic [15:0][12:0]          operand,
  output logic [15:0][12:0]          capture,
  output logic [31:0]                timestamp,
  output logic [11:0]                line,
  output logic [9:0]                 column,
  output logic [11:0]                start_group,
  output logic                       merged,
  output waxwing_pkg::history_mark_t mark
);

  // ---------------------------------------------------------------------------
  // Store clock
  // ---------------------------------------------------------------------------
  // The store moves only on a loaded word or a coarse lag, so its clock is
  // gated by exactly that and its registers need no enable.
  logic store_clock;

  clock_gate u_store_clock_gate (
    .clock       (clock),
    .enable      (load || advance),
    .test_enable (scan_en),
    .gated_clock (store_clock)
  );

  // ---------------------------------------------------------------------------
  // Sample shift register
  // ---------------------------------------------------------------------------
  // Words enter at position 31 and move down one place per loaded word and per
  // coarse lag. The baseline is subtracted as a word moves from position 27 to
  // 26, which every word passes after the baseline (word 4) has arrived and
  // before it reaches the multiplier taps at positions 0 to 15. Positions -4
  // to -1 keep the words that have left the taps, so the best lag's samples
  // can still be captured when its sum is compared four cycles later.
  localparam int DIFFERENCE_WORDS = 31;
  localparam int RAW_WORDS        = 5;
  localparam int BEHIND_WORDS     = 4;

  logic [12:0] difference [DIFFERENCE_WORDS];
  logic [11:0] raw        [RAW_WORDS];
  logic [11:0] baseline;
  logic        ended;

  always_ff @(posedge store_clock) begin
    for (int i = 0; i < DIFFERENCE_WORDS - 1; i++) begin
      difference[i] <= difference[i + 1];
    end
    difference[DIFFERENCE_WORDS - 1] <= {1'b0, raw[0]} - {1'b0, baseline};
    for (int i = 0; i < RAW_WORDS - 1; i++) begin
      raw[i] <= raw[i + 1];
    end
    raw[RAW_WORDS - 1] <= (ended && load_word[4:3] != 2'd0) ? baseline : load_data[11:0];
  end

  // A window cut by its record's end stops at the first of words 7 to 30
  // with bit 31 set, and the slot's later words are not written. They are
  // read as BASELINE, which the store holds from word 4 on. The flag is not
  // reset, so words 0 to 7 never look at it.
  logic end_word;

  assign end_word = load && !ended && load_word >= 5'd7 && load_word != 5'd31 && load_data[31];

  always_ff @(posedge store_clock) begin
    if (load && load_word == 5'd0) begin
      ended <= 1'b0;
    end else if (end_word) begin
      ended <= 1'b1;
    end
  end

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      operand[n] = difference[n + BEHIND_WORDS];
      capture[n] = difference[n];
    end
  end

  // ---------------------------------------------------------------------------
  // Window information
  // ---------------------------------------------------------------------------
  always_ff @(posedge store_clock) begin
    if (load) begin
      case (load_word)
        5'd0: begin
          timestamp[19:0] <= load_data[31:12];
        end
        5'd1: begin
          timestamp[31:20] <= load_data[31:20];
          line[7:0]        <= load_data[19:12];
        end
        5'd2: begin
          line[11:8] <= load_data[31:28];
          column     <= load_data[27:18];
        end
        5'd3: begin
          start_group <= load_data[31:20];
        end
        5'd4: begin
          baseline <= load_data[31:20];
        end
        5'd5: begin
          mark.horizontal <= load_data[31:16];
        end
        5'd6: begin
          mark.vertical <= load_data[31:16];
        end
        5'd31: begin
          if (!ended) begin
            merged <= load_data[31];
          end
        end
        default: begin
          if (end_word) begin
            merged <= load_data[30];
          end
        end
      endcase
    end
  end

endmodule
