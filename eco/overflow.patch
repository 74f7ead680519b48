diff --git a/rtl/kazbek_bin_accumulator.sv b/rtl/kazbek_bin_accumulator.sv
index a16fc66..ad62259 100644
--- a/rtl/kazbek_bin_accumulator.sv
+++ b/rtl/kazbek_bin_accumulator.sv
@@ -3,7 +3,8 @@
 // tags. For a dwell whose last word was at the pins in cycle E, the bank read goes out in E+5,
 // the read register and the 48-bit add are in E+7 and the sum register drives the write in E+8.
 // A dwell with a word not compared is reported spoiled, and neither it nor a dwell of an old
-// epoch is written.
+// epoch is written. A carry out of the count sets bit 63, and a bin with bit 63 set is not written
+// again until the first dwell of the next sweep set replaces it.
 module kazbek_bin_accumulator
   import kazbek_pkg::*;
 (
@@ -23,6 +24,7 @@ module kazbek_bin_accumulator
   input  logic        epoch,
 
   output logic        dwell_spoiled,
+  output logic        bin_overflow,
 
   // lane-bus reads
   output logic [1:0]  bank_busy,
@@ -84,6 +86,7 @@ module kazbek_bin_accumulator
   logic read_stage;
   logic add_stage;
   logic write_stage;
+  logic old_flag;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -94,14 +97,13 @@ module kazbek_bin_accumulator
     end else begin
       read_stage    <= dwell_end;
       add_stage     <= read_stage && final_good;
-      write_stage   <= add_stage;
+      write_stage   <= add_stage && (final_first || !old_flag);
       dwell_spoiled <= dwell_end && !compared_next && (tag_epoch == epoch);
     end
   end
 
   // read register, E+7; bits 62:48 are never kept
   logic [63:0] bank_data;
-  logic        old_flag;
   logic [47:0] old_count;
 
   assign bank_data = bank_read_data[final_bin[0]];
@@ -113,9 +115,12 @@ module kazbek_bin_accumulator
     end
   end
 
-  // bin add into the sum register, E+7
+  // bin add into the sum register, E+7; a flagged bin is not written, so its sum is never used
   logic        sum_flag;
   logic [47:0] sum_count;
+  logic [48:0] total;
+
+  assign total = 49'(old_count) + 49'(final_sum);
 
   always_ff @(posedge clk) begin
     if (add_stage) begin
@@ -123,8 +128,8 @@ module kazbek_bin_accumulator
         sum_flag  <= 1'b0;
         sum_count <= 48'(final_sum);
       end else begin
-        sum_flag  <= old_flag;
-        sum_count <= old_count + 48'(final_sum);
+        sum_flag  <= total[48];
+        sum_count <= total[47:0];
       end
     end
   end
@@ -147,6 +152,7 @@ module kazbek_bin_accumulator
 
   assign acc_write_data = {sum_flag, 15'b0, sum_count};
   assign bank_busy      = acc_enable;
+  assign bin_overflow   = write_stage && sum_flag;
 
   for (genvar bank = 0; bank < 2; bank++) begin : g_bank
     kazbek_ram_256x64 u_bank (
diff --git a/rtl/kazbek_fit_engine.sv b/rtl/kazbek_fit_engine.sv
index 82d65af..d2819de 100644
--- a/rtl/kazbek_fit_engine.sv
+++ b/rtl/kazbek_fit_engine.sv
@@ -515,9 +515,10 @@ module kazbek_fit_engine
     response_data <= response.data;
   end
 
-  // Bin admission. A later revision also skips bins with bit 63 set.
+  // bin admission; an overflowed bin (bit 63) never takes part
   assign errors = response_data[COUNT_BITS-1:0];
-  assign bin_admitted = errors != '0
+  assign bin_admitted = !response_data[BIN_BITS-1]
+                     && errors != '0
                      && errors[COUNT_BITS-1:COMPARED_BITS-1] == '0
                      && {errors[COMPARED_BITS-2:0], 1'b0} < compared_bits;
 
diff --git a/rtl/kazbek_lane.sv b/rtl/kazbek_lane.sv
index 36d84ef..60ad667 100644
--- a/rtl/kazbek_lane.sv
+++ b/rtl/kazbek_lane.sv
@@ -59,6 +59,7 @@ module kazbek_lane
   logic        tag_epoch;
   logic        epoch;
   logic        dwell_spoiled;
+  logic        bin_overflow;
   logic        sweep_active;
   logic        sweep_done;
   logic [8:0]  current_bin;
@@ -134,6 +135,7 @@ module kazbek_lane
     .tag_epoch      (tag_epoch),
     .epoch          (epoch),
     .dwell_spoiled  (dwell_spoiled),
+    .bin_overflow   (bin_overflow),
     .bank_busy      (bank_busy),
     .bus_enable     (bus_enable),
     .bus_address    (bus_address),
@@ -173,6 +175,7 @@ module kazbek_lane
     .sweep_active         (sweep_active),
     .sweep_done           (sweep_done),
     .current_bin          (current_bin),
+    .bin_overflow         (bin_overflow),
     .bank_busy            (bank_busy),
     .bus_enable           (bus_enable),
     .bus_address          (bus_address),
diff --git a/rtl/kazbek_lane_stop.sv b/rtl/kazbek_lane_stop.sv
index 7b8122a..f509110 100644
--- a/rtl/kazbek_lane_stop.sv
+++ b/rtl/kazbek_lane_stop.sv
@@ -2,7 +2,8 @@
 // Every request is registered and passed on unchanged, and every response from further out is
 // registered and passed back. Requests for this lane (and, at an end stop, for lanes beyond it)
 // queue here and are served in order through a three-cycle pipeline that gives one response
-// each. Broadcasts load the sweep copies or pulse a command as soon as they arrive.
+// each. Broadcasts load the sweep copies or pulse a command as soon as they arrive. The sticky
+// overflow bit of LANE_STATE is set by a bin overflow and cleared by START_SWEEP.
 module kazbek_lane_stop
   import kazbek_pkg::*;
 #(
@@ -43,6 +44,7 @@ module kazbek_lane_stop
   input  logic                sweep_active,
   input  logic                sweep_done,
   input  logic [8:0]          current_bin,
+  input  logic                bin_overflow,
 
   // bin banks
   input  logic [1:0]          bank_busy,
@@ -317,6 +319,17 @@ module kazbek_lane_stop
     end
   end
 
+  // sticky overflow; an overflow in the cycle of START_SWEEP is kept
+  logic overflow;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overflow <= 1'b0;
+    end else begin
+      overflow <= bin_overflow || (overflow && !start_sweep);
+    end
+  end
+
   // response pipeline: select, read register, response register
   logic        select_valid;
   kind_t       select_kind;
@@ -324,7 +337,7 @@ module kazbek_lane_stop
   logic [63:0] read_data;
   logic [63:0] lane_state;
 
-  assign lane_state = {39'b0, current_bin, 12'b0, sweep_done, sweep_active, lane_enable, locked};
+  assign lane_state = {39'b0, current_bin, 8'b0, overflow, 3'b0, sweep_done, sweep_active, lane_enable, locked};
 
   always_ff @(posedge clk) begin
     if (rst) begin
