diff --git a/rtl/psc_engine.sv b/rtl/psc_engine.sv
index 259488e..1672347 100644
--- a/rtl/psc_engine.sv
+++ b/rtl/psc_engine.sv
@@ -64,6 +64,7 @@ module psc_engine (
   logic [15:0] take_mask;
   logic [7:0]  take_elapsed;
   logic [7:0]  take_step;
+  logic [7:0]  take_alarm_level;
   logic [7:0]  take_count0;
   logic [7:0]  take_count1;
   logic        desc_clk;
@@ -91,6 +92,7 @@ module psc_engine (
     take_mask <= desc_mask;
     take_elapsed <= desc_elapsed;
     take_step <= desc_step;
+    take_alarm_level <= desc_alarm_level;
     take_count0 <= desc_count0;
     take_count1 <= desc_count1;
   end
@@ -208,6 +210,7 @@ module psc_engine (
     .take_full     (take_full),
     .take_elapsed  (take_elapsed),
     .take_step     (take_step),
+    .take_alarm_level (take_alarm_level),
     .merge_busy    (merge_busy),
     .read_valid    (load_read_valid),
     .read_beat     (load_read_beat),
diff --git a/rtl/psc_engine_decay.sv b/rtl/psc_engine_decay.sv
index 06be111..528477d 100644
--- a/rtl/psc_engine_decay.sv
+++ b/rtl/psc_engine_decay.sv
@@ -1,4 +1,4 @@
-// Saturating decay of the four pixels of a loaded word.
+// Saturating decay of the four pixels of a loaded word, floored at the alarm level.
 module psc_engine_decay (
   input  logic        clk,
   input  logic        take,
@@ -6,6 +6,7 @@ module psc_engine_decay (
   input  logic        take_full,
   input  logic [7:0]  take_elapsed,
   input  logic [7:0]  take_step,
+  input  logic [7:0]  take_alarm_level,
   input  logic        buffer,
   input  logic [31:0] pixels_in,
   output logic [31:0] pixels_out
@@ -15,6 +16,10 @@ module psc_engine_decay (
   logic [8:0]  amount_next;
   logic [8:0]  amount [2];     // per tile buffer, 256 stands for any larger product
   logic [8:0]  amount_used;
+  logic [7:0]  level [2];      // per tile buffer
+  logic [7:0]  level_used;
+  logic [8:0]  ceiling [2];    // per tile buffer, level + amount
+  logic [8:0]  ceiling_used;
 
   // DECAY PER VISIT
   // Only a full visit decays, and the decision is taken here alone.
@@ -36,16 +41,43 @@ module psc_engine_decay (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (take) begin
+      level[take_buffer] <= take_alarm_level;
+    end
+  end
+
+  // FLOOR
+  // The ceiling trails the level and amount by one cycle. A buffer's first
+  // pixel arrives many cycles after its descriptor, once its reads have gone
+  // round the frame buffer, so the lag is never seen. An assertion in the load
+  // unit holds it.
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < 2; b++) begin
+      ceiling[b] <= {1'b0, level[b]} + amount[b];
+    end
+  end
+
   // PIXELS
+  // A pixel at or above the level that would decay below it takes the level,
+  // which is where it lies below level + amount. Both compares run beside the
+  // subtraction, so only the final select follows it.
+  logic [7:0] decayed [4];
+  logic       floored [4];
+
   assign amount_used = amount[buffer];
+  assign level_used = level[buffer];
+  assign ceiling_used = ceiling[buffer];
 
   always_comb begin
     for (int i = 0; i < 4; i++) begin
       if ({1'b0, pixels_in[8*i +: 8]} > amount_used) begin
-        pixels_out[8*i +: 8] = pixels_in[8*i +: 8] - amount_used[7:0];
+        decayed[i] = pixels_in[8*i +: 8] - amount_used[7:0];
       end else begin
-        pixels_out[8*i +: 8] = 8'd0;
+        decayed[i] = 8'd0;
       end
+      floored[i] = pixels_in[8*i +: 8] >= level_used && {1'b0, pixels_in[8*i +: 8]} < ceiling_used;
+      pixels_out[8*i +: 8] = floored[i] ? level_used : decayed[i];
     end
   end
 
diff --git a/rtl/psc_engine_load.sv b/rtl/psc_engine_load.sv
index b2eac4b..4a45cbb 100644
--- a/rtl/psc_engine_load.sv
+++ b/rtl/psc_engine_load.sv
@@ -15,6 +15,7 @@ module psc_engine_load (
   input  logic        take_full,
   input  logic [7:0]  take_elapsed,
   input  logic [7:0]  take_step,
+  input  logic [7:0]  take_alarm_level,
 
   input  logic        merge_busy,
 
@@ -137,11 +138,18 @@ module psc_engine_load (
     .take_full    (take_full),
     .take_elapsed (take_elapsed),
     .take_step    (take_step),
+    .take_alarm_level (take_alarm_level),
     .buffer       (buffer),
     .pixels_in    (slot[read_pointer[4:0]]),
     .pixels_out   (decayed)
   );
 
+  // The decay unit's ceiling trails a buffer's level and amount by one cycle,
+  // so no pixel of a buffer is decayed in the cycle that its descriptor is
+  // taken or in the cycle after.
+  assert property (@(posedge clk) disable iff (!rst_n)
+    drain |-> !(take && (take_buffer == buffer)) && !($past(take) && ($past(take_buffer) == buffer)));
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pointer <= 6'd0;
