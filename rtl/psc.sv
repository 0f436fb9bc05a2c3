// Scan converter top: spoke path, binner, scheduler, frame-buffer port, registers and memories.
module psc #(
  parameter int NUM_BINS = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        spoke_valid,
  output logic        spoke_ready,
  input  logic        spoke_first,
  input  logic        spoke_last,
  input  logic [15:0] spoke_data,

  output logic        fb_req_valid,
  input  logic        fb_req_ready,
  output logic        fb_req_write,
  output logic [31:3] fb_req_addr,
  output logic [63:0] fb_req_wdata,
  input  logic        fb_rsp_valid,
  output logic        fb_rsp_ready,
  input  logic [63:0] fb_rsp_rdata,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0] scan_in,          // top chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0] scan_out
);

  // Driven once the flow stitches the chains
  assign scan_out = '0;

  // CORE RESET

  logic       core_rst_n;
  logic       core_rst_eff_n;
  logic [3:0] engine_rst_n;

  psc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  assign core_rst_eff_n = core_rst_n | test_mode;

  // One register for each engine, placed beside it
  always_ff @(posedge clk or negedge core_rst_eff_n) begin
    if (!core_rst_eff_n) begin
      engine_rst_n <= 4'b0000;
    end else begin
      engine_rst_n <= 4'b1111;
    end
  end

  // CONFIGURATION

  logic        cfg_valid;
  logic [11:0] cfg_fb_base;
  logic [7:0]  cfg_threshold;
  logic [7:0]  cfg_decay_step;
  logic [7:0]  cfg_alarm_level;
  logic [7:0]  cfg_pass_spokes;
  logic        scan_start;

  psc_ahb_regs u_ahb_regs (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .scan_start      (scan_start),
    .cfg_valid       (cfg_valid),
    .cfg_fb_base     (cfg_fb_base),
    .cfg_threshold   (cfg_threshold),
    .cfg_decay_step  (cfg_decay_step),
    .cfg_alarm_level (cfg_alarm_level),
    .cfg_pass_spokes (cfg_pass_spokes)
  );

  // SPOKE PATH

  logic        clear_done;
  logic        accept_enable;
  logic        azimuth_valid;
  logic        azimuth_ready;
  logic [11:0] azimuth;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_header;
  logic [15:0] beat_data;
  logic [7:0]  scan;

  assign accept_enable = cfg_valid & clear_done;

  psc_spoke_in u_spoke_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .accept_enable (accept_enable),
    .spoke_valid   (spoke_valid),
    .spoke_ready   (spoke_ready),
    .spoke_first   (spoke_first),
    .spoke_last    (spoke_last),
    .spoke_data    (spoke_data),
    .azimuth_valid (azimuth_valid),
    .azimuth_ready (azimuth_ready),
    .azimuth       (azimuth),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_header   (beat_header),
    .beat_data     (beat_data),
    .scan          (scan),
    .scan_start    (scan_start)
  );

  logic        pos_valid;
  logic        pos_ready;
  logic        pos_header;
  logic [7:0]  pos_scan;
  logic [1:0]  pos_span;
  logic [1:0]  pos_touch;
  logic [1:0]  pos_entry;
  logic [9:0]  pos_tile0;
  logic [9:0]  pos_tile1;
  logic [9:0]  pos_offset0;
  logic [9:0]  pos_offset1;
  logic [7:0]  pos_value0;
  logic [7:0]  pos_value1;

  psc_coord u_coord (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .cfg_threshold (cfg_threshold),
    .azimuth_valid (azimuth_valid),
    .azimuth_ready (azimuth_ready),
    .azimuth       (azimuth),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_header   (beat_header),
    .beat_data     (beat_data),
    .scan          (scan),
    .pos_valid     (pos_valid),
    .pos_ready     (pos_ready),
    .pos_header    (pos_header),
    .pos_scan      (pos_scan),
    .pos_span      (pos_span),
    .pos_touch     (pos_touch),
    .pos_entry     (pos_entry),
    .pos_tile0     (pos_tile0),
    .pos_tile1     (pos_tile1),
    .pos_offset0   (pos_offset0),
    .pos_offset1   (pos_offset1),
    .pos_value0    (pos_value0),
    .pos_value1    (pos_value1)
  );

  // BINNER AND BIN MEMORIES

  logic        bin0_csb0;
  logic        bin0_web0;
  logic [3:0]  bin0_wmask0;
  logic [8:0]  bin0_addr0;
  logic [31:0] bin0_din0;
  logic        bin0_csb1;
  logic [8:0]  bin0_addr1;
  logic [31:0] bin0_dout1;
  logic        bin1_csb0;
  logic        bin1_web0;
  logic [3:0]  bin1_wmask0;
  logic [8:0]  bin1_addr0;
  logic [31:0] bin1_din0;
  logic        bin1_csb1;
  logic [8:0]  bin1_addr1;
  logic [31:0] bin1_dout1;
  logic        close_valid;
  logic        close_ready;
  logic [9:0]  close_tile;
  logic [7:0]  close_scan;
  logic [15:0] close_mask;
  logic [4:0]  close_head0;
  logic [7:0]  close_count0;
  logic [4:0]  close_head1;
  logic [7:0]  close_count1;
  logic [4:0]  link_chunk0;
  logic [4:0]  link_next0;
  logic [4:0]  link_chunk1;
  logic [4:0]  link_next1;
  logic        free0_valid;
  logic [4:0]  free0_chunk;
  logic        free1_valid;
  logic [4:0]  free1_chunk;

  psc_binner #(
    .NUM_BINS (NUM_BINS)
  ) u_binner (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .cfg_pass_spokes (cfg_pass_spokes),
    .pos_valid       (pos_valid),
    .pos_ready       (pos_ready),
    .pos_header      (pos_header),
    .pos_scan        (pos_scan),
    .pos_span        (pos_span),
    .pos_touch       (pos_touch),
    .pos_entry       (pos_entry),
    .pos_tile0       (pos_tile0),
    .pos_tile1       (pos_tile1),
    .pos_offset0     (pos_offset0),
    .pos_offset1     (pos_offset1),
    .pos_value0      (pos_value0),
    .pos_value1      (pos_value1),
    .bin0_csb0       (bin0_csb0),
    .bin0_web0       (bin0_web0),
    .bin0_wmask0     (bin0_wmask0),
    .bin0_addr0      (bin0_addr0),
    .bin0_din0       (bin0_din0),
    .bin1_csb0       (bin1_csb0),
    .bin1_web0       (bin1_web0),
    .bin1_wmask0     (bin1_wmask0),
    .bin1_addr0      (bin1_addr0),
    .bin1_din0       (bin1_din0),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_tile      (close_tile),
    .close_scan      (close_scan),
    .close_mask      (close_mask),
    .close_head0     (close_head0),
    .close_count0    (close_count0),
    .close_head1     (close_head1),
    .close_count1    (close_count1),
    .link_chunk0     (link_chunk0),
    .link_next0      (link_next0),
    .link_chunk1     (link_chunk1),
    .link_next1      (link_next1),
    .free0_valid     (free0_valid),
    .free0_chunk     (free0_chunk),
    .free1_valid     (free1_valid),
    .free1_chunk     (free1_chunk)
  );

  // Port 0 read data of every memory is never used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      bin0_dout0;
  logic [31:0]      bin1_dout0;
  logic [7:0]       age_dout0;
  logic [3:0][31:0] pix_dout0;
  logic [3:0][3:0]  engine_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  psc_sram_512x32 u_bin_sram0 (
    .clk    (clk),
    .csb0   (bin0_csb0),
    .web0   (bin0_web0),
    .wmask0 (bin0_wmask0),
    .addr0  (bin0_addr0),
    .din0   (bin0_din0),
    .dout0  (bin0_dout0),
    .csb1   (bin0_csb1),
    .addr1  (bin0_addr1),
    .dout1  (bin0_dout1)
  );

  psc_sram_512x32 u_bin_sram1 (
    .clk    (clk),
    .csb0   (bin1_csb0),
    .web0   (bin1_web0),
    .wmask0 (bin1_wmask0),
    .addr0  (bin1_addr0),
    .din0   (bin1_din0),
    .dout0  (bin1_dout0),
    .csb1   (bin1_csb1),
    .addr1  (bin1_addr1),
    .dout1  (bin1_dout1)
  );

  // SCHEDULER AND TILE AGES

  logic                 age_csb0;
  logic                 age_web0;
  logic [9:0]           age_addr0;
  logic [7:0]           age_din0;
  logic                 age_csb1;
  logic [9:0]           age_addr1;
  logic [7:0]           age_dout1;
  logic [3:0]           desc_valid;
  logic [3:0]           desc_ready;
  logic [9:0]           desc_tile;
  logic                 desc_buffer;
  logic                 desc_full;
  logic [15:0]          desc_mask;
  logic [7:0]           desc_elapsed;
  logic [7:0]           desc_step;
  logic [7:0]           desc_count0;
  logic [7:0]           desc_count1;
  logic [7:0]           desc_alarm_level;
  logic [3:0]           entry_valid;
  logic [3:0][31:0]     entry_data;
  logic [3:0]           entry_ready;
  logic [3:0]           done_valid;
  logic [3:0]           done_buffer;
  logic [3:0][9:0]      done_tile;
  logic [3:0][1:0][9:0] buffer_tile;
  logic [3:0][1:0]      write_pending;

  psc_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .scan             (scan),
    .cfg_decay_step   (cfg_decay_step),
    .cfg_alarm_level  (cfg_alarm_level),
    .clear_done       (clear_done),
    .close_valid      (close_valid),
    .close_ready      (close_ready),
    .close_tile       (close_tile),
    .close_scan       (close_scan),
    .close_mask       (close_mask),
    .close_head0      (close_head0),
    .close_count0     (close_count0),
    .close_head1      (close_head1),
    .close_count1     (close_count1),
    .link_chunk0      (link_chunk0),
    .link_next0       (link_next0),
    .link_chunk1      (link_chunk1),
    .link_next1       (link_next1),
    .free0_valid      (free0_valid),
    .free0_chunk      (free0_chunk),
    .free1_valid      (free1_valid),
    .free1_chunk      (free1_chunk),
    .age_csb0         (age_csb0),
    .age_web0         (age_web0),
    .age_addr0        (age_addr0),
    .age_din0         (age_din0),
    .age_csb1         (age_csb1),
    .age_addr1        (age_addr1),
    .age_dout1        (age_dout1),
    .bin0_csb1        (bin0_csb1),
    .bin0_addr1       (bin0_addr1),
    .bin0_dout1       (bin0_dout1),
    .bin1_csb1        (bin1_csb1),
    .bin1_addr1       (bin1_addr1),
    .bin1_dout1       (bin1_dout1),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_tile        (desc_tile),
    .desc_buffer      (desc_buffer),
    .desc_full        (desc_full),
    .desc_mask        (desc_mask),
    .desc_elapsed     (desc_elapsed),
    .desc_step        (desc_step),
    .desc_count0      (desc_count0),
    .desc_count1      (desc_count1),
    .desc_alarm_level (desc_alarm_level),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_ready      (entry_ready),
    .done_valid       (done_valid),
    .done_buffer      (done_buffer),
    .done_tile        (done_tile),
    .buffer_tile      (buffer_tile),
    .write_pending    (write_pending)
  );

  psc_sram_1024x8 u_age_sram (
    .clk   (clk),
    .csb0  (age_csb0),
    .web0  (age_web0),
    .addr0 (age_addr0),
    .din0  (age_din0),
    .dout0 (age_dout0),
    .csb1  (age_csb1),
    .addr1 (age_addr1),
    .dout1 (age_dout1)
  );

  // ENTRY PIPELINE

  // The stage between the stream register and the partition input, placed
  // near the far engines, so that the path across the die has a whole cycle
  logic [3:0]       entry_pipe_valid;
  logic [3:0][31:0] entry_pipe_data;

  always_ff @(posedge clk or negedge core_rst_eff_n) begin
    if (!core_rst_eff_n) begin
      entry_pipe_valid <= 4'b0000;
    end else begin
      entry_pipe_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (entry_valid[k]) begin
        entry_pipe_data[k] <= entry_data[k];
      end
    end
  end

  // FRAME-BUFFER PORT

  logic [3:0]       engine_req_valid;
  logic [3:0]       engine_req_ready;
  logic [3:0]       engine_req_write;
  logic [3:0]       engine_req_buffer;
  logic [3:0]       engine_req_word;
  logic [3:0][6:0]  engine_req_beat;
  logic [3:0][31:0] engine_req_wdata;
  logic [3:0]       engine_rsp_valid;
  logic [3:0][31:0] engine_rsp_rdata;
  logic [3:0]       engine_rsp_credit;

  psc_fb_arbiter u_fb_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .cfg_fb_base       (cfg_fb_base),
    .buffer_tile       (buffer_tile),
    .write_pending     (write_pending),
    .engine_req_valid  (engine_req_valid),
    .engine_req_ready  (engine_req_ready),
    .engine_req_write  (engine_req_write),
    .engine_req_buffer (engine_req_buffer),
    .engine_req_word   (engine_req_word),
    .engine_req_beat   (engine_req_beat),
    .engine_req_wdata  (engine_req_wdata),
    .engine_rsp_valid  (engine_rsp_valid),
    .engine_rsp_rdata  (engine_rsp_rdata),
    .engine_rsp_credit (engine_rsp_credit),
    .fb_req_valid      (fb_req_valid),
    .fb_req_ready      (fb_req_ready),
    .fb_req_write      (fb_req_write),
    .fb_req_addr       (fb_req_addr),
    .fb_req_wdata      (fb_req_wdata),
    .fb_rsp_valid      (fb_rsp_valid),
    .fb_rsp_ready      (fb_rsp_ready),
    .fb_rsp_rdata      (fb_rsp_rdata)
  );

  // TILE ENGINES AND PIXEL MEMORIES

  logic [3:0]       pix_csb0;
  logic [3:0]       pix_web0;
  logic [3:0][3:0]  pix_wmask0;
  logic [3:0][8:0]  pix_addr0;
  logic [3:0][31:0] pix_din0;
  logic [3:0]       pix_csb1;
  logic [3:0][8:0]  pix_addr1;
  logic [3:0][31:0] pix_dout1;

  psc_engine u_engine0 (
    .clk              (clk),
    .rst_n            (engine_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (engine_scan_out[0]),
    .desc_valid       (desc_valid[0]),
    .desc_ready       (desc_ready[0]),
    .desc_tile        (desc_tile),
    .desc_buffer      (desc_buffer),
    .desc_full        (desc_full),
    .desc_mask        (desc_mask),
    .desc_elapsed     (desc_elapsed),
    .desc_step        (desc_step),
    .desc_count0      (desc_count0),
    .desc_count1      (desc_count1),
    .desc_alarm_level (desc_alarm_level),
    .entry_valid      (entry_pipe_valid[0]),
    .entry_data       (entry_pipe_data[0]),
    .entry_ready      (entry_ready[0]),
    .done_valid       (done_valid[0]),
    .done_buffer      (done_buffer[0]),
    .done_tile        (done_tile[0]),
    .fb_req_valid     (engine_req_valid[0]),
    .fb_req_ready     (engine_req_ready[0]),
    .fb_req_write     (engine_req_write[0]),
    .fb_req_buffer    (engine_req_buffer[0]),
    .fb_req_word      (engine_req_word[0]),
    .fb_req_beat      (engine_req_beat[0]),
    .fb_req_wdata     (engine_req_wdata[0]),
    .fb_rsp_valid     (engine_rsp_valid[0]),
    .fb_rsp_rdata     (engine_rsp_rdata[0]),
    .fb_rsp_credit    (engine_rsp_credit[0]),
    .pix_csb0         (pix_csb0[0]),
    .pix_web0         (pix_web0[0]),
    .pix_wmask0       (pix_wmask0[0]),
    .pix_addr0        (pix_addr0[0]),
    .pix_din0         (pix_din0[0]),
    .pix_csb1         (pix_csb1[0]),
    .pix_addr1        (pix_addr1[0]),
    .pix_dout1        (pix_dout1[0])
  );

  psc_engine u_engine1 (
    .clk              (clk),
    .rst_n            (engine_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (engine_scan_out[1]),
    .desc_valid       (desc_valid[1]),
    .desc_ready       (desc_ready[1]),
    .desc_tile        (desc_tile),
    .desc_buffer      (desc_buffer),
    .desc_full        (desc_full),
    .desc_mask        (desc_mask),
    .desc_elapsed     (desc_elapsed),
    .desc_step        (desc_step),
    .desc_count0      (desc_count0),
    .desc_count1      (desc_count1),
    .desc_alarm_level (desc_alarm_level),
    .entry_valid      (entry_pipe_valid[1]),
    .entry_data       (entry_pipe_data[1]),
    .entry_ready      (entry_ready[1]),
    .done_valid       (done_valid[1]),
    .done_buffer      (done_buffer[1]),
    .done_tile        (done_tile[1]),
    .fb_req_valid     (engine_req_valid[1]),
    .fb_req_ready     (engine_req_ready[1]),
    .fb_req_write     (engine_req_write[1]),
    .fb_req_buffer    (engine_req_buffer[1]),
    .fb_req_word      (engine_req_word[1]),
    .fb_req_beat      (engine_req_beat[1]),
    .fb_req_wdata     (engine_req_wdata[1]),
    .fb_rsp_valid     (engine_rsp_valid[1]),
    .fb_rsp_rdata     (engine_rsp_rdata[1]),
    .fb_rsp_credit    (engine_rsp_credit[1]),
    .pix_csb0         (pix_csb0[1]),
    .pix_web0         (pix_web0[1]),
    .pix_wmask0       (pix_wmask0[1]),
    .pix_addr0        (pix_addr0[1]),
    .pix_din0         (pix_din0[1]),
    .pix_csb1         (pix_csb1[1]),
    .pix_addr1        (pix_addr1[1]),
    .pix_dout1        (pix_dout1[1])
  );

  psc_engine u_engine2 (
    .clk              (clk),
    .rst_n            (engine_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (engine_scan_out[2]),
    .desc_valid       (desc_valid[2]),
    .desc_ready       (desc_ready[2]),
    .desc_tile        (desc_tile),
    .desc_buffer      (desc_buffer),
    .desc_full        (desc_full),
    .desc_mask        (desc_mask),
    .desc_elapsed     (desc_elapsed),
    .desc_step        (desc_step),
    .desc_count0      (desc_count0),
    .desc_count1      (desc_count1),
    .desc_alarm_level (desc_alarm_level),
    .entry_valid      (entry_pipe_valid[2]),
    .entry_data       (entry_pipe_data[2]),
    .entry_ready      (entry_ready[2]),
    .done_valid       (done_valid[2]),
    .done_buffer      (done_buffer[2]),
    .done_tile        (done_tile[2]),
    .fb_req_valid     (engine_req_valid[2]),
    .fb_req_ready     (engine_req_ready[2]),
    .fb_req_write     (engine_req_write[2]),
    .fb_req_buffer    (engine_req_buffer[2]),
    .fb_req_word      (engine_req_word[2]),
    .fb_req_beat      (engine_req_beat[2]),
    .fb_req_wdata     (engine_req_wdata[2]),
    .fb_rsp_valid     (engine_rsp_valid[2]),
    .fb_rsp_rdata     (engine_rsp_rdata[2]),
    .fb_rsp_credit    (engine_rsp_credit[2]),
    .pix_csb0         (pix_csb0[2]),
    .pix_web0         (pix_web0[2]),
    .pix_wmask0       (pix_wmask0[2]),
    .pix_addr0        (pix_addr0[2]),
    .pix_din0         (pix_din0[2]),
    .pix_csb1         (pix_csb1[2]),
    .pix_addr1        (pix_addr1[2]),
    .pix_dout1        (pix_dout1[2])
  );

  psc_engine u_engine3 (
    .clk              (clk),
    .rst_n            (engine_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (engine_scan_out[3]),
    .desc_valid       (desc_valid[3]),
    .desc_ready       (desc_ready[3]),
    .desc_tile        (desc_tile),
    .desc_buffer      (desc_buffer),
    .desc_full        (desc_full),
    .desc_mask        (desc_mask),
    .desc_elapsed     (desc_elapsed),
    .desc_step        (desc_step),
    .desc_count0      (desc_count0),
    .desc_count1      (desc_count1),
    .desc_alarm_level (desc_alarm_level),
    .entry_valid      (entry_pipe_valid[3]),
    .entry_data       (entry_pipe_data[3]),
    .entry_ready      (entry_ready[3]),
    .done_valid       (done_valid[3]),
    .done_buffer      (done_buffer[3]),
    .done_tile        (done_tile[3]),
    .fb_req_valid     (engine_req_valid[3]),
    .fb_req_ready     (engine_req_ready[3]),
    .fb_req_write     (engine_req_write[3]),
    .fb_req_buffer    (engine_req_buffer[3]),
    .fb_req_word      (engine_req_word[3]),
    .fb_req_beat      (engine_req_beat[3]),
    .fb_req_wdata     (engine_req_wdata[3]),
    .fb_rsp_valid     (engine_rsp_valid[3]),
    .fb_rsp_rdata     (engine_rsp_rdata[3]),
    .fb_rsp_credit    (engine_rsp_credit[3]),
    .pix_csb0         (pix_csb0[3]),
    .pix_web0         (pix_web0[3]),
    .pix_wmask0       (pix_wmask0[3]),
    .pix_addr0        (pix_addr0[3]),
    .pix_din0         (pix_din0[3]),
    .pix_csb1         (pix_csb1[3]),
    .pix_addr1        (pix_addr1[3]),
    .pix_dout1        (pix_dout1[3])
  );

  psc_sram_512x32 u_pix_sram0 (
    .clk    (clk),
    .csb0   (pix_csb0[0]),
    .web0   (pix_web0[0]),
    .wmask0 (pix_wmask0[0]),
    .addr0  (pix_addr0[0]),
    .din0   (pix_din0[0]),
    .dout0  (pix_dout0[0]),
    .csb1   (pix_csb1[0]),
    .addr1  (pix_addr1[0]),
    .dout1  (pix_dout1[0])
  );

  psc_sram_512x32 u_pix_sram1 (
    .clk    (clk),
    .csb0   (pix_csb0[1]),
    .web0   (pix_web0[1]),
    .wmask0 (pix_wmask0[1]),
    .addr0  (pix_addr0[1]),
    .din0   (pix_din0[1]),
    .dout0  (pix_dout0[1]),
    .csb1   (pix_csb1[1]),
    .addr1  (pix_addr1[1]),
    .dout1  (pix_dout1[1])
  );

  psc_sram_512x32 u_pix_sram2 (
    .clk    (clk),
    .csb0   (pix_csb0[2]),
    .web0   (pix_web0[2]),
    .wmask0 (pix_wmask0[2]),
    .addr0  (pix_addr0[2]),
    .din0   (pix_din0[2]),
    .dout0  (pix_dout0[2]),
    .csb1   (pix_csb1[2]),
    .addr1  (pix_addr1[2]),
    .dout1  (pix_dout1[2])
  );

  psc_sram_512x32 u_pix_sram3 (
    .clk    (clk),
    .csb0   (pix_csb0[3]),
    .web0   (pix_web0[3]),
    .wmask0 (pix_wmask0[3]),
    .addr0  (pix_addr0[3]),
    .din0   (pix_din0[3]),
    .dout0  (pix_dout0[3]),
    .csb1   (pix_csb1[3]),
    .addr1  (pix_addr1[3]),
    .dout1  (pix_dout1[3])
  );

endmodule
