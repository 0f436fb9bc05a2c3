// Testbench of visit order, tile ages and the background walk at the top's ports.
module psc_visit_tb #(
  parameter int BINS = 48
);

  import psc_tb_pkg::*;
  import psc_model_pkg::*;
  import psc_visit_model_pkg::*;

  // CLOCKS AND RESETS

  real  period_ns = 12.5;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always #10.0 hclk = ~hclk;

  // DESIGN

  logic        spoke_valid = 1'b0;
  logic        spoke_ready;
  logic        spoke_first = 1'b0;
  logic        spoke_last = 1'b0;
  logic [15:0] spoke_data = '0;
  logic        fb_req_valid;
  logic        fb_req_ready;
  logic        fb_req_write;
  logic [31:3] fb_req_addr;
  logic [63:0] fb_req_wdata;
  logic        fb_rsp_valid;
  logic        fb_rsp_ready;
  logic [63:0] fb_rsp_rdata;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  psc #(.NUM_BINS(BINS)) dut (.*);

  psc_tb_memory u_memory (.*);

  // RUN STATE

  string          test_name;
  psc_visit_model model = new();
  psc_random      random;
  int             errors = 0;
  longint         cycle = 0;
  longint         watchdog = 100000;

  function void miss(input string text);
    errors++;
    if (errors <= 30) $display("ERROR: %0t %s", $time, text);
  endfunction

  // SPOKE PORT

  localparam int WALK_QUIET = 12000;     // three rounds of the walk's age reads

  logic [17:0] beats [$];                // {first, last, data} not yet offered
  longint      taken_cycle = 0;          // of the last beat taken
  int          quiet = 0;                // cycles without a spoke beat or a request
  logic [11:0] azimuth = 12'd0;

  always @(posedge clk) begin
    cycle++;
    if (spoke_valid && spoke_ready === 1'b1) begin
      model.take(spoke_first, spoke_last, spoke_data);
      void'(beats.pop_front());
      taken_cycle = cycle;
    end
    spoke_valid <= beats.size() != 0;
    if (beats.size() != 0) {spoke_first, spoke_last, spoke_data} <= beats[0];

    if (fb_req_valid !== 1'b0 || u_memory.busy() || beats.size() != 0 || spoke_valid) quiet = 0;
    else if (quiet < 1000000) quiet++;
  end

  task automatic spoke(input logic [11:0] at, input logic [7:0] samples [$]);
    if (samples.size() % 2 != 0) samples.push_back(8'd0);
    beats.push_back({1'b1, samples.size() == 0, 4'h0, at});
    for (int k = 0; k < samples.size(); k += 2)
      beats.push_back({1'b0, k + 2 == samples.size(), samples[k + 1], samples[k]});
    azimuth = at;
  endtask

  task automatic header(input logic [11:0] at);
    logic [7:0] none [$];

    spoke(at, none);
  endtask

  // Header-only spokes 1365 counts apart, so that every third one starts a scan.
  task automatic step_scans(input int scans);
    repeat (3 * scans) header(12'(azimuth + 12'd1365));
  endtask

  task automatic wait_taken();
    while (beats.size() != 0 || spoke_valid) @(posedge clk);
  endtask

  // The closing headers pass every open bin. The walk reads an age every four
  // cycles, so a port quiet for WALK_QUIET cycles has seen whole rounds of the
  // walk find no tile left to visit.
  task automatic flush(input int pass, input int quiet_cycles);
    repeat (pass + 1) header(azimuth);
    wait_taken();
    while (quiet < quiet_cycles) @(posedge clk);
  endtask

  // REGISTERS

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(posedge hclk);
    #1 {ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr} = {1'b1, 2'b10, write, address};
    @(posedge hclk);
    #1 {ahb_hsel, ahb_htrans, ahb_hwdata} = {1'b0, 2'b00, wdata};
    @(posedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) miss($sformatf("AHB access to %h not OKAY", address));
  endtask

  // The registers are written while the core is held in reset, so its first
  // configuration transfer carries them.
  task automatic bring_up(input logic [7:0] threshold, input logic [7:0] decay_step, input logic [7:0] pass,
                          input bit mid_values);
    logic [31:0] status;

    for (int i = 0; i < IMAGE_BEATS; i++) begin
      u_memory.beats[i] = mid_values ? random.next() & 64'h3F3F_3F3F_3F3F_3F3F | 64'h4040_4040_4040_4040 : '1;
      model.image[i] = u_memory.beats[i];
    end
    model.threshold = threshold;
    model.decay_step = decay_step;
    u_memory.configure(12'h000, 12, 100, 100, 64'd5);

    repeat (3) @(posedge hclk);
    #1 hresetn = 1'b1;
    ahb(1'b1, REG_THRESHOLD, {24'h0, threshold}, status);
    ahb(1'b1, REG_DECAY_STEP, {24'h0, decay_step}, status);
    ahb(1'b1, REG_PASS_SPOKES, {24'h0, pass}, status);
    @(negedge clk) rst_n = 1'b1;
    while (spoke_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle > 5000) begin
        miss("spoke_ready never rises after the resets");
        return;
      end
    end
    ahb(1'b0, REG_STATUS, 32'h0, status);
    if (status[0] !== 1'b1) miss("the core does not hold the programmed configuration");
  endtask

  // REFERENCE CHECK

  // The walk may have decayed a tile touched last in scan a by any w - a scans,
  // w from a + 128 to the current scan, and once the port has been quiet for a
  // walk round it must have. Decay composes, so the walks between two touches
  // leave no trace. Returns the decay in scans that gives the memory's tile, or -1.
  function automatic int tile_decay(input int tile, output int low, output int high);
    int step;
    int exact;
    int least;
    int wanted;
    int held;

    low = model.age(tile) >= 128 ? 128 : 0;
    high = model.age(tile) >= 128 ? model.age(tile) : 0;
    step = int'(model.decay_step);
    exact = -1;
    least = low;
    for (int beat = tile << 7; beat < (tile + 1) << 7; beat++) begin
      for (int lane = 0; lane < 8; lane++) begin
        wanted = int'(model.image[beat][8*lane +: 8]);
        if ($isunknown(u_memory.beats[beat][8*lane +: 8])) return -1;
        held = int'(u_memory.beats[beat][8*lane +: 8]);
        if (held > wanted || (step == 0 && held != wanted)) return -1;
        if (step == 0) continue;
        if (held != 0) begin
          if ((wanted - held) % step != 0 || (exact >= 0 && exact != (wanted - held) / step)) return -1;
          exact = (wanted - held) / step;
        end else if ((wanted + step - 1) / step > least) begin
          least = (wanted + step - 1) / step;
        end
      end
    end
    if (exact >= 0) return (exact >= least && exact <= high) ? exact : -1;
    return least <= high ? least : -1;
  endfunction

  function automatic logic [7:0] reference_pixel(input int x, input int y, input int decay);
    int value;

    value = int'(model.pixel(x, y)) - decay * int'(model.decay_step);
    return value < 0 ? 8'd0 : 8'(value);
  endfunction

  task automatic check_image(input string label);
    int low;
    int high;
    int wrong;
    int x;
    int y;

    wrong = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      if (tile_decay(tile, low, high) >= 0) continue;
      wrong++;
      if (wrong > 8) continue;
      for (int offset = 0; offset < 1024; offset++) begin
        x = (tile & 31) * 32 + (offset & 31);
        y = (tile >> 5) * 32 + (offset >> 5);
        if (u_memory.beats[beat_of(x, y)][8*(x & 7) +: 8] === reference_pixel(x, y, low)) continue;
        $display("  tile %0d, first touched in scan %0d, scan %0d, walk decay %0d to %0d scans: pixel (%0d, %0d) memory %0d reference %0d",
                 tile, model.touched[tile], model.scan_starts, low, high, x, y,
                 u_memory.beats[beat_of(x, y)][8*(x & 7) +: 8], reference_pixel(x, y, low));
        break;
      end
    end
    if (wrong != 0) miss($sformatf("%s: %0d tiles match no walk of the reference", label, wrong));
    else $display("%s: every tile matches the reference (%0d entries, scan %0d)", label, model.entries, model.scan_starts);
  endtask

  // The named pixel's tile is never left to the walk, so its value is exact.
  task automatic check_pixel(input int x, input int y, input logic [7:0] right);
    logic [7:0] value;

    value = u_memory.beats[beat_of(x, y)][8*(x & 7) +: 8];
    $display("visit: %s pixel (%0d, %0d) reads %0d, right value %0d", test_name, x, y, value, right);
    if (model.age(tile_of(x, y)) >= 128 || reference_pixel(x, y, 0) !== right)
      miss($sformatf("bench: the reference gives %0d for pixel (%0d, %0d)", reference_pixel(x, y, 0), x, y));
    if (value !== right) miss($sformatf("pixel (%0d, %0d) reads %0d, right value %0d", x, y, value, right));
  endtask

  // RUNS

  // Samples below the threshold, with some at or above it.
  function automatic void add_samples(ref logic [7:0] samples [$], input int count, input int percent,
                                      input logic [7:0] threshold);
    for (int n = 0; n < count; n++)
      samples.push_back(random.percent(percent) ? threshold + 8'(random.below(256 - int'(threshold)))
                                                : 8'(random.below(int'(threshold))));
  endfunction

  // Scans of at least the given length, until the scan is reached.
  task automatic paced_scans(input int last_scan, input int cycles);
    longint start;

    while (model.scan_starts < last_scan) begin
      start = cycle;
      step_scans(1);
      wait_taken();
      while (cycle - start < cycles) @(posedge clk);
    end
  endtask

  // Case 1, five rounds. Each round is a short spoke north of the centre and
  // headers at 1, 1365 and 2730, one scan a round. The port holds every request
  // from before the first beat until 1,100 cycles after the last beat taken, so
  // also where the spoke port stalls. Sample 0 lies in tile 528 and sample 9 at
  // (512, 503) in tile 496. The bin of tile 496 from scan 2 is due while the close
  // queue is full, and scan 3 touches the tile again. Pixel (512, 503) must end
  // at 185, the entry of 197 from scan 2 decayed by 6 at scans 3 and 4. A visit
  // of scan 3 ahead of scan 2 leaves 191.
  task automatic run_visit_order();
    logic [7:0] samples [$];

    watchdog = 40000;
    bring_up(8'h30, 8'd6, 8'd2, 1'b1);
    u_memory.ready_percent = 0;
    taken_cycle = cycle;
    for (int round = 0; round < 5; round++) begin
      samples.delete();
      add_samples(samples, round == 2 ? 16 : 2 * random.range(2, 12), 50, 8'h30);
      if (samples.size() > 9) samples[9] = round == 2 ? 8'd197 : 8'h10;
      spoke(12'd4094, samples);
      header(12'd1);
      header(12'd1365);
      header(12'd2730);
    end
    while (cycle - taken_cycle < 1100) @(posedge clk);
    $display("%s: %0d beats wait as the port opens", test_name, beats.size() + int'(spoke_valid));
    u_memory.ready_percent = 100;
    flush(2, 600);
    check_image(test_name);
    check_pixel(512, 503, 8'd185);
  endtask

  // Case 1 without a bound on the wait. With PASS_SPOKES 1, a spoke south of the
  // centre puts a few entries into tile 528 in every scan, faster than the tile's
  // full visits, so a bin passed in stage 2 waits for every free place in the
  // close queue. Where stage 2 goes first, the due bin of scan 4 waits in the
  // background register until the closing headers of scan 82, 78 scans later.
  // The last scan fills a bin half, so that its bin closes as full and such a
  // waiting bin is visited after every other. Sample 14 lies at (512, 526) and
  // carries 239 up to scan 70 and 228 in the last scan. Pixel (512, 526) must end
  // at 228. The waiting bin merged undecayed leaves a ghost of 239.
  task automatic run_background_wait();
    logic [7:0] samples [$];

    watchdog = 400000;
    bring_up(8'h80, 8'd1, 8'd1, 1'b1);
    for (int scan = 0; scan < 82; scan++) begin
      samples.delete();
      add_samples(samples, 16, 30, 8'h80);
      samples[14] = scan <= 70 ? 8'd239 : 8'd200;
      spoke(12'd2048, samples);
      step_scans(1);
    end
    for (int k = 0; k < 9; k++) begin
      samples.delete();
      add_samples(samples, 32, 100, 8'h80);
      samples[14] = 8'd228;
      spoke(12'd2048, samples);
    end
    flush(1, WALK_QUIET);
    check_image(test_name);
    check_pixel(512, 526, 8'd228);
  endtask

  // Four spokes 5 counts apart towards the top edge. Sample 511 of azimuth
  // 3922 lies at (377, 19) in tile 11 and carries the given value, and its
  // neighbours along the spoke make no entry.
  task automatic send_fan(input logic [7:0] value);
    logic [7:0] samples [$];

    for (int k = 0; k < 4; k++) begin
      samples.delete();
      add_samples(samples, random.range(520, 600), 10, 8'h80);
      if (k == 2) begin
        for (int n = 505; n <= 517; n++) samples[n] = 8'h20;
        samples[511] = value;
      end
      spoke(12'(3912 + 5 * k), samples);
    end
  endtask

  // Case 2. The fan touches about 20 tiles in scan 0 and again in scan 128,
  // every image byte 0xFF. Pixel (377, 19) must end at 197, the tile decayed by
  // 128 to 127 and then the entry merged. A bin of scan 128 taken as older than
  // the last visit is merged without decay, and the walk then leaves 127.
  task automatic run_scan128();
    watchdog = 1500000;
    bring_up(8'h80, 8'd1, 8'd2, 1'b0);
    send_fan(8'hF0);
    repeat (2) header(azimuth);
    wait_taken();
    while (quiet < 600) @(posedge clk);
    paced_scans(128, 0);
    send_fan(8'd197);
    flush(2, WALK_QUIET);
    check_image(test_name);
    check_pixel(377, 19, 8'd197);
  endtask

  // Case 3. An entry of 240 at (512, 512) in scan 100, in a bin that stays open
  // with PASS_SPOKES 255 while the scans go on to 129 and the walk passes tile 528.
  // The background pixel (520, 520) must end at 155, decayed by the 100 scans up
  // to the touch. A walk visit of the tile at scan 128, ahead of the bin, leaves
  // 127.
  task automatic run_walk_open_bin();
    logic [7:0] samples [$];

    watchdog = 2000000;
    bring_up(8'h80, 8'd1, 8'd255, 1'b0);
    paced_scans(100, 0);
    samples = '{8'hF0, 8'h00};
    spoke(12'd2048, samples);
    paced_scans(129, 0);
    while (quiet < WALK_QUIET) @(posedge clk);
    flush(255, WALK_QUIET);
    check_image(test_name);
    check_pixel(520, 520, 8'd155);
  endtask

  // Case 4. Tile 528 is touched in scan 0 and again in scan 298, after scans of
  // about 110 cycles, every image byte 0xFF. The background pixel (520, 520) must
  // end at 0, decayed by 298 scans. Where the walk falls behind and the ages wrap,
  // the last bin is decayed by 42 scans to 213. A design that holds back scan
  // starts while its walk is behind makes this run long, hence its watchdog.
  task automatic run_fast_scans();
    logic [7:0] samples [$];

    watchdog = 3000000;
    bring_up(8'h80, 8'd1, 8'd1, 1'b0);
    samples = '{8'hF0, 8'hF0};
    spoke(12'd2048, samples);
    header(12'd2048);
    wait_taken();
    while (quiet < 600) @(posedge clk);
    paced_scans(298, 110);
    samples = '{8'h00, 8'h00};
    spoke(12'd2048, samples);
    flush(1, WALK_QUIET);
    check_image(test_name);
    check_pixel(520, 520, 8'd0);
  endtask

  // WATCHDOG

  always @(posedge clk) begin
    if (cycle > watchdog) begin
      miss($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MAIN

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "visit_order";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(64'(seed));
    $display("run %s, %0d bins, seed %0d, clk period %0.3f ns", test_name, BINS, seed, period_ns);

    case (test_name)
      "visit_order":     run_visit_order();
      "background_wait": run_background_wait();
      "scan128":         run_scan128();
      "walk_open_bin":   run_walk_open_bin();
      "fast_scans":      run_fast_scans();
      default:           miss($sformatf("unknown run %s", test_name));
    endcase

    @(negedge clk);
    errors += u_memory.errors;
    $display("run %s ends after %0d cycles with %0d errors", test_name, cycle, errors);
    $display("%s", errors == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule
