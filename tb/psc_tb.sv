// Self-checking top-level testbench of the scan converter.
module psc_tb;

  import psc_tb_pkg::*;
  import psc_model_pkg::*;

  localparam int SPOKE_BACKLOG = 2048;   // beats queued ahead of the driver
  localparam int LOAD_WINDOW = 64;       // spokes in a window of the scene's port load

  // CLOCKS AND RESETS

  real  clk_period_ns = 12.5;
  real  hclk_half_ns = 10.007;           // drifts against clk on purpose
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // DESIGN PORTS

  logic        spoke_valid;
  logic        spoke_ready;
  logic        spoke_first;
  logic        spoke_last;
  logic [15:0] spoke_data;

  logic        fb_req_valid;
  logic        fb_req_ready;
  logic        fb_req_write;
  logic [31:3] fb_req_addr;
  logic [63:0] fb_req_wdata;
  logic        fb_rsp_valid;
  logic        fb_rsp_ready;
  logic [63:0] fb_rsp_rdata;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;

  logic        scan_en;
  logic        test_mode;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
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

  // RUN STATE

  string     test_name;
  int        seed;
  psc_random random;
  psc_model  model;
  psc_model  candidates [$];             // configurations still possible after a fabric reset
  int        errors = 0;
  longint    cycle = 0;
  longint    watchdog_cycles;
  int        quiet_cycles;               // port idle for this long counts as idle
  localparam int ENGINES_QUIET = 200;    // the same once no visit is in an engine

  logic [7:0]  pass_spokes;
  logic [11:0] last_azimuth;

  function void miss(input string text);
    errors++;
    if (errors <= 40) $display("ERROR: %0t %s", $time, text);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 12.5;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  // SPOKE DRIVER

  typedef struct packed {
    logic        first;
    logic        last;
    logic [15:0] data;
  } beat_t;

  beat_t     spoke_queue [$];
  int        spoke_gap_percent = 0;
  bit        spoke_holding = 1'b0;
  psc_random spoke_random = new(64'd7);

  always @(posedge clk) begin
    beat_t beat;

    if (spoke_valid && spoke_ready === 1'b1) spoke_holding = 1'b0;
    if (!spoke_holding && spoke_queue.size() != 0 && !spoke_random.percent(spoke_gap_percent)) begin
      beat = spoke_queue.pop_front();
      spoke_holding = 1'b1;
      spoke_first <= #1 beat.first;
      spoke_last <= #1 beat.last;
      spoke_data <= #1 beat.data;
    end else if (!spoke_holding) begin
      spoke_first <= #1 spoke_random.percent(50);
      spoke_last <= #1 spoke_random.percent(50);
      spoke_data <= #1 spoke_random.next();
    end
    spoke_valid <= #1 spoke_holding;
  end

  function bit spokes_idle();
    return !spoke_holding && spoke_queue.size() == 0;
  endfunction

  task automatic push_beat(input bit first, input bit last, input logic [15:0] data);
    beat_t beat;

    beat.first = first;
    beat.last = last;
    beat.data = data;
    spoke_queue.push_back(beat);
  endtask

  task automatic send_spoke(input logic [11:0] azimuth, input logic [7:0] samples [$]);
    int beats;

    while (spoke_queue.size() > SPOKE_BACKLOG) @(posedge clk);
    if (samples.size() % 2 != 0) samples.push_back(8'd0);
    beats = samples.size() / 2;
    push_beat(1'b1, beats == 0, {4'h0, azimuth});
    for (int k = 0; k < beats; k++)
      push_beat(1'b0, k == beats - 1, {samples[2*k+1], samples[2*k]});
    last_azimuth = azimuth;
  endtask

  task automatic send_header(input logic [11:0] azimuth);
    logic [7:0] none [$];

    send_spoke(azimuth, none);
  endtask

  // Rises in steps of under half a turn and then falls across north, so exactly one scan starts.
  task automatic start_scan(input logic [11:0] azimuth);
    int position;

    position = int'(last_azimuth);
    while (position < 3600) begin
      position = position + 1500 > 4095 ? 4095 : position + 1500;
      send_header(position[11:0]);
    end
    send_header(azimuth);
  endtask

  task automatic wait_spokes_sent();
    while (!spokes_idle()) @(posedge clk);
  endtask

  // PORT MONITOR

  int     release_edges = 0;
  int     quiet = 0;
  int     spokes_quiet = 0;
  longint last_fb_cycle = 0;
  int     fabric_edges = 0;
  longint fabric_cycle = 0;

  // Request held since the last edge
  bit          request_waiting = 1'b0;
  logic        waiting_write;
  logic [31:3] waiting_addr;
  logic [63:0] waiting_wdata;

  // Sample-rate window
  bit     measure_samples = 1'b0;
  longint offered_sample_cycles = 0;
  longint accepted_sample_beats = 0;

  // Model counts at each measured header
  longint spoke_full_visits [$];
  longint spoke_entries [$];
  longint spoke_samples [$];

  // Visit windows seen at the frame-buffer port
  bit          measure_visits = 1'b0;
  bit          loading [TILES] = '{default: 1'b0};
  longint      last_response [TILES] = '{default: 0};
  int unsigned attributed [TILES] = '{default: 0};
  int unsigned visit_entries [TILES] = '{default: 0};
  int          read_tiles [$];
  longint      window_start [$];
  longint      window_end [$];
  int          window_entries [$];
  int          window_tiles [$];
  longint      request_cycles [$];       // read requests while measuring
  int          request_tiles [$];

  always @(posedge clk) begin
    int tile;

    cycle++;
    if (!rst_n) release_edges = 0;
    else if (release_edges < 1000000) release_edges++;

    // Outputs and transfers while the logic is in reset
    if (!rst_n && cycle > 2 && (spoke_ready !== 1'b0 || fb_req_valid !== 1'b0 || fb_rsp_ready !== 1'b0))
      miss("spoke_ready, fb_req_valid or fb_rsp_ready not low during the core reset");
    if (cycle > 2 && spoke_valid && spoke_ready === 1'b1 && (!rst_n || release_edges <= 1024))
      miss($sformatf("spoke beat accepted %0d edges after the core reset", release_edges));
    if (cycle > 2 && fb_rsp_valid && fb_rsp_ready === 1'b1 && (!rst_n || release_edges <= 2))
      miss($sformatf("response accepted %0d edges after the core reset", release_edges));
    if (rst_n && release_edges > 4 && $isunknown({spoke_ready, fb_req_valid, fb_rsp_ready}))
      miss("unknown control output after the core reset");

    // Spoke beats into the model
    if (rst_n && measure_samples && spoke_valid && !spoke_first) begin
      offered_sample_cycles++;
      if (spoke_ready === 1'b1) accepted_sample_beats++;
    end
    if (rst_n && measure_samples && spoke_valid && spoke_ready === 1'b1 && spoke_first) begin
      spoke_full_visits.push_back(model.full_visits);
      spoke_entries.push_back(model.entries);
      spoke_samples.push_back(model.samples_in_image);
    end
    if (rst_n && spoke_valid && spoke_ready === 1'b1) begin
      model.beat(spoke_first, spoke_last, spoke_data);
      foreach (candidates[i]) candidates[i].beat(spoke_first, spoke_last, spoke_data);
    end

    // Visit windows: from the last load response of a tile to its first write-back
    if (!rst_n) begin
      read_tiles.delete();
      foreach (loading[i]) loading[i] = 1'b0;
    end else begin
      if (fb_req_valid === 1'b1 && fb_req_ready) begin
        tile = int'(fb_req_addr[19:10]);
        last_fb_cycle = cycle;
        if (!fb_req_write) begin
          read_tiles.push_back(tile);
          if (measure_visits) begin
            request_cycles.push_back(cycle);
            request_tiles.push_back(tile);
          end
          if (!loading[tile]) begin
            loading[tile] = 1'b1;
            visit_entries[tile] = model.tile_entries[tile] - attributed[tile];
            attributed[tile] = model.tile_entries[tile];
          end
        end else begin
          writes_due[tile]--;
        end
        if (fb_req_write && loading[tile]) begin
          loading[tile] = 1'b0;
          if (measure_visits && visit_entries[tile] != 0 && cycle > last_response[tile]) begin
            window_start.push_back(last_response[tile]);
            window_end.push_back(cycle);
            window_entries.push_back(int'(visit_entries[tile]));
            window_tiles.push_back(tile);
          end
        end
      end
      if (fb_rsp_valid && fb_rsp_ready === 1'b1 && read_tiles.size() != 0)
        last_response[read_tiles.pop_front()] = cycle;
    end

    // A request waits unchanged until it is taken
    if (rst_n && request_waiting &&
        (fb_req_valid !== 1'b1 || fb_req_write !== waiting_write || fb_req_addr !== waiting_addr ||
         (waiting_write && fb_req_wdata !== waiting_wdata)))
      miss($sformatf("request to %h withdrawn or changed before it was taken", {waiting_addr, 3'b000}));
    request_waiting = rst_n && fb_req_valid === 1'b1 && !fb_req_ready;
    waiting_write = fb_req_write;
    waiting_addr = fb_req_addr;
    waiting_wdata = fb_req_wdata;

    if (fb_req_valid === 1'b1 || u_memory.busy() || !spokes_idle()) quiet = 0;
    else if (quiet < 1000000) quiet++;
    if (!spokes_idle()) spokes_quiet = 0;
    else if (spokes_quiet < 1000000) spokes_quiet++;
  end

  always @(posedge hclk) begin
    fabric_cycle++;
    if (!hresetn) fabric_edges = 0;
    else if (fabric_edges < 1000000) fabric_edges++;
    if (!hresetn && fabric_cycle > 2 && (irq !== 1'b0 || ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      miss("irq high or the slave not idle during the fabric reset");
    if (fabric_edges > 1 && $isunknown({ahb_hreadyout, ahb_hresp, irq}))
      miss("unknown AHB or interrupt output after the fabric reset");
  end

  // ENGINE PINS

  // Merge rate over the cycles in which three or more engines hold loaded entries
  longint merge_cycles = 0;
  longint merge_entries = 0;
  longint short_cycles [2] = '{0, 0};    // counted cycles with 0 and 1 entries
  longint short_ready = 0;               // fewer than two of the holding engines ready
  longint short_start = 0;               // a ready engine awaits its visit's first entry
  longint short_halves = 0;              // a ready engine awaits its visit's other half
  longint short_other = 0;

  // Visits in the engines and write-back beats not yet out of the port, by tile
  int     in_engine [TILES] = '{default: 0};
  int     writes_due [TILES] = '{default: 0};
  int     visits = 0;                    // in all engines

  always @(negedge clk) begin
    int holding;
    int ready;
    int entries;
    bit awaits_start;
    bit awaits_half;

    if (!rst_n) begin
      foreach (in_engine[i]) in_engine[i] = 0;
      foreach (writes_due[i]) writes_due[i] = 0;
      visits = 0;
    end else if (psc_engine_watch_pkg::engines != 0) begin
      holding = 0;
      ready = 0;
      entries = 0;
      awaits_start = 1'b0;
      awaits_half = 1'b0;
      for (int k = 0; k < psc_engine_watch_pkg::ENGINES; k++) begin
        if (!psc_engine_watch_pkg::holding[k]) continue;
        holding++;
        entries += psc_engine_watch_pkg::delivered[k];
        if (!psc_engine_watch_pkg::ready[k]) continue;
        ready++;
        if (psc_engine_watch_pkg::delivered[k]) continue;
        if (!psc_engine_watch_pkg::started[k]) awaits_start = 1'b1;
        else if (psc_engine_watch_pkg::between[k]) awaits_half = 1'b1;
      end
      if (holding >= 3) begin
        merge_cycles++;
        merge_entries += entries;
        if (entries < 2) begin
          short_cycles[entries]++;
          if (ready < 2) short_ready++;
          else if (awaits_start) short_start++;
          else if (awaits_half) short_halves++;
          else short_other++;
        end
      end

      // One visit of a tile at a time, and none while its write-back is in the port
      for (int k = 0; k < psc_engine_watch_pkg::ENGINES; k++) begin
        if (psc_engine_watch_pkg::freed[k]) begin
          in_engine[psc_engine_watch_pkg::freed_tile[k]]--;
          visits--;
          writes_due[psc_engine_watch_pkg::freed_tile[k]] += psc_engine_watch_pkg::freed_beats[k];
        end
      end
      for (int k = 0; k < psc_engine_watch_pkg::ENGINES; k++) begin
        if (!psc_engine_watch_pkg::took[k]) continue;
        if (in_engine[psc_engine_watch_pkg::took_tile[k]] != 0)
          miss($sformatf("tile %0d dispatched while an earlier visit of it is in an engine",
                         psc_engine_watch_pkg::took_tile[k]));
        if (writes_due[psc_engine_watch_pkg::took_tile[k]] > 0)
          miss($sformatf("tile %0d dispatched while %0d write-back beats of its last visit are still before the port",
                         psc_engine_watch_pkg::took_tile[k], writes_due[psc_engine_watch_pkg::took_tile[k]]));
        in_engine[psc_engine_watch_pkg::took_tile[k]]++;
        visits++;
      end
    end
  end

  // Merge rate and the counted cycles that fell short of two entries. Without the watch
  // bound (sign-off's runs, or a flattened design) the figure is left out.
  function automatic void report_merge_rate(input string label, input string figure);
    real rate;

    if (psc_engine_watch_pkg::engines == 0) begin
      $display("%s: no partition watch bound, %s not measured", label, figure);
      return;
    end
    if (psc_engine_watch_pkg::engines != psc_engine_watch_pkg::ENGINES)
      miss($sformatf("%s: %0d tile engines watched", label, psc_engine_watch_pkg::engines));
    rate = merge_cycles == 0 ? 0.0 : real'(merge_entries) / real'(merge_cycles);
    $display("%s: %0d entries in %0d cycles with three or more engines holding loaded entries, %0.3f a cycle",
             label, merge_entries, merge_cycles, rate);
    $display("%s: cycles short of two entries: %0d with none, %0d with one", label, short_cycles[0], short_cycles[1]);
    $display("%s: of these, fewer than two holding engines ready %0d, first entry of a visit awaited %0d, other half awaited %0d, other %0d",
             label, short_ready, short_start, short_halves, short_other);
    if (merge_cycles == 0) miss($sformatf("%s: never three engines holding loaded entries", label));
    if (merge_entries > 2 * merge_cycles) miss($sformatf("%s: more than two entries a cycle counted", label));
    $display("FIGURE %s %0.3f", figure, rate);
  endfunction

  // Every entry that the model counted since the last core reset reached an engine once.
  longint entries_at_reset = 0;

  function automatic void check_engine_entries(input string label);
    longint taken;

    if (psc_engine_watch_pkg::engines == 0) return;
    taken = 0;
    foreach (psc_engine_watch_pkg::entries[k]) taken += psc_engine_watch_pkg::entries[k];
    if (taken != model.entries - entries_at_reset)
      miss($sformatf("%s: engines took %0d entries, the model counted %0d", label, taken, model.entries - entries_at_reset));
  endfunction

  // Core reset: ages and scan to 0, and the image as the memory holds it.
  always @(posedge rst_n) begin
    model.reset_core();
    entries_at_reset = model.entries;
    for (int i = 0; i < IMAGE_BEATS; i++) model.image[i] = u_memory.beats[i];
    foreach (candidates[i]) candidates[i].copy_from(model);
  end

  // AHB-LITE MASTER

  // Inputs change 1 ns after an hclk edge, and outputs are read at the edge.
  realtime ahb_drive_time = -1.0;

  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int  waits;
    bit  first_error;
    int  stalls;

    if ($realtime != ahb_drive_time) begin
      @(posedge hclk);
      #1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    stalls = 0;
    do begin
      @(posedge hclk);
      stalls++;
    end while (ahb_hready !== 1'b1 && stalls < 64);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0BAD_F00D;

    waits = 0;
    error = 1'b0;
    first_error = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hresp === 1'b1) begin
        if (!error) first_error = (waits == 0);
        error = 1'b1;
      end
      if (ahb_hready === 1'b1) break;
      waits++;
      if (waits > 16) begin
        miss($sformatf("AHB access to %h never completes", address));
        break;
      end
    end
    rdata = ahb_hrdata;
    #1;
    ahb_drive_time = $realtime;

    if (!error && waits != 0) miss($sformatf("OKAY response to %h after %0d wait states", address, waits));
    if (error && (waits != 1 || !first_error)) miss($sformatf("ERROR response to %h is not two cycles", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;

    ahb_access(1'b1, address, 3'd2, data, rdata, error);
    if (error) miss($sformatf("write to %h answered with ERROR", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;

    ahb_access(1'b0, address, 3'd2, 32'h0, data, error);
    if (error) miss($sformatf("read of %h answered with ERROR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string label);
    logic [31:0] data;

    ahb_read(address, data);
    if (data !== expected) miss($sformatf("%s: register %h reads %h, expected %h", label, address, data, expected));
  endtask

  task automatic wait_synced();
    logic [31:0] status;

    repeat (3) @(posedge hclk);
    for (int poll = 0; poll < 2000; poll++) begin
      ahb_read(REG_STATUS, status);
      if (status[0] === 1'b1) return;
    end
    miss("configuration never reaches the core");
  endtask

  // Headers wait in the spoke FIFO behind the rotation of the one ahead.
  task automatic wait_scan_count(input int expected);
    logic [31:0] count;

    wait_spokes_sent();
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read(REG_SCAN_COUNT, count);
      if (count == 32'(expected)) return;
    end
    miss($sformatf("SCAN_COUNT reads %0d, expected %0d", count, expected));
  endtask

  task automatic configure(input logic [11:0] base, input logic [7:0] threshold, input logic [7:0] decay_step,
                           input logic [7:0] pass, input logic [7:0] alarm_level);
    ahb_write(REG_FB_BASE, {base, 20'h0});
    ahb_write(REG_THRESHOLD, {24'h0, threshold});
    ahb_write(REG_DECAY_STEP, {24'h0, decay_step});
    ahb_write(REG_ALARM_LEVEL, {24'h0, alarm_level});
    ahb_write(REG_PASS_SPOKES, {24'h0, pass});
    wait_synced();
    model.set_config(threshold, decay_step);
    u_memory.base = base;
    pass_spokes = pass;
  endtask

  // RESETS

  // Asserted off the clock edge and released between edges, as the synchronizer expects.
  // With stray set, the memory also offers a response until the second edge after the release.
  task automatic core_reset(input int cycles, input bit stray);
    @(posedge clk);
    #(clk_period_ns / 4.0);
    rst_n = 1'b0;
    u_memory.stray = stray;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("%0t core reset released after %0d cycles", $time, cycles);
    if (stray) begin
      @(posedge clk);
      @(negedge clk);
      u_memory.stray = 1'b0;
    end
  endtask

  // Released on an hclk edge, as an AHB reset is.
  task automatic fabric_reset_assert();
    @(posedge hclk);
    #(4.3);
    hresetn = 1'b0;
  endtask

  task automatic fabric_reset_release(input int cycles);
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_drive_time = $realtime;
  endtask

  // MEMORY CONTENTS AND IMAGE CHECK

  task automatic fill_memory(input int kind);
    logic [63:0] word;

    for (int i = 0; i < IMAGE_BEATS; i++) begin
      word = random.next();
      case (kind)
        0: u_memory.beats[i] = word;
        1: u_memory.beats[i] = word & 64'h3F3F_3F3F_3F3F_3F3F;
        default: u_memory.beats[i] = '0;
      endcase
    end
  endtask

  // Without a report the count stops at the first mismatch.
  function int compare_image(psc_model reference, input bit report);
    int mismatches;
    int tile;
    int beat;

    mismatches = 0;
    for (int i = 0; i < IMAGE_BEATS; i++) begin
      if (u_memory.beats[i] !== reference.image[i]) begin
        mismatches++;
        if (!report) break;
        if (mismatches <= 8) begin
          tile = i >> 7;
          beat = i & 127;
          $display("  beat %0d (tile %0d, x %0d to %0d, y %0d): memory %h model %h last %0d scan %0d",
                   i, tile, (tile & 31) * 32 + (beat & 3) * 8, (tile & 31) * 32 + (beat & 3) * 8 + 7,
                   (tile >> 5) * 32 + (beat >> 2), u_memory.beats[i], reference.image[i],
                   reference.last[tile], reference.scan);
        end
      end
    end
    return mismatches;
  endfunction

  task automatic check_image(input string label);
    int mismatches;

    model.walk();
    mismatches = compare_image(model, 1'b1);
    if (mismatches != 0) miss($sformatf("%s: %0d image beats differ from the model", label, mismatches));
    else $display("%s: image matches the model (%0d entries, scan %0d)", label, model.entries, model.scan);
  endtask

  // Closes every open bin and waits until the design is idle.
  task automatic flush();
    for (int i = 0; i <= (pass_spokes == 0 ? 1 : pass_spokes); i++) send_header(last_azimuth);
    wait_idle();
  endtask

  // The spoke FIFO may still hold headers after the last beat is taken, so the spoke
  // port must have been idle for quiet_cycles. Where the engines are watched, a shorter
  // quiet at the frame-buffer port then suffices once no visit is in an engine.
  function automatic bit idle();
    if (psc_engine_watch_pkg::engines == 0) return quiet >= quiet_cycles;
    return spokes_quiet >= quiet_cycles && quiet >= ENGINES_QUIET && visits == 0;
  endfunction

  task automatic wait_idle();
    longint start;

    start = cycle;
    wait_spokes_sent();
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > 2000000) begin
        miss("design never goes idle");
        return;
      end
    end
  endtask

  // SCENES

  int target_azimuths [16];
  int target_ranges [16];                // in 1/1024 of the spoke
  int sea_permille = 0;                  // sea clutter over the whole range, per 1,000 samples

  function void place_targets();
    for (int target = 0; target < 16; target++) begin
      target_azimuths[target] = int'(mix(target, 1, seed) % 4096);
      target_ranges[target] = 128 + int'(mix(target, 2, seed) % 832);
    end
  endfunction

  // Receiver noise, sea clutter near the ship, a rain cell, a coastline sector and point
  // targets, scaled to the range of the spoke.
  function automatic logic [7:0] scene_sample(input int azimuth, input int n, input int cells);
    int unsigned hash;
    int          clutter;
    int          coast;
    int          distance;
    int          range;

    hash = mix(azimuth, n, seed);
    clutter = cells / 16;
    if (n < clutter && int'(hash[15:8]) % clutter >= n) return 8'd96 + hash[21:16];
    if (azimuth >= 1200 && azimuth < 1500 && n >= cells * 7 / 16 && n < cells * 11 / 16 && hash[31:29] < 3'd3)
      return 8'h60 + hash[21:16];
    if (azimuth >= 400 && azimuth < 700) begin
      coast = cells * 7 / 8 + (azimuth - 400) * (700 - azimuth) * cells / 360000 + int'(hash[27:24]) % 4;
      if (n >= coast) return 8'h58 + hash[21:16];
    end
    for (int target = 0; target < 16; target++) begin
      distance = azimuth - target_azimuths[target];
      if (distance < 0) distance = -distance;
      if (distance > 2048) distance = 4096 - distance;
      range = target_ranges[target] * cells / 1024;
      if (distance <= 12 && n >= range && n < range + 4) return 8'hC0 + hash[13:8];
    end
    if (mix(azimuth, n, seed + 7) % 1000 < sea_permille) return 8'h60 + hash[21:16];
    return {3'b000, hash[4:0]};
  endfunction

  task automatic send_scene_spoke(input logic [11:0] azimuth, input int cells);
    logic [7:0] samples [$];

    for (int n = 0; n < cells; n++) samples.push_back(scene_sample(int'(azimuth), n, cells));
    send_spoke(azimuth, samples);
  endtask

  // BRING-UP

  task automatic bring_up(input int fill, input logic [11:0] base, input int latency,
                          input int ready_percent, input int response_percent);
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    u_memory.configure(base, latency, ready_percent, response_percent, 64'(seed) * 31 + 5);
    fill_memory(fill);
    pass_spokes = 8'd8;
    last_azimuth = 12'd0;
    repeat (4) @(posedge hclk);
    fabric_reset_release(1);
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // RUNS

  // Port load of the scene as the sustained bound counts it: 256 beats for each full visit
  // and 1.78 beats for each entry, over the spoke port's cycles at one beat a cycle.
  function automatic real scene_load(input int first, input int spokes, input int beats_per_spoke,
                                     output real entry_share);
    longint full_visits;
    longint entries;
    longint samples;

    full_visits = spoke_full_visits[first + spokes] - spoke_full_visits[first];
    entries = spoke_entries[first + spokes] - spoke_entries[first];
    samples = spoke_samples[first + spokes] - spoke_samples[first];
    entry_share = samples == 0 ? 0.0 : 100.0 * entries / samples;
    return (256.0 * full_visits + 1.78 * entries) / (real'(spokes) * beats_per_spoke);
  endfunction

  // Full-range scene of 2,048 spokes a turn over 724 cells (out to the image corners),
  // from 64 spokes before north into the next scan, with sea clutter that puts about 20%
  // of the samples in the image at or above the threshold. Three engines seldom merge at
  // once in such a scene, so the run ends with a burst of four dense tiles that close
  // together.
  task automatic run_workload();
    logic [7:0] samples [$];
    int         spokes;
    int         cells;
    int         azimuth_step;
    int         beats_per_spoke;
    int         worst_first;
    longint     start;
    longint     scene_cycles;
    longint     scene_entries;
    longint     scene_samples;
    longint     scene_full_visits;
    real        load;
    real        worst_load;
    real        share;
    real        worst_share;

    if (!$value$plusargs("spokes=%d", spokes)) spokes = 192;
    if (!$value$plusargs("cells=%d", cells)) cells = 724;
    if (!$value$plusargs("azimuth_step=%d", azimuth_step)) azimuth_step = 2;
    beats_per_spoke = cells / 2 + 1;
    watchdog_cycles = 60000 + 3 * beats_per_spoke * spokes;
    bring_up(0, 12'h1A4, 16, 100, 100);
    configure(12'h1A4, 8'h50, 8'd2, 8'd8, 8'd0);

    sea_permille = 160;
    measure_samples = 1'b1;
    start = cycle;
    for (int k = 0; k < spokes; k++) send_scene_spoke(12'(4096 - LOAD_WINDOW * azimuth_step + azimuth_step * k), cells);
    wait_spokes_sent();
    measure_samples = 1'b0;
    spoke_full_visits.push_back(model.full_visits);
    spoke_entries.push_back(model.entries);
    spoke_samples.push_back(model.samples_in_image);
    flush();
    scene_cycles = last_fb_cycle - start;
    scene_entries = model.entries;
    scene_samples = model.samples_in_image;
    scene_full_visits = model.full_visits;
    check_image("workload scene");

    // Scene against the sustained bound
    worst_load = 0.0;
    worst_share = 0.0;
    worst_first = 0;
    for (int first = 0; first + LOAD_WINDOW < spoke_entries.size(); first++) begin
      load = scene_load(first, LOAD_WINDOW, beats_per_spoke, share);
      if (load > worst_load) begin
        worst_load = load;
        worst_share = share;
        worst_first = first;
      end
    end
    load = scene_load(0, spoke_entries.size() - 1, beats_per_spoke, share);
    $display("workload: %0d full visits, port load %0.2f over the scene, %0.2f in the worst window of %0d spokes (spoke %0d, %0.1f%% entries)",
             scene_full_visits, load, worst_load, LOAD_WINDOW, worst_first, worst_share);
    if (spoke_entries.size() != spokes + 1) miss("workload: the model did not see every header of the scene");
    if (worst_load > 1.0) miss("workload: bench scene lies outside the sustained bound");

    for (int spoke = 0; spoke < 6; spoke++) begin
      samples.delete();
      for (int n = 0; n < 128; n++) samples.push_back(8'h60 + random.below(160));
      send_spoke(12'd1024, samples);
    end
    flush();
    check_image("workload burst");
    check_engine_entries("workload");

    $display("workload: %0d spokes of %0d cells, %0d samples in the image, %0d entries, %0d scans started",
             spokes, cells, scene_samples, scene_entries, model.scan_starts);
    if (offered_sample_cycles == 0) miss("workload: no sample beat was offered");
    if (model.scan_starts == 0) miss("workload: the scene never crosses a scan start");
    $display("workload: %0d of %0d offered sample beats waited a cycle",
             offered_sample_cycles - accepted_sample_beats, offered_sample_cycles);
    $display("FIGURE samples_per_cycle %0.3f", 2.0 * accepted_sample_beats / offered_sample_cycles);
    report_merge_rate("workload", "entries_per_cycle");
    $display("FIGURE entry_percent %0.2f", 100.0 * scene_entries / scene_samples);
    $display("FIGURE cycles %0d", scene_cycles);
  endtask

  task automatic run_density();
    logic [7:0] samples [$];

    watchdog_cycles = 80000;
    bring_up(0, 12'h000, 16, 100, 100);
    configure(12'h000, 8'h10, 8'd3, 8'd8, 8'd0);

    measure_samples = 1'b1;
    for (int k = 0; k < 20; k++) begin
      samples.delete();
      for (int n = 0; n < 512; n++) samples.push_back(8'h10 + random.below(240));
      send_spoke(12'(4040 + 8 * k), samples);
    end
    wait_spokes_sent();
    measure_samples = 1'b0;
    flush();
    check_image("density");
    check_engine_entries("density");

    if (offered_sample_cycles == 0) miss("density: no sample beat was offered");
    $display("FIGURE density_samples_per_cycle %0.3f", 2.0 * accepted_sample_beats / offered_sample_cycles);
    report_merge_rate("density", "density_entries_per_cycle");
  endtask

  // Spokes due east: sample n lies at x = 512 + n, y = 512.
  task automatic check_east_geometry();
    int step_x;
    int step_y;
    int x;
    int y;

    step_vector(12'd1024, step_x, step_y);
    for (int n = 0; n < 480; n++) begin
      if (!sample_position(step_x, step_y, n, x, y) || x != 512 + n || y != 512) begin
        miss($sformatf("bench geometry: east sample %0d at %0d,%0d", n, x, y));
        return;
      end
    end
  endtask

  // Each spoke adds one entry to a tile half, so a tile's entries reach its engine in
  // spoke order. Pixel writes are byte-masked, so a lost forward only shows where a later
  // entry paints the same lane with a lower value.
  task automatic send_forwarding_spokes();
    logic [7:0] samples [$];

    for (int spoke = 0; spoke < 4; spoke++) begin
      samples.delete();
      for (int n = 0; n < 320; n++) samples.push_back(8'd0);
      case (spoke)
        0: begin
          samples[4] = 8'hE0;                            // A   x 516
          samples[36] = 8'hB0;                           // A   x 548
          samples[64] = 8'hF0;                           // x 576 three times
          samples[101] = 8'hE4;
          samples[133] = 8'hB4;
          samples[161] = 8'hF4;
          samples[288] = 8'hF0;                          // spans 1 overlapping on x 801
          samples[290] = 8'h90;
        end
        1: begin
          samples[8] = 8'hD0;                            // B   x 520
          samples[40] = 8'hA0;                           // B   x 552
          samples[64] = 8'h70;
          samples[105] = 8'hD4;
          samples[137] = 8'hA4;
          samples[161] = 8'h74;
        end
        2: begin
          samples[4] = 8'hC8;                            // A'  x 516
          samples[42] = 8'hA8;                           // C   x 554
          samples[64] = 8'hA0;
          samples[101] = 8'hCC;
          samples[139] = 8'hAC;
          samples[161] = 8'hA4;
        end
        default: begin
          samples[36] = 8'h90;                           // A'  x 548
          samples[133] = 8'h94;
        end
      endcase
      send_spoke(12'd1024, samples);
    end
  endtask

  task automatic check_forwarding(input string label);
    expect_pixel(516, 512, 8'hE0, {label, " A,B,A'"});
    expect_pixel(548, 512, 8'hB0, {label, " A,B,C,A'"});
    expect_pixel(576, 512, 8'hF0, {label, " one word"});
    expect_pixel(613, 512, 8'hE4, {label, " A,B,A' in half 1"});
    expect_pixel(645, 512, 8'hB4, {label, " A,B,C,A' in half 1"});
    expect_pixel(673, 512, 8'hF4, {label, " one word in half 1"});
    expect_pixel(801, 512, 8'hF0, {label, " overlapping spans"});
  endtask

  task automatic expect_pixel(input int x, input int y, input logic [7:0] expected, input string label);
    logic [7:0] value;

    value = u_memory.beats[beat_of(x, y)][8*(x & 7) +: 8];
    if (value !== expected) miss($sformatf("%s: pixel %0d,%0d is %h, expected %h", label, x, y, value, expected));
  endtask

  // Tiles of a spoke in the order in which its samples first touch them.
  function automatic void spoke_tiles(input logic [11:0] azimuth, input int cells, output int tiles [$],
                                      output int first_sample [$]);
    int step_x;
    int step_y;
    int x;
    int y;
    int tile;

    tiles.delete();
    first_sample.delete();
    step_vector(azimuth, step_x, step_y);
    for (int n = 0; n < cells; n++) begin
      if (!sample_position(step_x, step_y, n, x, y)) continue;
      tile = tile_of(x, y);
      if (!contains(tiles, tile)) begin
        tiles.push_back(tile);
        first_sample.push_back(n);
      end
    end
  endfunction

  function automatic bit contains(input int values [$], input int value);
    foreach (values[i]) if (values[i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // Slots are taken lowest first, so tiles opened in a known order after a core reset sit
  // in known slots. Twenty bins fill slots 0 to 19, with one entry each in tile 559 (slot
  // 8, bin half 1) and tile 465 (slot 17, half 0), and the east tiles 529 to 533 take
  // slots 20 to 24. Tile 529 then holds 7 chunks of bin SRAM 0 and the other four 5
  // each, and the chunk that passes the mark of 28 goes to tile 533. It must close the
  // largest bin, tile 529, and no other. All of it stays in scan 0.
  task automatic check_bin_slots();
    logic [7:0]  samples [$];
    int          slots [int];
    int          tiles [$];
    int          first_sample [$];
    int          azimuths [5];
    int          retouch [3];
    int          cells;
    int          step_x;
    int          step_y;
    int          x;
    int          y;
    bit          placed [2];
    bit          visited [int];
    int          first_old;
    int          first_young;

    core_reset(4, 1'b0);
    configure(12'h000, 8'h50, 8'd3, 8'd255, 8'd0);
    azimuths = '{3584, 3072, 2560, 2048, 512};
    placed = '{1'b0, 1'b0};
    foreach (azimuths[k]) begin
      spoke_tiles(12'(azimuths[k]), 128, tiles, first_sample);
      cells = 128;
      foreach (tiles[i]) begin
        if (slots.exists(tiles[i])) continue;
        if (slots.size() == 20) begin
          cells = first_sample[i] & ~1;
          break;
        end
        slots[tiles[i]] = slots.size();
      end
      step_vector(12'(azimuths[k]), step_x, step_y);
      samples.delete();
      for (int n = 0; n < cells; n++) begin
        samples.push_back(8'd0);
        if (!sample_position(step_x, step_y, n, x, y)) continue;
        if (tile_of(x, y) == 559 && n % 2 == 1 && !placed[0]) begin
          samples[n] = 8'hE0;
          placed[0] = 1'b1;
        end
        if (tile_of(x, y) == 465 && n % 2 == 0 && !placed[1]) begin
          samples[n] = 8'hF0;
          placed[1] = 1'b1;
        end
      end
      send_spoke(12'(azimuths[k]), samples);
    end
    spoke_tiles(12'd1024, 192, tiles, first_sample);
    if (slots.size() != 20 || !slots.exists(559) || slots[559] != 8 || !slots.exists(465) || slots[465] != 17 ||
        !placed[0] || !placed[1] || tiles.size() != 6 || tiles[1] != 529 || tiles[5] != 533 || slots.exists(529))
      miss("merge: bench did not place twenty bins ahead of the east tiles");

    // Chunk mark of bin SRAM 0
    wait_idle();
    request_tiles.delete();
    request_cycles.delete();
    measure_visits = 1'b1;
    for (int spoke = 0; spoke < 8; spoke++) begin
      samples.delete();
      for (int n = 0; n < 192; n++) begin
        if (spoke < 7 && n >= 32 && (n < 64 || spoke < 5)) samples.push_back(8'hA0);
        else if (spoke == 7 && n == 160) samples.push_back(8'hA0);
        else samples.push_back(8'd0);
      end
      send_spoke(12'd1024, samples);
    end
    wait_idle();
    measure_visits = 1'b0;
    foreach (request_tiles[i]) visited[request_tiles[i]] = 1'b1;
    $display("merge: chunk mark passed, %0d tiles visited, tile 529 %s", visited.size(),
             visited.exists(529) ? "among them" : "not among them");
    if (visited.size() != 1 || !visited.exists(529))
      miss($sformatf("merge: the chunk mark closed %0d bins, not the largest alone", visited.size()));

    // Passed bins close oldest first. Slots 0 to 7 are touched again, so tile 559 in slot 8
    // is due first and tile 465 in slot 17 two spokes later, both past 128 spokes.
    ahb_write(REG_PASS_SPOKES, 32'd130);
    wait_synced();
    pass_spokes = 8'd130;
    retouch = '{2048, 3072, 3584};
    foreach (retouch[k]) begin
      samples.delete();
      for (int n = 0; n < 128; n++) samples.push_back(8'd0);
      send_spoke(12'(retouch[k]), samples);
    end
    wait_idle();
    request_tiles.delete();
    request_cycles.delete();
    measure_visits = 1'b1;
    repeat (136) send_header(last_azimuth);
    wait_idle();
    measure_visits = 1'b0;
    first_old = -1;
    first_young = -1;
    foreach (request_tiles[i]) begin
      if (request_tiles[i] == 559 && first_old < 0) first_old = i;
      if (request_tiles[i] == 465 && first_young < 0) first_young = i;
    end
    $display("merge: passed bins of tiles 559 and 465 visited from reads %0d and %0d", first_old, first_young);
    if (first_old < 0 || first_young < 0 || first_old > first_young)
      miss("merge: passed bins did not close oldest first");

    // Every slot in use, then evictions, with entries in both halves
    for (int spoke = 0; spoke < 32; spoke++) begin
      samples.delete();
      for (int n = 0; n < 256; n++) samples.push_back(random.percent(12) ? 8'h60 + random.below(160) : 8'd0);
      send_spoke(12'(3520 - 110 * spoke), samples);
    end
    ahb_write(REG_PASS_SPOKES, 32'h04);
    wait_synced();
    pass_spokes = 8'd4;
    flush();
    if (model.scan != 0) miss("merge: bin slot scene left scan 0");
    check_image("merge bin slots");
  endtask

  // A half closes its bin as full at its 129th entry, whatever the other half holds. Due
  // east, the odd samples of cells 0 to 31 put 16 entries a spoke into half 1 of tile 528,
  // and the even ones into half 0. PASS_SPOKES is raised so that no bin passes meanwhile.
  task automatic check_full_halves();
    logic [7:0] samples [$];
    int         reads_before;

    ahb_write(REG_PASS_SPOKES, 32'd200);
    wait_synced();
    pass_spokes = 8'd200;
    for (int half = 1; half >= 0; half--) begin
      request_tiles.delete();
      request_cycles.delete();
      measure_visits = 1'b1;
      reads_before = 0;
      for (int spoke = 0; spoke < 9; spoke++) begin
        if (spoke == 8) begin
          wait_idle();
          reads_before = request_tiles.size();
        end
        samples.delete();
        for (int n = 0; n < 32; n++) samples.push_back(n % 2 == half ? 8'h60 + random.below(160) : 8'd0);
        send_spoke(12'd1024, samples);
      end
      wait_idle();
      measure_visits = 1'b0;
      $display("merge: half %0d of tile 528, %0d reads after 128 entries, %0d after 144", half, reads_before,
               request_tiles.size());
      if (reads_before != 0) miss($sformatf("merge: half %0d closed its bin before it held 128 entries", half));
      if (!contains(request_tiles, 528))
        miss($sformatf("merge: half %0d took a 129th entry without closing its bin as full", half));
    end

    ahb_write(REG_PASS_SPOKES, 32'd4);
    wait_synced();
    pass_spokes = 8'd4;
    flush();
    check_image("merge full halves");
  endtask

  task automatic run_merge();
    logic [7:0] samples [$];

    watchdog_cycles = 50000;
    bring_up(1, 12'h000, 12, 90, 90);
    configure(12'h000, 8'h50, 8'd4, 8'd8, 8'd0);
    check_east_geometry();
    spoke_gap_percent = 10;

    // Partial visits in scan 0
    send_header(12'd1024);
    send_forwarding_spokes();
    flush();
    check_image("merge forwarding, scan 0");
    check_forwarding("scan 0");

    // Full visits with decay in scan 1
    start_scan(12'd1024);
    send_forwarding_spokes();
    flush();
    check_image("merge forwarding, scan 1");
    check_forwarding("scan 1");

    // Four tiles of 192 entries each, closing together
    spoke_gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      for (int spoke = 0; spoke < 6; spoke++) begin
        samples.delete();
        for (int n = 0; n < 128; n++) samples.push_back(8'h60 + random.below(160));
        send_spoke(12'd1024, samples);
      end
      flush();
      if (round == 0) start_scan(12'd1024);
    end
    check_image("merge dense");
    check_engine_entries("merge dense");

    check_bin_slots();
    check_full_halves();
    check_engine_entries("merge");
    report_merge_rate("merge", "merge_entries_per_cycle");
  endtask

  task automatic run_loadstall();
    logic [7:0] samples [$];
    int         long_window;
    bit         loaded [int];

    watchdog_cycles = 40000;
    bring_up(0, 12'h3FF, 40, 60, 70);
    configure(12'h3FF, 8'h50, 8'd2, 8'd2, 8'd0);
    start_scan(12'd1024);
    measure_visits = 1'b1;

    // A long bin in tile 16,16 while tiles 17 to 19 get decay-only visits
    for (int spoke = 0; spoke < 10; spoke++) begin
      samples.delete();
      for (int n = 0; n < 128; n++) samples.push_back(n < 32 ? 8'h60 + random.below(160) : 8'd0);
      send_spoke(12'd1024, samples);
    end
    for (int spoke = 0; spoke < 6; spoke++) begin
      samples.delete();
      for (int n = 0; n < 128; n++) samples.push_back(random.percent(20) ? 8'hF0 : 8'd0);
      send_spoke(12'(1536 + 64 * spoke), samples);
    end
    flush();
    measure_visits = 1'b0;
    check_image("loadstall");

    // Other tiles load while the long bin merges
    long_window = -1;
    foreach (window_tiles[i]) if (window_tiles[i] == 528 && window_entries[i] >= 256 && long_window < 0) long_window = i;
    loaded.delete();
    if (long_window >= 0) begin
      foreach (request_cycles[i])
        if (request_cycles[i] > window_start[long_window] && request_cycles[i] < window_end[long_window] &&
            request_tiles[i] != 528)
          loaded[request_tiles[i]] = 1'b1;
      $display("loadstall: long bin merges from cycle %0d to %0d while %0d other tiles load",
               window_start[long_window], window_end[long_window], loaded.size());
    end
    if (long_window < 0) miss("loadstall: no visit of tile 528 with the long bin");
    else if (loaded.size() < 3) miss("loadstall: fewer than three tiles loaded while the long bin merged");

    // Three bins south of the centre fill every eight spokes while their last visits are
    // still in the engines, so full bins wait in the binner's close queue. Three bins hold
    // 24 chunks of each bin SRAM, under the mark.
    for (int spoke = 0; spoke < 17; spoke++) begin
      samples.delete();
      for (int n = 0; n < 96; n++) samples.push_back(8'h60 + random.below(160));
      send_spoke(12'd2048, samples);
    end
    flush();
    check_image("loadstall full bins behind a busy tile");
  endtask

  task automatic run_core_reset();
    int k;

    watchdog_cycles = 120000;
    bring_up(0, 12'h5C3, 24, 80, 80);
    configure(12'h5C3, 8'h40, 8'd4, 8'd4, 8'd0);

    // Reset in mid-spoke with reads outstanding
    for (k = 0; k < 20; k++) send_scene_spoke(12'(3900 + 16 * k), 256);
    while (!(u_memory.reads_outstanding() >= 4 && spoke_holding && !spoke_first && !spoke_last)) begin
      @(posedge clk);
      if (spokes_idle()) begin
        miss("core_reset: traffic ended before reads were outstanding in mid-spoke");
        break;
      end
    end
    $display("core_reset: reset with %0d reads outstanding", u_memory.reads_outstanding());
    core_reset(8, 1'b1);
    wait_synced();
    expect_register(REG_FB_BASE, 32'h5C30_0000, "after core reset");
    expect_register(REG_THRESHOLD, 32'h40, "after core reset");
    expect_register(REG_PASS_SPOKES, 32'h04, "after core reset");

    for (k = 0; k < 24; k++) send_scene_spoke(12'(3000 + 64 * k), 256);
    flush();
    check_image("core_reset after reset with reads outstanding");

    // Reset while the header just taken is still being decoded
    for (k = 0; k < 6; k++) send_scene_spoke(12'(1000 + 64 * k), 256);
    while (!(spoke_valid && spoke_ready === 1'b1 && spoke_first)) @(posedge clk);
    repeat (2) @(posedge clk);
    core_reset(3, 1'b1);
    for (k = 0; k < 24; k++) send_scene_spoke(12'(3000 + 64 * k), 256);
    flush();
    check_image("core_reset after reset behind a header");

    repeat (8) @(posedge hclk);
    expect_register(REG_SCAN_COUNT, 32'(model.scan_starts & 255), "scans counted over core resets");
  endtask

  // Identifies the configuration that the core holds from a probe visit.
  task automatic probe_configuration(input logic [7:0] thresholds [3], input logic [7:0] steps [3],
                                     output int found);
    logic [7:0] samples [$];
    int         mismatches;
    psc_model   candidate;

    candidates.delete();
    for (int i = 0; i < 3; i++) begin
      candidate = new();
      candidate.copy_from(model);
      candidate.set_config(thresholds[i], steps[i]);
      candidates.push_back(candidate);
    end
    start_scan(12'd100);
    samples.delete();
    for (int n = 0; n < 48; n++) samples.push_back(8'h50);
    send_spoke(12'd100, samples);
    flush();

    found = -1;
    for (int i = 0; i < 3 && found < 0; i++) begin
      candidates[i].walk();
      mismatches = compare_image(candidates[i], 1'b0);
      if (mismatches == 0 && found < 0) found = i;
    end
    if (found < 0) begin
      miss("fabric_reset: the core holds a configuration that was never programmed");
      void'(compare_image(candidates[0], 1'b1));
    end else begin
      model.copy_from(candidates[found]);
    end
    candidates.delete();
  endtask

  // Writes a new threshold and decay step, and asserts hresetn the given number of hclk
  // cycles after the first address phase.
  task automatic fabric_reset_during_transfer(input int step);
    fork
      begin
        ahb_write(REG_THRESHOLD, 32'h60);
        ahb_write(REG_DECAY_STEP, 32'h06);
      end
      begin
        repeat (step) @(posedge hclk);
        fabric_reset_assert();
      end
    join
  endtask

  task automatic run_fabric_reset();
    logic [7:0]  thresholds [3];
    logic [7:0]  steps [3];
    string       names [3];
    int          found;
    int          k;
    int          held [3];
    real         offsets [5];

    watchdog_cycles = 150000;
    bring_up(0, 12'h2B7, 16, 85, 90);
    configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);

    // Fabric reset in mid-visit, with a write in the first cycle after it
    for (k = 0; k < 24; k++) send_scene_spoke(12'(3800 + 32 * k), 256);
    while (!(u_memory.reads_outstanding() > 0 && u_memory.writes > 0)) @(posedge clk);
    fabric_reset_assert();
    fabric_reset_release(3);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    expect_register(REG_IRQ_ENABLE, 32'h1, "write in the first cycle after the fabric reset");
    expect_register(REG_FB_BASE, 32'h0, "defaults after the fabric reset");
    expect_register(REG_THRESHOLD, 32'h10, "defaults after the fabric reset");
    expect_register(REG_DECAY_STEP, 32'h01, "defaults after the fabric reset");
    expect_register(REG_PASS_SPOKES, 32'h08, "defaults after the fabric reset");
    expect_register(REG_STATUS, 32'h0, "core holds the old configuration");
    flush();
    check_image("fabric_reset in mid-visit");

    // Fabric reset at each step of a transfer
    thresholds = '{8'h30, 8'h60, 8'h60};
    steps = '{8'd3, 8'd3, 8'd6};
    names = '{"old", "threshold only", "new"};
    held = '{0, 0, 0};
    for (int step = 0; step < 12; step++) begin
      configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);
      fabric_reset_during_transfer(step);
      fabric_reset_release(2);
      probe_configuration(thresholds, steps, found);
      if (found >= 0) begin
        held[found]++;
        $display("fabric reset %0d hclk cycles into the transfer: core holds the %s configuration", step, names[found]);
      end
    end
    $display("fabric_reset: old %0d, threshold only %0d, new %0d", held[0], held[1], held[2]);
    if (held[0] == 0 || held[2] == 0) miss("fabric_reset: the sweep did not cover both outcomes");

    // The same with a new configuration written as soon as the reset ends
    thresholds = '{8'h48, 8'h30, 8'h60};
    steps = '{8'd5, 8'd3, 8'd6};
    for (int step = 0; step < 12; step += 2) begin
      configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);
      fabric_reset_during_transfer(step);
      fabric_reset_release(2);
      ahb_write(REG_FB_BASE, 32'h2B70_0000);
      ahb_write(REG_THRESHOLD, 32'h48);
      ahb_write(REG_DECAY_STEP, 32'h05);
      ahb_write(REG_PASS_SPOKES, 32'h04);
      wait_synced();
      probe_configuration(thresholds, steps, found);
      if (found != 0) miss($sformatf("fabric reset %0d hclk cycles into a transfer: the core misses the next one", step));
    end
    // A second transfer that carries two changes, cut around its start. The decay step is
    // written while the first transfer (threshold 0x60) is in flight, so the core never
    // holds decay 5 with threshold 0x60. The second transfer starts about ten hclk cycles
    // after the first address phase, and the reset falls at five points of each of two
    // cycles there. The probe's samples of 0x50 tell the thresholds apart.
    thresholds = '{8'h30, 8'h60, 8'h48};
    steps = '{8'd3, 8'd3, 8'd5};
    offsets = '{0.5, 4.3, 8.1, 11.9, 15.7};
    held = '{0, 0, 0};
    for (int step = 9; step < 11; step++) begin
      foreach (offsets[k]) begin
        configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);
        fork
          begin
            ahb_write(REG_THRESHOLD, 32'h60);
            ahb_write(REG_DECAY_STEP, 32'h05);
            ahb_write(REG_THRESHOLD, 32'h48);
          end
          begin
            repeat (step + 1) @(posedge hclk);
            #(offsets[k]);
            hresetn = 1'b0;
          end
        join
        fabric_reset_release(2);
        probe_configuration(thresholds, steps, found);
        if (found >= 0) held[found]++;
      end
    end
    $display("fabric_reset, two transfers: old %0d, first %0d, second %0d", held[0], held[1], held[2]);
    if (held[1] == 0 || held[2] == 0) miss("fabric_reset: the second sweep did not reach both transfers");

    configure(12'h2B7, 8'h30, 8'd3, 8'd4, 8'h11);
    flush();
    check_image("fabric_reset end");
  endtask

  task automatic run_jitter();
    int sequence1 [4];
    int sequence2 [8];

    watchdog_cycles = 60000;
    bring_up(0, 12'h000, 10, 90, 90);
    configure(12'h000, 8'h40, 8'd5, 8'd4, 8'd0);
    spoke_gap_percent = 5;

    sequence1 = '{1000, 1002, 1001, 1003};
    foreach (sequence1[i]) send_scene_spoke(12'(sequence1[i]), 256);
    flush();
    expect_register(REG_SCAN_COUNT, 32'd0, "jitter at 1000");
    check_image("jitter at 1000");

    sequence2 = '{2000, 3000, 4094, 4095, 0, 4095, 0, 1};
    foreach (sequence2[i]) send_scene_spoke(12'(sequence2[i]), 256);
    flush();
    expect_register(REG_SCAN_COUNT, 32'd1, "jitter across north");
    expect_register(REG_IRQ_STATUS, 32'd1, "jitter across north");
    check_image("jitter across north");

    // A core reset clears the rise flag
    send_scene_spoke(12'd500, 256);
    send_scene_spoke(12'd3500, 256);
    flush();
    core_reset(4, 1'b0);
    wait_synced();
    send_scene_spoke(12'd3500, 256);
    send_scene_spoke(12'd100, 256);
    flush();
    check_image("jitter after a core reset with the rise flag set");
    repeat (8) @(posedge hclk);
    expect_register(REG_SCAN_COUNT, 32'(model.scan_starts), "jitter scans counted");
  endtask

  task automatic run_quiet_sea();
    logic [7:0] samples [$];
    int         touched;
    int         touched_scan1;

    watchdog_cycles = 70000;
    bring_up(0, 12'h000, 16, 90, 90);
    configure(12'h000, 8'h80, 8'd3, 8'd8, 8'd0);

    for (int k = 0; k < 24; k++) begin
      samples.delete();
      for (int n = 0; n < 256; n++) samples.push_back(random.below(128));
      send_spoke(12'(2944 + 96 * k), samples);
    end
    flush();
    touched = 0;
    touched_scan1 = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (model.tile_touches[tile] != 0) touched++;
      if (model.last[tile] != 0) touched_scan1++;
    end
    $display("quiet_sea: %0d tiles touched, %0d of them in scan 1, %0d write beats, %0d entries",
             touched, touched_scan1, u_memory.writes, model.entries);
    if (model.entries != 0 || touched <= 48) miss("quiet_sea: bench scene is not a quiet sea over 48 tiles");
    if (u_memory.writes == 0) miss("quiet_sea: no decay-only visit was written");
    check_image("quiet_sea");
  endtask

  // Every tile holds a pixel of 240, and the run ends once the walk has written back a
  // few tiles, since a full round of the walk takes over 260,000 cycles.
  task automatic run_decay128();
    psc_model   walked;
    int         x;
    int         y;
    int         walked_tiles;
    int         stale_beats;
    int         wrong_beats;
    bit         tile_walked;
    logic [7:0] value;

    watchdog_cycles = 60000;
    bring_up(0, 12'h000, 8, 100, 100);
    for (int tile = 0; tile < TILES; tile++) begin
      x = (tile & 31) * 32 + 12;
      y = (tile >> 5) * 32 + 9;
      u_memory.beats[beat_of(x, y)][8*(x & 7) +: 8] = 8'd240;
      model.set_pixel(x, y, 8'd240);
    end
    configure(12'h000, 8'h10, 8'd2, 8'd8, 8'd200);

    send_header(12'd0);
    for (int s = 0; s < 128; s++) begin
      send_header(12'd800);
      send_header(12'd1600);
      send_header(12'd2400);
      send_header(12'd3200);
      send_header(12'd0);
    end
    wait_spokes_sent();
    while (u_memory.writes < 8 * 128) @(posedge clk);

    // Every beat is either as loaded or as the walk leaves it
    walked = new();
    walked.copy_from(model);
    walked.walk();
    walked_tiles = 0;
    stale_beats = 0;
    wrong_beats = 0;
    value = 8'hXX;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_walked = 1'b1;
      for (int beat = 0; beat < 128; beat++) begin
        if (u_memory.beats[(tile << 7) | beat] !== walked.image[(tile << 7) | beat]) begin
          tile_walked = 1'b0;
          if (u_memory.beats[(tile << 7) | beat] === model.image[(tile << 7) | beat]) stale_beats++;
          else wrong_beats++;
        end
      end
      if (tile_walked) begin
        walked_tiles++;
        if (walked_tiles == 1) value = u_memory.beats[beat_of((tile & 31) * 32 + 12, (tile >> 5) * 32 + 9)][8*4 +: 8];
      end
    end
    $display("decay128: %0d scans, %0d tiles walked, %0d beats not yet walked, pixel of 240 now %0d",
             model.scan_starts, walked_tiles, stale_beats, value);
    $display("FIGURE decay128_pixel %0d", value);
    if (wrong_beats != 0) miss($sformatf("decay128: %0d beats match neither the loaded nor the walked image", wrong_beats));
    if (walked_tiles < 4) miss($sformatf("decay128: only %0d tiles walked", walked_tiles));
    if (value !== walked.pixel(12, 9)) miss("decay128: walked pixel differs from the model");
  endtask

  task automatic run_widening();
    logic [7:0] samples [$];

    watchdog_cycles = 30000;
    bring_up(1, 12'h000, 10, 80, 80);
    configure(12'h000, 8'h50, 8'd1, 8'd4, 8'd0);
    spoke_gap_percent = 15;

    // West: sample n lies at x = 512 - n on row 512
    samples.delete();
    for (int n = 0; n < 512; n++) samples.push_back(8'd0);
    samples[505] = 8'hE0;                                // x 7, span 1
    samples[508] = 8'hD0;                                // x 4, span 1
    samples[100] = 8'hC0;                                // x 412, span 0
    send_spoke(12'd3072, samples);

    // South-east diagonal: span 2
    samples.delete();
    for (int n = 0; n < 720; n++) samples.push_back(n == 600 || n == 602 || n == 700 ? 8'hF8 : 8'd0);
    send_spoke(12'd1536, samples);

    // Beats after the last beat of a spoke are dropped
    push_beat(1'b0, 1'b0, 16'hFFFF);
    push_beat(1'b0, 1'b1, 16'hFFFF);

    // Range cells past 2047 are dropped, never folded back
    samples.delete();
    for (int n = 0; n < 2200; n++) samples.push_back(n >= 2048 ? 8'hFF : 8'd0);
    send_spoke(12'd1024, samples);
    flush();

    if (model.pixel(6, 512) != 8'hE0 || model.pixel(7, 512) != 8'hE0 || model.pixel(8, 512) == 8'hE0 ||
        model.pixel(4, 512) != 8'hD0 || model.pixel(5, 512) != 8'hD0 || model.pixel(3, 512) == 8'hD0)
      miss("widening: model does not paint 6 and 7 for x 7 and 4 and 5 for x 4");
    expect_pixel(6, 512, 8'hE0, "x 7 span 1");
    expect_pixel(7, 512, 8'hE0, "x 7 span 1");
    expect_pixel(4, 512, 8'hD0, "x 4 span 1");
    expect_pixel(5, 512, 8'hD0, "x 4 span 1");
    expect_pixel(412, 512, 8'hC0, "x 412 span 0");
    check_image("widening");
  endtask

  // The core asks for a configuration while the fabric is in reset. The transfer may load
  // the held copy at the third hclk edge after the release at the earliest, and the core
  // sees it through two synchronizer stages, so spoke_ready cannot be high before the
  // third clk edge after that hclk edge.
  task automatic check_release_while_core_asks();
    int clk_edges;

    fabric_reset_assert();
    core_reset(4, 1'b0);
    while (release_edges < 1200) begin
      @(posedge clk);
      if (spoke_ready !== 1'b0) begin
        miss("spoke_ready high while the fabric is in reset");
        break;
      end
    end
    fabric_reset_release(1);
    clk_edges = 0;
    forever begin
      @(posedge clk);
      if (fabric_edges >= 3) clk_edges++;
      if (spoke_ready === 1'b1 || clk_edges > 100) break;
    end
    $display("registers: spoke_ready seen %0d clk edges after the third hclk edge of the fabric", clk_edges);
    if (clk_edges < 3) miss("registers: configuration reached the core before the fabric had settled");
    if (clk_edges > 100) miss("registers: the core never got a configuration after the fabric reset");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    bit          error;

    watchdog_cycles = 30000;
    bring_up(2, 12'h000, 8, 100, 100);
    check_release_while_core_asks();

    // Reset values
    expect_register(REG_ID, ID_VALUE, "reset");
    expect_register(REG_FB_BASE, 32'h0, "reset");
    expect_register(REG_THRESHOLD, 32'h10, "reset");
    expect_register(REG_DECAY_STEP, 32'h01, "reset");
    expect_register(REG_ALARM_LEVEL, 32'h0, "reset");
    expect_register(REG_PASS_SPOKES, 32'h08, "reset");
    expect_register(REG_IRQ_STATUS, 32'h0, "reset");
    expect_register(REG_IRQ_ENABLE, 32'h0, "reset");
    expect_register(REG_SCAN_COUNT, 32'h0, "reset");
    wait_synced();
    expect_register(REG_STATUS, 32'h1, "after the first transfer");

    // Read and write
    ahb_write(REG_FB_BASE, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "immediately after a write");
    expect_register(REG_FB_BASE, 32'hFFF0_0000, "write");
    ahb_write(REG_THRESHOLD, 32'hFFFF_FF5A);
    expect_register(REG_THRESHOLD, 32'h5A, "write");
    ahb_write(REG_DECAY_STEP, 32'h1234_56A5);
    expect_register(REG_DECAY_STEP, 32'hA5, "write");
    ahb_write(REG_ALARM_LEVEL, 32'h8000_00C3);
    expect_register(REG_ALARM_LEVEL, 32'hC3, "write");
    ahb_write(REG_PASS_SPOKES, 32'h0000_013C);
    expect_register(REG_PASS_SPOKES, 32'h3C, "write");
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFE);
    expect_register(REG_IRQ_ENABLE, 32'h0, "write");
    wait_synced();

    // Read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'h0);
    ahb_write(REG_SCAN_COUNT, 32'hFF);
    ahb_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_ID, ID_VALUE, "read-only");
    expect_register(REG_STATUS, 32'h1, "read-only");
    expect_register(REG_SCAN_COUNT, 32'h0, "read-only");

    // Narrow accesses
    for (int size = 0; size < 2; size++) begin
      ahb_access(1'b0, REG_THRESHOLD, 3'(size), 32'h0, data, error);
      if (!error) miss($sformatf("read of size %0d answered with OKAY", size));
      ahb_access(1'b1, REG_THRESHOLD, 3'(size), 32'h0000_0077, data, error);
      if (!error) miss($sformatf("write of size %0d answered with OKAY", size));
    end
    expect_register(REG_THRESHOLD, 32'h5A, "narrow write");

    // Unmapped addresses
    expect_register(12'h028, 32'h0, "unmapped");
    expect_register(12'h100, 32'h0, "unmapped");
    expect_register(12'hFFC, 32'h0, "unmapped");
    ahb_write(12'h028, 32'hFFFF_FFFF);
    ahb_write(12'h800, 32'hFFFF_FFFF);
    expect_register(12'h028, 32'h0, "unmapped write");
    expect_register(REG_THRESHOLD, 32'h5A, "unmapped write");

    // Scan interrupt
    configure(12'h000, 8'h10, 8'd1, 8'd8, 8'd0);
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    send_header(12'd100);
    start_scan(12'd50);
    wait_scan_count(1);
    repeat (4) @(posedge hclk);
    expect_register(REG_IRQ_STATUS, 32'h1, "scan start");
    expect_register(REG_SCAN_COUNT, 32'h1, "scan start");
    if (irq !== 1'b1) miss("irq low with a scan pending and enabled");
    ahb_write(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h1, "write of 0 to a W1C bit");
    ahb_write(REG_IRQ_STATUS, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h0, "W1C");
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) miss("irq high after the status was cleared");

    ahb_write(REG_IRQ_ENABLE, 32'h0);
    start_scan(12'd50);
    wait_scan_count(2);
    repeat (4) @(posedge hclk);
    expect_register(REG_IRQ_STATUS, 32'h1, "second scan start");
    expect_register(REG_SCAN_COUNT, 32'h2, "second scan start");
    if (irq !== 1'b0) miss("irq high while disabled");
    ahb_write(REG_IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1) miss("irq low after enabling a pending scan");
    ahb_write(REG_IRQ_STATUS, 32'h1);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0) miss("irq high after the status was cleared");

    flush();
    check_image("registers");
  endtask

  // WATCHDOG

  initial begin
    @(posedge clk);
    forever begin
      @(posedge clk);
      if (cycle > watchdog_cycles) begin
        @(negedge clk);
        miss($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // MAIN

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed));
    model = new();
    watchdog_cycles = 100000;
    quiet_cycles = 600;
    place_targets();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "workload":     run_workload();
      "density":      run_density();
      "merge":        run_merge();
      "loadstall":    run_loadstall();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "jitter":       run_jitter();
      "quiet_sea":    run_quiet_sea();
      "decay128":     run_decay128();
      "widening":     run_widening();
      "registers":    run_registers();
      default:        miss($sformatf("unknown run %s", test_name));
    endcase

    // End between clock edges, where the SRAM models print nothing
    @(negedge clk);
    errors += u_memory.errors + psc_engine_watch_pkg::errors;
    $display("run %s ends after %0d cycles with %0d errors", test_name, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
