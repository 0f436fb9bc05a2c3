diff --git a/tb/README.rst b/tb/README.rst
index ff94afe..c0b9d4d 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -28,7 +28,8 @@ Files
        every accepted request and pending response when ``rst_n`` is asserted
    * - ``psc_model.sv``
      - reference model: scan counting with the rise flag, the CORDIC, positions, spans,
-       threshold, decay at the first touch in a scan, max-merge and the walk
+       threshold, decay with the alarm-level floor at the first touch in a scan,
+       max-merge and the walk
    * - ``psc_tb_pkg.sv``
      - register offsets and a seeded random source that gives the same run in every
        simulator
@@ -67,7 +68,8 @@ Runs
    * - ``workload``
      - the harbour scene below, back to back, then a burst of four dense tiles
      - image; the scene's port load within the sustained bound; one scan start;
-       ``samples_per_cycle``, ``entries_per_cycle``, ``cycles``
+       ``samples_per_cycle``, ``entries_per_cycle``, ``cycles``; with ``+alarm_level``
+       above 0, at least one pixel held at the level
    * - ``density``
      - 20 spokes of 512 cells, every sample above the threshold, across north
      - image; ``density_samples_per_cycle``
@@ -117,7 +119,15 @@ Runs
      - a pixel of 240 in every tile, ``DECAY_STEP`` 2, ``ALARM_LEVEL`` 200, 128 scans of
        five headers each
      - every beat is either as loaded or as walked; at least four tiles walked;
-       ``decay128_pixel`` (0 in the frozen design)
+       ``decay128_pixel`` (0 in the frozen design, 200 with the floor)
+   * - ``floor``
+     - a ramp of every pixel value in every tile; six scans that each give a fresh tile
+       its first visit, at levels 90, 165, 255, 0, 128 and 1 with decays of 3, 40, 150,
+       28, 300 and 0; a partial visit at level 240 and ``DECAY_STEP`` 200; a walk at
+       level 100 and elapsed 128
+     - pixels below, at and above the level, with decays that reach the level and that
+       stop short of it, against stated values; image; unpainted pixels of the partial
+       visit unchanged; walked tiles as in ``decay128``
    * - ``widening``
      - spans 0, 1 and 2 (x = 7 paints 6 and 7, x = 4 paints 4 and 5), beats after the
        last beat of a spoke, and a spoke of 2,200 cells
@@ -147,7 +157,8 @@ Build once with Verilator and run one test at a time from the project's root::
 ``+test`` names the run (default ``workload``), ``+seed`` sets the random source
 (default 1), ``+period_ns`` sets the ``clk`` period (default 12.5), and ``+spokes`` sets
 the length of the workload (default 1,024). ``+cells`` and ``+azimuth_step`` set the
-workload's spoke length and azimuth step (defaults 128 and 2). ``hclk`` runs at 20.014 ns from an offset of
+workload's spoke length and azimuth step (defaults 128 and 2), and ``+alarm_level`` its
+``ALARM_LEVEL`` (default 0). ``hclk`` runs at 20.014 ns from an offset of
 3.3 ns, so its phase against ``clk`` drifts through every value. The four-state
 simulator takes the same file list; its command is in ``tools/``.
 
@@ -261,3 +272,193 @@ figure describes the burst and not the scene.
 
 The workload and merge figures are the same in both simulators. The fabric reset sweeps
 reach their outcomes in different proportions in the two, and both pass.
+
+Alarm-level floor
+-----------------
+
+The late change floors the engine's decay at ``ALARM_LEVEL``: a pixel at or above the
+level decays to no less than the level. The model applies the same floor at every
+decay, at a tile's first touch in a scan and in the walk, with the level of the last
+configuration. For a fixed level the floored decay still composes, so bin boundaries
+still leave the image unchanged. Only ``decay128`` (level 200) and ``fabric_reset``
+(level 0x11) program a level above 0 among the earlier runs. ``fabric_reset`` gives each
+probe candidate its own level, because a configuration written after a fabric reset
+carries the level's reset value of 0.
+
+The ``floor`` run starts from a ramp, so that every tile holds each pixel value four
+times (value v at column v % 32 of rows v / 32 + 8 k). Each of its first six scans
+visits a tile that still holds the ramp, so the written pixels follow from the level and
+the decay alone, and the run checks them against these values as well as the model:
+
+.. list-table::
+   :header-rows: 1
+
+   * - level
+     - decay
+     - pixels loaded
+     - pixels written
+   * - 90
+     - 3
+     - 2, 89, 90, 92, 93, 94, 255
+     - 0, 86, 90, 90, 90, 91, 252
+   * - 165
+     - 40
+     - 40, 164, 165, 176, 205, 206, 255
+     - 0, 124, 165, 165, 165, 166, 215
+   * - 255
+     - 150
+     - 149, 151, 254, 255
+     - 0, 1, 104, 255
+   * - 0
+     - 28
+     - 0, 27, 29, 128, 255
+     - 0, 0, 1, 100, 227
+   * - 128
+     - 300 (taken as 256)
+     - 0, 127, 128, 255
+     - 0, 0, 128, 128
+   * - 1
+     - 0
+     - 0, 1, 128, 255
+     - unchanged
+   * - 240, partial visit
+     - none (elapsed 0)
+     - 3, 216, 231, 248, 255
+     - unchanged, beside two painted pixels
+   * - 100, walk
+     - 128 (elapsed 128, step 1)
+     - 0, 99, 100, 200, 228, 229, 255
+     - 0, 0, 100, 100, 100, 101, 127
+
+Levels 90 (0x5A) and 165 (0xA5) set each bit of the level once to 1 and once to 0. Every
+scan of the run brings a new level, so a level kept for the wrong tile buffer shows.
+
+ECO configuration
+~~~~~~~~~~~~~~~~~
+
+The ECO's design description names these runs:
+
+.. code-block:: text
+
+    +test=workload +alarm_level=96
+    +test=density
+    +test=merge
+    +test=loadstall
+    +test=core_reset
+    +test=jitter
+    +test=quiet_sea
+    +test=decay128
+    +test=widening
+    +test=registers
+    +test=floor
+
+Sign-off allows 40 s for all runs together, and the eleven earlier runs alone take
+about 38 s in Verilator (see below), so two of them are left out:
+
+* ``fabric_reset`` (7 to 8 s) exercises the AHB slave's reset and the configuration
+  crossing, which the change does not touch. The level still crosses to the core in
+  every run that programs one.
+* The workload at level 0. The workload runs at level 96 instead, with the same scene,
+  traffic and figures (``cycles`` 68,555, ``samples_per_cycle`` 2.000 and
+  ``entries_per_cycle`` 1.778 at both levels). Level 0 is checked by the floor run's
+  fourth scan and by every other run.
+
+Both left-out runs still pass on the patched design. The workload at level 96 holds 229
+pixels at the level.
+
+Results on the patched design
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+We ran every run, the two left-out ones included, in Verilator and in the four-state
+simulator, on the RTL patch and on the frozen RTL, both with this bench. The two
+simulators agree on every verdict.
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - RTL patch
+     - frozen RTL
+   * - ``floor``
+     - pass, 22,499 cycles
+     - fail, 10 errors (scans at levels 90, 165, 255 and 128, image, walk)
+   * - ``workload +alarm_level=96``
+     - pass
+     - fail, 212 beats of the image
+   * - ``decay128``
+     - pass, ``decay128_pixel`` 200
+     - fail, ``decay128_pixel`` 0
+   * - ``fabric_reset``
+     - pass
+     - fail, no probe candidate matches
+   * - the other eight, level 0
+     - pass
+     - pass
+
+Run one at a time in Verilator on a shared machine (load average about 4), the eleven
+runs of the ECO configuration took 31.2 s together and the eleven frozen runs 38.0 s
+right after them. Sign-off's bench check, which runs four at a time, reported 56 s for
+the ECO configuration and 61 s for the frozen one on the same machine, both over its
+40 s note.
+
+Sign-off's bench, coverage and mutant checks on the patched design (ECO configuration
+with the runs above) passed:
+
+* bench: all 11 runs pass;
+* coverage: lines 100% (284 of 284) and branches 100% (123 of 123) of the partition;
+* mutants: 26 of 30 and 16 of 20 in control, the same scores and the same eight
+  survivors, in unchanged logic, as the frozen partition's draw. Two mutants fall in
+  the floor logic and both are caught, a bit of the level in level + amount by
+  ``floor`` and a bit of the pixel in its compare with the level by ``decay128``.
+
+To see each new check fail, we also changed the decay unit by hand and ran the three
+runs that program a level above 0 in the simulator:
+
+.. list-table::
+   :header-rows: 1
+
+   * - change to the decay unit
+     - ``floor``
+     - ``workload +alarm_level=96``
+     - ``decay128``
+   * - no floor (the frozen RTL)
+     - fail
+     - fail
+     - fail
+   * - floor only for pixels above the level (``>`` for ``>=``)
+     - fail
+     - fail
+     - fail
+   * - floor also below the level
+     - fail
+     - fail
+     - fail
+   * - level + amount kept to 8 bits
+     - fail
+     - pass
+     - fail
+   * - bit 8 of the amount left out of level + amount
+     - fail
+     - pass
+     - fail
+   * - level written into the other tile buffer's register
+     - fail
+     - fail
+     - fail
+   * - bit 0 of the level held at 0
+     - fail
+     - pass
+     - pass
+   * - floor where the pixel is at most level + amount
+     - pass
+     - pass
+     - pass
+
+The last change gives the same pixels, since a pixel of exactly level + amount decays to
+the level either way.
+
+The bench never changes ``ALARM_LEVEL`` while visits are in flight, because the
+reference result holds only for a fixed level. A decay unit that took the level of the
+newest descriptor instead of its own tile buffer's passes the ``floor``, workload and
+``decay128`` runs, which we checked by hand. The workload at level 96 with a decay step of 2 reaches only pixels within two of
+the level, so the value checks of the floor rest on the ``floor`` run.
diff --git a/tb/psc_model.sv b/tb/psc_model.sv
index 2cbf5b9..c7499d8 100644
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
@@ -92,18 +105,21 @@ package psc_model_pkg;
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
@@ -124,9 +140,11 @@ package psc_model_pkg;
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
@@ -134,6 +152,7 @@ package psc_model_pkg;
       foreach (last[i]) last[i] = other.last[i];
       threshold = other.threshold;
       decay_step = other.decay_step;
+      alarm_level = other.alarm_level;
       scan = other.scan;
       previous = other.previous;
       have_previous = other.have_previous;
@@ -154,13 +173,14 @@ package psc_model_pkg;
 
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
diff --git a/tb/psc_tb.sv b/tb/psc_tb.sv
index e0ff0d1..de0ad8a 100644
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
@@ -713,6 +713,7 @@ module psc_tb;
     int         spokes;
     int         cells;
     int         azimuth_step;
+    int         alarm_level;
     int         beats_per_spoke;
     int         worst_first;
     longint     start;
@@ -731,10 +732,11 @@ module psc_tb;
     if (!$value$plusargs("spokes=%d", spokes)) spokes = 1024;
     if (!$value$plusargs("cells=%d", cells)) cells = 128;
     if (!$value$plusargs("azimuth_step=%d", azimuth_step)) azimuth_step = 2;
+    if (!$value$plusargs("alarm_level=%d", alarm_level)) alarm_level = 0;
     beats_per_spoke = cells / 2 + 1;
     watchdog_cycles = 60000 + 3 * beats_per_spoke * spokes;
     bring_up(0, 12'h1A4, 16, 100, 100);
-    configure(12'h1A4, 8'h50, 8'd2, 8'd8, 8'd0);
+    configure(12'h1A4, 8'h50, 8'd2, 8'd8, 8'(alarm_level));
 
     measure_samples = 1'b1;
     measure_visits = 1'b1;
@@ -786,6 +788,8 @@ module psc_tb;
              window_start.size(), clusters, cluster_cycles);
     if (offered_sample_cycles == 0 || clusters == 0) miss("workload: a figure has no cycles to measure");
     if (model.scan_starts == 0) miss("workload: the scene never crosses a scan start");
+    $display("workload: alarm level %0d held up %0d pixels", alarm_level, model.floored);
+    if (alarm_level != 0 && model.floored == 0) miss("workload: no pixel reached the alarm level in a decay");
     $display("workload: %0d of %0d offered sample beats waited a cycle",
              offered_sample_cycles - accepted_sample_beats, offered_sample_cycles);
     $display("FIGURE samples_per_cycle %0.3f", 2.0 * accepted_sample_beats / offered_sample_cycles);
@@ -1236,7 +1240,7 @@ module psc_tb;
 
   // Identifies the configuration that the core holds from a probe visit.
   task automatic probe_configuration(input logic [7:0] thresholds [3], input logic [7:0] steps [3],
-                                     output int found);
+                                     input logic [7:0] levels [3], output int found);
     logic [7:0] samples [$];
     int         mismatches;
     psc_model   candidate;
@@ -1245,7 +1249,7 @@ module psc_tb;
     for (int i = 0; i < 3; i++) begin
       candidate = new();
       candidate.copy_from(model);
-      candidate.set_config(thresholds[i], steps[i]);
+      candidate.set_config(thresholds[i], steps[i], levels[i]);
       candidates.push_back(candidate);
     end
     start_scan(12'd100);
@@ -1287,6 +1291,7 @@ module psc_tb;
   task automatic run_fabric_reset();
     logic [7:0]  thresholds [3];
     logic [7:0]  steps [3];
+    logic [7:0]  levels [3];
     string       names [3];
     int          found;
     int          k;
@@ -1315,13 +1320,14 @@ module psc_tb;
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
@@ -1330,9 +1336,11 @@ module psc_tb;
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
@@ -1342,7 +1350,7 @@ module psc_tb;
       ahb_write(REG_DECAY_STEP, 32'h05);
       ahb_write(REG_PASS_SPOKES, 32'h04);
       wait_synced();
-      probe_configuration(thresholds, steps, found);
+      probe_configuration(thresholds, steps, levels, found);
       if (found != 0) miss($sformatf("fabric reset %0d hclk cycles into a transfer: the core misses the next one", step));
     end
     // A second transfer that carries two changes, cut around its start. The decay step is
@@ -1352,6 +1360,7 @@ module psc_tb;
     // cycles there. The probe's samples of 0x50 tell the thresholds apart.
     thresholds = '{8'h30, 8'h60, 8'h48};
     steps = '{8'd3, 8'd3, 8'd5};
+    levels = '{8'h11, 8'h11, 8'h11};
     offsets = '{0.5, 4.3, 8.1, 11.9, 15.7};
     held = '{0, 0, 0};
     for (int step = 9; step < 11; step++) begin
@@ -1370,7 +1379,7 @@ module psc_tb;
           end
         join
         fabric_reset_release(2);
-        probe_configuration(thresholds, steps, found);
+        probe_configuration(thresholds, steps, levels, found);
         if (found >= 0) held[found]++;
       end
     end
@@ -1509,6 +1518,173 @@ module psc_tb;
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
 
@@ -1715,6 +1891,7 @@ module psc_tb;
       "jitter":       run_jitter();
       "quiet_sea":    run_quiet_sea();
       "decay128":     run_decay128();
+      "floor":        run_floor();
       "widening":     run_widening();
       "registers":    run_registers();
       default:        miss($sformatf("unknown run %s", test_name));
