--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -33,6 +33,7 @@
   output logic             time_load,
   output logic [31:0]      time_load_value,
   output logic [3:0]       alarm,
+  output logic [3:0]       alarm_late,
 
   // status
   input  logic [3:0]       lane_locked,
@@ -202,6 +203,15 @@
     end
   end
 
+  // late-drop alarm, set wins over a clear
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alarm_late <= '0;
+    end else begin
+      alarm_late <= (alarm_late & ~({4{write_alarm}} & reg_wdata[7:4])) | evt_late;
+    end
+  end
+
   // read-clear strobes
   logic [3:0] clear_bad;
   logic [3:0] clear_window;
@@ -259,7 +269,7 @@
   logic [31:0] status;
   logic [31:0] read_value;
 
-  assign status = {11'd0, reset_busy, bist_pass, bist_done, bist_busy, |alarm,
+  assign status = {11'd0, reset_busy, bist_pass, bist_done, bist_busy, |{alarm_late, alarm},
                    cfg_lane_enable & ~lane_locked, lane_joining, lane_joined, lane_locked};
 
   always_comb begin
@@ -268,7 +278,7 @@
       ADDR_ID: read_value = CHIP_ID;
       ADDR_CTRL: read_value = {28'd0, cfg_lane_enable};
       ADDR_STATUS: read_value = status;
-      ADDR_ALARM: read_value = {28'd0, alarm};
+      ADDR_ALARM: read_value = {24'd0, alarm_late, alarm};
       ADDR_LOOP: read_value = {12'd0, cfg_edge_shift, 3'd0, cfg_ki_shift, 4'd0, cfg_kp_shift};
       ADDR_LIMITS: read_value = {14'd0, cfg_stale_limit, cfg_residual_limit};
       ADDR_DISORDER: read_value = {12'd0, cfg_disorder_bound};
--- a/rtl/spearmint_core.sv
+++ b/rtl/spearmint_core.sv
@@ -92,6 +92,7 @@
   logic [23:0] cfg_time_window;
   logic [11:0] cfg_edge_window;
   logic [3:0]  alarm;
+  logic [3:0]  alarm_late;
   logic        bist_start;
 
   // memory BIST bundle (0-3 lane buffers, 4-7 edge buffers, 8-9 output banks)
@@ -517,6 +518,7 @@
     .time_load         (time_load),
     .time_load_value   (time_load_value),
     .alarm             (alarm),
+    .alarm_late        (alarm_late),
     .lane_locked       (lane_locked),
     .lane_joined       (lane_joined),
     .lane_joining      (lane_joining),
@@ -575,7 +577,7 @@
       alarm_core <= 1'b0;
     end else begin
       lock_core <= (|cfg_lane_enable) & (&(lane_locked | ~cfg_lane_enable));
-      alarm_core <= |alarm;
+      alarm_core <= |{alarm_late, alarm};
     end
   end
 
