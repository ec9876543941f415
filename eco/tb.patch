# ---------------------------------------------------------------------------
# tb.patch : release 1.2, bench runs for the STATUS underflow clear
# ---------------------------------------------------------------------------
--- a/tb/waxwing_tb.sv
+++ b/tb/waxwing_tb.sv
@@ -168,6 +168,9 @@
   real lane_phase  [4];
   real lane_rise   [4];
 
+  // a stopped lane clock rises again when the flag falls
+  bit  lane_stopped [4] = '{default: 1'b0};
+
   initial begin : core_clock
     real next_edge;
     core_clk = 1'b0;
@@ -188,6 +191,10 @@
       next_edge = lane_phase[n];
       #(next_edge - $realtime);
       forever begin
+        if (lane_stopped[n]) begin
+          wait (!lane_stopped[n]);
+          next_edge = $realtime;
+        end
         lane_rise[n] = next_edge;
         lane_clk[n]  = 1'b1;
         next_edge    = next_edge + lane_period[n] / 2.0;
@@ -712,12 +719,24 @@
   int  lane_record [4] = '{default: 0};
   real align_capture [4][RECORD_DEPTH];
 
+  // idle words sent in place of word pause_index, then an optional clock stop
+  int  pause_index [4] = '{default: -1};
+  int  pause_words [4] = '{default: 0};
+  bit  pause_stop  [4] = '{default: 1'b0};
+  bit  pause_force [4] = '{default: 1'b0};
+  int  align_pending [4] = '{default: -1};
+
   for (genvar n = 0; n < 4; n++) begin : g_lane_driver
     always @(posedge lane_clk[n]) begin
       real edge_at;
       logic [16:0] word;
       edge_at = lane_rise[n];
       #(2.0);
+      // an alignment word is captured at the edge after it is set, which a
+      // stopped clock delays
+      if (align_pending[n] >= 0)
+        align_capture[n][align_pending[n]] = edge_at;
+      align_pending[n] = -1;
       if (traffic_on && !lane_go[n]) begin
         lane_go[n]      = 1'b1;
         lane_index[n]   = 0;
@@ -730,19 +749,33 @@
       if (lane_go[n] && lane_index[n] < lane_length[n]) begin
         word = lane_word(n, lane_index[n]);
       end
+      // The clock stops before the edge that would capture the word set
+      // here, so the capture register keeps the last idle word.
+      if (lane_go[n] && lane_index[n] == pause_index[n] && pause_words[n] == 0) begin
+        pause_index[n] = -1;
+        pause_force[n] = 1'b1;
+        if (pause_stop[n])
+          lane_stopped[n] = 1'b1;
+        pause_stop[n] = 1'b0;
+      end
       // The digitizer's words arrive at one rate on every lane, so a lane
       // whose clock runs fast pads with idle words before each record
       // (specification, section 2.2): an alignment word waits until the
       // slowest lane would send it.
-      if (lane_go[n] && lane_index[n] < lane_length[n] && word[15:14] == 2'b10 &&
+      if (lane_go[n] && lane_index[n] == pause_index[n]) begin
+        lane_data[n] = IDLE_WORD;
+        pause_words[n]--;
+      end else if (lane_go[n] && lane_index[n] < lane_length[n] && word[15:14] == 2'b10 && !pause_force[n] &&
           edge_at < lane_start[n] + real'(lane_index[n]) * slowest_lane_period() - lane_period[n] / 2.0) begin
         lane_data[n] = IDLE_WORD;
       end else if (lane_go[n] && lane_index[n] < lane_length[n]) begin
         lane_data[n] = word[15:0];
+        pause_force[n] = 1'b0;
         if (word[15:14] == 2'b10) begin
           if (alignment_dropped(n, lane_record[n]))
             lane_data[n] = IDLE_WORD;
           align_capture[n][lane_record[n]] = edge_at + lane_period[n];
+          align_pending[n] = lane_record[n];
           lane_record[n]++;
         end
         lane_index[n]++;
@@ -1373,6 +1406,7 @@
   int     status_seen [4];
   int     resolved_seen;
   logic [63:0] beat0;
+  longint      shot_cycle [RECORD_DEPTH];
 
   function automatic void epoch_clear();
     history_count[0] = 0;
@@ -1398,6 +1432,8 @@
     for (int s = 0; s < 4; s++)
       status_seen[s] = 0;
     resolved_seen = 0;
+    for (int r = 0; r < record_count; r++)
+      shot_cycle[r] = -1;
     own_clear();
   endfunction
 
@@ -1460,6 +1496,8 @@
     if (record < 0)
       fail($sformatf("point for column %0d, line %0d names no record still to come", first[27:18], first[17:8]));
     record_pointer = record;
+    if (shot_cycle[record] < 0)
+      shot_cycle[record] = shot;
     line = record_line[record];
     last_capture = align_capture[0][record];
     for (int n = 1; n < 4; n++)
@@ -2276,6 +2314,14 @@
       at = record_middle(0, r) + real'(k) * core_period / 4.0 + 0.3;
       core_restart(1'b1, 4'h0, at, k[0]);
     end
+    for (int k = 0; k < 2; k++) begin
+      ticks(200);
+      r = record_ahead(4, 300);
+      if (r + 6 >= record_count)
+        fail($sformatf("core_reset case too short: %0d of 2 core resets with a STATUS write placed", k));
+      at = record_middle(1, r) + real'(k) * core_period / 2.0 + 0.6;
+      core_restart_clear(at, k[0]);
+    end
     r = record_ahead(4, 0);
     if (r + 4 >= record_count)
       fail("core_reset case too short after the last core reset");
@@ -2694,6 +2740,369 @@
         fail($sformatf("RECORDS %0d, expected %0d", final_records, counts_file[2][31:0]));
       $display("records %0d to %0d skipped with run 0, %0d windows", skip_first, skip_last, opened_inside);
     end
+    stop_traffic();
+    run_underflow();
+  endtask
+
+  // -------------------------------------------------------------------------
+  // registers, second segment: underflow flags, write-one-to-clear
+  // -------------------------------------------------------------------------
+
+  localparam logic [31:0] UNDERFLOW_ALL = 32'h0000_F000;
+
+  // Restart phase of a stopped lane clock after the core edge, away from it.
+  localparam real RESTART_PHASE = 3.0;
+
+  // After a restart the capture register writes its idle word, then the
+  // alignment word. The idle word is popped alone, and the alignment words are
+  // popped once the fill is back at the start level, five cycles after the
+  // alignment word is seen. That puts the last underflow cycle six cycles
+  // before the shot, an estimate that the interface description allows to be
+  // about three cycles out at the ports.
+  localparam int SHOT_AFTER_UNDERFLOW = 6;
+  localparam int UNDERFLOW_WINDOW     = 3;
+
+  logic [3:0] underflow_expected;
+  int         underflow_latency;
+  int         race_count;
+  int         race_lane    [32];
+  int         race_record  [32];
+  longint     race_decode  [32];
+  bit         race_outcome [32];
+
+  function automatic bit record_has_point(input int r);
+    for (int e = 0; e < expected_length; e++)
+      if (expected_record[e] == r)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  task automatic status_expect(input logic [3:0] underflow, input bit template_error, input string when);
+    logic [31:0] status;
+    reg_read_from(ADDR_STATUS, status);
+    if (status[15:12] !== underflow || status[16] !== template_error || status[11:8] !== 4'd0)
+      fail($sformatf("STATUS 0x%08h %s: expected underflow %04b, template_error %0d, no overflow",
+                     status, when, underflow, template_error));
+  endtask
+
+  task automatic status_write(input logic [31:0] data);
+    logic [31:0] rdata;
+    longint      sampled;
+    reg_access(1'b1, ADDR_STATUS, data, rdata, sampled);
+  endtask
+
+  // template write with run 1: ignored, sets template_error
+  task automatic raise_template_error();
+    logic [31:0]        rdata;
+    longint             sampled;
+    logic signed [11:0] tap;
+    tap = template_tap[2][3];
+    reg_access(1'b1, ADDR_TEMPLATE + 16'h004C, 32'h0000_0321, rdata, sampled);
+    template_tap[2][3] = tap;
+  endtask
+
+  task automatic wait_shot(input int r);
+    longint deadline;
+    deadline = cycle + 4000;
+    while (shot_cycle[r] < 0) begin
+      if (cycle > deadline)
+        fail($sformatf("no point of record %0d delivered to time its alignment", r));
+      tick();
+    end
+  endtask
+
+  // Lane n pauses before the alignment word of a record that holds a point,
+  // sends 12 idle words and stops its clock, so its fill runs to 0 in the
+  // aligned state while the others pad `pads` idle words and run on. A lane
+  // above the centre deletes some of the idle words, and at least four must
+  // stay behind its last sample so that the sample can be popped. The
+  // clock restarts once every other lane holds the alignment word with the
+  // start level behind it. With race set, a clearing write is decoded
+  // `offset` cycles after the predicted last underflow cycle. Returns the
+  // record whose alignment words follow the restart.
+  task automatic underflow_event(input int n, input int pads, input bit empty_clear,
+                                 input bit race, input int offset, output int r);
+    logic [31:0] status;
+    longint      deadline;
+    longint      restart;
+    longint      decode;
+    real         late_before [4];
+    real         extra [4];
+    r = record_ahead(1, 40);
+    while (r < record_count && !record_has_point(r))
+      r++;
+    if (r + 4 >= record_count)
+      fail($sformatf("registers case too short for the underflow of lane %0d", n));
+    for (int m = 0; m < 4; m++)
+      late_before[m] = lane_lateness(m);
+    for (int m = 0; m < 4; m++) begin
+      pause_words[m] = (m == n) ? 12 : pads;
+      pause_stop[m]  = (m == n);
+      pause_index[m] = record_word[m][r];
+    end
+
+    deadline = cycle + 2000;
+    while (!lane_stopped[n]) begin
+      if (cycle > deadline)
+        fail($sformatf("lane %0d never reached the alignment word of record %0d", n, r));
+      tick();
+    end
+
+    // the stopped lane empties and stays empty
+    ticks(24);
+    reg_read_from(ADDR_STATUS, status);
+    if (status[15:12] !== (underflow_expected | 4'(1 << n)) || status[11:8] !== 4'd0 || status[4] !== 1'b1)
+      fail($sformatf("STATUS 0x%08h with lane %0d stopped and empty: expected underflow %04b, aligned, no overflow",
+                     status, n, underflow_expected | 4'(1 << n)));
+    underflow_expected[n] = 1'b1;
+    if (empty_clear) begin
+      status_write(32'(1) << (12 + n));
+      status_expect(underflow_expected, 1'b0, $sformatf("after a clear while lane %0d stays empty", n));
+    end
+
+    deadline = cycle + 2000;
+    for (int m = 0; m < 4; m++)
+      while (m != n && lane_record[m] <= r) begin
+        if (cycle > deadline)
+          fail($sformatf("lane %0d never sent the alignment word of record %0d", m, r));
+        tick();
+      end
+
+    restart = cycle + 3;
+    fork
+      begin
+        wait_until(edge_time(restart) + RESTART_PHASE);
+        lane_stopped[n] = 1'b0;
+      end
+    join_none
+    if (race) begin
+      decode = restart + underflow_latency + offset;
+      while (cycle < decode - 1)
+        tick();
+      status_write(32'(1) << (12 + n));
+      reg_read_from(ADDR_STATUS, status);
+      race_lane[race_count]    = n;
+      race_record[race_count]  = r;
+      race_decode[race_count]  = decode;
+      race_outcome[race_count] = status[12 + n];
+      race_count++;
+      underflow_expected[n] = status[12 + n];
+      if (status[15:12] !== underflow_expected || status[11:8] !== 4'd0)
+        fail($sformatf("STATUS 0x%08h after a racing clear of lane %0d: other lanes changed", status, n));
+    end
+    while (cycle < restart + 20)
+      tick();
+
+    // The other lanes now hold the words that they sent while lane n was
+    // stopped, and the read side cannot pop faster than they arrive. Their
+    // clocks pause until each is as late as lane n, which restores the skew.
+    for (int m = 0; m < 4; m++)
+      extra[m] = lane_lateness(m) - late_before[m];
+    for (int m = 0; m < 4; m++)
+      if (m != n && extra[n] > extra[m] + 1.0)
+        fork
+          automatic int  lane = m;
+          automatic real hold = extra[n] - extra[m];
+          begin
+            lane_stopped[lane] = 1'b1;
+            #(hold);
+            lane_stopped[lane] = 1'b0;
+          end
+        join_none
+    ticks(int'(extra[n] / core_period) + 4);
+    for (int m = 0; m < 4; m++)
+      lane_start[m] += extra[n];
+  endtask
+
+  function automatic real lane_lateness(input int n);
+    return lane_rise[n] - (lane_start[n] + real'(lane_index[n] - 1) * lane_period[n]);
+  endfunction
+
+  // first events on each lane, which also time the restart to the last underflow
+  task automatic underflow_basic(input int n, input bit empty_clear, output int r);
+    underflow_event(n, 40, empty_clear, 1'b0, 0, r);
+    wait_shot(r);
+    underflow_latency = int'(shot_cycle[r] - SHOT_AFTER_UNDERFLOW - cycle_at(align_capture[n][r]));
+    status_expect(underflow_expected, 1'b0, $sformatf("after lane %0d refilled", n));
+  endtask
+
+  task automatic run_underflow();
+    int          r;
+    logic [31:0] status;
+    set_lane_ppm(-80, 140, 20, -200);
+    ready_mode = READY_ALWAYS;
+    segment    = 1;
+    run_segment(MATCH_SUBSET, COUNTS_AT_MOST);
+    underflow_expected = 4'd0;
+    race_count = 0;
+    ticks(600);
+    status_expect(4'd0, 1'b0, "before any underflow");
+
+    // lane 0, with a clear while it stays empty, then lane 1
+    underflow_basic(0, 1'b1, r);
+    $display("lane 0 underflow: last set estimated %0d cycles after the restart edge", underflow_latency);
+    underflow_basic(1, 1'b1, r);
+    status_write(32'd0);
+    status_expect(4'b0011, 1'b0, "after writing 0");
+    status_write(32'hFFFF_0FFF & ~UNDERFLOW_ALL);
+    status_expect(4'b0011, 1'b0, "after writing ones outside the underflow bits");
+    reg_write_to(16'h0024, 32'hFFFF_FFFF);
+    reg_write_to(ADDR_ID, 32'hFFFF_FFFF);
+    status_expect(4'b0011, 1'b0, "after writing ones to other addresses");
+    status_write(32'h0000_2000);
+    underflow_expected = 4'b0001;
+    status_expect(4'b0001, 1'b0, "after clearing lane 1 alone");
+    raise_template_error();
+    status_expect(4'b0001, 1'b1, "after a template write with run 1");
+    status_write(TEMPLATE_ERROR);
+    status_expect(4'b0001, 1'b0, "after clearing template_error alone");
+    raise_template_error();
+    status_write(32'h0000_E000);
+    status_expect(4'b0001, 1'b1, "after clearing lanes 1 to 3");
+    status_write(32'hFFFF_FFFF);
+    underflow_expected = 4'b0000;
+    status_expect(4'b0000, 1'b0, "after writing all ones");
+
+    // lanes 2 and 3, cleared one at a time
+    underflow_basic(2, 1'b0, r);
+    underflow_basic(3, 1'b1, r);
+    status_write(32'h0000_4000);
+    underflow_expected = 4'b1000;
+    status_expect(4'b1000, 1'b0, "after clearing lane 2 alone");
+    status_write(32'h0000_8000);
+    underflow_expected = 4'b0000;
+    status_expect(4'b0000, 1'b0, "after clearing lane 3 alone");
+
+    // clearing writes swept across the last underflow cycle: every offset on
+    // lane 0, two on the others
+    for (int offset = -5; offset <= 4; offset++) begin
+      underflow_event(0, 32, 1'b0, 1'b1, offset, r);
+      if (underflow_expected[0]) begin
+        status_write(32'h0000_1000);
+        underflow_expected[0] = 1'b0;
+        status_expect(underflow_expected, 1'b0, "after clearing lane 0 once refilled");
+      end
+    end
+    for (int n = 1; n < 4; n++)
+      for (int offset = -2; offset <= 0; offset += 2) begin
+        underflow_event(n, 32, 1'b0, 1'b1, offset, r);
+        if (underflow_expected[n]) begin
+          status_write(32'(1) << (12 + n));
+          underflow_expected[n] = 1'b0;
+          status_expect(underflow_expected, 1'b0, $sformatf("after clearing lane %0d once refilled", n));
+        end
+      end
+
+    // a clear during a reset of the lane, in the hunt state
+    underflow_event(2, 40, 1'b0, 1'b0, 0, r);
+    underflow_reset_clear(2);
+
+    finish_segment(32'd0);
+    underflow_races();
+    stop_traffic();
+    overflow_kept(1);
+  endtask
+
+  task automatic underflow_reset_clear(input int n);
+    logic [31:0] status;
+    real         at;
+    at = edge_time(cycle + 2) + 1.7;
+    fork
+      pulse_resets(1'b0, 4'(1 << n), at, 20.0 * core_period);
+    join_none
+    wait_until(at);
+    ticks(4);
+    reg_read_from(ADDR_STATUS, status);
+    if (status[12 + n] !== 1'b1 || status[4] !== 1'b0 || status[n] !== 1'b0)
+      fail($sformatf("STATUS 0x%08h during the reset of lane %0d: its underflow must hold, deskew hunting", status, n));
+    status_write(32'(1) << (12 + n));
+    underflow_expected[n] = 1'b0;
+    reg_read_from(ADDR_STATUS, status);
+    if (status[15:12] !== underflow_expected || status[4] !== 1'b0)
+      fail($sformatf("STATUS 0x%08h after a clear during the reset of lane %0d, in hunt", status, n));
+    wait (lane_rst_n[n] === 1'b1);
+    tick_after($realtime);
+    status_expect(underflow_expected, 1'b0, $sformatf("after the reset of lane %0d", n));
+  endtask
+
+  // Each racing clear against the last underflow cycle as estimated from the
+  // shot timestamp of the record that followed. Outside the window the
+  // outcome is fixed: a clear decoded before the last set reads 1, one after
+  // it reads 0. Inside, either is allowed, but on each lane a later clear
+  // never reads 1 where an earlier one read 0.
+  task automatic underflow_races();
+    int  offset;
+    int  lowest_zero [4];
+    int  highest_one [4];
+    for (int n = 0; n < 4; n++) begin
+      lowest_zero[n] = 1 << 20;
+      highest_one[n] = -(1 << 20);
+    end
+    for (int i = 0; i < race_count; i++) begin
+      if (shot_cycle[race_record[i]] < 0)
+        fail($sformatf("no point of record %0d delivered to time the racing clear of lane %0d",
+                       race_record[i], race_lane[i]));
+      offset = int'(race_decode[i] - (shot_cycle[race_record[i]] - SHOT_AFTER_UNDERFLOW));
+      $display("lane %0d clear decoded %0d cycles after its estimated last underflow reads %0d",
+               race_lane[i], offset, race_outcome[i]);
+      if (offset < -UNDERFLOW_WINDOW && race_outcome[i] !== 1'b1)
+        fail($sformatf("lane %0d clear decoded %0d cycles before the last underflow read 0", race_lane[i], -offset));
+      if (offset > UNDERFLOW_WINDOW && race_outcome[i] !== 1'b0)
+        fail($sformatf("lane %0d clear decoded %0d cycles after the last underflow read 1", race_lane[i], offset));
+      if (race_outcome[i] && offset > highest_one[race_lane[i]])
+        highest_one[race_lane[i]] = offset;
+      if (!race_outcome[i] && offset < lowest_zero[race_lane[i]])
+        lowest_zero[race_lane[i]] = offset;
+    end
+    for (int n = 0; n < 4; n++)
+      if (highest_one[n] > lowest_zero[n])
+        fail($sformatf("lane %0d: a clear %0d cycles after the estimate read 1, one at %0d read 0",
+                       n, highest_one[n], lowest_zero[n]));
+  endtask
+
+  // a write of all ones leaves an overflow flag set
+  task automatic overflow_kept(input int n);
+    logic [31:0] status;
+    real         period;
+    period = lane_period[n];
+    lane_period[n] = 6.0;
+    lane_flood[n]  = 1'b1;
+    ticks(400);
+    lane_flood[n]  = 1'b0;
+    lane_period[n] = period;
+    ticks(100);
+    status_write(32'hFFFF_FFFF);
+    reg_read_from(ADDR_STATUS, status);
+    if (status[11:8] !== 4'(1 << n))
+      fail($sformatf("STATUS 0x%08h after writing all ones: the overflow of lane %0d must stay set", status, n));
+    lane_event(n, edge_time(cycle + 3) + 1.3, 8.0 * core_period);
+  endtask
+
+  // A STATUS write of all ones presented in the first cycle after the core
+  // reset ends, or while the reset is still asserted: held, then taken.
+  task automatic core_restart_clear(input real at, input bit early_request);
+    logic [31:0] rdata;
+    longint      sampled;
+    logic [31:0] status;
+    fork
+      pulse_resets(1'b1, 4'h0, at, 8.0 * core_period);
+    join_none
+    wait_until(at);
+    #(1.0);
+    if (early_request) begin
+      tick_after($realtime + 4.0 * core_period);
+    end else begin
+      wait (core_rst_n === 1'b1);
+      tick_after($realtime);
+    end
+    reg_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, rdata, sampled);
+    reg_access(1'b0, ADDR_TIME, 32'd0, rdata, sampled);
+    reg_read_from(ADDR_STATUS, status);
+    if (status[31:18] !== 14'd0 || status[17] !== 1'b1 || status[16:8] !== 9'd0)
+      fail($sformatf("STATUS 0x%08h after a clearing write %s the core reset", status,
+                     early_request ? "held through" : "in the first cycle after"));
+    write_config();
+    loss_until[(loss_count - 1) % 256] = $realtime;
   endtask
 
   // -------------------------------------------------------------------------
