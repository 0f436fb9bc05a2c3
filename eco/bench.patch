diff --git a/tb/psc_model.sv b/tb/psc_model.sv
index 2cbf5b9..dd242f3 100644
--- a/tb/psc_model.sv
+++ b/tb/psc_model.sv
@@ -68,6 +68,18 @@ package psc_model_pkg;
     return (tile_of(x, y) << 7) | ((y & 31) << 2) | ((x >> 3) & 3);
   endfunction
 
+  // DECAY
+
+  // A pixel at or above the alarm level never decays below it.
+  function automatic logic [7:0] decayed(input logic [7:0] pixel, input int amount, input logic [7:0] level);
+    int value;
+    int lowest;
+
+    value = int'(pixel) - amount;
+    lowest = pixel >= level ? int'(level) : 0;
+    return value < lowest ? lowest[7:0] : value[7:0];
+  endfunction
+
   // IMAGE MODEL
 
   class psc_model;
@@ -76,6 +88,7 @@ package psc_model_pkg;
 
     logic [7:0]  threshold;
     logic [7:0]  decay_step;
+    logic [7:0]  alarm_level;
 
     logic [7:0]  scan;
     logic [11:0] previous;
@@ -98,6 +111,7 @@ package psc_model_pkg;
     function new();
       threshold = 8'h10;
       decay_step = 8'h01;
+      alarm_level = 8'h00;
       headers = 0;
       samples = 0;
       samples_in_image = 0;
@@ -124,9 +138,11 @@ package psc_model_pkg;
       next_sample = 0;
     endfunction
 
-    function void set_config(input logic [7:0] new_threshold, input logic [7:0] new_decay_step);
+    function void set_config(input logic [7:0] new_threshold, input logic [7:0] new_decay_step,
+                             input logic [7:0] new_alarm_level);
       threshold = new_threshold;
       decay_step = new_decay_step;
+      alarm_level = new_alarm_level;
     endfunction
 
     function void copy_from(psc_model other);
@@ -134,6 +150,7 @@ package psc_model_pkg;
       foreach (last[i]) last[i] = other.last[i];
       threshold = other.threshold;
       decay_step = other.decay_step;
+      alarm_level = other.alarm_level;
       scan = other.scan;
       previous = other.previous;
       have_previous = other.have_previous;
@@ -154,14 +171,10 @@ package psc_model_pkg;
 
     function void decay_tile(input int tile, input int amount);
       logic [63:0] word;
-      int value;
 
       for (int beat = 0; beat < 128; beat++) begin
         word = image[(tile << 7) | beat];
-        for (int lane = 0; lane < 8; lane++) begin
-          value = int'(word[8*lane +: 8]) - amount;
-          word[8*lane +: 8] = value < 0 ? 8'd0 : value[7:0];
-        end
+        for (int lane = 0; lane < 8; lane++) word[8*lane +: 8] = decayed(word[8*lane +: 8], amount, alarm_level);
         image[(tile << 7) | beat] = word;
       end
     endfunction
diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index e0ff0d1..12f9aa2 100644
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -458,7 +458,7 @@ module psc_tb;
     ahb_write(REG_ALARM_LEVEL, {24'h0, alarm_level});
     ahb_write(REG_PASS_SPOKES, {24'h0, pass});
     wait_synced();
-    model.set_config(threshold, decay_step);
+    model.set_config(threshold, decay_step, alarm_level);
     u_memory.base = base;
     pass_spokes = pass;
   endtask
@@ -1236,7 +1236,7 @@ module psc_tb;
 
   // Identifies the configuration that the core holds from a probe visit.
   task automatic probe_configuration(input logic [7:0] thresholds [3], input logic [7:0] steps [3],
-                                     output int found);
+                                     input logic [7:0] levels [3], output int found);
     logic [7:0] samples [$];
     int         mismatches;
     psc_model   candidate;
@@ -1245,7 +1245,7 @@ module psc_tb;
     for (int i = 0; i < 3; i++) begin
       candidate = new();
       candidate.copy_from(model);
-      candidate.set_config(thresholds[i], steps[i]);
+      candidate.set_config(thresholds[i], steps[i], levels[i]);
       candidates.push_back(candidate);
     end
     start_scan(12'd100);
@@ -1287,6 +1287,7 @@ module psc_tb;
   task automatic run_fabric_reset();
     logic [7:0]  thresholds [3];
     logic [7:0]  steps [3];
+    logic [7:0]  levels [3];
     string       names [3];
     int          found;
     int          k;
@@ -1315,13 +1316,14 @@ module psc_tb;
     // Fabric reset at each step of a transfer
     thresholds = '{8'h30, 8'h60, 8'h60};
     steps = '{8'd3, 8'd3, 8'd6};
+    levels = '{8'h11, 8'h11, 8'h11};
     names = '{"old", "threshold only", "new"};
     held = '{0, 0, 0};
     for (int step = 0; step < 12; step++) begin
       configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);
       fabric_reset_during_transfer(step);
       fabric_reset_release(2);
-      probe_configuration(thresholds, steps, found);
+      probe_configuration(thresholds, steps, levels, found);
       if (found >= 0) begin
         held[found]++;
         $display("fabric reset %0d hclk cycles into the transfer: core holds the %s configuration", step, names[found]);
@@ -1330,9 +1332,11 @@ module psc_tb;
     $display("fabric_reset: old %0d, threshold only %0d, new %0d", held[0], held[1], held[2]);
     if (held[0] == 0 || held[2] == 0) miss("fabric_reset: the sweep did not cover both outcomes");
 
-    // The same with a new configuration written as soon as the reset ends
+    // The same with a new configuration written as soon as the reset ends. ALARM_LEVEL is
+    // not written again, so the new transfer carries its reset value of 0.
     thresholds = '{8'h48, 8'h30, 8'h60};
     steps = '{8'd5, 8'd3, 8'd6};
+    levels = '{8'h00, 8'h11, 8'h11};
     for (int step = 0; step < 12; step += 2) begin
       configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);
       fabric_reset_during_transfer(step);
@@ -1342,7 +1346,7 @@ module psc_tb;
       ahb_write(REG_DECAY_STEP, 32'h05);
       ahb_write(REG_PASS_SPOKES, 32'h04);
       wait_synced();
-      probe_configuration(thresholds, steps, found);
+      probe_configuration(thresholds, steps, levels, found);
       if (found != 0) miss($sformatf("fabric reset %0d hclk cycles into a transfer: the core misses the next one", step));
     end
     // A second transfer that carries two changes, cut around its start. The decay step is
@@ -1352,6 +1356,7 @@ module psc_tb;
     // cycles there. The probe's samples of 0x50 tell the thresholds apart.
     thresholds = '{8'h30, 8'h60, 8'h48};
     steps = '{8'd3, 8'd3, 8'd5};
+    levels = '{8'h11, 8'h11, 8'h11};
     offsets = '{0.5, 4.3, 8.1, 11.9, 15.7};
     held = '{0, 0, 0};
     for (int step = 9; step < 11; step++) begin
@@ -1370,7 +1375,7 @@ module psc_tb;
           end
         join
         fabric_reset_release(2);
-        probe_configuration(thresholds, steps, found);
+        probe_configuration(thresholds, steps, levels, found);
         if (found >= 0) held[found]++;
       end
     end
