diff -ruN a/rtl/zenith_config.sv b/rtl/zenith_config.sv
--- a/rtl/zenith_config.sv
+++ b/rtl/zenith_config.sv
@@ -28,6 +28,7 @@
   input  logic             rb_ack,
   input  logic [23:0]      rb_data,
   output logic             loop_enable,
+  output logic             trim_hold,
   output logic             cfg_apply,
   output logic [127:0]     act_codes,
   output logic             act_pilot_en,
@@ -45,6 +46,7 @@
   logic                   loop_write_q;
   logic                   loop_enable_q;
   logic                   loop_rise_q;
+  logic                   trim_hold_q;
   logic                   loop_running;
   logic                   pilot_en_shadow_q;
   logic [2:0]             pilot_exp_shadow_q;
@@ -127,7 +129,7 @@
     case (addr_q[11:4])
       8'h00: begin
         case (addr_q[3:0])
-          4'h0:    local_data = {19'd0, pilot_exp_shadow_q, pilot_en_shadow_q, loop_write_q};
+          4'h0:    local_data = {18'd0, trim_hold_q, pilot_exp_shadow_q, pilot_en_shadow_q, loop_write_q};
           4'h1:    local_data = {14'd0, lag_shadow_q};
           4'h2:    local_data = {commit_count, acquired, codes_refused, waiting_q, loop_running, init_done};
           4'h3:    local_data = 24'(ENGINES);
@@ -254,6 +256,7 @@
   always_ff @(posedge clk_div4) begin
     if (rst_div4) begin
       loop_write_q       <= 1'b0;
+      trim_hold_q        <= 1'b0;
       pilot_en_shadow_q  <= 1'b0;
       pilot_exp_shadow_q <= 3'd0;
       lag_shadow_q       <= 10'd0;
@@ -266,6 +269,7 @@
         loop_write_q       <= wdata_q[0];
         pilot_en_shadow_q  <= wdata_q[1];
         pilot_exp_shadow_q <= wdata_q[4:2];
+        trim_hold_q        <= wdata_q[5];
       end
       if (addr_q == 12'h001) begin
         lag_shadow_q <= wdata_q[9:0];
@@ -333,6 +337,7 @@
   end
 
   assign loop_enable = loop_enable_q;
+  assign trim_hold   = trim_hold_q;
 
   // Copy the shadows into the waiting set at an APPLY write
   assign apply_write = serve && write_q && (addr_q == 12'h004) && wdata_q[0];
diff -ruN a/rtl/zenith_ical.sv b/rtl/zenith_ical.sv
--- a/rtl/zenith_ical.sv
+++ b/rtl/zenith_ical.sv
@@ -56,6 +56,7 @@
 
   // Configuration
   logic              loop_enable;
+  logic              trim_hold;
   logic              cfg_apply;
   logic [127:0]      act_codes;
   logic              act_pilot_en;
@@ -282,6 +283,7 @@
     .clk_trk        (clk_trk),
     .rst_div4       (rst_div4),
     .loop_enable    (loop_enable),
+    .trim_hold      (trim_hold),
     .sub_done       (sub_done),
     .sub_done_idx   (sub_done_idx),
     .acc_rdata      (acc_rdata),
@@ -346,6 +348,7 @@
     .rb_ack         (rb_ack),
     .rb_data        (rb_data),
     .loop_enable    (loop_enable),
+    .trim_hold      (trim_hold),
     .cfg_apply      (cfg_apply),
     .act_codes      (act_codes),
     .act_pilot_en   (act_pilot_en),
diff -ruN a/rtl/zenith_tracker.sv b/rtl/zenith_tracker.sv
--- a/rtl/zenith_tracker.sv
+++ b/rtl/zenith_tracker.sv
@@ -5,6 +5,7 @@
   input  logic             clk_trk,
   input  logic             rst_div4,
   input  logic             loop_enable,
+  input  logic             trim_hold,
   input  logic             sub_done,
   input  logic [3:0]       sub_done_idx,
   input  logic [63:0]      acc_rdata,
@@ -46,6 +47,8 @@
   logic [3:0][7:0]  set_delay_channel;
   logic [3:0][8:0]  channel_class;
   logic             codes_ok;
+  logic             first_update;
+  logic [2:0]       held_q;
   logic             channel_event;
   logic [1:0]       event_channel;
   logic [3:0]       waiting_q;
@@ -196,6 +199,20 @@
     end
   end
 
+  // Keep the hold value of the last three sets
+  // Bit 0 decides the commit of the set in progress. Bits 1 and 2 stop the
+  // offset measurements, because a window that a set uses was placed with
+  // the lag that one of the two sets before staged, and a held commit leaves
+  // that lag without its delay trim.
+  always_ff @(posedge clk_div4) begin
+    if (rst_div4) begin
+      held_q <= 3'd0;
+    end
+    else if (first_update) begin
+      held_q <= {held_q[1:0], trim_hold};
+    end
+  end
+
   // Time the commit from the end of the set
   // The commit waits for a fixed count rather than for the end of the
   // update, so that commits come exactly one set apart whatever the
@@ -258,6 +275,9 @@
     .chan_trim_skew  (slot_skew_q[chan_current[0]]),
     .chan_trim_delay (slot_delay_q[chan_current[0]]),
     .chan_codes_ok   (slot_codes_ok_q[chan_current[0]]),
+    .trims_held      (held_q[0]),
+    .offsets_blocked (held_q[1] | held_q[2]),
+    .first_update    (first_update),
     .chan_take       (chan_take),
     .chan_current    (chan_current),
     .chan_running    (chan_running),
diff -ruN a/rtl/zenith_tracker_ctrl.sv b/rtl/zenith_tracker_ctrl.sv
--- a/rtl/zenith_tracker_ctrl.sv
+++ b/rtl/zenith_tracker_ctrl.sv
@@ -12,6 +12,9 @@
   input  logic [31:0]      chan_trim_skew,
   input  logic [7:0]       chan_trim_delay,
   input  logic             chan_codes_ok,
+  input  logic             trims_held,
+  input  logic             offsets_blocked,
+  output logic             first_update,
   output logic             chan_take,
   output logic [1:0]       chan_current,
   output logic             chan_running,
@@ -209,6 +212,7 @@
   logic signed [23:0] meas_noise_q [4];
   logic               all_valid_q;
   logic               window_ok_q;
+  logic               window_use;
 
   logic [3:0]         subdac;
   logic [4:0]         lag;
@@ -286,6 +290,8 @@
   assign chan_current = chan_q;
   assign chan_running = (phase_q != PHASE_IDLE) && (phase_q != PHASE_CAPTURE) && (phase_q != PHASE_COMMIT);
   assign busy = phase_q != PHASE_IDLE;
+  assign first_update = (phase_q == PHASE_LAG) && (chan_q == 2'd0);
+  assign window_use = window_ok_q && !offsets_blocked;
 
   // Measure gain and validity from each accumulator word
   assign acc_phase = acc_rdata[31:0];
@@ -336,7 +342,7 @@
   // Select the measurement of the state being updated
   always_comb begin
     case (pick_q)
-      2'd1: measured = window_ok_q;
+      2'd1: measured = window_use;
       default: measured = all_valid_q;
     endcase
   end
@@ -440,7 +446,7 @@
         end
       end
       PHASE_LOAD: begin
-        if ((step_q == 5'd7) && window_ok_q) begin
+        if ((step_q == 5'd7) && window_use) begin
           mul_issue = 1'b1;
           mul_mode = MODE_OFFSET;
           mul_group = GROUP_OFFSET;
@@ -572,7 +578,7 @@
           state_en = 1'b1;
           state_addr = {2'b00, subdac, step_q[1:0]};
         end
-        else if ((step_q < 5'd6) && window_ok_q) begin
+        else if ((step_q < 5'd6) && window_use) begin
           state_en = 1'b1;
           state_addr = {3'b010, chan_q, step_q[0], sub_q};
         end
@@ -802,8 +808,10 @@
           if (commit_due) begin
             commit_q <= 1'b1;
             trim_update_q <= 1'b1;
-            trim_skew_q <= skew_stage_q;
-            trim_delay_q <= delay_stage_q;
+            if (!trims_held) begin
+              trim_skew_q <= skew_stage_q;
+              trim_delay_q <= delay_stage_q;
+            end
             lag_q <= lag_stage_q;
             commit_count_q <= commit_count_q + 16'd1;
             phase_q <= PHASE_IDLE;
