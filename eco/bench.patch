--- a/tb/spearmint_tb.sv
+++ b/tb/spearmint_tb.sv
@@ -2382,7 +2382,7 @@
       pending_clear(lane);
     end
     stale_watch(4'hF, 1, "every chip stopped at stale limit 1", value);
-    expect_register(REG_ALARM, 32'hF, 32'hF);
+    expect_register(REG_ALARM, 32'hFF, 32'h0F);
     expect_flags(1'b0, 1'b1, "every lane stale");
     spi_write(REG_LOOP, 32'h000A1103);
     spi_write(REG_LIMITS, 32'h00020400);
@@ -2543,7 +2543,7 @@
     #(20000.0);
   endtask
 
-  // bad types, broken words, a late marker, counters read back
+  // bad types, broken words, a late marker, counters read back, then the late-alarm phase
   task automatic test_errors();
     logic [31:0] value;
     logic [31:0] rx_before [4];
@@ -2581,6 +2581,7 @@
       expect_register(REG_DROP_RX + lane, 32'hFFFFFFFF, 32'd0);
       expect_register(REG_MARKERS + lane, 32'hFFFFFFFF, 32'd0);
     end
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     expect_steady("errors run after lock");
     chip_hit_rate[0] = 1.0;
     chip_hit_rate[2] = 1.0;
@@ -2629,7 +2630,13 @@
     end
     read_counter(REG_OFFSET, value);
     read_counter(REG_RATE, value);
-    expect_register(REG_ALARM, 32'hF, 32'h0);
+
+    // the markers of lanes 0, 2 and 3 were late in their sorters, lane 1 had nothing late
+    expect_register(REG_ALARM, 32'hFF, 32'hD0);
+    expect_register(REG_STATUS, 32'h00010000, 32'h00010000);
+    expect_flags(1'b1, 1'b1, "late markers");
+    spi_write(REG_ALARM, 32'hF0);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     for (int lane = 0; lane < 4; lane++)
       check_estimates(lane, "errors run");
     expect_steady("errors run at the end");
@@ -2650,9 +2657,13 @@
       expect_register(REG_DROP_ORDER + lane, 32'hFFFFFFFF, 32'd2);
       chip_hit_rate[lane] = hit_rate[lane];
     end
+    expect_register(REG_ALARM, 32'hFF, 32'hF0);
+    spi_write(REG_ALARM, 32'hF0);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     drain_and_check(drain_limit_ns);
     if (lost_total != 0 || hits_misordered != 0)
       fail("lost or misordered hits in the error run");
+    late_alarm_phase();
     end_run();
   endtask
 
@@ -2730,11 +2741,13 @@
       pending_clear(lane);
     end
     stale_watch(4'hF, limit, $sformatf("stale limit %0d", limit), value);
+    if (value[7:4] !== 4'h0)
+      fail($sformatf("stale limit %0d: ALARM %02h, the flushes set a late bit", limit, value[7:0]));
     expect_register(REG_STATUS, 32'h000100FF, 32'h00010000);
     expect_flags(1'b0, 1'b1, $sformatf("stale limit %0d", limit));
     spi_write(REG_LIMITS, 32'h00030800);
     spi_write(REG_ALARM, 32'hF);
-    expect_register(REG_ALARM, 32'hF, 32'h0);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     expect_flags(1'b0, 1'b0, "alarms cleared");
     for (int lane = 0; lane < 4; lane++) begin
       chip_on[lane] = 1'b1;
@@ -3207,17 +3220,17 @@
     chip_on[2] = 1'b0;
     pending_clear(2);
     stale_watch(4'h4, 3, "chip 2 stopped at stale limit 3", value);
-    if (value[3:0] != 4'h4)
-      fail($sformatf("ALARM %h, only lane 2 should be stale", value[3:0]));
+    if (value[7:0] != 8'h04)
+      fail($sformatf("ALARM %02h, only lane 2 should be stale and no lane late", value[7:0]));
     expect_register(REG_STATUS, 32'h00010040, 32'h00010000);
     spi_write(REG_ALARM, 32'h4);
-    expect_register(REG_ALARM, 32'hF, 32'h0);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     chip_on[2] = 1'b1;
     arm_lane(2, 1'b0, lock_wait(14.0));
     wait_joined(4'h4, lock_wait(14.0));
     stay_all(4'h7);
     #(40000.0);
-    expect_register(REG_ALARM, 32'hF, 32'h0);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     stale_round(2);
     stale_round(1);
     stale_meeting();
@@ -3267,6 +3280,9 @@
     note($sformatf("lane 3 dropped %0d words while joining", value));
     if (value == 0)
       fail("lane 3 joined 92 us behind lane 0 without dropping a word");
+
+    // words dropped while joining are not late
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     #(60000.0);
 
     // lane 0 out and in again, so that the next free launch is marked
@@ -3804,13 +3820,17 @@
       spi_read(REG_ALARM, value);
       reached = value[0];
     end
+    // the restarted chip's markers are late in lane 0's sorter until the lane goes stale
     if (!reached)
       fail("chip 0 restarted its counter and raised no alarm");
+    else if (value[7:4] !== 4'h1)
+      fail($sformatf("ALARM %02h after chip 0 restarted, its lane's late markers only expected", value[7:0]));
     expect_register(REG_STATUS, 32'h00000011, 32'h0);
-    spi_write(REG_ALARM, 32'h1);
+    spi_write(REG_ALARM, 32'h11);
     arm_lane(0, 1'b0, lock_wait(14.0));
     wait_joined(4'h1, lock_wait(14.0));
     stay_all(4'hF);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
     #(20000.0);
 
     // lane 1's step is judged on the hits up to here
@@ -4681,7 +4701,7 @@
     // reset values
     expect_register(REG_ID, 32'hFFFFFFFF, CHIP_ID);
     expect_register(REG_CTRL, 32'h0001030F, 32'h0000000F);
-    expect_register(REG_ALARM, 32'h0000000F, 32'h0);
+    expect_register(REG_ALARM, 32'h000000FF, 32'h0);
     expect_register(REG_LOOP, 32'h000F1F0F, 32'h00060D02);
     expect_register(REG_LIMITS, 32'h0003FFFF, 32'h00030800);
     expect_register(REG_DISORDER, 32'h000FFFFF, 32'h00001000);
@@ -4774,6 +4794,367 @@
     end_run();
   endtask
 
+  // late alarm
+  //
+  // ALARM bits 7:4 flag a lane whose sorter dropped a word as late. Each case sends one hit 50 us older than
+  // its lane's traffic, which the sorter must drop, and reads DROP_ORDER, ALARM, STATUS and the flags.
+  task automatic late_drops(logic [3:0] lanes, string moment);
+    logic [31:0] value;
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        read_counter(REG_DROP_ORDER + lane, value);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        send_dropped_hit(lane, $realtime - chip_lag_ns[lane] - 50000.0, $realtime);
+    #(3000.0);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane])
+        expect_register(REG_DROP_ORDER + lane, 32'hFFFFFFFF, 32'd1);
+    expect_register(REG_ALARM, 32'hFFFFFFFF, {24'd0, lanes, 4'h0});
+    expect_register(REG_STATUS, 32'h00010000, 32'h00010000);
+    expect_flags(1'b1, 1'b1, moment);
+  endtask
+
+  // Clear and late drop in one cycle
+  //
+  // The core and readout clocks come back to the same phase every meeting_rd readout cycles (meeting_core core
+  // cycles). A word driven from a replica of one readout edge, with every other port quiet, therefore reaches its
+  // sorter the same number of core cycles after that edge each time. Reads and writes pass one handshake into the
+  // core, so a read's 8th rising edge and a write's 40th placed on the same core edge are taken in the same cycle.
+  // Reads of DROP_ORDER placed from 0 to 127 core cycles after the word's first nibble find the first one that
+  // returns the drop, one cycle after the drop's own cycle. A write of F0 placed a cycle earlier meets the drop.
+  int meeting_rd;
+  longint meeting_core;
+  int meeting_base_rd;
+  longint meeting_base_core;
+  int meeting_next;
+
+  function automatic longint common_divisor(longint a, longint b);
+    longint rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  task automatic meeting_setup();
+    longint low_ps;
+    longint core_ps;
+    longint rd_ps;
+    longint divisor;
+    real first_lag;
+    low_ps = longint'($floor(period_ns * 500.0));
+    core_ps = low_ps + longint'($floor((period_ns - real'(low_ps) / 1000.0) * 1000.0 + 0.5));
+    rd_ps = longint'(RD_PERIOD_NS * 1000.0);
+    divisor = common_divisor(core_ps, rd_ps);
+    meeting_rd = int'(core_ps / divisor);
+    meeting_core = rd_ps / divisor;
+
+    // Each replica comes a little earlier in the sync period, so a base just before the markers keeps the
+    // following replicas clear of them.
+    first_lag = chip_lag_ns[0];
+    for (int lane = 1; lane < 4; lane++)
+      if (chip_lag_ns[lane] < first_lag)
+        first_lag = chip_lag_ns[lane];
+    wait_sync();
+    #(first_lag - 1000.0);
+    @(posedge clk_rd);
+    meeting_base_rd = rd_cycle;
+    meeting_base_core = core_edges;
+    meeting_next = 1;
+    note($sformatf("clocks in phase again every %0d readout and %0d core cycles", meeting_rd, meeting_core));
+  endtask
+
+  // the next replica at least 6 us ahead whose word stays clear of the chips' markers (a marked pulse comes late)
+  function automatic int meeting_slot();
+    int n;
+    real start;
+    real pulse;
+    bit clear;
+    n = meeting_next;
+    forever begin
+      start = $realtime + real'(meeting_base_rd + n * meeting_rd - rd_cycle) * RD_PERIOD_NS;
+      clear = start >= $realtime + 6000.0;
+      for (int k = 0; k < 4; k++) begin
+        pulse = sync_last_time + real'(k) * sync_period_ns;
+        for (int lane = 0; lane < 4; lane++)
+          if (start + 700.0 > pulse + chip_lag_ns[lane] && start - 100.0 < pulse + chip_lag_ns[lane] + 1000.0)
+            clear = 1'b0;
+      end
+      if (clear)
+        break;
+      n++;
+    end
+    meeting_next = n + 1;
+    return n;
+  endfunction
+
+  // One late word on the lane and one frame whose deciding edge (8th of a read, 40th of a write) comes the given
+  // number of core cycles after the readout edge that samples the word's first nibble.
+  task automatic meeting_try(int lane, bit write, int offset, output logic [31:0] data);
+    int n;
+    int first_rd;
+    longint first_core;
+    logic [63:0] word;
+    real t;
+    n = meeting_slot();
+    first_rd = meeting_base_rd + n * meeting_rd;
+    first_core = meeting_base_core + longint'(n) * meeting_core;
+    while (rd_cycle < first_rd - 260)
+      @(posedge clk_rd);
+    data = 32'h0;
+    fork
+      begin
+        while (rd_cycle < first_rd - 1)
+          @(posedge clk_rd);
+        #(4.0);
+        t = $realtime - chip_lag_ns[lane] - 150000.0;
+        word = {2'b01, 8'(1 + random_below(254)), 8'(1 + random_below(254)), chip_stamp(lane, t), chip_seq[lane][9:0]};
+        chip_seq[lane]++;
+        record_offer(lane, word[61:54], word[53:46], word[9:0], t, $realtime, 1'b1);
+        chip_manual[lane] = 1'b1;
+        drive_word(lane, word, 16);
+        chip_manual[lane] = 1'b0;
+      end
+      begin
+        while (rd_cycle < first_rd)
+          @(posedge clk_rd);
+        if (core_edges != first_core)
+          fail($sformatf("core edge %0d at the word's first nibble, %0d expected", core_edges, first_core));
+      end
+      begin
+        spi_wait_edge = first_core + longint'(offset);
+        if (write) begin
+          spi_wait_bit = 39;
+          spi_write_frame(REG_ALARM, 32'hF0, 0, -1);
+        end else begin
+          spi_wait_bit = 7;
+          spi_read_frame(REG_DROP_ORDER + lane, 0, -1, data);
+        end
+      end
+    join
+    #(100.0);
+  endtask
+
+  task automatic meeting_read(int lane, int offset, output bit seen);
+    logic [31:0] value;
+    logic [31:0] first;
+    spi_read_frame(REG_DROP_ORDER + lane, 0, -1, value);
+    #(100.0);
+    meeting_try(lane, 1'b0, offset, first);
+    #(2000.0);
+    spi_read_frame(REG_DROP_ORDER + lane, 0, -1, value);
+    #(100.0);
+    if (first + value != 32'd1)
+      fail($sformatf("lane %0d: DROP_ORDER read %0d core cycles after the late word, then %0d, for one drop", lane,
+                     offset, first, value));
+    seen = (first == 32'd1);
+    note($sformatf("DROP_ORDER read %0d core cycles after the late word %s its drop", offset,
+                   seen ? "returns" : "misses"));
+  endtask
+
+  // The facing lane's bit is set beforehand, and the write of F0 must clear it whatever happens to the lane's own.
+  task automatic meeting_write(int lane, int offset, bit kept, string moment);
+    logic [31:0] value;
+    int facing;
+    facing = (lane + 2) % 4;
+    spi_read_frame(REG_DROP_ORDER + lane, 0, -1, value);
+    #(100.0);
+    send_dropped_hit(facing, $realtime - chip_lag_ns[facing] - 150000.0, $realtime);
+    #(3000.0);
+    spi_read_frame(REG_ALARM, 0, -1, value);
+    #(100.0);
+    if (value !== ((32'h10 << lane) | (32'h10 << facing)))
+      fail($sformatf("lane %0d, before the clearing write %s: ALARM %02h", lane, moment, value));
+    meeting_try(lane, 1'b1, offset, value);
+    #(2000.0);
+    spi_read_frame(REG_ALARM, 0, -1, value);
+    #(100.0);
+    if (value !== (kept ? 32'h10 << lane : 32'h0))
+      fail($sformatf("lane %0d, clearing write %s: ALARM %02h", lane, moment, value));
+    spi_read_frame(REG_DROP_ORDER + lane, 0, -1, value);
+    #(100.0);
+    if (value !== 32'd1)
+      fail($sformatf("lane %0d, clearing write %s: DROP_ORDER %0d for one late word", lane, moment, value));
+  endtask
+
+  task automatic late_meeting(int lane);
+    int miss;
+    int hit;
+    int middle;
+    bit seen;
+    meeting_setup();
+    spi_lock();
+    miss = -1;
+    hit = 128;
+    while (hit - miss > 1) begin
+      middle = (miss + hit) / 2;
+      meeting_read(lane, middle, seen);
+      if (seen)
+        hit = middle;
+      else
+        miss = middle;
+    end
+    if (hit == 128 || miss < 0) begin
+      fail($sformatf("lane %0d: no read offset from 0 to 127 core cycles splits before and after the late drop",
+                     lane));
+    end else begin
+      note($sformatf("lane %0d: the late drop is in the cycle of a read placed %0d core cycles after its word", lane,
+                     miss));
+      meeting_write(lane, miss - 1, 1'b1, "the cycle before the late drop");
+      meeting_write(lane, miss, 1'b1, "in the cycle of the late drop");
+      meeting_write(lane, hit, 1'b0, "the cycle after the late drop");
+    end
+    spi_write_frame(REG_ALARM, 32'hF0, 0, -1);
+    #(100.0);
+    spi_unlock();
+  endtask
+
+  // rst_n with the core clock held from inside the reset until the frame's request waits in the handshake, so the
+  // core takes the access as the control reset ends
+  task automatic reset_then_access(bit write, output logic [31:0] value);
+    longint held_edge;
+    rst_n = 1'b0;
+    #(5.0);
+    if (flag_alarm !== 1'b0 || flag_lock !== 1'b0)
+      fail($sformatf("flags %b%b in rst_n", flag_lock, flag_alarm));
+    @(posedge clk_core);
+    #(1.0);
+    core_hold = 1'b1;
+    #(300.0);
+    rst_n = 1'b1;
+    #(100.0);
+    held_edge = core_edges;
+    value = 32'h0;
+    if (write) begin
+      spi_write_frame(REG_ALARM, 32'hFF, 0, -1);
+      #(100.0);
+      core_hold = 1'b0;
+    end else begin
+      fork
+        begin
+          spi_wait_bit = 8;
+          spi_wait_edge = held_edge + 40;
+          spi_read_frame(REG_ALARM, 0, -1, value);
+        end
+        begin
+          #(SPI_HALF_NS + 15.0 * SPI_HALF_NS);
+          core_hold = 1'b0;
+        end
+      join
+    end
+    #(100.0);
+  endtask
+
+  // ALARM bits 7:4 by lane, their clear, their flags, resets, and a clear that meets a late drop. The phase
+  // starts with every lane joined and ALARM clear, sets full traffic on all four lanes, and ends in rst_n, so
+  // it comes last in its run.
+  task automatic late_alarm_phase();
+    logic [31:0] value;
+    logic [31:0] bits;
+    bit reached;
+    real request_time;
+    for (int chip = 0; chip < 4; chip++) begin
+      chip_hit_rate[chip] = 1.0;
+      chip_premarker_hit[chip] = 1'b0;
+      cluster_rate[chip] = 0.3;
+    end
+    poll_on = 1'b0;
+    #(10000.0);
+    expect_register(REG_ALARM, 32'hFFFFFFFF, 32'h0);
+    expect_steady("late alarm phase");
+
+    // each lane alone, with writes of 0 and of 1 to the other bits before the clear
+    for (int lane = 0; lane < 4; lane++) begin
+      bits = 32'h10 << lane;
+      late_drops(4'(1 << lane), $sformatf("lane %0d late", lane));
+      if (lane == 0) begin
+        spi_write(REG_ALARM, 32'h0);
+        expect_register(REG_ALARM, 32'hFFFFFFFF, bits);
+      end
+      spi_write(REG_ALARM, ~bits);
+      expect_register(REG_ALARM, 32'hFFFFFFFF, bits);
+      spi_write(REG_ALARM, bits);
+      expect_register(REG_ALARM, 32'hFFFFFFFF, 32'h0);
+      expect_register(REG_STATUS, 32'h00010000, 32'h0);
+      expect_flags(1'b1, 1'b0, $sformatf("lane %0d late bit cleared", lane));
+    end
+
+    // a readout reset and a core reset leave the bits
+    late_drops(4'h5, "lanes 0 and 2 late");
+    spi_lock();
+    request_time = $realtime + 3950.0;
+    sync_gap_start = request_time - 600.0;
+    sync_gap_end = request_time + 1100.0;
+    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000200, 0, -1);
+    #(100.0);
+    spi_unlock();
+    wait_status(20, 1'b0, 30000.0, reached);
+    if (!reached)
+      fail("readout reset did not finish");
+    exempt_between(request_time - 2000.0, request_time + 1000.0);
+    expect_register(REG_ALARM, 32'hFF, 32'h50);
+    for (int lane = 0; lane < 4; lane++)
+      disarm_lane(lane, 20000.0);
+    sync_resync = 1'b1;
+    spi_lock();
+    spi_write_frame(REG_CTRL, CTRL_LANES | 32'h00000100, 0, -1);
+    new_epoch();
+    #(100.0);
+    spi_unlock();
+    wait_status(20, 1'b0, 30000.0, reached);
+    if (!reached)
+      fail("core reset did not finish");
+    expect_register(REG_ALARM, 32'hFF, 32'h50);
+
+    // STATUS.alarm and flag_alarm stay high until the last bit is cleared
+    spi_write(REG_ALARM, 32'h10);
+    expect_register(REG_ALARM, 32'hFF, 32'h40);
+    expect_register(REG_STATUS, 32'h00010000, 32'h00010000);
+    expect_flags(1'b0, 1'b1, "lane 2 late bit left");
+    spi_write(REG_ALARM, 32'h40);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
+    expect_register(REG_STATUS, 32'h00010000, 32'h0);
+    expect_flags(1'b0, 1'b0, "both late bits cleared");
+    poll_on = 1'b1;
+    for (int lane = 0; lane < 4; lane++)
+      arm_lane(lane, 1'b1, lock_wait(14.0));
+    wait_joined(4'hF, lock_wait(14.0));
+    stay_all(4'hF);
+    sync_resync = 1'b0;
+    #(10000.0);
+    expect_register(REG_ALARM, 32'hFF, 32'h0);
+    drain_and_check(drain_limit_ns);
+    if (lost_total != 0 || hits_misordered != 0)
+      fail("lost or misordered hits in the late alarm phase");
+
+    // markers only from here, so the late words of the meeting have the correction lane to themselves
+    late_meeting(2);
+
+    // rst_n in mid-traffic with two bits set, then an ALARM read and an ALARM write as the first accesses
+    for (int chip = 0; chip < 4; chip++)
+      chip_hit_rate[chip] = 1.0;
+    #(10000.0);
+    late_drops(4'h5, "lanes 0 and 2 late before rst_n");
+    spi_lock();
+    for (int lane = 0; lane < 4; lane++)
+      disarm_lane(lane, 20000.0);
+    new_epoch();
+    reset_then_access(1'b0, value);
+    if (value !== 32'h0)
+      fail($sformatf("ALARM %08h in the first read after rst_n", value));
+    reset_then_access(1'b1, value);
+    spi_read_frame(REG_ALARM, 0, -1, value);
+    if (value !== 32'h0)
+      fail($sformatf("ALARM %08h after a write of FF as the first access after rst_n", value));
+    #(100.0);
+    spi_unlock();
+    expect_register(REG_STATUS, 32'h000FFFFF, 32'h0000F000);
+    expect_flags(1'b0, 1'b0, "after rst_n");
+  endtask
+
   // Test mode: clk_core clocks every domain and rst_n alone resets everything. Port words are valid only
   // around the rising clk_core edge, so a port sampled on any other edge reads garbage. One SPI write frame
   // runs on clk_core right after rst_n with spi_cs_n high, because the chip-select reset is bypassed. The
