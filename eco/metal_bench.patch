diff -ruN a/tb/files.f b/tb/files.f
--- a/tb/files.f
+++ b/tb/files.f
@@ -31,3 +31,4 @@
 tb/psc_engine_watch.sv
 tb/psc_tb.sv
 tb/psc_engine_bind.sv
+tb/psc_tb_late_sync.sv
diff -ruN a/tb/psc_tb.sv b/tb/psc_tb.sv
--- a/tb/psc_tb.sv
+++ b/tb/psc_tb.sv
@@ -1468,7 +1468,7 @@
     foreach (sequence2[i]) send_scene_spoke(12'(sequence2[i]), 256);
     flush();
     expect_register(REG_SCAN_COUNT, 32'd1, "jitter across north");
-    expect_register(REG_IRQ_STATUS, 32'd1, "jitter across north");
+    expect_register(REG_IRQ_STATUS, IRQ_SCAN | IRQ_CFG, "jitter across north");
     check_image("jitter across north");
 
     // A core reset clears the rise flag
@@ -1828,7 +1828,7 @@
     expect_register(REG_DECAY_STEP, 32'h01, "reset");
     expect_register(REG_ALARM_LEVEL, 32'h0, "reset");
     expect_register(REG_PASS_SPOKES, 32'h08, "reset");
-    expect_register(REG_IRQ_STATUS, 32'h0, "reset");
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "reset, with the first transfer");
     expect_register(REG_IRQ_ENABLE, 32'h0, "reset");
     expect_register(REG_SCAN_COUNT, 32'h0, "reset");
     wait_synced();
@@ -1847,7 +1847,7 @@
     ahb_write(REG_PASS_SPOKES, 32'h0000_013C);
     expect_register(REG_PASS_SPOKES, 32'h3C, "write");
     ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
-    expect_register(REG_IRQ_ENABLE, 32'h0, "write");
+    expect_register(REG_IRQ_ENABLE, IRQ_CFG, "write");
     wait_synced();
 
     // Read-only registers ignore writes
@@ -1884,13 +1884,13 @@
     start_scan(12'd50);
     wait_scan_count(1);
     repeat (4) @(posedge hclk);
-    expect_register(REG_IRQ_STATUS, 32'h1, "scan start");
+    expect_register(REG_IRQ_STATUS, IRQ_SCAN | IRQ_CFG, "scan start");
     expect_register(REG_SCAN_COUNT, 32'h1, "scan start");
     if (irq !== 1'b1) miss("irq low with a scan pending and enabled");
     ahb_write(REG_IRQ_STATUS, 32'h0);
-    expect_register(REG_IRQ_STATUS, 32'h1, "write of 0 to a W1C bit");
+    expect_register(REG_IRQ_STATUS, IRQ_SCAN | IRQ_CFG, "write of 0 to a W1C bit");
     ahb_write(REG_IRQ_STATUS, 32'h1);
-    expect_register(REG_IRQ_STATUS, 32'h0, "W1C");
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "W1C");
     repeat (2) @(posedge hclk);
     if (irq !== 1'b0) miss("irq high after the status was cleared");
 
@@ -1898,7 +1898,7 @@
     start_scan(12'd50);
     wait_scan_count(2);
     repeat (4) @(posedge hclk);
-    expect_register(REG_IRQ_STATUS, 32'h1, "second scan start");
+    expect_register(REG_IRQ_STATUS, IRQ_SCAN | IRQ_CFG, "second scan start");
     expect_register(REG_SCAN_COUNT, 32'h2, "second scan start");
     if (irq !== 1'b0) miss("irq high while disabled");
     ahb_write(REG_IRQ_ENABLE, 32'h1);
@@ -1912,6 +1912,685 @@
     check_image("registers");
   endtask
 
+  // CONFIGURATION INTERRUPT
+
+  // Set by the late synchronizer module, which only the project's own runs bind
+  int late_sync_bound = 0;
+  bit late_valid = 1'b0;                 // valid synchronizer resolves one hclk cycle late
+  int synced_pulses = 0;                 // CFG_SYNCED high for exactly one hclk cycle
+
+  // Handshake, copied by the late synchronizer module
+  logic       fabric_request = 1'b0;
+  logic       fabric_acknowledge = 1'b0;  // acknowledge_sync
+  logic       fabric_synced = 1'b0;
+  logic       core_acknowledge = 1'b0;
+  logic [7:0] core_threshold = 8'h00;
+
+  // irq after each hclk edge, read between edges
+  longint hclk_edge = 0;
+  longint irq_rise_edge = -1;            // first edges after irq_watch_start
+  longint irq_fall_edge = -1;
+  longint irq_watch_start = 0;
+  bit     irq_last = 1'b0;
+
+  always @(posedge hclk) hclk_edge++;
+
+  always @(negedge hclk) begin
+    if (irq === 1'b1 && !irq_last && irq_rise_edge < 0 && hclk_edge > irq_watch_start) irq_rise_edge = hclk_edge;
+    if (irq !== 1'b1 && irq_last && irq_fall_edge < 0 && hclk_edge > irq_watch_start) irq_fall_edge = hclk_edge;
+    irq_last = irq === 1'b1;
+  end
+
+  task automatic watch_irq();
+    irq_watch_start = hclk_edge;
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+  endtask
+
+  // Time from t to the next rising clk edge
+  function automatic real clk_gap(input realtime t);
+    real gap;
+
+    gap = clk_period_ns / 2.0 - t;
+    return gap - clk_period_ns * $floor(gap / clk_period_ns);
+  endfunction
+
+  // Phase of hclk against clk, in ns
+  function automatic real clk_phase(input realtime t);
+    return clk_period_ns - clk_gap(t);
+  endfunction
+
+  // Distance of the phase at t from a given phase, across the wrap
+  function automatic real phase_apart(input realtime t, input real phase);
+    real apart;
+
+    apart = clk_phase(t) - phase;
+    apart = apart - clk_period_ns * $floor(apart / clk_period_ns + 0.5);
+    return apart < 0.0 ? -apart : apart;
+  endfunction
+
+  // Leaves the master 1 ns after an hclk edge, so that the next access starts at once.
+  task automatic align_master();
+    @(posedge hclk);
+    #1;
+    ahb_drive_time = $realtime;
+  endtask
+
+  task automatic expect_irq(input logic expected, input string label);
+    if (irq !== expected) miss($sformatf("%s: irq is %b, expected %b", label, irq, expected));
+  endtask
+
+  task automatic clear_cfg(input string label);
+    ahb_write(REG_IRQ_STATUS, IRQ_CFG);
+    expect_register(REG_IRQ_STATUS, 32'h0, label);
+  endtask
+
+  // Polls STATUS until it reads 1. IRQ_STATUS is read two cycles after each read of
+  // 0, and CFG cannot be set then, because a rise takes two cycles of CFG_SYNCED.
+  task automatic wait_synced_unset(input string label, output int polls);
+    logic [31:0] status;
+    logic [31:0] interrupts;
+
+    for (polls = 0; polls < 1000; polls++) begin
+      ahb_read(REG_STATUS, status);
+      if (status[0] === 1'b1) return;
+      ahb_read(REG_IRQ_STATUS, interrupts);
+      if (interrupts !== 32'h0) begin
+        miss($sformatf("%s: IRQ_STATUS reads %h while CFG_SYNCED reads 0", label, interrupts));
+        return;
+      end
+    end
+    miss($sformatf("%s: configuration never reaches the core", label));
+  endtask
+
+  // A write of THRESHOLD clears CFG_SYNCED, and the end of its transfer sets CFG.
+  task automatic run_cfg_write();
+    int polls;
+
+    watchdog_cycles = 20000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    configure(12'h000, 8'h50, 8'd1, 8'd8, 8'd0);
+    repeat (2) @(posedge hclk);
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_write: first transfer after both resets");
+    clear_cfg("cfg_write: W1C of CFG");
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+    repeat (2) @(posedge hclk);
+    expect_irq(1'b0, "cfg_write: CFG enabled and clear");
+
+    for (int k = 0; k < 3; k++) begin
+      ahb_write(REG_THRESHOLD, 32'h60 + k);
+      expect_register(REG_STATUS, 32'h0, "cfg_write: right after the write");
+      wait_synced_unset("cfg_write: transfer in flight", polls);
+      expect_register(REG_STATUS, 32'h1, "cfg_write: CFG_SYNCED holds");
+      expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_write: end of the transfer");
+      expect_irq(1'b1, "cfg_write: CFG set and enabled");
+      $display("cfg_write: transfer %0d, CFG_SYNCED back after %0d polls, CFG set", k, polls);
+      if (k < 2) clear_cfg("cfg_write: W1C of CFG");
+    end
+
+    // Two writes in a row make one pending transfer, and CFG stays set meanwhile
+    ahb_write(REG_DECAY_STEP, 32'h02);
+    ahb_write(REG_DECAY_STEP, 32'h03);
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_write: set bit during a transfer");
+    wait_synced();
+    clear_cfg("cfg_write: W1C after the second transfer");
+    repeat (2) @(posedge hclk);
+    expect_irq(1'b0, "cfg_write: CFG cleared");
+  endtask
+
+  // A core reset alone drops CFG_SYNCED. The core asks again, is acknowledged without a
+  // capture and then takes a fresh transfer, whose end sets CFG.
+  task automatic run_cfg_core_reset();
+    int polls;
+
+    watchdog_cycles = 20000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    configure(12'h000, 8'h50, 8'd1, 8'd8, 8'd0);
+    clear_cfg("cfg_core_reset: W1C of CFG");
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+
+    for (int k = 0; k < 2; k++) begin
+      fork
+        core_reset(48, 1'b0);
+        begin
+          wait (!rst_n);
+          repeat (4) @(posedge hclk);
+          expect_register(REG_STATUS, 32'h0, "cfg_core_reset: during the reset");
+          expect_register(REG_IRQ_STATUS, 32'h0, "cfg_core_reset: during the reset");
+          expect_irq(1'b0, "cfg_core_reset: during the reset");
+        end
+      join
+      wait_synced_unset("cfg_core_reset: core asks for its configuration", polls);
+      expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_core_reset: configuration back in the core");
+      expect_irq(1'b1, "cfg_core_reset: configuration back in the core");
+      $display("cfg_core_reset: reset %0d, CFG_SYNCED back after %0d polls, CFG set", k, polls);
+      while (spoke_ready !== 1'b1) @(posedge clk);
+      expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_core_reset: tile ages cleared");
+      clear_cfg("cfg_core_reset: W1C of CFG");
+    end
+  endtask
+
+  // The valid synchronizer resolves one cycle after the acknowledge one. A core reset
+  // just after a capture then drops both inputs together, and CFG_SYNCED reads 1 for
+  // the cycle between the two falls. The reset falls at 0 to 6 hclk cycles after the
+  // write, all before the transfer could end on its own.
+  task automatic run_cfg_pulse();
+    int pulses_before;
+    int polls;
+    int made;
+
+    watchdog_cycles = 30000;
+    late_valid = 1'b1;
+    bring_up(2, 12'h000, 8, 100, 100);
+    if (late_sync_bound == 0) begin
+      miss("cfg_pulse: no late synchronizer bound, the run cannot make the pulse");
+      return;
+    end
+    configure(12'h000, 8'h50, 8'd1, 8'd8, 8'd0);
+    clear_cfg("cfg_pulse: W1C of CFG");
+
+    made = 0;
+    for (int k = 0; k <= 6; k++) begin
+      pulses_before = synced_pulses;
+      align_master();
+      ahb_write(REG_THRESHOLD, 32'h60 + k);
+      repeat (k) @(posedge hclk);
+      fork
+        core_reset(48, 1'b0);
+        begin
+          wait (!rst_n);
+          repeat (8) @(posedge hclk);
+          expect_register(REG_IRQ_STATUS, 32'h0, $sformatf("cfg_pulse: reset %0d cycles after the write", k));
+        end
+      join
+      $display("cfg_pulse: reset %0d hclk cycles after the write, %0d one-cycle highs of CFG_SYNCED", k,
+               synced_pulses - pulses_before);
+      if (synced_pulses != pulses_before) made++;
+      wait_synced_unset("cfg_pulse: core asks after the reset", polls);
+      expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_pulse: configuration back in the core");
+      clear_cfg("cfg_pulse: W1C of CFG");
+    end
+    $display("cfg_pulse: %0d of 7 resets made a one-cycle high of CFG_SYNCED", made);
+    if (made == 0) miss("cfg_pulse: no reset made a one-cycle high of CFG_SYNCED");
+  endtask
+
+  // A fabric reset alone is no rise, whether CFG_SYNCED reads 1 after it (the core
+  // holds the reset values) or 0 (it holds others, and no transfer starts).
+  task automatic run_cfg_fabric_reset();
+    watchdog_cycles = 20000;
+    bring_up(2, 12'h000, 8, 100, 100);
+
+    configure(12'h000, 8'h10, 8'd1, 8'd8, 8'd0);
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_fabric_reset: first transfer");
+    for (int k = 0; k < 2; k++) begin
+      fabric_reset_assert();
+      fabric_reset_release(3);
+      expect_register(REG_STATUS, 32'h1, "cfg_fabric_reset: core holds the reset values");
+      expect_register(REG_IRQ_STATUS, 32'h0, "cfg_fabric_reset: core holds the reset values");
+      ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+      repeat (16) @(posedge hclk);
+      expect_register(REG_IRQ_STATUS, 32'h0, "cfg_fabric_reset: 16 cycles after the reset");
+      expect_irq(1'b0, "cfg_fabric_reset: 16 cycles after the reset");
+    end
+
+    configure(12'h000, 8'h60, 8'd1, 8'd8, 8'd0);
+    for (int k = 0; k < 2; k++) begin
+      fabric_reset_assert();
+      fabric_reset_release(3);
+      expect_register(REG_STATUS, 32'h0, "cfg_fabric_reset: core holds other values");
+      expect_register(REG_IRQ_STATUS, 32'h0, "cfg_fabric_reset: core holds other values");
+      repeat (32) @(posedge hclk);
+      expect_register(REG_STATUS, 32'h0, "cfg_fabric_reset: no transfer after the reset");
+      expect_register(REG_IRQ_STATUS, 32'h0, "cfg_fabric_reset: 32 cycles after the reset");
+    end
+
+    // The next write still ends in a rise
+    ahb_write(REG_THRESHOLD, 32'h60);
+    wait_synced();
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_fabric_reset: transfer after the resets");
+  endtask
+
+  // A write of THRESHOLD back to its reset value loads the held copy and raises the
+  // request, and a fabric reset drops the request before the core can sample it. The
+  // held copy then equals the reset registers, so CFG_SYNCED reads 1 while the core
+  // keeps threshold 0x60. CFG_SYNCED does not rise, so CFG stays clear.
+  task automatic run_cfg_cut();
+    logic [7:0] samples [$];
+    int         waited;
+
+    watchdog_cycles = 20000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    configure(12'h000, 8'h60, 8'd1, 8'd8, 8'd0);
+    clear_cfg("cfg_cut: W1C of CFG");
+
+    // The request rises at the third edge after the master's start, and the reset
+    // follows it by 0.5 ns with at least 3 ns to the next clk edge.
+    waited = 0;
+    do begin
+      @(posedge hclk);
+      waited++;
+    end while (clk_gap($realtime + 6.0 * hclk_half_ns) < 3.0 && waited < 100);
+    #1;
+    ahb_drive_time = $realtime;
+    fork
+      ahb_write(REG_THRESHOLD, 32'h10);
+      begin
+        repeat (3) @(posedge hclk);
+        #0.5;
+        hresetn = 1'b0;
+      end
+    join
+    $display("cfg_cut: reset 0.5 ns after the request and %0.3f ns before the next clk edge, %0d edges to the phase",
+             clk_gap($realtime), waited);
+    fabric_reset_release(2);
+    expect_register(REG_STATUS, 32'h1, "cfg_cut: after the cut transfer");
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_cut: after the cut transfer");
+    repeat (16) @(posedge hclk);
+    expect_register(REG_STATUS, 32'h1, "cfg_cut: 16 cycles after the reset");
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_cut: 16 cycles after the reset");
+
+    // Samples of 0x50 lie under the old threshold and over the new one
+    samples.delete();
+    for (int n = 0; n < 48; n++) samples.push_back(8'h50);
+    send_spoke(12'd100, samples);
+    flush();
+    if (model.entries != 0) miss("cfg_cut: the model took the new threshold");
+    check_image("cfg_cut: core keeps threshold 0x60");
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_cut: after the probe spoke");
+
+    // The same write again reaches the core and sets CFG
+    ahb_write(REG_THRESHOLD, 32'h10);
+    wait_synced();
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_cut: write after the cut");
+  endtask
+
+  // The clear of CFG is written at set offsets from the set edge that a first transfer
+  // showed. Transfers start at the same phase of hclk against clk, so each takes as
+  // long. irq follows CFG one cycle later, which tells where each clear fell:
+  //   clear before the rise      CFG set, irq rises after the clear's edge + 1
+  //   clear with the rise        CFG set, irq rises at the clear's edge + 1
+  //   clear after the rise       CFG clear, irq falls at the clear's edge + 1
+  task automatic run_cfg_clear();
+    real    phase;
+    longint write_edge;
+    longint clear_edge;
+    longint set_edge;
+    int     latency;
+    int     waited;
+    int     met;
+    logic [31:0] data;
+
+    watchdog_cycles = 30000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    configure(12'h000, 8'h50, 8'd1, 8'd8, 8'd0);
+    clear_cfg("cfg_clear: W1C of CFG");
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+    repeat (4) @(posedge hclk);
+
+    // The write's data phase ends two edges after the master starts
+    align_master();
+    phase = clk_phase($realtime - 1.0);
+    watch_irq();
+    ahb_write(REG_THRESHOLD, 32'h60);
+    write_edge = hclk_edge;
+    wait_synced();
+    repeat (4) @(posedge hclk);
+    latency = int'(irq_rise_edge - 1 - write_edge);
+    $display("cfg_clear: CFG set %0d edges after the write's data phase, at a phase of %0.3f ns", latency, phase);
+    if (irq_rise_edge < 0 || latency < 4) begin
+      miss("cfg_clear: no rise after the first transfer");
+      return;
+    end
+    clear_cfg("cfg_clear: W1C of CFG");
+
+    met = 0;
+    for (int offset = -2; offset <= 2; offset++) begin
+      waited = 0;
+      do begin
+        @(posedge hclk);
+        waited++;
+      end while (phase_apart($realtime, phase) > 0.04 && waited < 1000);
+      #1;
+      ahb_drive_time = $realtime;
+      watch_irq();
+      ahb_write(REG_THRESHOLD, 32'h61 + offset);
+      write_edge = hclk_edge;
+      repeat (latency + offset - 2) @(posedge hclk);
+      #1;
+      ahb_drive_time = $realtime;
+      ahb_write(REG_IRQ_STATUS, IRQ_CFG);
+      clear_edge = hclk_edge;
+      wait_synced();
+      repeat (4) @(posedge hclk);
+      ahb_read(REG_IRQ_STATUS, data);
+      set_edge = irq_rise_edge < 0 ? -1 : irq_rise_edge - 1;
+      $display("cfg_clear: offset %0d, clear at edge %0d, CFG set at %0d, irq falls at %0d, IRQ_STATUS %h, %0d edges to the phase",
+               offset, clear_edge - write_edge, set_edge < 0 ? -1 : set_edge - write_edge,
+               irq_fall_edge < 0 ? -1 : irq_fall_edge - write_edge, data, waited);
+      if (set_edge < 0) begin
+        miss($sformatf("cfg_clear: offset %0d, irq never rose after the transfer", offset));
+      end else if (set_edge > clear_edge) begin
+        if (data !== IRQ_CFG) miss($sformatf("cfg_clear: offset %0d, CFG clear after a rise behind the clear", offset));
+      end else if (set_edge == clear_edge) begin
+        met++;
+        if (data !== IRQ_CFG) miss($sformatf("cfg_clear: offset %0d, CFG clear after a rise with the clear", offset));
+        if (irq_fall_edge >= 0) miss($sformatf("cfg_clear: offset %0d, irq fell after a rise with the clear", offset));
+      end else begin
+        if (data !== 32'h0) miss($sformatf("cfg_clear: offset %0d, CFG set after a clear behind the rise", offset));
+        if (irq_fall_edge != clear_edge + 1) miss($sformatf("cfg_clear: offset %0d, irq did not fall one cycle after the clear", offset));
+      end
+      if (data !== 32'h0) clear_cfg("cfg_clear: W1C of CFG");
+    end
+    $display("cfg_clear: %0d clears fell in the cycle of the rise", met);
+    if (met == 0) miss("cfg_clear: no clear fell in the cycle of the rise");
+  endtask
+
+  // irq from CFG needs IRQ_ENABLE.CFG, not IRQ_ENABLE.SCAN, and follows each change of
+  // the enable and the bit one cycle later.
+  task automatic run_cfg_enable();
+    watchdog_cycles = 20000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    configure(12'h000, 8'h50, 8'd1, 8'd8, 8'd0);
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_enable: first transfer");
+    repeat (4) @(posedge hclk);
+    expect_irq(1'b0, "cfg_enable: IRQ_ENABLE 0");
+
+    ahb_write(REG_IRQ_ENABLE, IRQ_SCAN);
+    repeat (4) @(posedge hclk);
+    expect_irq(1'b0, "cfg_enable: SCAN enabled alone");
+
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+    expect_irq(1'b0, "cfg_enable: in the cycle after the enable");
+    @(posedge hclk);
+    #1;
+    expect_irq(1'b1, "cfg_enable: one cycle after the enable");
+    expect_register(REG_IRQ_ENABLE, IRQ_CFG, "cfg_enable: enable read back");
+
+    ahb_write(REG_IRQ_ENABLE, 32'h0);
+    repeat (2) @(posedge hclk);
+    expect_irq(1'b0, "cfg_enable: enable cleared");
+    ahb_write(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG);
+    repeat (2) @(posedge hclk);
+    expect_irq(1'b1, "cfg_enable: both enabled");
+    expect_register(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG, "cfg_enable: enable read back");
+
+    // Writes of 0 and of SCAN alone leave CFG set
+    ahb_write(REG_IRQ_STATUS, 32'h0);
+    ahb_write(REG_IRQ_STATUS, IRQ_SCAN);
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_enable: W1C of other bits");
+    expect_irq(1'b1, "cfg_enable: W1C of other bits");
+
+    ahb_write(REG_IRQ_STATUS, IRQ_CFG);
+    expect_irq(1'b1, "cfg_enable: in the cycle after the clear");
+    @(posedge hclk);
+    #1;
+    expect_irq(1'b0, "cfg_enable: one cycle after the clear");
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_enable: W1C of CFG");
+
+    // A new transfer sets CFG, and irq rises with it
+    ahb_write(REG_THRESHOLD, 32'h60);
+    wait_synced();
+    repeat (2) @(posedge hclk);
+    expect_irq(1'b1, "cfg_enable: CFG set again");
+  endtask
+
+  // Each register is read in the first hclk cycle after each reset ends, first one and
+  // then the other. The core holds the reset values, so CFG_SYNCED reads 1 across the
+  // fabric resets.
+  task automatic run_cfg_reset_access();
+    watchdog_cycles = 20000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    configure(12'h000, 8'h10, 8'd1, 8'd8, 8'd0);
+    ahb_write(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG);
+
+    // Fabric reset alone
+    fabric_reset_assert();
+    fabric_reset_release(2);
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_reset_access: first cycle after hresetn");
+    expect_register(REG_IRQ_ENABLE, 32'h0, "cfg_reset_access: after hresetn");
+    expect_register(REG_STATUS, 32'h1, "cfg_reset_access: after hresetn");
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+    fabric_reset_assert();
+    fabric_reset_release(2);
+    expect_register(REG_IRQ_ENABLE, 32'h0, "cfg_reset_access: first cycle after hresetn");
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_reset_access: after hresetn");
+    repeat (8) @(posedge hclk);
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_reset_access: 8 cycles after hresetn");
+
+    // A write in the first cycle takes effect
+    fabric_reset_assert();
+    fabric_reset_release(2);
+    ahb_write(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG);
+    expect_register(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG, "cfg_reset_access: write in the first cycle after hresetn");
+
+    // Core reset alone: the registers keep their values. The read starts as rst_n rises,
+    // so its address phase is taken at the first hclk edge after the release.
+    ahb_write(REG_THRESHOLD, 32'h60);
+    wait_synced();
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_reset_access: transfer after the fabric resets");
+    core_reset(16, 1'b0);
+    ahb_drive_time = $realtime;
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_reset_access: first cycle after rst_n");
+    expect_register(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG, "cfg_reset_access: after rst_n");
+    wait_synced();
+    clear_cfg("cfg_reset_access: W1C of CFG");
+    core_reset(16, 1'b0);
+    ahb_drive_time = $realtime;
+    expect_register(REG_IRQ_ENABLE, IRQ_SCAN | IRQ_CFG, "cfg_reset_access: first cycle after rst_n");
+    expect_register(REG_IRQ_STATUS, 32'h0, "cfg_reset_access: after rst_n");
+    wait_synced();
+    repeat (2) @(posedge hclk);
+    expect_register(REG_IRQ_STATUS, IRQ_CFG, "cfg_reset_access: configuration back after rst_n");
+  endtask
+
+  // Last falls of the acknowledge and of acknowledge_sync
+  realtime acknowledge_fall = 0.0;
+  realtime acknowledge_sync_fall = 0.0;
+
+  always @(negedge core_acknowledge) acknowledge_fall = $realtime;
+  always @(negedge fabric_acknowledge) acknowledge_sync_fall = $realtime;
+
+  realtime hclk_rise = 0.0;              // last rising edge of hclk
+  always @(posedge hclk) hclk_rise = $realtime;
+
+  // Writes THRESHOLD and, once the core has captured it, resets the fabric for whole hclk
+  // cycles. The reset falls 4.3 ns after the given hclk edge after the acknowledge rose,
+  // or at edge 0 just after the clk edge at which the bench sees the acknowledge, the
+  // latest phase for the acknowledge's fall. A phase of 0 or more starts the write at
+  // that phase of hclk against clk. The acknowledge must fall at most three clk cycles
+  // after hresetn, and acknowledge_sync at most two hclk cycles after that. Gives the
+  // fall of acknowledge_sync and the release in ns after the reset, the fall as -1
+  // where acknowledge_sync is still 1 at the release.
+  task automatic reset_in_handshake(input logic [7:0] threshold, input int edge_after, input int cycles,
+                                    input real phase, input string label, output logic request_high,
+                                    output logic synced_high, output real sync_after, output real release_after);
+    realtime reset_time;
+    real     offset;
+    real     gap;
+    int      waited;
+
+    request_high = 1'b0;
+    synced_high = 1'b0;
+    sync_after = -1.0;
+    release_after = 0.0;
+    clear_cfg(label);
+    ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+
+    // Capture
+    if (phase >= 0.0) begin
+      waited = 0;
+      do begin
+        @(posedge hclk);
+        waited++;
+      end while (phase_apart($realtime, phase) > 0.1 && waited < 1000);
+      #1;
+      ahb_drive_time = $realtime;
+    end
+    ahb_write(REG_THRESHOLD, {24'h0, threshold});
+    waited = 0;
+    while (core_acknowledge !== 1'b1 && waited < 64) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (core_acknowledge !== 1'b1) begin
+      miss($sformatf("%s: the core never raised its acknowledge", label));
+      return;
+    end
+    if (core_threshold !== threshold) miss($sformatf("%s: the core took threshold %h", label, core_threshold));
+
+    // Reset
+    if (edge_after == 0) begin
+      #0.3;
+    end else begin
+      repeat (edge_after) @(posedge hclk);
+      #4.3;
+    end
+    hresetn = 1'b0;
+    reset_time = $realtime;
+    offset = reset_time - hclk_rise;
+    gap = clk_gap(reset_time);
+    request_high = fabric_request;
+    if (core_acknowledge !== 1'b1) miss($sformatf("%s: the acknowledge fell before the reset", label));
+    #(cycles * 2.0 * hclk_half_ns);
+    hresetn = 1'b1;
+    synced_high = fabric_synced;
+    release_after = $realtime - reset_time;
+
+    if (fabric_acknowledge === 1'b1) begin
+      $display("%s: request %b at the reset, %0.1f ns after an hclk edge and %0.1f ns before a clk edge, acknowledge_sync 1 at the release %0.1f ns after it",
+               label, request_high, offset, gap, release_after);
+      return;
+    end
+    sync_after = acknowledge_sync_fall - reset_time;
+    $display("%s: request %b at the reset, %0.1f ns after an hclk edge and %0.1f ns before a clk edge, acknowledge falls %0.1f ns and acknowledge_sync %0.1f ns after it, release at %0.1f ns",
+             label, request_high, offset, gap, acknowledge_fall - reset_time, sync_after, release_after);
+    if (acknowledge_fall < reset_time || acknowledge_fall - reset_time > 3.0 * clk_period_ns + 0.001)
+      miss($sformatf("%s: the acknowledge fell %0.3f ns after the reset, more than three clk cycles", label,
+                     acknowledge_fall - reset_time));
+    if (acknowledge_sync_fall < acknowledge_fall || acknowledge_sync_fall - acknowledge_fall > 4.0 * hclk_half_ns + 0.001)
+      miss($sformatf("%s: acknowledge_sync fell %0.3f ns after the acknowledge, more than two hclk cycles", label,
+                     acknowledge_sync_fall - acknowledge_fall));
+  endtask
+
+  // A fabric reset of four hclk cycles falls inside the handshake of a transfer, after
+  // the first to third hclk edge after the core raised its acknowledge, and, for ten
+  // phases of the write against clk, just after the clk edge at which the acknowledge
+  // is seen. The acknowledge has crossed back before the release, so the reset makes no
+  // rise of CFG_SYNCED and sets no CFG. CFG_SYNCED then reads 1 where the transfer
+  // carried the reset values, and 0 where it carried THRESHOLD 0x30, with no transfer
+  // until software writes the configuration, clears CFG and enables it, in that order.
+  // A reset of one hclk cycle, shorter than allowed, releases with acknowledge_sync at
+  // 1, and the rise that follows sets CFG where the held copy equals the reset values.
+  task automatic run_cfg_reset_handshake();
+    localparam int PHASES = 10;
+
+    string      label;
+    string      carried;
+    logic [7:0] threshold;
+    logic       reset_values;
+    logic       request_high;
+    logic       synced_high;
+    real        phase;
+    real        sync_after;
+    real        release_after;
+    real        latest;
+    int         edge_after;
+    int         request_cuts;
+    int         last_cycle;
+    int         polls;
+
+    watchdog_cycles = 60000;
+    bring_up(2, 12'h000, 8, 100, 100);
+    if (late_sync_bound == 0) begin
+      miss("cfg_reset_handshake: no late synchronizer bound, the run cannot see the handshake");
+      return;
+    end
+    configure(12'h000, 8'h20, 8'd1, 8'd8, 8'd0);
+
+    latest = 0.0;
+    last_cycle = 0;
+    for (int held = 0; held < 2; held++) begin
+      reset_values = held == 0;
+      threshold = reset_values ? 8'h10 : 8'h30;
+      carried = reset_values ? "reset values" : "threshold 30";
+      request_cuts = 0;
+      for (int point = 0; point < (reset_values ? 3 + PHASES : 3); point++) begin
+        edge_after = point < 3 ? point + 1 : 0;
+        phase = point < 3 ? -1.0 : real'(point - 3) * clk_period_ns / PHASES;
+        if (point < 3)
+          label = $sformatf("cfg_reset_handshake: %s, reset at edge %0d after the acknowledge", carried, edge_after);
+        else
+          label = $sformatf("cfg_reset_handshake: %s, reset as the acknowledge is seen, write at phase %0.2f ns", carried,
+                            phase);
+        reset_in_handshake(threshold, edge_after, 4, phase, label, request_high, synced_high, sync_after, release_after);
+        if (request_high) request_cuts++;
+        if (sync_after > latest) latest = sync_after;
+        if (sync_after >= 0.0 && release_after - sync_after < 2.0 * hclk_half_ns) last_cycle++;
+        if (fabric_acknowledge !== 1'b0 || synced_high !== reset_values)
+          miss($sformatf("%s: at the release acknowledge_sync is %b and CFG_SYNCED %b, expected 0 and %b",
+                         label, fabric_acknowledge, synced_high, reset_values));
+
+        // No rise after the release
+        expect_register(REG_IRQ_ENABLE, 32'h0, {label, ": after the release"});
+        expect_register(REG_THRESHOLD, 32'h10, {label, ": after the release"});
+        expect_register(REG_STATUS, {31'h0, reset_values}, {label, ": after the release"});
+        expect_register(REG_IRQ_STATUS, 32'h0, {label, ": after the release"});
+        repeat (32) @(posedge hclk);
+        expect_register(REG_STATUS, {31'h0, reset_values}, {label, ": 32 cycles after the release"});
+        expect_register(REG_IRQ_STATUS, 32'h0, {label, ": 32 cycles after the release"});
+        expect_irq(1'b0, {label, ": 32 cycles after the release"});
+        if (core_threshold !== threshold) miss($sformatf("%s: a transfer after the release, the core holds threshold %h",
+                                                         label, core_threshold));
+
+        // Software order after a fabric reset
+        ahb_write(REG_FB_BASE, 32'h0);
+        ahb_write(REG_THRESHOLD, 32'h40 + point);
+        ahb_write(REG_DECAY_STEP, 32'h01);
+        ahb_write(REG_ALARM_LEVEL, 32'h0);
+        ahb_write(REG_PASS_SPOKES, 32'h08);
+        clear_cfg({label, ": clear after the writes"});
+        ahb_write(REG_IRQ_ENABLE, IRQ_CFG);
+        repeat (2) @(posedge hclk);
+        expect_irq(1'b0, {label, ": enabled after the clear"});
+        wait_synced_unset({label, ": transfer after the reset"}, polls);
+        repeat (2) @(posedge hclk);
+        expect_register(REG_STATUS, 32'h1, {label, ": end of the transfer"});
+        expect_register(REG_IRQ_STATUS, IRQ_CFG, {label, ": end of the transfer"});
+        expect_irq(1'b1, {label, ": end of the transfer"});
+        if (core_threshold !== 8'(32'h40 + point)) miss($sformatf("%s: the core holds threshold %h", label, core_threshold));
+
+        // Threshold 0x20 in the core again
+        ahb_write(REG_THRESHOLD, 32'h20);
+        wait_synced();
+      end
+      if (request_cuts == 0) miss($sformatf("cfg_reset_handshake: %s, no reset fell with the request high", carried));
+    end
+
+    // The phases must reach the latest fall, in the last hclk cycle of the reset
+    $display("cfg_reset_handshake: acknowledge_sync fell at most %0.1f ns after the reset, %0d times in its last hclk cycle",
+             latest, last_cycle);
+    if (last_cycle == 0) miss("cfg_reset_handshake: acknowledge_sync never fell in the last hclk cycle of the reset");
+
+    // Resets shorter than allowed
+    for (int held = 0; held < 2; held++) begin
+      reset_values = held == 0;
+      threshold = reset_values ? 8'h10 : 8'h30;
+      label = $sformatf("cfg_reset_handshake: %s, reset of one hclk cycle", reset_values ? "reset values" : "threshold 30");
+      reset_in_handshake(threshold, 1, 1, -1.0, label, request_high, synced_high, sync_after, release_after);
+      if (fabric_acknowledge !== 1'b1 || synced_high !== 1'b0)
+        miss($sformatf("%s: at the release acknowledge_sync is %b and CFG_SYNCED %b, expected 1 and 0",
+                       label, fabric_acknowledge, synced_high));
+      repeat (32) @(posedge hclk);
+      expect_register(REG_STATUS, {31'h0, reset_values}, {label, ": 32 cycles after the release"});
+      expect_register(REG_IRQ_STATUS, reset_values ? IRQ_CFG : 32'h0, {label, ": 32 cycles after the release"});
+      expect_irq(1'b0, {label, ": CFG not enabled after the release"});
+
+      ahb_write(REG_THRESHOLD, 32'h20);
+      wait_synced();
+    end
+  endtask
+
   // WATCHDOG
 
   initial begin
@@ -1952,6 +2631,15 @@
       "floor":        run_floor();
       "widening":     run_widening();
       "registers":    run_registers();
+      "cfg_write":        run_cfg_write();
+      "cfg_core_reset":   run_cfg_core_reset();
+      "cfg_pulse":        run_cfg_pulse();
+      "cfg_fabric_reset": run_cfg_fabric_reset();
+      "cfg_cut":          run_cfg_cut();
+      "cfg_clear":        run_cfg_clear();
+      "cfg_enable":       run_cfg_enable();
+      "cfg_reset_access": run_cfg_reset_access();
+      "cfg_reset_handshake": run_cfg_reset_handshake();
       default:        miss($sformatf("unknown run %s", test_name));
     endcase
 
diff -ruN a/tb/psc_tb_late_sync.sv b/tb/psc_tb_late_sync.sv
--- /dev/null
+++ b/tb/psc_tb_late_sync.sv
@@ -0,0 +1,40 @@
+// Late valid synchronizer and copies of the register block's handshake, for the project's own runs.
+module psc_tb_late_sync;
+
+  logic       stage;
+  logic       late;
+  logic [1:0] synced_history;
+
+  initial psc_tb.late_sync_bound = 1;
+
+  // LATE VALID
+  // The copy is taken from the first stage, which the force leaves alone. The
+  // force is given again at every change, because the simulator holds the value
+  // that it had when forced.
+  always @(posedge psc_tb.hclk) begin
+    stage <= psc_tb.dut.u_ahb_regs.u_valid_sync.stage1;
+    late <= stage;
+  end
+
+  always @(late or psc_tb.late_valid) begin
+    if (psc_tb.late_valid) force psc_tb.dut.u_ahb_regs.u_valid_sync.sync_out = late;
+  end
+
+  // ONE-CYCLE HIGHS OF SYNCED
+  always @(posedge psc_tb.hclk) begin
+    if (synced_history == 2'b01 && !psc_tb.dut.u_ahb_regs.synced) psc_tb.synced_pulses++;
+    synced_history <= {synced_history[0], psc_tb.dut.u_ahb_regs.synced};
+  end
+
+  // HANDSHAKE
+  always @* begin
+    psc_tb.fabric_request = psc_tb.dut.u_ahb_regs.request;
+    psc_tb.fabric_acknowledge = psc_tb.dut.u_ahb_regs.acknowledge_sync;
+    psc_tb.fabric_synced = psc_tb.dut.u_ahb_regs.synced;
+    psc_tb.core_acknowledge = psc_tb.dut.u_ahb_regs.acknowledge;
+    psc_tb.core_threshold = psc_tb.dut.u_ahb_regs.cfg_threshold;
+  end
+
+endmodule
+
+bind psc_tb psc_tb_late_sync u_late_sync ();
diff -ruN a/tb/psc_tb_pkg.sv b/tb/psc_tb_pkg.sv
--- a/tb/psc_tb_pkg.sv
+++ b/tb/psc_tb_pkg.sv
@@ -16,6 +16,10 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5053_4301;
 
+  // IRQ_STATUS and IRQ_ENABLE bits
+  localparam logic [31:0] IRQ_SCAN = 32'h1;
+  localparam logic [31:0] IRQ_CFG  = 32'h2;
+
   // RANDOM SOURCE
 
   // Own generator, so that a seed gives the same run in every simulator.
