// ---------------------------------------------------------------------------
// reg_bank.sv : register port, configuration, status and counters
// ---------------------------------------------------------------------------
module reg_bank (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        run,
  output logic [11:0] baseline,
  output logic [11:0] threshold,
  output logic [3:0]  n_candidates,
  output logic [19:0] ambiguity_interval,
  output logic [15:0] tolerance,
  output logic [15:0] age_limit,

  output logic        template_write,
  output logic [3:0]  template_select,
  output logic [3:0]  template_tap,
  output logic [11:0] template_value,

  input  logic [3:0]  lane_up,
  input  logic        aligned,
  input  logic [3:0]  overflow,
  input  logic [3:0]  underflow,
  output logic [3:0]  underflow_clear,
  input  logic        engines_idle,

  input  logic        echo_opened,
  input  logic        echo_dropped,
  input  logic [1:0]  echo_merged,
  input  logic        point_sent,
  input  logic        record_started,
  input  logic        align_error,
  input  logic [31:0] time_now
);

  // ---------------------------------------------------------------------------
  // Register map, word addresses
  // ---------------------------------------------------------------------------
  localparam logic [4:0]  ADDRESS_ID           = 5'h00;
  localparam logic [4:0]  ADDRESS_CONTROL      = 5'h01;
  localparam logic [4:0]  ADDRESS_STATUS       = 5'h02;
  localparam logic [4:0]  ADDRESS_BASELINE     = 5'h03;
  localparam logic [4:0]  ADDRESS_THRESHOLD    = 5'h04;
  localparam logic [4:0]  ADDRESS_N_CAND       = 5'h05;
  localparam logic [4:0]  ADDRESS_R_AMB        = 5'h06;
  localparam logic [4:0]  ADDRESS_TOLERANCE    = 5'h07;
  localparam logic [4:0]  ADDRESS_AGE_LIMIT    = 5'h08;
  localparam logic [4:0]  ADDRESS_ECHOES       = 5'h10;
  localparam logic [4:0]  ADDRESS_DROPPED      = 5'h11;
  localparam logic [4:0]  ADDRESS_MERGED       = 5'h12;
  localparam logic [4:0]  ADDRESS_POINTS       = 5'h13;
  localparam logic [4:0]  ADDRESS_RECORDS      = 5'h14;
  localparam logic [4:0]  ADDRESS_ALIGN_ERRORS = 5'h15;
  localparam logic [4:0]  ADDRESS_TIME         = 5'h16;

  localparam logic [31:0] BLOCK_ID             = 32'h574B_5250;
  localparam logic [3:0]  N_CAND_MAX           = 4'd8;
  localparam logic [15:0] AGE_LIMIT_MAX        = 16'd400;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // The request is decoded from these registers alone. A held request is seen
  // here in its acknowledge cycle and once more in the cycle after it, so both
  // cycles are blocked.
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [19:0] request_data;
  logic        ack_previous;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
      ack_previous    <= 1'b0;
    end else begin
      request         <= reg_req;
      request_write   <= reg_write;
      request_address <= reg_addr[15:2];
      request_data    <= reg_wdata[19:0];
      ack_previous    <= reg_ack;
    end
  end

  // Byte offset and unlisted write bits are ignored
  logic        unused_request_bits;

  assign unused_request_bits = ^{reg_addr[1:0], reg_wdata[31:20]};

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic        sample;
  logic        write;
  logic        low_page;
  logic        template_page;
  logic [4:0]  register_index;

  assign sample         = request & ~reg_ack & ~ack_previous;
  assign write          = sample & request_write;
  assign low_page       = request_address[13:5] == 9'd0;
  assign template_page  = (request_address[13:8] == 6'b000001) & (request_address[7:4] <= 4'd8);
  assign register_index = request_address[4:0];

  logic        write_control;
  logic        write_status;
  logic        write_baseline;
  logic        write_threshold;
  logic        write_n_cand;
  logic        write_r_amb;
  logic        write_tolerance;
  logic        write_age_limit;
  logic        write_template;

  assign write_control   = write & low_page & (register_index == ADDRESS_CONTROL);
  assign write_status    = write & low_page & (register_index == ADDRESS_STATUS);
  assign write_baseline  = write & low_page & (register_index == ADDRESS_BASELINE);
  assign write_threshold = write & low_page & (register_index == ADDRESS_THRESHOLD);
  assign write_n_cand    = write & low_page & (register_index == ADDRESS_N_CAND);
  assign write_r_amb     = write & low_page & (register_index == ADDRESS_R_AMB);
  assign write_tolerance = write & low_page & (register_index == ADDRESS_TOLERANCE);
  assign write_age_limit = write & low_page & (register_index == ADDRESS_AGE_LIMIT);
  assign write_template  = write & template_page;

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic        template_taken;
  logic        template_refused;

  assign template_taken   = write_template & ~run & engines_idle;
  assign template_refused = write_template & ~template_taken;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      run                <= 1'b0;
      baseline           <= '0;
      threshold          <= '0;
      n_candidates       <= 4'd1;
      ambiguity_interval <= '0;
      tolerance          <= '0;
      age_limit          <= AGE_LIMIT_MAX;
    end else begin
      if (write_control) begin
        run <= request_data[0];
      end
      if (write_baseline) begin
        baseline <= request_data[11:0];
      end
      if (write_threshold) begin
        threshold <= request_data[11:0];
      end
      if (write_n_cand) begin
        if (request_data[3:0] == 4'd0) begin
          n_candidates <= 4'd1;
        end else if (request_data[3:0] > N_CAND_MAX) begin
          n_candidates <= N_CAND_MAX;
        end else begin
          n_candidates <= request_data[3:0];
        end
      end
      if (write_r_amb) begin
        ambiguity_interval <= request_data[19:0];
      end
      if (write_tolerance) begin
        tolerance <= request_data[15:0];
      end
      if (write_age_limit) begin
        age_limit <= (request_data[15:0] > AGE_LIMIT_MAX) ? AGE_LIMIT_MAX : request_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template broadcast and error flag
  // ---------------------------------------------------------------------------
  logic        template_error;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      template_write  <= 1'b0;
      template_select <= '0;
      template_tap    <= '0;
      template_value  <= '0;
      template_error  <= 1'b0;
    end else begin
      template_write <= template_taken;
      if (template_taken) begin
        template_select <= request_address[7:4];
        template_tap    <= request_address[3:0];
        template_value  <= request_data[11:0];
      end

      // A refusal in the clearing cycle wins, so the flag reads 1 afterwards
      if (template_refused) begin
        template_error <= 1'b1;
      end else if (write_status & request_data[16]) begin
        template_error <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Underflow clear
  // ---------------------------------------------------------------------------
  // The flags stay in lane_deskew, which gives a set in the same cycle
  // precedence over this clear.
  assign underflow_clear = {4{write_status}} & request_data[15:12];

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  logic [31:0] echoes;
  logic [31:0] dropped;
  logic [31:0] merged;
  logic [31:0] points;
  logic [31:0] records;
  logic [31:0] align_errors;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      echoes       <= '0;
      dropped      <= '0;
      merged       <= '0;
      points       <= '0;
      records      <= '0;
      align_errors <= '0;
    end else begin
      echoes       <= echoes       + {31'd0, echo_opened};
      dropped      <= dropped      + {31'd0, echo_dropped};
      merged       <= merged       + {30'd0, echo_merged};
      points       <= points       + {31'd0, point_sent};
      records      <= records      + {31'd0, record_started};
      align_errors <= align_errors + {31'd0, align_error};
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {14'd0, engines_idle, template_error, underflow, overflow, 3'd0, aligned, lane_up};

  always_comb begin
    read_value = '0;
    if (low_page) begin
      case (register_index)
        ADDRESS_ID:           read_value = BLOCK_ID;
        ADDRESS_CONTROL:      read_value = {31'd0, run};
        ADDRESS_STATUS:       read_value = status;
        ADDRESS_BASELINE:     read_value = {20'd0, baseline};
        ADDRESS_THRESHOLD:    read_value = {20'd0, threshold};
        ADDRESS_N_CAND:       read_value = {28'd0, n_candidates};
        ADDRESS_R_AMB:        read_value = {12'd0, ambiguity_interval};
        ADDRESS_TOLERANCE:    read_value = {16'd0, tolerance};
        ADDRESS_AGE_LIMIT:    read_value = {16'd0, age_limit};
        ADDRESS_ECHOES:       read_value = echoes;
        ADDRESS_DROPPED:      read_value = dropped;
        ADDRESS_MERGED:       read_value = merged;
        ADDRESS_POINTS:       read_value = points;
        ADDRESS_RECORDS:      read_value = records;
        ADDRESS_ALIGN_ERRORS: read_value = align_errors;
        ADDRESS_TIME:         read_value = time_now;
        default:              read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack   <= sample;
      reg_rdata <= (sample & ~request_write) ? read_value : 32'd0;
    end
  end

endmodule
