diff -ruN pt0/tb/psc_model.sv pt/tb/psc_model.sv
--- a/tb/psc_model.sv
+++ b/tb/psc_model.sv
@@ -68,6 +68,18 @@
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
@@ -76,6 +88,7 @@
 
     logic [7:0]  threshold;
     logic [7:0]  decay_step;
+    logic [7:0]  alarm_level;
 
     logic [7:0]  scan;
     logic [11:0] previous;
@@ -92,18 +105,21 @@
     longint      entries;
     longint      scan_starts;
     longint      full_visits;            // first touches in a later scan than the tile's last
+    longint      floored;                // pixels that the alarm level held up
     int unsigned tile_entries [TILES];
     int unsigned tile_touches [TILES];
 
     function new();
       threshold = 8'h10;
       decay_step = 8'h01;
+      alarm_level = 8'h00;
       headers = 0;
       samples = 0;
       samples_in_image = 0;
       entries = 0;
       scan_starts = 0;
       full_visits = 0;
+      floored = 0;
       foreach (tile_entries[i]) begin
         tile_entries[i] = 0;
         tile_touches[i] = 0;
@@ -124,9 +140,11 @@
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
@@ -134,6 +152,7 @@
       foreach (last[i]) last[i] = other.last[i];
       threshold = other.threshold;
       decay_step = other.decay_step;
+      alarm_level = other.alarm_level;
       scan = other.scan;
       previous = other.previous;
       have_previous = other.have_previous;
@@ -154,13 +173,14 @@
 
     function void decay_tile(input int tile, input int amount);
       logic [63:0] word;
-      int value;
+      logic [7:0]  value;
 
       for (int beat = 0; beat < 128; beat++) begin
         word = image[(tile << 7) | beat];
         for (int lane = 0; lane < 8; lane++) begin
-          value = int'(word[8*lane +: 8]) - amount;
-          word[8*lane +: 8] = value < 0 ? 8'd0 : value[7:0];
+          value = decayed(word[8*lane +: 8], amount, alarm_level);
+          if (int'(value) > int'(word[8*lane +: 8]) - amount && value != 8'd0) floored++;
+          word[8*lane +: 8] = value;
         end
         image[(tile << 7) | beat] = word;
       end
diff -ruN pt0/tb/psc_tb.sv pt/tb/psc_tb.sv
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -578,7 +578,7 @@
     ahb_write(REG_ALARM_LEVEL, {24'h0, alarm_level});
     ahb_write(REG_PASS_SPOKES, {24'h0, pass});
     wait_synced();
-    model.set_config(threshold, decay_step);
+    model.set_config(threshold, decay_step, alarm_level);
     u_memory.base = base;
     pass_spokes = pass;
   endtask
@@ -789,6 +789,7 @@
     int         spokes;
     int         cells;
     int         azimuth_step;
+    int         alarm_level;
     int         beats_per_spoke;
     int         worst_first;
     longint     start;
@@ -804,10 +805,11 @@
     if (!$value$plusargs("spokes=%d", spokes)) spokes = 192;
     if (!$value$plusargs("cells=%d", cells)) cells = 724;
     if (!$value$plusargs("azimuth_step=%d", azimuth_step)) azimuth_step = 2;
+    if (!$value$plusargs("alarm_level=%d", alarm_level)) alarm_level = 0;
     beats_per_spoke = cells / 2 + 1;
     watchdog_cycles = 60000 + 3 * beats_per_spoke * spokes;
     bring_up(0, 12'h1A4, 16, 100, 100);
-    configure(12'h1A4, 8'h50, 8'd2, 8'd8, 8'd0);
+    configure(12'h1A4, 8'h50, 8'd2, 8'd8, 8'(alarm_level));
 
     sea_permille = 160;
     measure_samples = 1'b1;
@@ -856,6 +858,8 @@
              spokes, cells, scene_samples, scene_entries, model.scan_starts);
     if (offered_sample_cycles == 0) miss("workload: no sample beat was offered");
     if (model.scan_starts == 0) miss("workload: the scene never crosses a scan start");
+    $display("workload: alarm level %0d held up %0d pixels", alarm_level, model.floored);
+    if (alarm_level != 0 && model.floored == 0) miss("workload: no pixel reached the alarm level in a decay");
     $display("workload: %0d of %0d offered sample beats waited a cycle",
              offered_sample_cycles - accepted_sample_beats, offered_sample_cycles);
     $display("FIGURE samples_per_cycle %0.3f", 2.0 * accepted_sample_beats / offered_sample_cycles);
@@ -1294,7 +1298,7 @@
 
   // Identifies the configuration that the core holds from a probe visit.
   task automatic probe_configuration(input logic [7:0] thresholds [3], input logic [7:0] steps [3],
-                                     output int found);
+                                     input logic [7:0] levels [3], output int found);
     logic [7:0] samples [$];
     int         mismatches;
     psc_model   candidate;
@@ -1303,7 +1307,7 @@
     for (int i = 0; i < 3; i++) begin
       candidate = new();
       candidate.copy_from(model);
-      candidate.set_config(thresholds[i], steps[i]);
+      candidate.set_config(thresholds[i], steps[i], levels[i]);
       candidates.push_back(candidate);
     end
     start_scan(12'd100);
@@ -1345,6 +1349,7 @@
   task automatic run_fabric_reset();
     logic [7:0]  thresholds [3];
     logic [7:0]  steps [3];
+    logic [7:0]  levels [3];
     string       names [3];
     int          found;
     int          k;
@@ -1373,13 +1378,14 @@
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
@@ -1388,9 +1394,11 @@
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
@@ -1400,7 +1408,7 @@
       ahb_write(REG_DECAY_STEP, 32'h05);
       ahb_write(REG_PASS_SPOKES, 32'h04);
       wait_synced();
-      probe_configuration(thresholds, steps, found);
+      probe_configuration(thresholds, steps, levels, found);
       if (found != 0) miss($sformatf("fabric reset %0d hclk cycles into a transfer: the core misses the next one", step));
     end
     // A second transfer that carries two changes, cut around its start. The decay step is
@@ -1410,6 +1418,7 @@
     // cycles there. The probe's samples of 0x50 tell the thresholds apart.
     thresholds = '{8'h30, 8'h60, 8'h48};
     steps = '{8'd3, 8'd3, 8'd5};
+    levels = '{8'h11, 8'h11, 8'h11};
     offsets = '{0.5, 4.3, 8.1, 11.9, 15.7};
     held = '{0, 0, 0};
     for (int step = 9; step < 11; step++) begin
@@ -1428,7 +1437,7 @@
           end
         join
         fabric_reset_release(2);
-        probe_configuration(thresholds, steps, found);
+        probe_configuration(thresholds, steps, levels, found);
         if (found >= 0) held[found]++;
       end
     end
@@ -1567,6 +1576,173 @@
     if (value !== walked.pixel(12, 9)) miss("decay128: walked pixel differs from the model");
   endtask
 
+  // Pixel (x, y) of every tile holds 32 y + x modulo 256, so value v lies in column v % 32
+  // of rows v / 32 + 8 k.
+  task automatic load_ramp();
+    for (int i = 0; i < IMAGE_BEATS; i++) begin
+      for (int lane = 0; lane < 8; lane++) u_memory.beats[i][8*lane +: 8] = 8'(((i >> 2) & 31) * 32 + (i & 3) * 8 + lane);
+      model.image[i] = u_memory.beats[i];
+    end
+  endtask
+
+  task automatic expect_ramp(input int tile, input int value, input logic [7:0] expected, input string label);
+    expect_pixel((tile & 31) * 32 + value % 32, (tile >> 5) * 32 + value / 32, expected,
+                 $sformatf("%s, tile %0d, pixel of %0d", label, tile, value));
+  endtask
+
+  // Phase k starts scan k + 1 with its own level and step and sends a spoke east without
+  // entries over tiles 528 to 528 + k. Tile 528 + k still holds the ramp, and its first
+  // visit decays it by (k + 1) times the step.
+  task automatic run_floor();
+    logic [7:0] samples [$];
+    logic [7:0] levels [6];
+    logic [7:0] steps [6];
+    psc_model   walked;
+    longint     writes_before;
+    int         tile;
+    int         walked_tiles;
+    int         first_walked;
+    int         wrong_beats;
+    bit         tile_walked;
+    string      label;
+
+    watchdog_cycles = 40000;
+    bring_up(2, 12'h000, 12, 90, 90);
+    load_ramp();
+
+    levels = '{8'h5A, 8'hA5, 8'hFF, 8'h00, 8'h80, 8'h01};
+    steps = '{8'd3, 8'd20, 8'd50, 8'd7, 8'd60, 8'd0};
+    foreach (levels[k]) begin
+      configure(12'h000, 8'h50, steps[k], 8'd4, levels[k]);
+      start_scan(12'd1024);
+      samples.delete();
+      for (int n = 0; n < 32 * (k + 1); n++) samples.push_back(8'd0);
+      send_spoke(12'd1024, samples);
+      flush();
+      if (model.scan != 8'(k + 1)) miss($sformatf("floor: phase %0d runs in scan %0d", k, model.scan));
+
+      tile = 528 + k;
+      label = $sformatf("level %0d, decay %0d", levels[k], (k + 1) * steps[k]);
+      case (k)
+        // Below, at, held up, just reached and not reached
+        0: begin
+          expect_ramp(tile, 2, 8'd0, label);
+          expect_ramp(tile, 89, 8'd86, label);
+          expect_ramp(tile, 90, 8'd90, label);
+          expect_ramp(tile, 92, 8'd90, label);
+          expect_ramp(tile, 93, 8'd90, label);
+          expect_ramp(tile, 94, 8'd91, label);
+          expect_ramp(tile, 255, 8'd252, label);
+        end
+        1: begin
+          expect_ramp(tile, 40, 8'd0, label);
+          expect_ramp(tile, 164, 8'd124, label);
+          expect_ramp(tile, 165, 8'd165, label);
+          expect_ramp(tile, 176, 8'd165, label);
+          expect_ramp(tile, 205, 8'd165, label);
+          expect_ramp(tile, 206, 8'd166, label);
+          expect_ramp(tile, 255, 8'd215, label);
+        end
+        2: begin
+          expect_ramp(tile, 149, 8'd0, label);
+          expect_ramp(tile, 151, 8'd1, label);
+          expect_ramp(tile, 254, 8'd104, label);
+          expect_ramp(tile, 255, 8'd255, label);
+        end
+        3: begin
+          expect_ramp(tile, 0, 8'd0, label);
+          expect_ramp(tile, 27, 8'd0, label);
+          expect_ramp(tile, 29, 8'd1, label);
+          expect_ramp(tile, 128, 8'd100, label);
+          expect_ramp(tile, 255, 8'd227, label);
+        end
+        // A product of 300 decays by 256 or more
+        4: begin
+          expect_ramp(tile, 0, 8'd0, label);
+          expect_ramp(tile, 127, 8'd0, label);
+          expect_ramp(tile, 128, 8'd128, label);
+          expect_ramp(tile, 255, 8'd128, label);
+        end
+        default: begin
+          expect_ramp(tile, 0, 8'd0, label);
+          expect_ramp(tile, 1, 8'd1, label);
+          expect_ramp(tile, 128, 8'd128, label);
+          expect_ramp(tile, 255, 8'd255, label);
+        end
+      endcase
+    end
+
+    // Elapsed 0: a partial visit of blocks 0 and 3 of tile 533 in scan 6 neither decays
+    // nor lifts a pixel below the level.
+    configure(12'h000, 8'h50, 8'd200, 8'd4, 8'hF0);
+    writes_before = u_memory.writes;
+    samples.delete();
+    for (int n = 0; n < 192; n++) samples.push_back(n == 162 ? 8'hC8 : n == 186 ? 8'hF8 : 8'd0);
+    send_spoke(12'd1024, samples);
+    flush();
+    $display("floor: partial visit of tile 533 wrote %0d beats", u_memory.writes - writes_before);
+    if (u_memory.writes - writes_before != 16) miss("floor: bench did not make a partial visit of two blocks");
+    label = "level 240, partial visit";
+    expect_ramp(533, 2, 8'hC8, label);
+    expect_ramp(533, 26, 8'hF8, label);
+    expect_ramp(533, 3, 8'd3, label);
+    expect_ramp(533, 216, 8'd216, label);
+    expect_ramp(533, 231, 8'd231, label);
+    expect_ramp(533, 248, 8'd248, label);
+    expect_ramp(533, 255, 8'd255, label);
+    check_image("floor visits");
+    $display("floor: %0d pixels held at a level in the visits", model.floored);
+
+    // WALK AT ELAPSED 128
+    // Every tile but 528 to 533 was last visited in scan 0 and is walked once the scan
+    // reaches 128. The run stops after eight tiles' worth of write beats.
+    configure(12'h000, 8'h50, 8'd1, 8'd4, 8'd100);
+    writes_before = u_memory.writes;
+    send_header(12'd0);
+    repeat (128 - int'(model.scan)) begin
+      send_header(12'd1400);
+      send_header(12'd2800);
+      send_header(12'd0);
+    end
+    wait_spokes_sent();
+    while (u_memory.writes < writes_before + 8 * 128) @(posedge clk);
+    if (model.scan != 8'd128) miss($sformatf("floor: walk runs in scan %0d", model.scan));
+
+    walked = new();
+    walked.copy_from(model);
+    walked.walk();
+    walked_tiles = 0;
+    first_walked = -1;
+    wrong_beats = 0;
+    for (tile = 0; tile < TILES; tile++) begin
+      if (model.scan - model.last[tile] < 8'd128) continue;
+      tile_walked = 1'b1;
+      for (int beat = 0; beat < 128; beat++) begin
+        if (u_memory.beats[(tile << 7) | beat] !== walked.image[(tile << 7) | beat]) begin
+          tile_walked = 1'b0;
+          if (u_memory.beats[(tile << 7) | beat] !== model.image[(tile << 7) | beat]) wrong_beats++;
+        end
+      end
+      if (tile_walked) begin
+        walked_tiles++;
+        if (first_walked < 0) first_walked = tile;
+      end
+    end
+    $display("floor: %0d tiles walked at elapsed 128, first tile %0d", walked_tiles, first_walked);
+    if (wrong_beats != 0) miss($sformatf("floor: %0d beats match neither the loaded nor the walked image", wrong_beats));
+    if (walked_tiles < 4) miss($sformatf("floor: only %0d tiles walked", walked_tiles));
+    if (first_walked >= 0) begin
+      label = "level 100, walk decay 128";
+      expect_ramp(first_walked, 0, 8'd0, label);
+      expect_ramp(first_walked, 99, 8'd0, label);
+      expect_ramp(first_walked, 100, 8'd100, label);
+      expect_ramp(first_walked, 200, 8'd100, label);
+      expect_ramp(first_walked, 228, 8'd100, label);
+      expect_ramp(first_walked, 229, 8'd101, label);
+      expect_ramp(first_walked, 255, 8'd127, label);
+    end
+  endtask
+
   task automatic run_widening();
     logic [7:0] samples [$];
 
@@ -1773,6 +1949,7 @@
       "jitter":       run_jitter();
       "quiet_sea":    run_quiet_sea();
       "decay128":     run_decay128();
+      "floor":        run_floor();
       "widening":     run_widening();
       "registers":    run_registers();
       default:        miss($sformatf("unknown run %s", test_name));
