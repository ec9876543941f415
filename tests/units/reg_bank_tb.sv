// ---------------------------------------------------------------------------
// reg_bank_tb.sv : register port unit testbench with its own register model
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reg_bank_tb;

  // ---------------------------------------------------------------------------
  // Clock, raw reset and a two-stage release as in the block
  // ---------------------------------------------------------------------------
  logic        clock = 1'b0;
  logic        raw_reset_n = 1'b0;
  logic [1:0]  reset_stages = '0;
  logic        reset_n;
  int          cycle = 0;

  always #5 clock = ~clock;

  always @(posedge clock or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      reset_stages <= '0;
    end else begin
      reset_stages <= {reset_stages[0], 1'b1};
    end
  end

  assign reset_n = reset_stages[1];

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        run;
  logic [11:0] baseline;
  logic [11:0] threshold;
  logic [3:0]  n_candidates;
  logic [19:0] ambiguity_interval;
  logic [15:0] tolerance;
  logic [15:0] age_limit;
  logic        template_write;
  logic [3:0]  template_select;
  logic [3:0]  template_tap;
  logic [11:0] template_value;
  logic [3:0]  lane_up = '0;
  logic        aligned = 1'b0;
  logic [3:0]  overflow = '0;
  logic [3:0]  underflow = '0;
  logic [3:0]  underflow_clear;
  logic        engines_idle = 1'b1;
  logic        echo_opened = 1'b0;
  logic        echo_dropped = 1'b0;
  logic [1:0]  echo_merged = '0;
  logic        point_sent = 1'b0;
  logic        record_started = 1'b0;
  logic        align_error = 1'b0;
  logic [31:0] time_now = 32'hFFFF_FFF0;

  reg_bank dut (.*);

  // ---------------------------------------------------------------------------
  // Register model, from the register map
  // ---------------------------------------------------------------------------
  typedef struct {
    logic        run;
    logic [11:0] baseline;
    logic [11:0] threshold;
    logic [3:0]  n_cand;
    logic [19:0] r_amb;
    logic [15:0] tolerance;
    logic [15:0] age_limit;
    logic        template_error;
    logic [31:0] echoes;
    logic [31:0] dropped;
    logic [31:0] merged;
    logic [31:0] points;
    logic [31:0] records;
    logic [31:0] align_errors;
  } model_t;

  model_t      model;
  int          errors = 0;
  int          requests = 0;
  int          template_writes = 0;
  int          template_refusals = 0;

  function automatic model_t model_reset();
    model_t m;
    m.run            = 1'b0;
    m.baseline       = '0;
    m.threshold      = '0;
    m.n_cand         = 4'd1;
    m.r_amb          = '0;
    m.tolerance      = '0;
    m.age_limit      = 16'd400;
    m.template_error = 1'b0;
    m.echoes         = '0;
    m.dropped        = '0;
    m.merged         = '0;
    m.points         = '0;
    m.records        = '0;
    m.align_errors   = '0;
    return m;
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] address);
    logic [31:0] status;
    status = '0;
    status[3:0]   = lane_up;
    status[4]     = aligned;
    status[11:8]  = overflow;
    status[15:12] = underflow;
    status[16]    = model.template_error;
    status[17]    = engines_idle;
    case ({address[15:2], 2'b00})
      16'h0000: return 32'h574B_5250;
      16'h0004: return {31'd0, model.run};
      16'h0008: return status;
      16'h000C: return {20'd0, model.baseline};
      16'h0010: return {20'd0, model.threshold};
      16'h0014: return {28'd0, model.n_cand};
      16'h0018: return {12'd0, model.r_amb};
      16'h001C: return {16'd0, model.tolerance};
      16'h0020: return {16'd0, model.age_limit};
      16'h0040: return model.echoes;
      16'h0044: return model.dropped;
      16'h0048: return model.merged;
      16'h004C: return model.points;
      16'h0050: return model.records;
      16'h0054: return model.align_errors;
      16'h0058: return time_now;
      default:  return 32'd0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Checker: acknowledge timing, read data, outputs and template broadcast
  // ---------------------------------------------------------------------------
  // A request begins in a cycle with reg_req high that follows a cycle with
  // reg_req low, an acknowledge or the core reset. It is decoded in the next
  // cycle and acknowledged in the one after.
  bit          ack_due = 1'b0;
  logic [31:0] read_due = '0;
  bit          template_due = 1'b0;
  logic [3:0]  select_due = '0;
  logic [3:0]  tap_due = '0;
  logic [11:0] value_due = '0;
  bit          request_before = 1'b0;
  bit          ack_before = 1'b0;
  bit          begins;
  bit          decode_due = 1'b0;
  bit          decode_write = 1'b0;
  logic [15:0] decode_address = '0;
  logic [31:0] decode_data = '0;

  always @(posedge clock or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      model          = model_reset();
      ack_due        = 1'b0;
      template_due   = 1'b0;
      request_before = 1'b0;
      ack_before     = 1'b0;
      decode_due     = 1'b0;
    end else if (!reset_n) begin
      if (reg_ack) begin
        $error("cycle %0d: acknowledge while the core is in reset", cycle);
        errors++;
      end
      model          = model_reset();
      ack_due        = 1'b0;
      template_due   = 1'b0;
      request_before = 1'b0;
      ack_before     = 1'b0;
      decode_due     = 1'b0;
    end else begin
      // Values of this cycle against what the previous cycle set up
      if (reg_ack !== ack_due) begin
        $error("cycle %0d: reg_ack %b, expected %b", cycle, reg_ack, ack_due);
        errors++;
      end
      if (ack_due && reg_rdata !== read_due) begin
        $error("cycle %0d: reg_rdata %h, expected %h", cycle, reg_rdata, read_due);
        errors++;
      end
      if (template_write !== template_due
          || (template_due && {template_select, template_tap, template_value} !== {select_due, tap_due, value_due})) begin
        $error("cycle %0d: template broadcast %b %0d %0d %h, expected %b %0d %0d %h", cycle,
               template_write, template_select, template_tap, template_value,
               template_due, select_due, tap_due, value_due);
        errors++;
      end
      if ({run, baseline, threshold, n_candidates, ambiguity_interval, tolerance, age_limit}
          !== {model.run, model.baseline, model.threshold, model.n_cand, model.r_amb,
               model.tolerance, model.age_limit}) begin
        $error("cycle %0d: configuration outputs differ from the model", cycle);
        errors++;
      end

      // Decode of the request that began in the previous cycle, against the
      // registers as they stand in this cycle
      template_due = 1'b0;
      if (decode_due) begin
        read_due = decode_write ? 32'd0 : model_read(decode_address);
        requests++;
        if (decode_write) begin
          automatic logic [15:0] address = {decode_address[15:2], 2'b00};
          if (address >= 16'h0400 && address <= 16'h063C) begin
            if (!model.run && engines_idle) begin
              template_due = 1'b1;
              select_due   = 4'((address - 16'h0400) / 64);
              tap_due      = 4'(((address - 16'h0400) / 4) % 16);
              value_due    = decode_data[11:0];
              template_writes++;
            end else begin
              model.template_error = 1'b1;
              template_refusals++;
            end
          end
          case (address)
            16'h0004: model.run       = decode_data[0];
            16'h0008: if (decode_data[16]) model.template_error = 1'b0;
            16'h000C: model.baseline  = decode_data[11:0];
            16'h0010: model.threshold = decode_data[11:0];
            16'h0014: model.n_cand    = (decode_data[3:0] == 0) ? 4'd1 : (decode_data[3:0] > 8) ? 4'd8 : decode_data[3:0];
            16'h0018: model.r_amb     = decode_data[19:0];
            16'h001C: model.tolerance = decode_data[15:0];
            16'h0020: model.age_limit = (decode_data[15:0] > 400) ? 16'd400 : decode_data[15:0];
            default: ;
          endcase
        end
      end

      // A request that begins in this cycle is decoded in the next
      begins = reg_req && (!request_before || ack_before);
      if (begins) begin
        decode_write   = reg_write;
        decode_address = reg_addr;
        decode_data    = reg_wdata;
      end
      ack_before     = ack_due;
      ack_due        = decode_due;
      decode_due     = begins;
      request_before = reg_req;

      // Events of this cycle count at its end
      model.echoes       += 32'(echo_opened);
      model.dropped      += 32'(echo_dropped);
      model.merged       += 32'(echo_merged);
      model.points       += 32'(point_sent);
      model.records      += 32'(record_started);
      model.align_errors += 32'(align_error);
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs that change on their own
  // ---------------------------------------------------------------------------
  int          event_percent = 30;
  bit          idle_random = 1'b1;

  always @(posedge clock) begin
    time_now       <= time_now + 32'd1;
    echo_opened    <= ($urandom % 100) < event_percent;
    echo_dropped   <= ($urandom % 100) < event_percent;
    echo_merged    <= (($urandom % 100) < event_percent) ? 2'($urandom % 3) : 2'd0;
    point_sent     <= ($urandom % 100) < event_percent;
    record_started <= ($urandom % 100) < event_percent;
    align_error    <= ($urandom % 100) < event_percent;
    if (($urandom % 16) == 0) begin
      lane_up   <= 4'($urandom);
      aligned   <= 1'($urandom);
      overflow  <= 4'($urandom);
      underflow <= 4'($urandom);
    end
    if (idle_random && ($urandom % 8) == 0) begin
      engines_idle <= 1'($urandom);
    end
  end

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------
  logic [31:0] last_read;
  int          last_ack_cycle;

  // Called just after a rising edge; returns just after the edge that ends the
  // acknowledge cycle. The port is driven 1 ns after the edge, because the
  // simulator lets a nonblocking drive from this process reach the block at the
  // edge itself, which would hide the cycle of the port registers.
  task automatic present(input bit write, input logic [15:0] address, input logic [31:0] data);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      @(negedge clock);
    end while (!reg_ack);
    last_read      = reg_rdata;
    last_ack_cycle = cycle;
    @(posedge clock);
    #1;
    reg_req   = 1'b0;
    reg_write = 1'($urandom);
    reg_addr  = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clock);
    present(write, address, data);
  endtask

  // Back to back: the next request is presented in the cycle after the acknowledge
  task automatic access_next(input bit write, input logic [15:0] address, input logic [31:0] data);
    present(write, address, data);
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom % 10)
      0, 1, 2: return 16'(4 * ($urandom % 9)) | 16'($urandom % 4);
      3, 4:    return 16'h0040 + 16'(4 * ($urandom % 7));
      5, 6:    return 16'h0400 + 16'(4 * ($urandom % 144));
      7:       return 16'h0640 + 16'(4 * ($urandom % 112));
      8:       return 16'($urandom);
      default: return 16'(4 * ($urandom % 32));
    endcase
  endfunction

  function automatic logic [31:0] random_data();
    case ($urandom % 4)
      0:       return 32'($urandom % 16);
      1:       return 32'(390 + $urandom % 20);
      2:       return 32'h0001_0000;
      default: return $urandom;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Directed cases
  // ---------------------------------------------------------------------------
  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    access(1'b0, address, 32'd0);
    if (last_read !== value) begin
      $error("%s: read %h, expected %h", what, last_read, value);
      errors++;
    end
  endtask

  task automatic directed();
    // Reset values and identifier
    expect_read(16'h0000, 32'h574B_5250, "ID");
    expect_read(16'h0003, 32'h574B_5250, "ID with byte offset");
    expect_read(16'h0014, 32'd1, "N_CAND reset");
    expect_read(16'h0020, 32'd400, "AGE_LIMIT reset");
    expect_read(16'h005C, 32'd0, "unlisted address");
    expect_read(16'h0400, 32'd0, "template read");

    // Clamps
    access(1'b1, 16'h0014, 32'd0);
    expect_read(16'h0014, 32'd1, "N_CAND 0");
    access(1'b1, 16'h0014, 32'd9);
    expect_read(16'h0014, 32'd8, "N_CAND 9");
    access(1'b1, 16'h0014, 32'h0000_0015);
    expect_read(16'h0014, 32'd5, "N_CAND upper bits");
    access(1'b1, 16'h0020, 32'd401);
    expect_read(16'h0020, 32'd400, "AGE_LIMIT 401");
    access(1'b1, 16'h0020, 32'h0001_0005);
    expect_read(16'h0020, 32'd5, "AGE_LIMIT upper bits");

    // Template gating, error flag and W1C
    idle_random  = 1'b0;
    engines_idle <= 1'b0;
    access(1'b1, 16'h0404, 32'h123);
    engines_idle <= 1'b1;
    access(1'b1, 16'h0008, 32'h0000_FFFF);
    access(1'b1, 16'h0004, 32'd1);
    access(1'b1, 16'h063C, 32'h456);
    access(1'b1, 16'h0004, 32'd0);
    access(1'b1, 16'h0008, 32'h0001_0000);
    access(1'b1, 16'h063C, 32'h789);
    access(1'b1, 16'h0640, 32'h789);
    access(1'b1, 16'h03FC, 32'h789);
    idle_random = 1'b1;

    // Back-to-back requests complete every third cycle, repeats included
    @(posedge clock);
    for (int n = 0; n < 40; n++) begin
      int previous_ack = last_ack_cycle;
      if (n % 8 < 2) begin
        access_next(1'b0, 16'h0058, 32'd0);
      end else begin
        access_next(1'($urandom), random_address(), random_data());
      end
      if (n > 0 && last_ack_cycle - previous_ack != 3) begin
        $error("back-to-back acknowledges %0d cycles apart", last_ack_cycle - previous_ack);
        errors++;
      end
    end
  endtask

  task automatic random_traffic(input int count);
    for (int n = 0; n < count; n++) begin
      if (($urandom % 3) == 0) begin
        access_next(1'($urandom), random_address(), random_data());
      end else begin
        repeat ($urandom % 4) @(posedge clock);
        access(1'($urandom), random_address(), random_data());
      end
    end
  endtask

  // Request held across a core reset and one raised in the first cycle after
  // it, both acknowledged in the fourth cycle after the release
  task automatic reset_cases();
    int release_cycle;
    int ack_cycle;
    @(posedge clock);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 16'h0000;
    #2 raw_reset_n = 1'b0;
    repeat (8) @(posedge clock);
    #3 raw_reset_n = 1'b1;
    release_cycle = cycle;
    do begin
      @(negedge clock);
    end while (!reg_ack);
    ack_cycle = cycle;
    @(posedge clock);
    if (ack_cycle != release_cycle + 4 || reg_rdata !== 32'h574B_5250) begin
      $error("request held over reset: acknowledge in cycle %0d after release %0d, data %h",
             ack_cycle, release_cycle, reg_rdata);
      errors++;
    end
    #1 reg_req = 1'b0;

    // Request raised in the first cycle after the release
    #3 raw_reset_n = 1'b0;
    repeat (8) @(posedge clock);
    #3 raw_reset_n = 1'b1;
    release_cycle = cycle;
    @(posedge clock);
    present(1'b0, 16'h0014, 32'd0);
    if (last_ack_cycle != release_cycle + 4 || last_read !== 32'd1) begin
      $error("request after release: acknowledge in cycle %0d after release %0d, data %h",
             last_ack_cycle, release_cycle, last_read);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence and verdict
  // ---------------------------------------------------------------------------
  initial begin
    model = model_reset();
    repeat (3) @(posedge clock);
    #3 raw_reset_n = 1'b1;
    repeat (3) @(posedge clock);
    directed();
    random_traffic(3000);
    event_percent = 90;
    random_traffic(1000);
    reset_cases();
    random_traffic(500);
    repeat (4) @(posedge clock);
    $display("requests %0d, template writes %0d, refused %0d", requests, template_writes, template_refusals);
    if (template_writes == 0 || template_refusals == 0) begin
      $error("template gating not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
