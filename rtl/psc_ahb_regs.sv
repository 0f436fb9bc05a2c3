// AHB-Lite register slave and the configuration handshake into the core clock.
module psc_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,        // byte lanes of a word access are not decoded
  input  logic [1:0]  ahb_htrans,       // SEQ and NONSEQ are treated alike
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_start,       // clk domain pulse
  output logic        cfg_valid,
  output logic [11:0] cfg_fb_base,
  output logic [7:0]  cfg_threshold,
  output logic [7:0]  cfg_decay_step,
  output logic [7:0]  cfg_alarm_level,
  output logic [7:0]  cfg_pass_spokes
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4301;

  localparam logic [3:0] INDEX_ID          = 4'd0;
  localparam logic [3:0] INDEX_FB_BASE     = 4'd1;
  localparam logic [3:0] INDEX_THRESHOLD   = 4'd2;
  localparam logic [3:0] INDEX_DECAY_STEP  = 4'd3;
  localparam logic [3:0] INDEX_ALARM_LEVEL = 4'd4;
  localparam logic [3:0] INDEX_PASS_SPOKES = 4'd5;
  localparam logic [3:0] INDEX_STATUS      = 4'd6;
  localparam logic [3:0] INDEX_IRQ_STATUS  = 4'd7;
  localparam logic [3:0] INDEX_IRQ_ENABLE  = 4'd8;
  localparam logic [3:0] INDEX_SCAN_COUNT  = 4'd9;

  logic hreset_eff_n;
  logic core_rst_eff_n;

  assign hreset_eff_n = hresetn | test_mode;
  assign core_rst_eff_n = core_rst_n | test_mode;

  // ADDRESS PHASE

  logic       address_phase;
  logic       word_size;
  logic       mapped;
  logic       data_write;                 // write of a mapped register in its data phase
  logic       data_mapped;                // mapped register in its data phase
  logic [3:0] data_index;
  logic       error_first;
  logic       error_second;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_size = (ahb_hsize == 3'd2);
  assign mapped = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= INDEX_SCAN_COUNT);

  always_ff @(posedge hclk or negedge hreset_eff_n) begin
    if (!hreset_eff_n) begin
      data_write <= 1'b0;
      data_mapped <= 1'b0;
      data_index <= 4'd0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_write <= address_phase & word_size & mapped & ahb_hwrite;
      if (address_phase) begin
        data_mapped <= word_size & mapped;
        data_index <= ahb_haddr[5:2];
      end
      error_first <= address_phase & !word_size;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first | error_second;

  // REGISTERS

  logic [11:0] fb_base;
  logic [7:0]  threshold;
  logic [7:0]  decay_step;
  logic [7:0]  alarm_level;
  logic [7:0]  pass_spokes;
  logic        irq_status;
  logic        irq_enable;
  logic [7:0]  scan_count;
  logic        scan_event;
  logic        config_write;

  assign config_write = data_write & (data_index >= INDEX_FB_BASE) & (data_index <= INDEX_PASS_SPOKES);

  always_ff @(posedge hclk or negedge hreset_eff_n) begin
    if (!hreset_eff_n) begin
      fb_base <= 12'd0;
      threshold <= 8'h10;
      decay_step <= 8'h01;
      alarm_level <= 8'h00;
      pass_spokes <= 8'h08;
      irq_enable <= 1'b0;
    end else if (data_write) begin
      case (data_index)
        INDEX_FB_BASE:     fb_base <= ahb_hwdata[31:20];
        INDEX_THRESHOLD:   threshold <= ahb_hwdata[7:0];
        INDEX_DECAY_STEP:  decay_step <= ahb_hwdata[7:0];
        INDEX_ALARM_LEVEL: alarm_level <= ahb_hwdata[7:0];
        INDEX_PASS_SPOKES: pass_spokes <= ahb_hwdata[7:0];
        INDEX_IRQ_ENABLE:  irq_enable <= ahb_hwdata[0];
        default:           ;
      endcase
    end
  end

  // A scan start in the same cycle as the clear wins, so that no start is lost
  always_ff @(posedge hclk or negedge hreset_eff_n) begin
    if (!hreset_eff_n) begin
      irq_status <= 1'b0;
      scan_count <= 8'd0;
      irq <= 1'b0;
    end else begin
      if (scan_event) begin
        irq_status <= 1'b1;
      end else if (data_write & (data_index == INDEX_IRQ_STATUS) & ahb_hwdata[0]) begin
        irq_status <= 1'b0;
      end
      if (scan_event) begin
        scan_count <= scan_count + 8'd1;
      end
      irq <= irq_status & irq_enable;
    end
  end

  // CONFIGURATION HANDSHAKE, FABRIC SIDE

  logic [43:0] register_copy;
  logic [43:0] held_copy;
  logic        dirty;
  logic        request;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        valid_sync;
  logic        start;
  logic        synced;
  logic [1:0]  settle;

  assign register_copy = {fb_base, threshold, decay_step, alarm_level, pass_spokes};

  // A fabric reset drops the request without an acknowledge, and the core may
  // still capture for two of its cycles. The settle delay keeps the held copy
  // stable for at least two hclk edges after the reset ends.
  assign start = settle[1] & !request & !acknowledge_sync & (dirty | !valid_sync);

  always_ff @(posedge hclk or negedge hreset_eff_n) begin
    if (!hreset_eff_n) begin
      settle <= 2'b00;
      dirty <= 1'b0;
      request <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      dirty <= config_write | (dirty & !start);
      request <= start | (request & !acknowledge_sync);
    end
  end

  // The held copy has no reset and changes only while request and acknowledge are low
  always_ff @(posedge hclk) begin
    if (start) begin
      held_copy <= register_copy;
    end
  end

  psc_sync u_acknowledge_sync (
    .clk      (hclk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  psc_sync u_valid_sync (
    .clk      (hclk),
    .async_in (cfg_valid),
    .sync_out (valid_sync)
  );

  assign synced = !request & !acknowledge_sync & !dirty & valid_sync & (held_copy == register_copy);

  // CONFIGURATION HANDSHAKE, CORE SIDE

  logic request_sync;
  logic request_seen;
  logic capture;

  psc_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // Capture only on a rising request. The seen flag resets high, so that a
  // request still in the synchronizer after a core reset is acknowledged but
  // not captured, and the core waits for a fresh one.
  assign capture = request_sync & !request_seen;

  always_ff @(posedge clk or negedge core_rst_eff_n) begin
    if (!core_rst_eff_n) begin
      request_seen <= 1'b1;
      acknowledge <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_fb_base <= 12'd0;
      cfg_threshold <= 8'd0;
      cfg_decay_step <= 8'd0;
      cfg_alarm_level <= 8'd0;
      cfg_pass_spokes <= 8'd0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_sync;
      if (capture) begin
        cfg_valid <= 1'b1;
        cfg_fb_base <= held_copy[43:32];
        cfg_threshold <= held_copy[31:24];
        cfg_decay_step <= held_copy[23:16];
        cfg_alarm_level <= held_copy[15:8];
        cfg_pass_spokes <= held_copy[7:0];
      end
    end
  end

  // SCAN START CROSSING

  logic scan_toggle;
  logic toggle_sync;
  logic toggle_delay;
  logic toggle_last;

  always_ff @(posedge clk or negedge core_rst_eff_n) begin
    if (!core_rst_eff_n) begin
      scan_toggle <= 1'b0;
    end else if (scan_start) begin
      scan_toggle <= !scan_toggle;
    end
  end

  psc_sync u_toggle_sync (
    .clk      (hclk),
    .async_in (scan_toggle),
    .sync_out (toggle_sync)
  );

  // One extra stage keeps the toggle behind the valid flag, so that the toggle's
  // own reset by a core reset is masked. No reset here, so that a fabric reset
  // forges no edge.
  always_ff @(posedge hclk) begin
    toggle_delay <= toggle_sync;
    toggle_last <= toggle_delay;
  end

  assign scan_event = (toggle_delay ^ toggle_last) & valid_sync;

  // READ DATA

  always_comb begin
    ahb_hrdata = 32'd0;
    if (data_mapped) begin
      case (data_index)
        INDEX_ID:          ahb_hrdata = ID_VALUE;
        INDEX_FB_BASE:     ahb_hrdata = {fb_base, 20'd0};
        INDEX_THRESHOLD:   ahb_hrdata = {24'd0, threshold};
        INDEX_DECAY_STEP:  ahb_hrdata = {24'd0, decay_step};
        INDEX_ALARM_LEVEL: ahb_hrdata = {24'd0, alarm_level};
        INDEX_PASS_SPOKES: ahb_hrdata = {24'd0, pass_spokes};
        INDEX_STATUS:      ahb_hrdata = {31'd0, synced};
        INDEX_IRQ_STATUS:  ahb_hrdata = {31'd0, irq_status};
        INDEX_IRQ_ENABLE:  ahb_hrdata = {31'd0, irq_enable};
        INDEX_SCAN_COUNT:  ahb_hrdata = {24'd0, scan_count};
        default:           ahb_hrdata = 32'd0;
      endcase
    end
  end

endmodule
