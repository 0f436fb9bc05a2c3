// Load time of one tile engine through the frame-buffer arbiter over a range of memory read latencies.
`timescale 1ns/1ps
module load_rate_tb;

  // Read latency counts from the edge that accepts a read to the edge that
  // takes its response, where fb_rsp_ready does not hold it back. Up to BOUND
  // a load runs at full rate, a word a cycle, and takes LOAD_CYCLES + latency
  // from its descriptor to its last pixel word. Every latency up to the bound
  // is run, then two past it.
  localparam int BOUND = 22;
  localparam int LOAD_CYCLES = 267;
  localparam int WORDS = 256;                  // 128 beats of two words
  localparam int PAST [2] = '{BOUND + 1, BOUND + 3};
  localparam int VISIT_LIMIT = 4000;           // cycles

  // CLOCK AND RESET
  real    period_ns;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ENGINE 0
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [9:0]  desc_tile = '0;
  logic        desc_buffer = 1'b0;
  logic        done_valid;
  logic        done_buffer;
  logic [9:0]  done_tile;
  logic        entry_ready;
  logic [3:0]  scan_out;

  logic        engine_req_valid;
  logic        engine_req_ready;
  logic        engine_req_write;
  logic        engine_req_buffer;
  logic        engine_req_word;
  logic [6:0]  engine_req_beat;
  logic [31:0] engine_req_wdata;
  logic        engine_rsp_valid;
  logic [31:0] engine_rsp_rdata;
  logic        engine_rsp_credit;

  logic        pix_csb0;
  logic        pix_web0;
  logic [3:0]  pix_wmask0;
  logic [8:0]  pix_addr0;
  logic [31:0] pix_din0;
  logic        pix_csb1;
  logic [8:0]  pix_addr1;
  logic [31:0] pix_dout0;
  logic [31:0] pix_dout1;

  psc_engine u_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_tile        (desc_tile),
    .desc_buffer      (desc_buffer),
    .desc_full        (1'b1),
    .desc_mask        (16'hffff),
    .desc_elapsed     (8'd0),
    .desc_step        (8'd0),
    .desc_count0      (8'd0),
    .desc_count1      (8'd0),
    .desc_alarm_level (8'd0),
    .entry_valid      (1'b0),
    .entry_data       (32'd0),
    .entry_ready      (entry_ready),
    .done_valid       (done_valid),
    .done_buffer      (done_buffer),
    .done_tile        (done_tile),
    .fb_req_valid     (engine_req_valid),
    .fb_req_ready     (engine_req_ready),
    .fb_req_write     (engine_req_write),
    .fb_req_buffer    (engine_req_buffer),
    .fb_req_word      (engine_req_word),
    .fb_req_beat      (engine_req_beat),
    .fb_req_wdata     (engine_req_wdata),
    .fb_rsp_valid     (engine_rsp_valid),
    .fb_rsp_rdata     (engine_rsp_rdata),
    .fb_rsp_credit    (engine_rsp_credit),
    .pix_csb0         (pix_csb0),
    .pix_web0         (pix_web0),
    .pix_wmask0       (pix_wmask0),
    .pix_addr0        (pix_addr0),
    .pix_din0         (pix_din0),
    .pix_csb1         (pix_csb1),
    .pix_addr1        (pix_addr1),
    .pix_dout1        (pix_dout1)
  );

  psc_sram_512x32 u_pix_sram (
    .clk    (clk),
    .csb0   (pix_csb0),
    .web0   (pix_web0),
    .wmask0 (pix_wmask0),
    .addr0  (pix_addr0),
    .din0   (pix_din0),
    .dout0  (pix_dout0),
    .csb1   (pix_csb1),
    .addr1  (pix_addr1),
    .dout1  (pix_dout1)
  );

  // ARBITER
  // Engines 1 to 3 stay idle, so engine 0 has the port to itself.
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][31:0] rsp_rdata;
  logic [3:0][1:0]  write_pending;

  logic        fb_req_valid;
  logic        fb_req_ready;
  logic        fb_req_write;
  logic [31:3] fb_req_addr;
  logic [63:0] fb_req_wdata;
  logic        fb_rsp_valid;
  logic        fb_rsp_ready;
  logic [63:0] fb_rsp_rdata;

  assign engine_req_ready = req_ready[0];
  assign engine_rsp_valid = rsp_valid[0];
  assign engine_rsp_rdata = rsp_rdata[0];

  psc_fb_arbiter u_fb_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .cfg_fb_base       (12'h000),
    .buffer_tile       ({{6{10'd0}}, desc_tile, desc_tile}),
    .write_pending     (write_pending),
    .engine_req_valid  ({3'b000, engine_req_valid}),
    .engine_req_ready  (req_ready),
    .engine_req_write  ({3'b000, engine_req_write}),
    .engine_req_buffer ({3'b000, engine_req_buffer}),
    .engine_req_word   ({3'b000, engine_req_word}),
    .engine_req_beat   ({21'd0, engine_req_beat}),
    .engine_req_wdata  ({96'd0, engine_req_wdata}),
    .engine_rsp_valid  (rsp_valid),
    .engine_rsp_rdata  (rsp_rdata),
    .engine_rsp_credit ({3'b000, engine_rsp_credit}),
    .fb_req_valid      (fb_req_valid),
    .fb_req_ready      (fb_req_ready),
    .fb_req_write      (fb_req_write),
    .fb_req_addr       (fb_req_addr),
    .fb_req_wdata      (fb_req_wdata),
    .fb_rsp_valid      (fb_rsp_valid),
    .fb_rsp_ready      (fb_rsp_ready),
    .fb_rsp_rdata      (fb_rsp_rdata)
  );

  psc_tb_memory u_memory (
    .clk          (clk),
    .rst_n        (rst_n),
    .fb_req_valid (fb_req_valid),
    .fb_req_ready (fb_req_ready),
    .fb_req_write (fb_req_write),
    .fb_req_addr  (fb_req_addr),
    .fb_req_wdata (fb_req_wdata),
    .fb_rsp_valid (fb_rsp_valid),
    .fb_rsp_ready (fb_rsp_ready),
    .fb_rsp_rdata (fb_rsp_rdata)
  );

  // PORT AND PIXEL MONITOR
  // Edges are numbered by cycle, read before its own update at the edge.
  longint accepted [$];
  int     latency_low;
  int     latency_high;
  int     words;
  longint first_word;
  longint last_word;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fb_req_valid && fb_req_ready && !fb_req_write) accepted.push_back(cycle);
      if (fb_rsp_valid && fb_rsp_ready) begin
        int latency;

        latency = int'(cycle - accepted.pop_front());
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
      end
      if (!pix_csb0 && !pix_web0) begin
        if (words == 0) first_word = cycle;
        last_word = cycle;
        words++;
      end
    end
  end

  // VISITS
  int errors = 0;
  int visits = 0;

  function automatic void miss(input string text);
    errors++;
    $display("ERROR: load rate: %s", text);
  endfunction

  // A full visit with no entries: a 128-beat load, then the store.
  task automatic visit(input int latency);
    logic [9:0] tile;
    longint     take;
    int         load_time;
    int         full_rate;
    int         waited;

    // The model counts to the edge after which it offers the response.
    u_memory.configure(12'h000, latency - 1, 100, 100, 64'd1);
    tile = 10'(100 + visits);
    for (int beat = 0; beat < 128; beat++) begin
      u_memory.beats[{tile, 7'(beat)}] = {2{32'h0101_0101 * (beat + 1)}};
    end
    latency_low = 1000;
    latency_high = 0;
    words = 0;

    desc_tile <= tile;
    desc_buffer <= 1'(visits);
    visits++;
    desc_valid <= 1'b1;
    do @(posedge clk); while (desc_ready !== 1'b1);
    take = cycle;
    desc_valid <= 1'b0;

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (done_valid !== 1'b1 && waited < VISIT_LIMIT);
    if (done_valid !== 1'b1) begin
      miss($sformatf("latency %0d: visit of tile %0d not done after %0d cycles", latency, tile, VISIT_LIMIT));
      return;
    end
    while (u_memory.busy()) @(posedge clk);

    load_time = int'(last_word - take);
    full_rate = LOAD_CYCLES + latency;
    $display("load rate: latency %0d cycles (%0.1f ns), load %0d cycles (%0.1f ns), %0d words, %0d gaps, reads %0d to %0d cycles",
             latency, latency * period_ns, load_time, load_time * period_ns, words,
             int'(last_word - first_word) + 1 - words, latency_low, latency_high);

    if (latency_low != latency)
      miss($sformatf("latency %0d: the quickest read took %0d cycles", latency, latency_low));
    if (words != WORDS)
      miss($sformatf("latency %0d: %0d pixel words written, not %0d", latency, words, WORDS));
    if (latency <= BOUND && load_time != full_rate)
      miss($sformatf("latency %0d: load took %0d cycles, not %0d at full rate", latency, load_time, full_rate));
    if (latency > BOUND && load_time <= full_rate)
      miss($sformatf("latency %0d: load took %0d cycles, no slower than full rate beyond the bound", latency,
                     load_time));
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    for (int latency = 1; latency <= BOUND; latency++) visit(latency);
    foreach (PAST[k]) visit(PAST[k]);

    if (u_memory.errors != 0) miss($sformatf("%0d errors in the memory model", u_memory.errors));
    if (errors == 0)
      $display("load rate: full rate up to %0d cycles (%0.1f ns) of read latency at %0.3f ns, passes",
               BOUND, BOUND * period_ns, period_ns);
    else
      $error("load rate: %0d errors against a bound of %0d cycles at %0.3f ns, FAILS", errors, BOUND, period_ns);
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 20 * VISIT_LIMIT) $fatal(1, "load rate: still running after %0d cycles, FAILS", cycle);
  end

endmodule
