diff -ruN a/model/zenith_model_pkg.sv b/model/zenith_model_pkg.sv
--- a/model/zenith_model_pkg.sv
+++ b/model/zenith_model_pkg.sv
@@ -426,10 +426,17 @@
     int base_skew [SUBDACS];
     int base_delay [CHANNELS];
 
+    // Delay trims that the last commit staged, held or not, which place the
+    // offset windows
+    int window_trim [CHANNELS];
+
     // Windows below window_done are used or replaced
     int window_done [CHANNELS];
     int window_lag [int];
 
+    // Windows placed with a delay trim other than the one in force
+    bit window_off_trim [int];
+
     // Set whose update used each window
     int window_use [int];
 
@@ -480,6 +487,7 @@
         staged_delay[c] = 0;
         delay_trim[c] = 0;
         base_delay[c] = 0;
+        window_trim[c] = 0;
         window_done[c] = 0;
         acquired[c] = 0;
         found_lag[c] = -1;
@@ -490,6 +498,7 @@
       skew_history.delete();
       delay_history.delete();
       window_lag.delete();
+      window_off_trim.delete();
       window_use.delete();
       window_measured.delete();
     endfunction
@@ -511,8 +520,10 @@
       other.delay_history = delay_history;
       other.base_skew = base_skew;
       other.base_delay = base_delay;
+      other.window_trim = window_trim;
       other.window_done = window_done;
       other.window_lag = window_lag;
+      other.window_off_trim = window_off_trim;
       other.window_use = window_use;
       other.window_measured = window_measured;
       other.acquired = acquired;
@@ -760,13 +771,17 @@
       return bits;
     endfunction
 
-    function void commit();
+    // A held commit keeps the trims in force and moves everything else
+    function void commit(bit held);
       gain_coef = staged_gain;
       offset_coef = staged_offset;
-      skew_trim = staged_skew;
-      delay_trim = staged_delay;
-      skew_history.push_back(staged_skew);
-      delay_history.push_back(staged_delay);
+      if (!held) begin
+        skew_trim = staged_skew;
+        delay_trim = staged_delay;
+      end
+      window_trim = staged_delay;
+      skew_history.push_back(skew_trim);
+      delay_history.push_back(delay_trim);
     endfunction
 
     // Register values held by the tracker and the lanes
@@ -846,6 +861,17 @@
 
     zenith_set_results last_results;
 
+    // Trim hold: the value that each set of this run takes, and the values
+    // of the last three sets whose channel 0 update started, newest first
+    bit set_hold [int];
+    bit hold_line [3];
+    bit set_held [int];
+    bit set_blocked [int];
+    bit offsets_blocked;
+
+    // Offsets measured from a window placed with a delay trim not in force
+    int off_trim_measured;
+
     function new(zenith_sample_log sample_log);
       log = sample_log;
       engines = 16;
@@ -872,6 +898,12 @@
         q[i] = Q_RESET;
         rr[i] = R_RESET;
       end
+      set_hold.delete();
+      set_held.delete();
+      set_blocked.delete();
+      hold_line = '{0, 0, 0};
+      offsets_blocked = 0;
+      off_trim_measured = 0;
     endfunction
 
     // A new run after the loop enable fell: the tracker, its windows and
@@ -883,6 +915,9 @@
       commit_edge.delete();
       enable_edge = -1;
       sets_done = 0;
+      set_hold.delete();
+      set_held.delete();
+      set_blocked.delete();
       foreach (hypotheses[h]) begin
         hypotheses[h].skew_history.delete();
         hypotheses[h].delay_history.delete();
@@ -915,6 +950,19 @@
       else rr[index - 4] = value;
     endfunction
 
+    // Hold value that set r takes at the start of its channel 0 update
+    function void hold_set(int r, bit value);
+      set_hold[r] = value;
+    endfunction
+
+    function bit held(int r);
+      return set_held.exists(r) && set_held[r];
+    endfunction
+
+    function bit blocked(int r);
+      return set_blocked.exists(r) && set_blocked[r];
+    endfunction
+
     function void loop_enabled(longint k_edge, zenith_config cfg);
       enable_edge = k_edge;
       configs.push_back(cfg.copy());
@@ -987,7 +1035,7 @@
       while (commit_edge.size() <= r) commit_edge.push_back(-1);
       commit_edge[r] = k_edge;
       update_set(r, CHANNELS);
-      foreach (hypotheses[h]) hypotheses[h].commit();
+      foreach (hypotheses[h]) hypotheses[h].commit(held(r));
       configs.push_back(moved.copy());
       sets_done = r + 1;
       return hypotheses.size();
@@ -1017,6 +1065,18 @@
       results.despread(record, cfg);
       last_results = results;
       work = hypotheses;
+
+      // Shift in the hold value when channel 0 starts. An update measures
+      // no offset if either of the two sets before was held, because their
+      // windows were placed at the staged lag.
+      if (channels > 0) begin
+        hold_line[2] = hold_line[1];
+        hold_line[1] = hold_line[0];
+        hold_line[0] = set_hold.exists(r) ? set_hold[r] : 1'b0;
+      end
+      offsets_blocked = hold_line[1] || hold_line[2];
+      set_held[r] = hold_line[0];
+      set_blocked[r] = offsets_blocked;
       for (int c = 0; c < channels; c++) begin
         update_interval(r, c, start_low, start_high, end_high);
         noise_forks(start_low, end_high, work);
@@ -1075,14 +1135,17 @@
 
       // Fix the lag of windows selected before the commit of this set. The
       // lag comes from the delay state at the last commit, which no update
-      // of this channel has moved before its update in this set.
+      // of this channel has moved before its update in this set, and the
+      // delay trim that the commit staged.
       delay_state = h.state[4 * c + 3][DELAY];
       select_limit = (r < commit_edge.size() && commit_edge[r] >= 0) ? commit_edge[r] : longint'(1) <<< 62;
       foreach (windows[i]) begin
         w = windows[i];
         if (w.channel != c || w.id < h.window_done[c] || h.window_lag.exists(w.id)) continue;
-        if (w.k_select < select_limit)
-          h.window_lag[w.id] = effective_lag_base(w.lag_base) + lag_of_delay(delay_state, w.delay_trim);
+        if (w.k_select < select_limit) begin
+          h.window_lag[w.id] = effective_lag_base(w.lag_base) + lag_of_delay(delay_state, h.window_trim[c]);
+          if (w.delay_trim != h.window_trim[c]) h.window_off_trim[w.id] = 1;
+        end
       end
 
       // A window counts only if it was complete when the update started
@@ -1114,7 +1177,8 @@
       longint s_obs [4];
       longint s_tx [4];
       window_sums(windows[id], v.window_lag[id], s_obs, s_tx);
-      v.update_channel(c, r, results, cfg, 1, s_obs, s_tx, q, rr);
+      v.update_channel(c, r, results, cfg, !offsets_blocked, s_obs, s_tx, q, rr);
+      if (v.measured_offset[c] && v.window_off_trim.exists(id)) off_trim_measured++;
       v.window_done[c] = id + 1;
       v.window_use[id] = r;
       v.window_measured[id] = v.measured_offset[c];
diff -ruN a/model/zenith_model_tb.sv b/model/zenith_model_tb.sv
--- a/model/zenith_model_tb.sv
+++ b/model/zenith_model_tb.sv
@@ -190,7 +190,7 @@
           fresh[c] = 1;
         end
       end
-      tracker.commit();
+      tracker.commit(0);
       if (r >= 8) begin
         for (int s = 0; s < 16; s++)
           for (int i = 0; i < 4; i++) begin
diff -ruN a/tb/ring_bfm.sv b/tb/ring_bfm.sv
--- a/tb/ring_bfm.sv
+++ b/tb/ring_bfm.sv
@@ -63,6 +63,13 @@
   longint result_request [int];
   longint result_done [int];
 
+  // Time of the clk_ring edge at which the node takes byte 6 of a tracked
+  // frame, in ps, and that of the last result taken
+  longint byte6_ps [int];
+  longint last_byte6_ps = -1;
+  int driven_tag = 0;
+  int driven_pos = -1;
+
   // Bytes of the last frame whose result was taken, -1 where not valid
   int returned_bytes [8];
 
@@ -104,6 +111,14 @@
     track_reset();
     register_input(ring_cycle + 1, slot);
     observe_output(ring_cycle);
+    driven_tag = slot.tag;
+    driven_pos = slot.valid ? frame_pos : -1;
+  end
+
+  always @(posedge clk_ring) begin
+    real ns;
+    ns = $realtime;
+    if (driven_tag > 0 && driven_pos == 6) byte6_ps[driven_tag] = $rtoi(ns * 1000.0 + 0.5);
   end
 
   function void track_reset();
@@ -306,6 +321,8 @@
     data = result_data[tag];
     request = result_request[tag];
     done = result_done[tag];
+    last_byte6_ps = byte6_ps.exists(tag) ? byte6_ps[tag] : -1;
+    byte6_ps.delete(tag);
     for (int b = 0; b < 8; b++) returned_bytes[b] = result_bytes[tag][b];
     result_bytes.delete(tag);
     result_status.delete(tag);
diff -ruN a/tb/zenith_ical_tb.sv b/tb/zenith_ical_tb.sv
--- a/tb/zenith_ical_tb.sv
+++ b/tb/zenith_ical_tb.sv
@@ -173,6 +173,7 @@
   int q_reg [4];
   int r_reg [4];
   int control_reg = 0;
+  bit hold_reg = 0;
   int lag_base_reg = 0;
   int code_reg [16];
   bit apply_write_active = 0;
@@ -218,6 +219,21 @@
   late_status_t late_status [$];
   int acquired_checks = 0;
 
+  // Changes of CONTROL bit 5, each applied at a clk_div4 edge between low
+  // and high (k), and the hold value of each commit of the run
+  typedef struct {
+    longint low;
+    longint high;
+    bit value;
+  } hold_write_t;
+  hold_write_t hold_writes [$];
+  bit commit_held [$];
+  longint hold_sample [int];
+  int commit_step [int];
+  bit drift = 0;
+  int held_commits = 0;
+  int held_reads = 0;
+
   // Reporting
 
   function void report(string text);
@@ -238,6 +254,7 @@
     $display("bench: test %s seed %0d, %0d cycles, %0d commits, %0d lane checks, %0d reads (%0d STATE or COV words against the model, %0d after a commit, %0d acquired bits), %0d ring frames, peak %0d hypotheses (%s)",
              test_name, seed, cyc, commits, lane_checks, read_checks, state_checks, late_checks, acquired_checks,
              ring.frames_checked, hypothesis_peak, reason);
+    if (held_commits > 0) $display("bench: %0d held commits, %0d trim reads during a held commit", held_commits, held_reads);
     if (lane_errors > 0) $display("bench: %0d lane samples differ from the model", lane_errors);
     if (errors == 0) $display("BENCH PASS");
     else begin
@@ -267,6 +284,10 @@
     end
   end
 
+  // A low phase of clk_ring can be stretched once, to place a ring frame at
+  // a chosen time against the clk_tx family
+  longint ring_stretch_ps = 0;
+
   initial begin
     real phase;
     wait (started);
@@ -275,9 +296,39 @@
     forever begin
       #(ring_period_ns / 2.0) clk_ring = 1;
       #(ring_period_ns / 2.0) clk_ring = 0;
+      if (ring_stretch_ps > 0) begin
+        #(real'(ring_stretch_ps) / 1000.0);
+        ring_stretch_ps = 0;
+      end
     end
   end
 
+  // Time of the clk_tx edge that starts the last cycle, and the period, in ps
+  longint edge_ps = -1;
+  longint edge_cycle = -1;
+  longint tx_period_ps = 0;
+
+  // Simulation time in ps. The time is taken into a real first, since a
+  // cast of an expression with $realtime loses its fraction here.
+  function longint now_ps();
+    real ns;
+    ns = $realtime;
+    return $rtoi(ns * 1000.0 + 0.5);
+  endfunction
+
+  always @(posedge clk_tx) begin
+    longint now;
+    now = now_ps();
+    if (edge_ps >= 0) tx_period_ps = now - edge_ps;
+    edge_ps = now;
+    edge_cycle = cyc + 1;
+  end
+
+  // Time of the clk_tx edge after which the cycle counter is c
+  function longint cycle_ps(longint c);
+    return edge_ps + (c - edge_cycle) * tx_period_ps;
+  endfunction
+
   always @(posedge clk_tx) begin
     cyc <= cyc + 1;
     if (cyc >= cycle_limit && !finished) begin
@@ -616,6 +667,7 @@
     int skew [16];
     int delay [4];
     int r;
+    string since;
     update_rise = t;
     r = commits;
     if (k % 4 != 0) report($sformatf("trim_update rose at k %0d, not at a clk_div4 edge", k));
@@ -638,6 +690,7 @@
     prev_cfg = lane_cfg;
 
     moved = config_regs.commit();
+    decide_hold(r);
     left = model.commit(r, k, moved);
     if (left > hypothesis_peak) hypothesis_peak = left;
     for (int s = 0; s < 16; s++) skew[s] = int'($signed(trim_skew[8 * s +: 8]));
@@ -652,6 +705,9 @@
           $display("  trim_delay[%0d] expected %0d seen %0d", c, model.hypotheses[0].delay_trim[c], delay[c]);
       describe_commit(r);
     end
+    check_held_commit(r, skew, delay);
+    if (model.off_trim_measured > 0)
+      report($sformatf("set %0d measured an offset from a window placed with a delay trim that was not in force", r));
     check_late_reads(r);
     check_late_status(r);
 
@@ -662,14 +718,18 @@
     lane_cfg = moved;
     lane_from = t + 1;
     commit_k.push_back(k);
+    commit_held.push_back(model.held(r));
     commit_skew.push_back(skew);
     commit_delay.push_back(delay);
     check_record_codes(r);
     commits++;
+    since = "";
+    if (commits > 1) since = $sformatf(" and %0d after the last commit", (k - commit_k[commits - 2]) / 4);
+    if (model.held(r)) since = {since, ", trims held"};
+    if (model.blocked(r)) since = {since, ", offsets not measured"};
     note($sformatf("commit %0d at k %0d, %0d clk_div4 cycles after its set%s, %0d hypotheses, trim_delay %0d %0d %0d %0d",
-                   r, k, (k - model.set_start(r + 1)) / 4,
-                   (commits > 1) ? $sformatf(" and %0d after the last commit", (k - commit_k[commits - 2]) / 4) : "",
-                   left, delay[0], delay[1], delay[2], delay[3]));
+                   r, k, (k - model.set_start(r + 1)) / 4, since, left, delay[0], delay[1], delay[2], delay[3]));
+    if (drift) drift_delays();
   endfunction
 
   // Compare the STATE and COV reads that fell after a channel's update in
@@ -741,6 +801,97 @@
                        seen ? "acquired" : "searching", r, model.hypotheses[0].acquired[c] ? "acquired" : "searching"));
   endfunction
 
+  // Trim hold
+
+  // Value of bit 5 that a set takes at a sampling edge between low and
+  // high. A write applied before the sampling edge counts, one applied at
+  // it or later does not.
+  function bit hold_at(longint low, longint high, output bit unsure);
+    bit value;
+    value = 0;
+    unsure = 0;
+    foreach (hold_writes[i]) begin
+      if (hold_writes[i].high < low) value = hold_writes[i].value;
+      else if (hold_writes[i].low < high && hold_writes[i].value != value) unsure = 1;
+    end
+    return value;
+  endfunction
+
+  // Set r takes bit 5 one clk_div4 edge after the tracker takes its channel
+  // 0. Channel 0 normally completes before the commit of the set before, and
+  // is then taken at the edge after that commit.
+  function void decide_hold(int r);
+    longint ready;
+    longint low;
+    longint high;
+    bit value;
+    bit unsure;
+    ready = model.set_start(r) + longint'(4) * 128 * (channel_round(model.engines, 0) + 1);
+    low = ready + 4;
+    high = ready + 4 * 48 + 8;
+    if (r > 0 && r - 1 < commit_k.size()) begin
+      if (high < commit_k[r - 1]) low = commit_k[r - 1] + 8;
+      else note($sformatf("set %0d: channel 0 may complete after commit %0d, so bit 5 is taken between k %0d and %0d",
+                          r, r - 1, low, commit_k[r - 1] + 8));
+      if (high < commit_k[r - 1] + 8) high = commit_k[r - 1] + 8;
+    end
+    value = hold_at(low, high, unsure);
+    if (unsure) report($sformatf("CONTROL bit 5 changed too near the sampling edge of set %0d (k %0d to %0d)", r, low, high));
+    hold_sample[r] = low;
+    model.hold_set(r, value);
+  endfunction
+
+  // Largest distance of a set of trims from the trims before this commit
+  function int trim_distance(const ref int skew [16], const ref int delay [4]);
+    int step;
+    int d;
+    step = 0;
+    for (int s = 0; s < 16; s++) begin
+      d = skew[s] - int'($signed(last_skew[8 * s +: 8]));
+      if (d < 0) d = -d;
+      if (d > step) step = d;
+    end
+    for (int c = 0; c < 4; c++) begin
+      d = delay[c] - int'($signed(last_delay[8 * c +: 8]));
+      if (d < 0) d = -d;
+      if (d > step) step = d;
+    end
+    return step;
+  endfunction
+
+  // A held commit keeps the trims at the ports. Keep the distance between
+  // the staged trims and those in force, which shows whether a commit can
+  // tell a held set from one that is not held.
+  function void check_held_commit(int r, const ref int skew [16], const ref int delay [4]);
+    int staged_skew [16];
+    int staged_delay [4];
+    if (!model.held(r)) begin
+      commit_step[r] = trim_distance(skew, delay);
+      if (r > 0 && model.held(r - 1))
+        note($sformatf("commit %0d after the hold sends the staged trims, a step of up to %0d codes", r, commit_step[r]));
+      return;
+    end
+    held_commits++;
+    if (trim_distance(skew, delay) != 0) report($sformatf("held commit %0d moved the trims", r));
+    staged_skew = model.hypotheses[0].staged_skew;
+    staged_delay = model.hypotheses[0].staged_delay;
+    commit_step[r] = trim_distance(staged_skew, staged_delay);
+    note($sformatf("commit %0d holds the trims (set %0d took bit 5 at k %0d), staged trims %0d codes away",
+                   r, r, hold_sample[r], commit_step[r]));
+  endfunction
+
+  // Commits near a read, and whether each of them was held
+  function bit held_commit_between(longint low, longint high);
+    bit found;
+    found = 0;
+    foreach (commit_k[i])
+      if (commit_k[i] + release_edge >= low - 8 && commit_k[i] + release_edge <= high + 8) begin
+        if (!commit_held[i]) return 0;
+        found = 1;
+      end
+    return found;
+  endfunction
+
   // Print what the model measured in the set, to help find a difference
   function void describe_commit(int r);
     zenith_tracker h;
@@ -806,6 +957,10 @@
                      model.set_start(2)));
   endfunction
 
+  // A loop enable fall that is expected to abandon a window
+  bit fall_watch = 0;
+  longint fall_select_k = -1;
+
   function void select_changed(longint t, longint k);
     longint boundary;
     longint start;
@@ -831,6 +986,10 @@
       window_lag_base = model.configs[model.configs.size() - 1].lag_base;
       window_delay_trim = int'($signed(trim_delay[8 * window_channel +: 8]));
       windows_open++;
+    end else if (obs_select == 3'd4 && fall_watch && k != boundary) begin
+      fall_select_k = k;
+      note($sformatf("window %0d abandoned, obs_select back to 4 at k %0d, %0d clk_tx cycles after a period boundary",
+                     windows_done, k, k - boundary));
     end else if (obs_select == 3'd4) begin
       start = boundary - RECORD_CHIPS;
       if (k != boundary) report($sformatf("obs_select returned to 4 %0d clk_tx cycles after a period boundary", k - boundary));
@@ -880,6 +1039,11 @@
     lane_from = 0;
     update_rise = -100;
     control_reg = 0;
+    hold_reg = 0;
+    hold_writes.delete();
+    commit_held.delete();
+    hold_sample.delete();
+    commit_step.delete();
     lag_base_reg = 0;
     for (int i = 0; i < 4; i++) begin
       q_reg[i] = Q_RESET;
@@ -950,7 +1114,7 @@
   // Update what the bench knows after a write was made
   function void written(int address, int data);
     if (address == ADDR_CONTROL) begin
-      control_reg = data & 'h1f;
+      control_written(data, write_request - release_edge, write_done + 8 - release_edge);
       config_regs.write_control(data);
     end else if (address == ADDR_LAG_BASE) begin
       lag_base_reg = data & 'h3ff;
@@ -968,8 +1132,21 @@
     end
   endfunction
 
+  // CONTROL as written, with a change of bit 5 logged for the sets
+  function void control_written(int data, longint low, longint high);
+    hold_write_t entry;
+    if (data[5] != control_reg[5]) begin
+      entry.low = low;
+      entry.high = high;
+      entry.value = data[5];
+      hold_writes.push_back(entry);
+    end
+    control_reg = data & 'h3f;
+    hold_reg = data[5];
+  endfunction
+
   function int width_mask(int address);
-    if (address == ADDR_CONTROL) return 'h1f;
+    if (address == ADDR_CONTROL) return 'h3f;
     if (address == ADDR_LAG_BASE) return 'h3ff;
     if (address >= ADDR_CODE && address < ADDR_CODE + 16) return 'hff;
     return 'hffffff;
@@ -1128,6 +1305,13 @@
       end else if (loop_on && model.record_start.size() > 0) begin
         late_reads.push_back('{address, data, request - release_edge, done - release_edge});
       end
+    end else if (address >= ADDR_TRIM_SKEW && held_commit_between(request, done)) begin
+      known = 0;
+      held_reads++;
+      if (model.keep_register(address, data) == 0) begin
+        void'(model.hypotheses[0].register_value(address, expected));
+        report($sformatf("read of %03h during a held commit returned %06h, the held trim is %06h", address, data, expected));
+      end
     end else begin
       known = 0;
       if (!commit_between(request, done) && model.keep_register(address, data) == 0) begin
@@ -1173,7 +1357,7 @@
   // Loop set-up
 
   function int control_value(bit enable, bit pilot, int exponent);
-    return int'(enable) | (int'(pilot) << 1) | ((exponent & 7) << 2);
+    return int'(enable) | (int'(pilot) << 1) | ((exponent & 7) << 2) | (int'(hold_reg) << 5);
   endfunction
 
   task automatic read_engines();
@@ -1226,7 +1410,7 @@
       ring.access(WRITE, ADDR_CONTROL, control_value(1, shadow.pilot_enable, shadow.exponent), status, data, request, done);
       if (status & STATUS_DONE) begin
         enable_high = done + 8;
-        control_reg = control_value(1, shadow.pilot_enable, shadow.exponent);
+        control_written(control_value(1, shadow.pilot_enable, shadow.exponent), request - release_edge, done + 8 - release_edge);
         config_regs.loop_enable();
         break;
       end
@@ -1702,6 +1886,7 @@
     read_check(ADDR_LAG_BASE);
     read_check(ADDR_STATUS);
     read_check(ADDR_Q + 1);
+    read_check(ADDR_CONTROL);
     background = 0;
     ring.wait_idle();
   endtask
@@ -2502,6 +2687,7 @@
     loop_on = 0;
     wait_until_k(model.set_start(4) + 4 * 1300);
     if (commits != 3) report($sformatf("restart: %0d commits in the second run, expected 3", commits));
+    decide_hold(3);
     void'(model.skipped_set(3, completed_before(3, drop_low, drop_high)));
     loop_idle = 1;
     read_reg(ADDR_STATUS, data, status);
@@ -2539,6 +2725,9 @@
     commits_before += commits;
     commits = 0;
     commit_k.delete();
+    commit_held.delete();
+    hold_sample.delete();
+    commit_step.delete();
     windows_open = 0;
     windows_done = 0;
     model.restart();
@@ -2554,6 +2743,447 @@
     check_never_measured();
   endtask
 
+  // Trim hold
+
+  // Sampling edges near k: the one after the last commit, the next one, and
+  // for set 0 the span in which its channel 0 completes
+  function bit near_sampling(longint k, longint ahead, longint behind);
+    longint sample_k;
+    longint ready;
+    if (!loop_on) return 0;
+    if (commits > 0) begin
+      sample_k = commit_k[commits - 1] + 8;
+      if (k > sample_k - ahead && k < sample_k + behind) return 1;
+    end
+    sample_k = next_commit_k() + 8;
+    if (sample_k >= 8 && k > sample_k - ahead && k < sample_k + behind) return 1;
+    if (commits == 0 && record0_start >= 0) begin
+      ready = model.set_start(0) + longint'(4) * 128 * (channel_round(model.engines, 0) + 1);
+      if (k > ready - ahead && k < ready + 4 * 48 + 16 + behind) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Write CONTROL bit 5 well clear of a sampling edge, so that the set that
+  // takes it is known
+  task automatic write_hold(bit value, string name);
+    bit saved;
+    saved = background;
+    background = 0;
+    ring.wait_idle();
+    while (near_sampling(k_now(), 1500, 100)) @(negedge clk_tx);
+    write_reg(ADDR_CONTROL, (control_reg & 'h1f) | (int'(value) << 5));
+    note($sformatf("%s: CONTROL bit 5 written to %0d between k %0d and %0d", name, value,
+                   write_request - release_edge, write_done + 8 - release_edge));
+    background = saved;
+  endtask
+
+  // Trim reads back to back across the next commit
+  task automatic read_trims_across_commit(string name);
+    longint commit_at;
+    int reads_before;
+    bit saved;
+    commit_at = next_commit_k();
+    reads_before = held_reads;
+    saved = background;
+    background = 0;
+    ring.wait_idle();
+
+    // Start the first read so that its frame is about half way through at the commit
+    wait_until_k(commit_at - 150);
+    while (k_now() < commit_at + 400) begin
+      read_check(ADDR_TRIM_SKEW + rng.range(0, 15));
+      read_check(ADDR_TRIM_DELAY + rng.range(0, 3));
+    end
+    background = saved;
+    note($sformatf("%s: %0d trim reads met the held commit at k %0d", name, held_reads - reads_before, commit_at));
+    if (held_reads == reads_before) report($sformatf("%s: no trim read met the held commit", name));
+  endtask
+
+  // Offset states of every sub-DAC as read now
+  task automatic read_offsets(output int value [16]);
+    int status;
+    for (int s = 0; s < 16; s++) begin
+      read_reg(ADDR_STATE + 4 * s + OFFSET, value[s], status);
+      if (status != STATUS_DONE) value[s] = -1;
+    end
+  endtask
+
+  // Move every channel's delay by a few trim codes at each commit, so that
+  // each set stages new trims and a held commit differs from one that is
+  // not held
+  function void drift_delays();
+    for (int c = 0; c < 4; c++) plant.delay[c] += (c % 2 == 0) ? 0.012 : -0.012;
+  endfunction
+
+  // Write bit 5 to the other value and back inside the record that folds
+  // during set r, which lies between the sampling edges of sets r and r + 1
+  task automatic hold_inside_record(int r, bit value);
+    longint boundary;
+    boundary = boundary_below(model.set_start(r));
+    wait_until_k(boundary + 20 * PERIOD_CHIPS);
+    write_hold(!value, "inside one record");
+    write_hold(value, "inside one record");
+    if (k_now() > boundary + 34 * PERIOD_CHIPS || k_now() > sampling_k(r + 1) - 200)
+      report($sformatf("bit 5 written back at k %0d, after record %0d or set %0d's sampling edge", k_now(), r + 1, r + 1));
+  endtask
+
+  // Trims held across two commits, offsets while held sets are recent, a
+  // trim readback during a held commit, and rst_n while the trims are held
+  task automatic test_trim_hold();
+    int q [4];
+    int r [4];
+    int first [16];
+    int later [16];
+    int used;
+    zenith_tracker h;
+    tx_mode = TX_TRAFFIC;
+    tx_amplitude = 600;
+    used = 0;
+    plant_errors(0.03, 8.0, 0.03, 0.04);
+    plant.latency = 76;
+    power_up();
+    background = 1;
+    read_engines();
+    q = '{16, 'h4000, 'h1000, 'h1000};
+    r = '{'h10000, 512, 'h10000, 'h10000};
+    set_noise(q, r);
+    drift = 1;
+    start_loop(7);
+    wait_commit(0);
+
+    // Bit 5 set and cleared inside record 2, between the sampling edges of
+    // sets 1 and 2, so that neither set is held
+    hold_inside_record(1, 0);
+    wait_commit(1);
+
+    // Sets 3 and 4 held: bit 5 is set after commit 1 and cleared after
+    // commit 3, and cleared and set again inside record 4
+    write_hold(1, "trim hold");
+    read_check(ADDR_CONTROL);
+    wait_commit(2);
+    hold_inside_record(3, 1);
+    wait_commit(3);
+    read_offsets(first);
+    write_hold(0, "trim hold");
+    read_check(ADDR_STATUS);
+    read_trims_across_commit("trim hold");
+    wait_commit(4);
+    readback(6);
+    read_check(ADDR_STATUS);
+
+    // Sets 4 to 6 measure no offset, so the states stay as set 3 left them
+    wait_commit(5);
+    read_offsets(later);
+    for (int s = 0; s < 16; s++)
+      if (later[s] != first[s]) report($sformatf("trim hold: offset state of sub-DAC %0d moved from %06h to %06h while offsets were not measured", s, first[s], later[s]));
+    note($sformatf("trim hold: offset states after commits 3 and 5 equal, sub-DAC 0 %06h, 5 %06h, 10 %06h, 15 %06h",
+                   later[0], later[5], later[10], later[15]));
+    for (int s = 0; s < 16; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
+    for (int n = 6; n < 8; n++) begin
+      wait_commit(n);
+      if (n == 6) write_hold(1, "reset while held");
+      for (int s = 0; s < 16; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
+      readback(4);
+    end
+    if (!model.blocked(4) || !model.blocked(5) || !model.blocked(6) || model.blocked(7))
+      report("trim hold: the model did not block offsets in exactly sets 4 to 6");
+    for (int n = 2; n < 6; n++) check_decided(n, "trim hold");
+
+    // Sets 4 to 6 still use up their fresh windows
+    h = model.hypotheses[0];
+    foreach (h.window_use[id])
+      if (h.window_use[id] >= 4 && h.window_use[id] <= 6) begin
+        used++;
+        if (h.window_measured[id]) report($sformatf("trim hold: set %0d measured window %0d", h.window_use[id], id));
+        note($sformatf("trim hold: set %0d used up window %0d of channel %0d without measuring it", h.window_use[id], id,
+                       model.windows[id].channel));
+      end
+    if (used == 0) report("trim hold: sets 4 to 6 used up no window");
+    for (int n = 0; n < 8; n++)
+      if (model.held(n) != (n == 3 || n == 4)) report($sformatf("trim hold: set %0d held %0d, the writes make only sets 3 and 4 held", n, model.held(n)));
+
+    // rst_n after set 9 took the hold, with commit 8 held
+    wait_commit(8);
+    check_decided(8, "trim hold");
+    wait_until_k(commit_k[8] + 400);
+    note("rst_n asserted for its minimum length while the trims are held");
+    pulse_tx_reset(TX_RESET_MIN);
+    wait_released();
+    wait_until_k(4 * INIT_CYCLES + 200);
+    note("trim hold: trim_update sent the reset trims once after the release");
+    read_check(ADDR_CONTROL);
+    read_check(ADDR_STATUS);
+    for (int c = 0; c < 4; c++) read_check(ADDR_TRIM_DELAY + c);
+
+    // The next run is not held, and set 1 measures channel 0's offsets
+    start_loop(7);
+    for (int n = 0; n < 3; n++) begin
+      wait_commit(n);
+      readback(4);
+    end
+    if (model.held(0) || model.held(1) || model.blocked(1)) report("trim hold: the run after the reset is held");
+    note($sformatf("trim hold: %0d held commits, %0d reads during a held commit", held_commits, held_reads));
+  endtask
+
+  // Write timing against the clk_div4 edges
+  // A write is applied at the clk_div4 edge after its request is first seen
+  // behind the synchronizer, so the time from the node's byte 6 to that
+  // edge depends only on where byte 6 falls against the clk_div4 edges. A
+  // fall of the loop enable inside a window shows the edge at which it is
+  // applied, since obs_select returns to 4 two clk_div4 edges later. Byte 6
+  // of a later write, placed at the same time before a chosen edge, then
+  // lands exactly on that edge.
+  longint apply_ps = -1;
+
+  // Drop the loop enable inside window 0, after channel 1 of set 0 is
+  // complete, read the applied edge from obs_select, and let set 0 end
+  // without a commit
+  task automatic calibrate_write_timing();
+    longint low;
+    longint high;
+    longint byte6;
+    longint applied;
+    while (windows_open == 0 && k_now() < model.set_start(1)) @(negedge clk_tx);
+    low = window_select + 2 * PERIOD_CHIPS;
+    if (low < model.set_start(0) + 4 * (128 * (channel_round(engines, 1) + 1) + 48 + 60))
+      low = model.set_start(0) + 4 * (128 * (channel_round(engines, 1) + 1) + 48 + 60);
+    high = boundary_below(window_select) + 16 * PERIOD_CHIPS;
+    if (high - low < 1200) begin
+      report($sformatf("write timing: no room for a fall in window 0 (k %0d to %0d)", low, high));
+      return;
+    end
+    low += 4 * rng.range(0, int'((high - low) / 4) - 250);
+    fall_watch = 1;
+    fall_select_k = -1;
+    drop_loop(low, high, "window 0, to time the writes");
+    byte6 = ring.last_byte6_ps;
+    loop_on = 0;
+    while (fall_select_k < 0 && k_now() < high + 64) @(negedge clk_tx);
+    fall_watch = 0;
+    if (fall_select_k < 0 || byte6 < 0) begin
+      report("write timing: the loop enable fall did not show on obs_select");
+      return;
+    end
+    applied = fall_select_k - 8;
+    apply_ps = cycle_ps(release_edge + applied) - byte6;
+    note($sformatf("write timing: byte 6 at %0d ps, applied at the clk_div4 edge of k %0d, %0d ps later", byte6, applied, apply_ps));
+    if (applied < drop_low || applied > drop_high)
+      report($sformatf("write timing: applied at k %0d, outside its frame (k %0d to %0d)", applied, drop_low, drop_high));
+
+    // Set 0 ends with channel 3 skipped and no commit
+    wait_until_k(model.set_start(1) + 4 * 300);
+    decide_hold(0);
+    void'(model.skipped_set(0, completed_before(0, drop_low, drop_high)));
+    loop_idle = 1;
+  endtask
+
+  // Write CONTROL so that it is applied at the clk_div4 edge of k_apply.
+  // The clk_ring low phase before the frame is stretched so that byte 6
+  // comes the calibrated time before that edge.
+  task automatic timed_control_write(int data, longint k_apply, string name);
+    longint target;
+    longint start;
+    longint ring_ps;
+    int tag;
+    int status;
+    int read_data;
+    longint request;
+    longint done;
+    bit saved;
+    if (apply_ps < 0) begin
+      report($sformatf("%s: no write timing to place the write with", name));
+      return;
+    end
+    saved = background;
+    background = 0;
+    ring.wait_idle();
+    repeat (8) @(posedge clk_ring);
+    ring_ps = $rtoi(ring_period_ns * 1000.0 + 0.5);
+    target = cycle_ps(release_edge + k_apply) - apply_ps;
+    forever begin
+      @(posedge clk_ring);
+      start = now_ps() + 7 * ring_ps;
+      if (target < start) begin
+        report($sformatf("%s: too late to place a write at k %0d", name, k_apply));
+        background = saved;
+        return;
+      end
+      if (target - start < ring_ps) break;
+    end
+    ring_stretch_ps = target - start;
+    tag = ring.queue_access(WRITE, ADDR_CONTROL, data, 1);
+    ring.wait_result(tag, status, read_data, request, done);
+    if (status != STATUS_DONE) report($sformatf("%s: write status %02h", name, status));
+    if (ring.last_byte6_ps != target)
+      report($sformatf("%s: byte 6 at %0d ps, placed at %0d ps", name, ring.last_byte6_ps, target));
+    control_written(data, k_apply, k_apply);
+    config_regs.write_control(data);
+    note($sformatf("%s: CONTROL %02h applied at the clk_div4 edge of k %0d", name, data, k_apply));
+    background = saved;
+  endtask
+
+  // Edge at which set r takes bit 5: two clk_div4 edges after commit r - 1
+  function longint sampling_k(int r);
+    longint ready;
+    ready = model.set_start(r) + longint'(4) * 128 * (channel_round(model.engines, 0) + 1) + 4 * 48;
+    if (ready >= model.set_start(r) + 4 * 1107) report($sformatf("set %0d: channel 0 may complete after commit %0d", r, r - 1));
+    return model.set_start(r) + 4 * 1107 + 8;
+  endfunction
+
+  // Bit 5 applied a number of clk_div4 edges from the sampling edge of set r
+  task automatic timed_hold(bit value, int r, int edges, string name);
+    timed_control_write((control_reg & 'h1f) | (int'(value) << 5), sampling_k(r) + 4 * edges,
+                        $sformatf("bit 5 to %0d %s the sampling edge of set %0d", value, name, r));
+  endtask
+
+  // A commit that can tell a held set from one that is not held
+  function void check_decided(int r, string name);
+    if (!commit_step.exists(r)) report($sformatf("%s: commit %0d not seen", name, r));
+    else if (commit_step[r] == 0) report($sformatf("%s: set %0d staged the trims in force, so its commit cannot show the hold", name, r));
+  endfunction
+
+  // CONTROL bit 5 applied at, one edge before and one edge after the edge
+  // at which a set takes it
+  task automatic test_hold_timing();
+    int q [4];
+    int r [4];
+    bit expected [8];
+    longint fall;
+    tx_mode = TX_TRAFFIC;
+    tx_amplitude = 600;
+    plant_errors(0.03, 4.0, 0.03, 0.04);
+    plant.latency = 70;
+    power_up();
+    background = 1;
+    read_engines();
+    q = '{16, 'h1000, 'h1000, 'h1000};
+    r = '{'h10000, 'h4000, 'h10000, 'h10000};
+    set_noise(q, r);
+    drift = 1;
+    start_loop(7);
+    calibrate_write_timing();
+
+    // A new pilot exponent, so that the lanes show the loop enable
+    configure_loop(6, DEFAULT_CODES, plant.latency - 16, 1);
+    restart_loop();
+
+    // Held sets 2, 5 and 6, from writes at, before, after and at the edge
+    expected = '{0, 0, 1, 0, 0, 1, 1, 0};
+    timed_hold(1, 1, 0, "at");
+    timed_hold(0, 3, -1, "one edge before");
+    timed_hold(1, 4, 1, "one edge after");
+    timed_hold(0, 6, 0, "at");
+    wait_commit(7);
+    for (int n = 0; n < 8; n++) begin
+      if (model.held(n) != expected[n])
+        report($sformatf("hold timing: set %0d held %0d, the writes make it %0d", n, model.held(n), expected[n]));
+      if (n > 0) check_decided(n, "hold timing");
+    end
+
+    // A fall placed inside window 8 must return obs_select to 4 two edges
+    // after the edge that it is placed on
+    fall = boundary_below(model.set_start(8)) + 44 * PERIOD_CHIPS + 4 * rng.range(0, 300);
+    fall_watch = 1;
+    fall_select_k = -1;
+    timed_control_write(control_reg & 'h3e, fall, "loop enable fall");
+    loop_on = 0;
+    wait_until_k(fall + 64);
+    fall_watch = 0;
+    if (fall_select_k != fall + 8)
+      report($sformatf("hold timing: obs_select back to 4 at k %0d, expected %0d from a fall placed at k %0d", fall_select_k, fall + 8, fall));
+    else note("hold timing: the placed fall of the loop enable returned obs_select to 4 two clk_div4 edges after its edge");
+  endtask
+
+  // TH-1: trims held from the loop enable, with channel 1 one channel sample late
+  // Set 0 acquires channel 1 at lag 17 and stages a delay trim near -64,
+  // which puts its lag at 16, while the held commits keep trim_delay at 0.
+  // A window placed at the staged lag reads sub-DAC 4's offset in sub-DAC
+  // 5's slot, so the offsets must not be measured until two sets after the
+  // hold ends.
+  task automatic test_th1();
+    int q [4];
+    int r [4];
+    int data;
+    int status;
+    int offset [16];
+    int state [16];
+    longint s_obs [4];
+    longint s_tx [4];
+    int lag;
+    zenith_tracker h;
+    zenith_window w;
+    tx_mode = TX_SMALL;
+    tx_amplitude = 64;
+    plant_clean();
+    plant.whole_samples = 1;
+    plant.delay[1] = 0.25;
+    plant.offset[4] = 20.0;
+    plant.offset[5] = -20.0;
+    plant.latency = 76;
+    power_up();
+    background = 1;
+    read_engines();
+    q = '{16, 'h100000, 16, 16};
+    r = '{512, 512, 512, 512};
+    set_noise(q, r);
+    hold_reg = 1;
+    start_loop(6);
+    note("TH-1: bit 5 set with the loop enable, channel 1 one channel sample late, +20 and -20 LSB on sub-DACs 4 and 5");
+
+    for (int n = 0; n < 8; n++) begin
+      wait_commit(n);
+      h = model.hypotheses[0];
+      if (n == 1) write_hold(0, "TH-1");
+
+      // Set 0 stages the trim that moves channel 1 by one sample
+      if (n == 0) begin
+        lag = lag_of_delay(h.state[7][DELAY], h.staged_delay[1]);
+        note($sformatf("TH-1: set 0 staged delay trim %0d and lag %0d for channel 1, trim_delay[1] stays %0d",
+                       h.staged_delay[1], lag, int'($signed(trim_delay[15:8]))));
+        if (h.staged_delay[1] > -56 || h.staged_delay[1] < -72 || lag != 16)
+          report("TH-1: set 0 did not stage a delay trim near -64 with lag 16 for channel 1");
+      end
+
+      // What a window at the staged lag would have measured
+      if (n == 1 && model.windows.size() > 1) begin
+        w = model.windows[1];
+        for (int l = 17; l >= 16; l--) begin
+          model.log.slot_sums(1, w.k_start, effective_lag_base(w.lag_base) + l, s_obs, s_tx);
+          for (int p = 0; p < 2; p++) state[p] = sat24(64 * s_obs[p] - ((longint'(ONE) * s_tx[p]) >>> 12));
+          note($sformatf("TH-1: window 1 at lag %0d measures %0.1f and %0.1f LSB on sub-DACs 4 and 5", l,
+                         real'(state[0]) / 65536.0, real'(state[1]) / 65536.0));
+        end
+
+        // At the staged lag sub-DAC 5 reads sub-DAC 4's +20 LSB, and its
+        // coefficient would leave it near -40 LSB
+        note($sformatf("TH-1: measured at the staged lag, lane 5 would take %0d and leave sub-DAC 5 at %0.0f LSB",
+                       -int'($floor(real'(state[1]) / 65536.0 + 0.5)), plant.offset[5] - real'(state[1]) / 65536.0));
+        if (real'(state[1]) / 65536.0 < 10.0) report("TH-1: window 1 at the staged lag does not show the fault, so the case tests nothing");
+      end
+
+      for (int s = 4; s < 8; s++) read_check(ADDR_STATE + 4 * s + OFFSET);
+      for (int s = 0; s < 16; s++) begin
+        read_reg(ADDR_OFFSET + s, data, status);
+        offset[s] = int'(sign_extend(data, 9));
+      end
+      note($sformatf("TH-1: commit %0d offsets of lanes 4 and 5 %0d %0d, trim_delay[1] %0d", n, offset[4], offset[5],
+                     int'($signed(trim_delay[15:8]))));
+
+      // No offset is measured up to set 4, so states and coefficients stay at 0
+      if (n <= 4) begin
+        for (int s = 0; s < 16; s++) begin
+          if (offset[s] != 0) report($sformatf("TH-1: OFFSET[%0d] %0d after commit %0d, before any offset measurement", s, offset[s], n));
+          if (h.state[s][OFFSET] != 0) report($sformatf("TH-1: model offset state of sub-DAC %0d moved in set %0d", s, n));
+        end
+      end
+      if (n >= 6 && (offset[4] < -22 || offset[4] > -18 || offset[5] < 18 || offset[5] > 22))
+        report($sformatf("TH-1: lanes 4 and 5 at %0d and %0d after commit %0d, the plant needs -20 and 20", offset[4], offset[5], n));
+    end
+    for (int n = 1; n < 5; n++)
+      if (!model.blocked(n)) report($sformatf("TH-1: set %0d measured offsets after a held set", n));
+  endtask
+
   // STATUS bit 1 while a record, window or set is in progress or a commit is due
   task automatic check_running(string name);
     int data;
@@ -2575,7 +3205,7 @@
     enable_cfg = shadow.copy();
     ring.access(WRITE, ADDR_CONTROL, control_value(1, shadow.pilot_enable, shadow.exponent), status, data, request, done);
     if (status != STATUS_DONE) report($sformatf("loop enable write status %02h", status));
-    control_reg = control_value(1, shadow.pilot_enable, shadow.exponent);
+    control_written(control_value(1, shadow.pilot_enable, shadow.exponent), request - release_edge, done + 8 - release_edge);
     config_regs.loop_enable();
     note($sformatf("loop enable raised between k %0d and %0d, before its commit", request - release_edge, done + 8 - release_edge));
     if (done + 8 - release_edge > high) report($sformatf("loop enable landed after k %0d", high));
@@ -2611,7 +3241,7 @@
     ring.wait_idle();
     ring.access(WRITE, ADDR_CONTROL, control_value(0, shadow.pilot_enable, shadow.exponent), status, data, request, done);
     if (status != STATUS_DONE) report($sformatf("loop disable write status %02h", status));
-    control_reg = control_value(0, shadow.pilot_enable, shadow.exponent);
+    control_written(control_value(0, shadow.pilot_enable, shadow.exponent), request - release_edge, done + 8 - release_edge);
     drop_low = request - release_edge;
     drop_high = done + 8 - release_edge;
     note($sformatf("loop enable dropped between k %0d and %0d, in %s", drop_low, drop_high, name));
@@ -2626,6 +3256,9 @@
     commits_before += commits;
     commits = 0;
     commit_k.delete();
+    commit_held.delete();
+    hold_sample.delete();
+    commit_step.delete();
     windows_open = 0;
     windows_done = 0;
     record0_start = -1;
@@ -2664,6 +3297,53 @@
 
   // Run
 
+  // Tests named in +test, separated by commas
+  string test_list [$];
+
+  function void split_tests(string names);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        test_list.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
+  // Watchdog of each test, in clk_tx cycles
+  function longint test_cycles(string name);
+    case (name)
+      "workload": return 100000;
+      "lanes": return 70000;
+      "ring": return 60000;
+      "reset_tx": return 90000;
+      "reset_ring": return 70000;
+      "reset_min": return 40000;
+      "reset_commit": return 160000;
+      "dr5": return 240000;
+      "dr6": return 200000;
+      "dr9": return 380000;
+      "lag_search": return 240000;
+      "restart": return 280000;
+      "trim_hold": return 260000;
+      "hold_timing": return 200000;
+      "th1": return 160000;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Leave the last test with the ring idle and both resets asserted, as at
+  // the start, so that the next one powers up the same way
+  task automatic next_test();
+    background = 0;
+    ring.wait_idle();
+    plant.whole_samples = 0;
+    drift = 0;
+    pending.delete();
+    assert_tx_reset();
+    wait_cycles(RESET_SETTLE + 2);
+  endtask
+
   initial begin
     int value;
     if ($value$plusargs("test=%s", test_name)) ;
@@ -2677,28 +3357,30 @@
     enable_cfg = new();
     config_regs = new();
     clear_bench_state();
-    case (test_name)
-      "workload": cycle_limit = 100000;
-      "lanes": cycle_limit = 70000;
-      "ring": cycle_limit = 60000;
-      "reset_tx": cycle_limit = 90000;
-      "reset_ring": cycle_limit = 70000;
-      "reset_min": cycle_limit = 40000;
-      "reset_commit": cycle_limit = 160000;
-      "dr5": cycle_limit = 240000;
-      "dr6": cycle_limit = 200000;
-      "dr9": cycle_limit = 380000;
-      "lag_search": cycle_limit = 240000;
-      "restart": cycle_limit = 280000;
-      default: begin
-        $display("ERROR unknown test %s", test_name);
+    split_tests(test_name);
+    foreach (test_list[i])
+      if (test_cycles(test_list[i]) == 0) begin
+        $display("ERROR unknown test %s", test_list[i]);
         $display("BENCH FAIL");
         $finish;
       end
-    endcase
     $display("bench: test %s seed %0d clk_tx period %0.6f ns", test_name, seed, period_ns);
     started = 1;
-    case (test_name)
+    foreach (test_list[i]) begin
+      if (i > 0) begin
+        rng = new(seed + i);
+        note($sformatf("next test %s, seed %0d", test_list[i], seed + i));
+        next_test();
+      end
+      cycle_limit = cyc + test_cycles(test_list[i]);
+      run_test(test_list[i]);
+    end
+    ring.wait_idle();
+    finish_bench("done");
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "lanes": test_lanes();
       "ring": test_ring();
@@ -2711,10 +3393,11 @@
       "dr9": test_dr9();
       "lag_search": test_lag_search();
       "restart": test_restart();
+      "trim_hold": test_trim_hold();
+      "hold_timing": test_hold_timing();
+      "th1": test_th1();
       default: ;
     endcase
-    ring.wait_idle();
-    finish_bench("done");
-  end
+  endtask
 
 endmodule
