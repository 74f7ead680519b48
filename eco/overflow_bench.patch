diff --git a/model/kazbek_model_pkg.sv b/model/kazbek_model_pkg.sv
index befd7b7..8cdea77 100644
--- a/model/kazbek_model_pkg.sv
+++ b/model/kazbek_model_pkg.sv
@@ -255,6 +255,8 @@ package kazbek_model_pkg;
     bit          locked [MODEL_LANES];
     bit          done_known [MODEL_LANES];
     bit          done [MODEL_LANES];
+    bit          overflow_known [MODEL_LANES];
+    bit          overflow [MODEL_LANES];
 
     bit sweep_active;
     bit fit_active;
@@ -300,6 +302,8 @@ package kazbek_model_pkg;
         locked[lane] = 0;
         done_known[lane] = 1;
         done[lane] = 0;
+        overflow_known[lane] = 1;
+        overflow[lane] = 0;
       end
       sweep_active = 0;
       fit_active = 0;
@@ -346,6 +350,16 @@ package kazbek_model_pkg;
       return {16'h0, errors[47:0]};
     endfunction
 
+    // bin word after one more counted dwell: a flagged bin is never written, a carry flags it
+    function logic [63:0] bin_add(logic [63:0] word, longint unsigned errors);
+      logic [48:0] total;
+      if (word[63]) begin
+        return word;
+      end
+      total = 49'(word[47:0]) + 49'(errors);
+      return {total[48], 15'h0, total[47:0]};
+    endfunction
+
     function void start_sweep();
       swept_grid = sweep_grid;
       swept_timing = sweep_timing;
@@ -355,6 +369,8 @@ package kazbek_model_pkg;
         swept_profile[lane] = profile[lane];
         done_known[lane] = !swept_lane[lane];
         done[lane] = !swept_lane[lane];
+        overflow_known[lane] = 1;
+        overflow[lane] = 0;
       end
       sweep_active = 1;
     endfunction
@@ -421,7 +437,7 @@ package kazbek_model_pkg;
             e = longint'(bin_words[lane][point][47:0]);
             if (!bin_known[lane][point]) begin
               known = 0;
-            end else if (e >= 1 && 2 * e < compared) begin
+            end else if (!bin_words[lane][point][63] && e >= 1 && 2 * e < compared) begin
               k = log4(compared) - log4(e);
               if (k < 0) begin
                 k = 0;
@@ -512,6 +528,8 @@ package kazbek_model_pkg;
             care[0] = locked_known[lane];
             word[3] = done[lane];
             care[3] = done_known[lane];
+            word[7] = overflow[lane];
+            care[7] = overflow_known[lane];
           end else begin
             care = snapshots_clear ? '1 : '0;
           end
diff --git a/rtl/macros/fakeram_256x64.sv b/rtl/macros/fakeram_256x64.sv
index 8c89eba..c94e832 100644
--- a/rtl/macros/fakeram_256x64.sv
+++ b/rtl/macros/fakeram_256x64.sv
@@ -2,7 +2,8 @@
 // registered at the macro and held while it is idle
 
 // Bank trace for the testbench: the bench keeps main_cycle and can ask every
-// model to refill its array (fill_mode 1 all ones, 2 a seeded hash)
+// model to refill its array (fill_mode 1 all ones, 2 a seeded hash, 3 words near
+// the top of the bin count)
 package fakeram_trace_pkg;
 
   typedef struct {
@@ -29,12 +30,25 @@ package fakeram_trace_pkg;
     return hash;
   endfunction
 
+  // by address: flagged, at the top, 24 below it, small
+  function automatic logic [63:0] near_top_word(int address);
+    case (address % 4)
+      0:       return {1'b1, 15'h0, 48'(3 * address + 1)};
+      1:       return {16'h0, 48'hffff_ffff_ffff};
+      2:       return {16'h0, 48'hffff_ffff_ffe8};
+      default: return {16'h0, 48'(address)};
+    endcase
+  endfunction
+
   // xorshift mix of seed, instance and address
   function automatic logic [63:0] fill_word(int unsigned instance_hash, int address);
     logic [63:0] x;
     if (fill_mode == 1) begin
       return '1;
     end
+    if (fill_mode == 3) begin
+      return near_top_word(address);
+    end
     x = {fill_seed, instance_hash} ^ (64'h9e3779b97f4a7c15 * (address + 1));
     for (int i = 0; i < 3; i++) begin
       x ^= x << 13;
diff --git a/tb/kazbek_ed_tb.sv b/tb/kazbek_ed_tb.sv
index 1a0f614..7395436 100644
--- a/tb/kazbek_ed_tb.sv
+++ b/tb/kazbek_ed_tb.sv
@@ -881,6 +881,19 @@ module kazbek_ed_tb;
         model.q_table[k] = '1;
         model.q_known[k] = 1;
       end
+    end else if (fakeram_trace_pkg::fills_done - earlier == MACRO_INSTANCES && mode == 3) begin
+      foreach (model.bin_words[lane, point]) begin
+        model.bin_words[lane][point] = fakeram_trace_pkg::near_top_word(point / 2);
+        model.bin_known[lane][point] = 1;
+      end
+      foreach (model.contours[lane, word]) begin
+        model.contours[lane][word] = fakeram_trace_pkg::near_top_word(word);
+        model.contour_known[lane][word] = 1;
+      end
+      foreach (model.q_table[k]) begin
+        model.q_table[k] = 32'(fakeram_trace_pkg::near_top_word(k));
+        model.q_known[k] = 1;
+      end
     end else begin
       model.forget_memories();
     end
diff --git a/tb/kazbek_ed_tests.svh b/tb/kazbek_ed_tests.svh
index 04fc60b..979903c 100644
--- a/tb/kazbek_ed_tests.svh
+++ b/tb/kazbek_ed_tests.svh
@@ -821,6 +821,107 @@
                        lane, cycles, counter_delta(lane, 1), counter_delta(lane, 2), per_word, counter_delta(lane, 0)));
       end
     end
+    test_bin_overflow(live);
+  endtask
+
+  task automatic read_lane_states();
+    for (int lane = 0; lane < LANES; lane++) begin
+      void'(read_request(2, lane, 0, 1));
+    end
+    wait_idle();
+  endtask
+
+  // Two passes, with the banks refilled near the top of 48 bits halfway through the first one.
+  // Bins written before the refill get their second dwell on the refilled word, those after it
+  // count as usual, and the few around it are not predicted.
+  task automatic overflow_sweep(logic [7:0] lanes);
+    int reached [LANES];
+    int first;
+    int goal;
+    first = 0;
+    while (!lanes[first]) begin
+      first++;
+    end
+    goal = 150 + $urandom % 200;
+    set_timing(4, 0, 1, 2);
+    start_sweep_tracked();
+    read_lane_states();
+    while (change_cycles[first].size() < goal) begin
+      @(negedge clk_main);
+    end
+    foreach (reached[lane]) begin
+      reached[lane] = change_cycles[lane].size() - 1;
+    end
+    fill_memories(3);
+    foreach (reached[lane]) begin
+      if (lanes[lane]) begin
+        model.overflow_known[lane] = 0;
+      end
+    end
+    wait_sweep(lanes, 0);
+    track_points = 0;
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      bit carried;
+      if (!lanes[lane]) begin
+        continue;
+      end
+      carried = 0;
+      for (int point = 0; point < GRID_POINTS; point++) begin
+        logic [63:0] refill;
+        logic [63:0] word;
+        if (point < reached[lane] - 4) begin
+          refill = fakeram_trace_pkg::near_top_word(point / 2);
+          word = model.bin_add(refill, model.bin_after(lane, point, 1));
+          carried = carried || (word[63] && !refill[63]);
+          model.bin_words[lane][point] = word;
+        end else if (point <= reached[lane] + 1) begin
+          model.bin_known[lane][point] = 0;
+        end
+      end
+      if (!carried) begin
+        fail($sformatf("lane %0d: no bin overflowed, so the overflow bit is not tested", lane));
+      end
+      model.overflow[lane] = 1;
+      model.overflow_known[lane] = 1;
+    end
+  endtask
+
+  // bins near the top: overflow, flagged bins left alone and skipped by the fit, the sticky bit
+  task automatic test_bin_overflow(logic [7:0] lanes);
+    set_grid(0, 2, 0, 8);
+    overflow_sweep(lanes);
+    read_lane_states();
+    read_all(0, 8'hff);
+    load_table(0, 255);
+    set_targets(294, 477);
+    void'(command(CMD_START_FIT));
+    wait_fit();
+    read_all(1, 8'hff);
+
+    // START_SWEEP clears the bit, a main reset too
+    set_grid(9, 1, 5, 7);
+    overflow_sweep(lanes);
+    read_lane_states();
+    wait_idle();
+    reset_fall(1, 0);
+    reset_rise(1, 0, minimum_reset());
+    wait_idle();
+    read_lane_states();
+    read_all(0, lanes);
+
+    // the first dwell of a new set replaces a flagged bin
+    for (int lane = 0; lane < LANES; lane++) begin
+      set_lane(lane, lanes[lane], (lane + 2) % 5, lane % 2);
+    end
+    wait_locked(lanes);
+    set_grid(0, 2, 0, 8);
+    set_timing(4, 0, 1, 1);
+    start_sweep_tracked();
+    wait_sweep(lanes, 0);
+    track_points = 0;
+    read_all(0, lanes);
+    read_lane_states();
   endtask
 
   // ------------------------------------------------------------------
