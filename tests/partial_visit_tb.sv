// Sample rate of a scene whose visits are all partial, by windows of spokes across the diagonal.
`timescale 1ns/1ps
module partial_visit_tb;

  import psc_tb_pkg::*;
  import psc_model_pkg::*;

  // SCENE
  localparam int CELLS = 724;
  localparam int FIRST_AZIMUTH = 100;
  localparam int LAST_AZIMUTH = 916;
  localparam int AZIMUTH_STEP = 2;
  localparam int WINDOW = 25;            // spokes in a window of the report
  localparam logic [7:0] THRESHOLD = 8'h80;
  localparam logic [7:0] DECAY_STEP = 8'd1;
  localparam logic [7:0] PASS_SPOKES = 8'd8;
  localparam int LATENCY_LOW = 8;
  localparam int LATENCY_HIGH = 16;
  localparam int SPOKES = (LAST_AZIMUTH - FIRST_AZIMUTH) / AZIMUTH_STEP + 1;
  localparam int WINDOWS = (SPOKES + WINDOW - 1) / WINDOW + 1;  // with a short first window
  localparam longint WATCHDOG = 3000000;

  // CLOCKS AND RESETS
  real    clk_period_ns = 12.5;
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  logic   rst_n = 1'b0;
  logic   hresetn = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 12.5;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end
  initial begin
    #3.3;
    forever #10.007 hclk = ~hclk;
  end
  always @(posedge clk) cycle <= cycle + 1;

  // PORTS
  logic        spoke_valid = 1'b0;
  logic        spoke_ready;
  logic        spoke_first = 1'b0;
  logic        spoke_last = 1'b0;
  logic [15:0] spoke_data = '0;
  logic        fb_req_valid;
  logic        fb_req_ready = 1'b1;
  logic        fb_req_write;
  logic [31:3] fb_req_addr;
  logic [63:0] fb_req_wdata;
  logic        fb_rsp_valid = 1'b0;
  logic        fb_rsp_ready;
  logic [63:0] fb_rsp_rdata = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [20:0] scan_out;

  psc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .spoke_valid   (spoke_valid),
    .spoke_ready   (spoke_ready),
    .spoke_first   (spoke_first),
    .spoke_last    (spoke_last),
    .spoke_data    (spoke_data),
    .fb_req_valid  (fb_req_valid),
    .fb_req_ready  (fb_req_ready),
    .fb_req_write  (fb_req_write),
    .fb_req_addr   (fb_req_addr),
    .fb_req_wdata  (fb_req_wdata),
    .fb_rsp_valid  (fb_rsp_valid),
    .fb_rsp_ready  (fb_rsp_ready),
    .fb_rsp_rdata  (fb_rsp_rdata),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // RUN STATE
  int        seed;
  int        high_percent;               // samples drawn from 0x80 to 0xFF
  int        window_offset = 0;          // spokes before the second window's first, 0 to WINDOW - 1
  int        errors = 0;
  psc_random random;
  psc_model  model;

  function void miss(input string text);
    errors++;
    if (errors <= 20) $display("ERROR: %0t %s", $time, text);
  endfunction

  // FRAME-BUFFER MEMORY
  // Always ready; each request completes 8 to 16 cycles after it is taken, and
  // never before the one ahead of it, so reads see earlier writes.
  typedef struct {
    bit          write;
    int          index;
    logic [63:0] data;
    longint      due;
  } request_t;

  logic [63:0] beats [IMAGE_BEATS];
  request_t    requests [$];
  logic [63:0] responses [$];
  longint      last_due = 0;
  longint      last_request_cycle = 0;
  psc_random   latency_random;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requests.delete();
      responses.delete();
      fb_rsp_valid <= 1'b0;
    end else begin
      request_t request;

      if (fb_rsp_valid && fb_rsp_ready) void'(responses.pop_front());
      if (fb_req_valid && fb_req_ready) begin
        if (fb_req_addr[31:20] !== 12'h000) miss($sformatf("request outside the image: %h", {fb_req_addr, 3'b000}));
        request.write = fb_req_write;
        request.index = int'(fb_req_addr[19:3]);
        request.data = fb_req_wdata;
        request.due = cycle + latency_random.range(LATENCY_LOW, LATENCY_HIGH);
        if (request.due < last_due) request.due = last_due;
        last_due = request.due;
        requests.push_back(request);
        last_request_cycle = cycle;
      end
      while (requests.size() != 0 && requests[0].due <= cycle) begin
        request = requests.pop_front();
        if (request.write) beats[request.index] = request.data;
        else responses.push_back(beats[request.index]);
      end
      fb_rsp_valid <= responses.size() != 0;
      if (responses.size() != 0) fb_rsp_rdata <= responses[0];
    end
  end

  // AHB MASTER
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read);
    @(posedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    read = ahb_hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read;

    ahb_access(1'b1, address, data, read);
  endtask

  task automatic wait_synced();
    logic [31:0] status;

    for (int poll = 0; poll < 2000; poll++) begin
      ahb_access(1'b0, REG_STATUS, 32'h0, status);
      if (status[0] === 1'b1) return;
    end
    miss("configuration never reaches the core");
  endtask

  // SPOKE DRIVER
  // Every beat of the scene is queued ahead, so a beat is offered in every cycle.
  typedef struct {
    bit          first;
    bit          last;
    logic [15:0] data;
    int          spoke;
  } beat_t;

  beat_t  stream [$];
  int     next_beat = 0;
  bit     driving = 1'b0;
  bit     measuring = 1'b0;

  function void queue_spoke(input logic [11:0] azimuth, input int spoke, input int cells);
    beat_t       beat;
    logic [7:0]  low;
    logic [7:0]  high;

    beat.first = 1'b1;
    beat.last = cells == 0;
    beat.data = {4'h0, azimuth};
    beat.spoke = spoke;
    stream.push_back(beat);
    for (int k = 0; k < cells / 2; k++) begin
      low = random.percent(high_percent) ? 8'(8'h80 + random.below(128)) : 8'(random.below(128));
      high = random.percent(high_percent) ? 8'(8'h80 + random.below(128)) : 8'(random.below(128));
      beat.first = 1'b0;
      beat.last = k == cells / 2 - 1;
      beat.data = {high, low};
      stream.push_back(beat);
    end
  endfunction

  // WINDOW COUNTS
  longint offered [WINDOWS];
  longint accepted [WINDOWS];
  longint window_cycles [WINDOWS];
  longint fb_beats [WINDOWS];
  longint closed_bins [WINDOWS];
  longint bin_entries [WINDOWS];
  longint entries_at [SPOKES + 1];
  longint samples_at [SPOKES + 1];

  int presented = 0;                     // spoke of the beat on the port

  // Windows of WINDOW spokes from spoke 0, or, with +window_offset=K, a first
  // window of spokes 0 to K - 1 and then windows of WINDOW spokes from spoke K.
  function automatic int window_first(input int w);
    if (window_offset == 0) return w * WINDOW;
    return w == 0 ? 0 : window_offset + (w - 1) * WINDOW;
  endfunction

  function automatic int window_of(input int spoke);
    int w;
    if (spoke >= SPOKES) spoke = SPOKES - 1;
    if (window_offset == 0) w = spoke / WINDOW;
    else w = spoke < window_offset ? 0 : (spoke - window_offset) / WINDOW + 1;
    return w;
  endfunction

  function automatic int window_end(input int w);
    return window_first(w + 1) < SPOKES ? window_first(w + 1) : SPOKES;
  endfunction

  always @(posedge clk) begin
    int window;

    if (rst_n) begin
      if (measuring) begin
        window = window_of(presented);
        window_cycles[window]++;
        if (spoke_valid && !spoke_first) begin
          offered[window]++;
          if (spoke_ready === 1'b1) accepted[window]++;
        end
        if (fb_req_valid && fb_req_ready) fb_beats[window]++;
        if (dut.u_binner.snapshot_push) begin
          closed_bins[window]++;
          bin_entries[window] += longint'(dut.u_binner.snapshot_count0) + longint'(dut.u_binner.snapshot_count1);
        end
      end

      if (spoke_valid && spoke_ready === 1'b1) begin
        model.beat(spoke_first, spoke_last, spoke_data);
        next_beat++;
      end
      if (driving && next_beat < stream.size()) begin
        presented = stream[next_beat].spoke;
        if (stream[next_beat].first && measuring) begin
          entries_at[presented] = model.entries;
          samples_at[presented] = model.samples_in_image;
        end
        if (presented >= SPOKES) measuring = 1'b0;
        spoke_valid <= 1'b1;
        spoke_first <= stream[next_beat].first;
        spoke_last <= stream[next_beat].last;
        spoke_data <= stream[next_beat].data;
      end else begin
        spoke_valid <= 1'b0;
      end
    end
  end

  function automatic real share(input longint part, input longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  // RUN
  initial begin
    longint all_offered;
    longint all_accepted;
    real    rate;
    real    worst_rate;
    int     worst_window;
    int     last_spoke;
    int     mismatches;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("high_percent=%d", high_percent)) high_percent = 20;
    if (!$value$plusargs("window_offset=%d", window_offset)) window_offset = 0;
    if (window_offset < 0 || window_offset >= WINDOW) begin
      $display("partial_visit: +window_offset=%0d is outside 0 to %0d", window_offset, WINDOW - 1);
      $display("BENCH FAIL");
      $finish;
    end
    random = new(64'(seed));
    latency_random = new(64'(seed) * 31 + 5);
    model = new();
    foreach (beats[i]) begin
      beats[i] = '0;
      model.image[i] = '0;
    end
`ifdef PSC_ALARM_LEVEL
    model.set_config(THRESHOLD, DECAY_STEP, 8'd0);
`else
    model.set_config(THRESHOLD, DECAY_STEP);
`endif
    $display("run partial_visit, seed %0d, %0d%% of samples from 0x80, clk period %0.3f ns", seed, high_percent,
             clk_period_ns);
    if (window_offset != 0) $display("partial_visit: windows of %0d spokes from spoke %0d (azimuth %0d)", WINDOW,
                                     window_offset, FIRST_AZIMUTH + AZIMUTH_STEP * window_offset);

    for (int k = 0; k < SPOKES; k++) queue_spoke(12'(FIRST_AZIMUTH + AZIMUTH_STEP * k), k, CELLS);
    for (int k = 0; k <= PASS_SPOKES; k++) queue_spoke(12'(LAST_AZIMUTH), SPOKES, 0);

    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ahb_write(REG_FB_BASE, 32'h0);
    ahb_write(REG_THRESHOLD, {24'h0, THRESHOLD});
    ahb_write(REG_DECAY_STEP, {24'h0, DECAY_STEP});
    ahb_write(REG_ALARM_LEVEL, 32'h0);
    ahb_write(REG_PASS_SPOKES, {24'h0, PASS_SPOKES});
    wait_synced();

    // Scene, then the passed closes and an idle port
    @(posedge clk);
    driving = 1'b1;
    measuring = 1'b1;
    while (next_beat < stream.size() || cycle - last_request_cycle < 2000 || requests.size() != 0) begin
      @(posedge clk);
      if (cycle > WATCHDOG) begin
        miss($sformatf("still running after %0d cycles", cycle));
        break;
      end
    end

    // Window report
    all_offered = 0;
    all_accepted = 0;
    worst_rate = 2.0;
    worst_window = 0;
    for (int w = 0; w <= window_of(SPOKES - 1); w++) begin
      last_spoke = window_end(w);
      rate = 2.0 * share(accepted[w], offered[w]);
      all_offered += offered[w];
      all_accepted += accepted[w];
      if (rate < worst_rate) begin
        worst_rate = rate;
        worst_window = w;
      end
      $display("window %2d azimuth %3d to %3d: %0.3f samples a cycle, port %0.3f beats a cycle, %4.1f%% entries, %3d bins closed of %5.1f entries",
               w, FIRST_AZIMUTH + AZIMUTH_STEP * window_first(w), FIRST_AZIMUTH + AZIMUTH_STEP * (last_spoke - 1), rate,
               share(fb_beats[w], window_cycles[w]),
               100.0 * share(entries_at[last_spoke] - entries_at[window_first(w)],
                             samples_at[last_spoke] - samples_at[window_first(w)]),
               closed_bins[w], share(bin_entries[w], closed_bins[w]));
    end
    $display("partial_visit: %0d spokes, %0d samples in the image, %0d entries, %0d scans started, %0d full visits",
             SPOKES, model.samples_in_image, model.entries, model.scan_starts, model.full_visits);
    $display("partial_visit: worst window %0d (azimuth %0d to %0d) at %0.3f samples a cycle", worst_window,
             FIRST_AZIMUTH + AZIMUTH_STEP * window_first(worst_window),
             FIRST_AZIMUTH + AZIMUTH_STEP * (window_end(worst_window) - 1),
             worst_rate);
    $display("FIGURE partial_samples_per_cycle %0.3f", 2.0 * share(all_accepted, all_offered));
    if (model.full_visits != 0) miss("a visit of the scene was full");

    // Image
    mismatches = 0;
    foreach (beats[i]) if (beats[i] !== model.image[i]) mismatches++;
    if (mismatches != 0) miss($sformatf("%0d image beats differ from the model", mismatches));
    else $display("partial_visit: image matches the model");

    $display("run partial_visit ends after %0d cycles with %0d errors", cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
