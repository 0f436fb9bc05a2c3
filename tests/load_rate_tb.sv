// Load time of the tile engines through the frame-buffer arbiter over a range of memory read latencies.
`timescale 1ns/1ps
module load_rate_tb;

  // Read latency counts from the edge that accepts a read to the edge that
  // takes its response, where fb_rsp_ready does not hold it back. Up to BOUND
  // a load runs at full rate, a word a cycle, and takes LOAD_CYCLES + latency
  // from its descriptor to its last pixel word. Every latency up to the bound
  // is run, then two past it.
  localparam int BOUND = 22;
  localparam int LOAD_CYCLES = 267;
  localparam int BEATS = 128;
  localparam int WORDS = 256;                  // 128 beats of two words
  localparam int PAST [2] = '{BOUND + 1, BOUND + 3};
  localparam int VISIT_LIMIT = 4000;           // cycles

  // With +engines=4 all four engines take their descriptors on one edge. Up
  // to SHARED_BOUND the port accepts a read every cycle, each engine gets
  // every fourth one, and an engine's load takes SHARED_LOAD_CYCLES + latency
  // + its place in the rotation (0 for the engine of the first read, up to
  // 3). Every latency up to that bound is run, then two past it.
  localparam int SHARED_BOUND = 54;
  localparam int SHARED_LOAD_CYCLES = 521;
  localparam int SHARED_SPACING = 4;           // cycles between two reads of an engine
  localparam int SHARED_PAST [2] = '{SHARED_BOUND + 1, SHARED_BOUND + 3};

  // CLOCK AND RESET
  real    period_ns;
  int     engines;
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("engines=%d", engines)) engines = 1;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ENGINES AND PIXEL MEMORIES
  logic [3:0]       desc_valid = '0;
  logic [3:0]       desc_ready;
  logic [3:0][9:0]  desc_tile = '0;
  logic [3:0]       desc_buffer = '0;
  logic [3:0]       done_valid;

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

  logic [3:0]       pix_csb0;
  logic [3:0]       pix_web0;

  for (genvar k = 0; k < 4; k++) begin : g_engine
    logic        done_buffer;
    logic [9:0]  done_tile;
    logic        entry_ready;
    logic [3:0]  scan_out;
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
      .desc_valid       (desc_valid[k]),
      .desc_ready       (desc_ready[k]),
      .desc_tile        (desc_tile[k]),
      .desc_buffer      (desc_buffer[k]),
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
      .done_valid       (done_valid[k]),
      .done_buffer      (done_buffer),
      .done_tile        (done_tile),
      .fb_req_valid     (engine_req_valid[k]),
      .fb_req_ready     (engine_req_ready[k]),
      .fb_req_write     (engine_req_write[k]),
      .fb_req_buffer    (engine_req_buffer[k]),
      .fb_req_word      (engine_req_word[k]),
      .fb_req_beat      (engine_req_beat[k]),
      .fb_req_wdata     (engine_req_wdata[k]),
      .fb_rsp_valid     (engine_rsp_valid[k]),
      .fb_rsp_rdata     (engine_rsp_rdata[k]),
      .fb_rsp_credit    (engine_rsp_credit[k]),
      .pix_csb0         (pix_csb0[k]),
      .pix_web0         (pix_web0[k]),
      .pix_wmask0       (pix_wmask0),
      .pix_addr0        (pix_addr0),
      .pix_din0         (pix_din0),
      .pix_csb1         (pix_csb1),
      .pix_addr1        (pix_addr1),
      .pix_dout1        (pix_dout1)
    );

    psc_sram_512x32 u_pix_sram (
      .clk    (clk),
      .csb0   (pix_csb0[k]),
      .web0   (pix_web0[k]),
      .wmask0 (pix_wmask0),
      .addr0  (pix_addr0),
      .din0   (pix_din0),
      .dout0  (pix_dout0),
      .csb1   (pix_csb1),
      .addr1  (pix_addr1),
      .dout1  (pix_dout1)
    );
  end

  // ARBITER
  // Both buffers of an engine name the tile of its last descriptor. An engine
  // without a descriptor stays idle and makes no request.
  logic [3:0][1:0] write_pending;

  logic        fb_req_valid;
  logic        fb_req_ready;
  logic        fb_req_write;
  logic [31:3] fb_req_addr;
  logic [63:0] fb_req_wdata;
  logic        fb_rsp_valid;
  logic        fb_rsp_ready;
  logic [63:0] fb_rsp_rdata;

  psc_fb_arbiter u_fb_arbiter (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
    .cfg_fb_base       (12'h000),
    .buffer_tile       ({{2{desc_tile[3]}}, {2{desc_tile[2]}}, {2{desc_tile[1]}}, {2{desc_tile[0]}}}),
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
  // Edges are numbered by cycle, read before its own update at the edge. A
  // read belongs to the engine whose tile it addresses.
  logic [1:0] owner [1024];
  longint     accepted [$];
  int         latency_low;
  int         latency_high;
  int         port_reads;
  longint     port_first;
  longint     port_last;
  int         first_engine;
  int         reads [4];
  longint     last_read [4];
  int         spacing_low [4];
  int         spacing_high [4];
  int         words [4];
  longint     first_word [4];
  longint     last_word [4];
  bit [3:0]   done_seen;

  always @(posedge clk) begin
    if (rst_n) begin
      if (fb_req_valid && fb_req_ready && !fb_req_write) begin
        int engine;

        accepted.push_back(cycle);
        engine = owner[fb_req_addr[19:10]];
        if (port_reads == 0) begin
          port_first = cycle;
          first_engine = engine;
        end
        port_last = cycle;
        port_reads++;
        if (reads[engine] != 0) begin
          if (cycle - last_read[engine] < spacing_low[engine]) spacing_low[engine] = int'(cycle - last_read[engine]);
          if (cycle - last_read[engine] > spacing_high[engine]) spacing_high[engine] = int'(cycle - last_read[engine]);
        end
        last_read[engine] = cycle;
        reads[engine]++;
      end
      if (fb_rsp_valid && fb_rsp_ready) begin
        int latency;

        latency = int'(cycle - accepted.pop_front());
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
      end
      for (int k = 0; k < 4; k++) begin
        if (!pix_csb0[k] && !pix_web0[k]) begin
          if (words[k] == 0) first_word[k] = cycle;
          last_word[k] = cycle;
          words[k]++;
        end
        if (done_valid[k]) done_seen[k] = 1'b1;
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

  // Sets the memory's latency and fills the tile of each loading engine. The
  // model counts to the edge after which it offers the response.
  task automatic prepare(input int latency, input logic [3:0][9:0] tiles, input int count);
    u_memory.configure(12'h000, latency - 1, 100, 100, 64'd1);
    for (int k = 0; k < count; k++) begin
      owner[tiles[k]] = 2'(k);
      for (int beat = 0; beat < BEATS; beat++) begin
        u_memory.beats[{tiles[k], 7'(beat)}] = {2{32'h0101_0101 * (beat + 1) + 32'(k)}};
      end
    end
    latency_low = 1000;
    latency_high = 0;
    port_reads = 0;
    for (int k = 0; k < 4; k++) begin
      reads[k] = 0;
      spacing_low[k] = 1000;
      spacing_high[k] = 0;
      words[k] = 0;
    end
    done_seen = '0;
  endtask

  // Offers a descriptor to each engine of the mask and gives the edge that
  // took each one.
  task automatic offer(input logic [3:0] mask, output longint take [4]);
    logic [3:0] pending;

    pending = mask;
    desc_valid <= pending;
    while (pending != '0) begin
      @(posedge clk);
      for (int k = 0; k < 4; k++) begin
        if (pending[k] && desc_ready[k] === 1'b1) begin
          take[k] = cycle;
          pending[k] = 1'b0;
        end
      end
      desc_valid <= pending;
    end
  endtask

  // Waits for the store of every engine of the mask and an idle memory.
  task automatic finish(input int latency, input logic [3:0] mask, output bit ended);
    int waited;

    waited = 0;
    while ((done_seen & mask) != mask && waited < VISIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    ended = ((done_seen & mask) == mask);
    if (!ended) begin
      miss($sformatf("latency %0d: engines %b not done after %0d cycles", latency, mask & ~done_seen, VISIT_LIMIT));
      return;
    end
    while (u_memory.busy()) @(posedge clk);
  endtask

  // A full visit of engine 0 with no entries: a 128-beat load, then the store.
  task automatic visit(input int latency);
    logic [3:0][9:0] tiles;
    longint          take [4];
    bit              ended;
    int              load_time;
    int              full_rate;

    tiles = '0;
    tiles[0] = 10'(100 + visits);
    prepare(latency, tiles, 1);
    desc_tile[0] <= tiles[0];
    desc_buffer[0] <= 1'(visits);
    visits++;
    offer(4'b0001, take);
    finish(latency, 4'b0001, ended);
    if (!ended) return;

    load_time = int'(last_word[0] - take[0]);
    full_rate = LOAD_CYCLES + latency;
    $display("load rate: latency %0d cycles (%0.1f ns), load %0d cycles (%0.1f ns), %0d words, %0d gaps, reads %0d to %0d cycles",
             latency, latency * period_ns, load_time, load_time * period_ns, words[0],
             int'(last_word[0] - first_word[0]) + 1 - words[0], latency_low, latency_high);

    if (latency_low != latency)
      miss($sformatf("latency %0d: the quickest read took %0d cycles", latency, latency_low));
    if (words[0] != WORDS)
      miss($sformatf("latency %0d: %0d pixel words written, not %0d", latency, words[0], WORDS));
    if (latency <= BOUND && load_time != full_rate)
      miss($sformatf("latency %0d: load took %0d cycles, not %0d at full rate", latency, load_time, full_rate));
    if (latency > BOUND && load_time <= full_rate)
      miss($sformatf("latency %0d: load took %0d cycles, no slower than full rate beyond the bound", latency,
                     load_time));
  endtask

  // A full visit of all four engines at once, each with a tile of its own.
  task automatic shared_visit(input int latency);
    logic [3:0][9:0] tiles;
    longint          take [4];
    bit              ended;
    int              load_time [4];
    int              expected;
    int              place;
    int              closest;
    int              widest;
    real             port_rate;

    for (int k = 0; k < 4; k++) begin
      tiles[k] = 10'(4 * (50 + visits) + k);
      desc_tile[k] <= tiles[k];
      desc_buffer[k] <= 1'(visits);
    end
    prepare(latency, tiles, 4);
    visits++;
    offer(4'b1111, take);
    finish(latency, 4'b1111, ended);
    if (!ended) return;

    for (int k = 0; k < 4; k++) load_time[k] = int'(last_word[k] - take[k]);
    port_rate = real'(port_reads) / real'(port_last - port_first + 1);
    closest = spacing_low[0];
    widest = spacing_high[0];
    for (int k = 1; k < 4; k++) begin
      if (spacing_low[k] < closest) closest = spacing_low[k];
      if (spacing_high[k] > widest) widest = spacing_high[k];
    end
    $display("load share: latency %0d cycles (%0.1f ns), port %0d reads in %0d cycles (%0.3f beats a cycle), loads %0d %0d %0d %0d cycles (engines 0 to 3, first read engine %0d), reads of an engine %0d to %0d cycles apart",
             latency, latency * period_ns, port_reads, port_last - port_first + 1, port_rate,
             load_time[0], load_time[1], load_time[2], load_time[3], first_engine,
             closest, widest);

    if (latency_low != latency)
      miss($sformatf("latency %0d: the quickest read took %0d cycles", latency, latency_low));
    if (take[1] != take[0] || take[2] != take[0] || take[3] != take[0])
      miss($sformatf("latency %0d: descriptors taken at cycles %0d %0d %0d %0d, not on one edge", latency,
                     take[0], take[1], take[2], take[3]));
    if (port_reads != 4 * BEATS)
      miss($sformatf("latency %0d: port took %0d reads, not %0d", latency, port_reads, 4 * BEATS));
    if (latency <= SHARED_BOUND && port_last - port_first + 1 != 4 * BEATS)
      miss($sformatf("latency %0d: port took %0d reads in %0d cycles, not one a cycle", latency, port_reads,
                     port_last - port_first + 1));
    if (latency > SHARED_BOUND && port_last - port_first + 1 <= 4 * BEATS)
      miss($sformatf("latency %0d: port took %0d reads in %0d cycles, one a cycle beyond the bound", latency,
                     port_reads, port_last - port_first + 1));
    for (int k = 0; k < 4; k++) begin
      place = (k - first_engine + 4) % 4;
      expected = SHARED_LOAD_CYCLES + latency + place;
      if (words[k] != WORDS)
        miss($sformatf("latency %0d: engine %0d wrote %0d pixel words, not %0d", latency, k, words[k], WORDS));
      if (reads[k] != BEATS)
        miss($sformatf("latency %0d: engine %0d had %0d reads, not %0d", latency, k, reads[k], BEATS));
      if (latency <= SHARED_BOUND && (spacing_low[k] != SHARED_SPACING || spacing_high[k] != SHARED_SPACING))
        miss($sformatf("latency %0d: reads of engine %0d %0d to %0d cycles apart, not %0d", latency, k,
                       spacing_low[k], spacing_high[k], SHARED_SPACING));
      if (latency <= SHARED_BOUND && load_time[k] != expected)
        miss($sformatf("latency %0d: engine %0d (place %0d) load took %0d cycles, not %0d", latency, k, place,
                       load_time[k], expected));
      if (latency > SHARED_BOUND && load_time[k] <= expected)
        miss($sformatf("latency %0d: engine %0d (place %0d) load took %0d cycles, no slower than the shared port beyond the bound",
                       latency, k, place, load_time[k]));
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    if (engines == 1) begin
      for (int latency = 1; latency <= BOUND; latency++) visit(latency);
      foreach (PAST[k]) visit(PAST[k]);
    end else if (engines == 4) begin
      for (int latency = 1; latency <= SHARED_BOUND; latency++) shared_visit(latency);
      foreach (SHARED_PAST[k]) shared_visit(SHARED_PAST[k]);
    end else begin
      miss($sformatf("+engines=%0d, not 1 or 4", engines));
    end

    if (u_memory.errors != 0) miss($sformatf("%0d errors in the memory model", u_memory.errors));
    if (errors != 0)
      $error("load rate: %0d errors at %0.3f ns with +engines=%0d, FAILS", errors, period_ns, engines);
    else if (engines == 1)
      $display("load rate: full rate up to %0d cycles (%0.1f ns) of read latency at %0.3f ns, passes",
               BOUND, BOUND * period_ns, period_ns);
    else
      $display("load share: four engines at 1 beat a cycle, each a beat every %0d cycles, up to %0d cycles (%0.1f ns) of read latency at %0.3f ns, passes",
               SHARED_SPACING, SHARED_BOUND, SHARED_BOUND * period_ns, period_ns);
    $finish;
  end

  always @(posedge clk) begin
    if (cycle > 80 * VISIT_LIMIT) $fatal(1, "load rate: still running after %0d cycles, FAILS", cycle);
  end

endmodule
