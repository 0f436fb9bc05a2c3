diff -ruN a/rtl/psc_ahb_regs.sv b/rtl/psc_ahb_regs.sv
--- a/rtl/psc_ahb_regs.sv
+++ b/rtl/psc_ahb_regs.sv
@@ -93,8 +93,11 @@
   logic [7:0]  pass_spokes;
   logic        irq_status;
   logic        irq_enable;
+  logic        cfg_status;
+  logic        cfg_enable;
   logic [7:0]  scan_count;
   logic        scan_event;
+  logic        cfg_rise;
   logic        config_write;
 
   assign config_write = data_write & (data_index >= INDEX_FB_BASE) & (data_index <= INDEX_PASS_SPOKES);
@@ -107,6 +110,7 @@
       alarm_level <= 8'h00;
       pass_spokes <= 8'h08;
       irq_enable <= 1'b0;
+      cfg_enable <= 1'b0;
     end else if (data_write) begin
       case (data_index)
         INDEX_FB_BASE:     fb_base <= ahb_hwdata[31:20];
@@ -114,16 +118,18 @@
         INDEX_DECAY_STEP:  decay_step <= ahb_hwdata[7:0];
         INDEX_ALARM_LEVEL: alarm_level <= ahb_hwdata[7:0];
         INDEX_PASS_SPOKES: pass_spokes <= ahb_hwdata[7:0];
-        INDEX_IRQ_ENABLE:  irq_enable <= ahb_hwdata[0];
+        INDEX_IRQ_ENABLE:  {cfg_enable, irq_enable} <= ahb_hwdata[1:0];
         default:           ;
       endcase
     end
   end
 
-  // A scan start in the same cycle as the clear wins, so that no start is lost
+  // A scan start or a configuration rise in the same cycle as the clear wins,
+  // so that no event is lost
   always_ff @(posedge hclk or negedge hreset_eff_n) begin
     if (!hreset_eff_n) begin
       irq_status <= 1'b0;
+      cfg_status <= 1'b0;
       scan_count <= 8'd0;
       irq <= 1'b0;
     end else begin
@@ -132,10 +138,15 @@
       end else if (data_write & (data_index == INDEX_IRQ_STATUS) & ahb_hwdata[0]) begin
         irq_status <= 1'b0;
       end
+      if (cfg_rise) begin
+        cfg_status <= 1'b1;
+      end else if (data_write & (data_index == INDEX_IRQ_STATUS) & ahb_hwdata[1]) begin
+        cfg_status <= 1'b0;
+      end
       if (scan_event) begin
         scan_count <= scan_count + 8'd1;
       end
-      irq <= irq_status & irq_enable;
+      irq <= (irq_status & irq_enable) | (cfg_status & cfg_enable);
     end
   end
 
@@ -192,6 +203,27 @@
 
   assign synced = !request & !acknowledge_sync & !dirty & valid_sync & (held_copy == register_copy);
 
+  // CONFIGURATION INTERRUPT
+
+  // The acknowledge and valid synchronizers can resolve a cycle apart, so a core
+  // reset just after a capture can raise synced for one cycle. A rise therefore
+  // needs synced in two cycles in a row. The history is held inverted, so that
+  // its reset value reads as 1 and the release of a fabric reset is no rise.
+  logic cfg_history_n;                    // synced one cycle back, inverted
+  logic cfg_history2_n;                   // two cycles back, inverted
+
+  always_ff @(posedge hclk or negedge hreset_eff_n) begin
+    if (!hreset_eff_n) begin
+      cfg_history_n <= 1'b0;
+      cfg_history2_n <= 1'b0;
+    end else begin
+      cfg_history_n <= ~synced;
+      cfg_history2_n <= cfg_history_n;
+    end
+  end
+
+  assign cfg_rise = synced & ~cfg_history_n & cfg_history2_n;
+
   // CONFIGURATION HANDSHAKE, CORE SIDE
 
   logic request_sync;
@@ -277,8 +309,8 @@
         INDEX_ALARM_LEVEL: ahb_hrdata = {24'd0, alarm_level};
         INDEX_PASS_SPOKES: ahb_hrdata = {24'd0, pass_spokes};
         INDEX_STATUS:      ahb_hrdata = {31'd0, synced};
-        INDEX_IRQ_STATUS:  ahb_hrdata = {31'd0, irq_status};
-        INDEX_IRQ_ENABLE:  ahb_hrdata = {31'd0, irq_enable};
+        INDEX_IRQ_STATUS:  ahb_hrdata = {30'd0, cfg_status, irq_status};
+        INDEX_IRQ_ENABLE:  ahb_hrdata = {30'd0, cfg_enable, irq_enable};
         INDEX_SCAN_COUNT:  ahb_hrdata = {24'd0, scan_count};
         default:           ahb_hrdata = 32'd0;
       endcase
