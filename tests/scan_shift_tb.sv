// Shifts a pattern through every scan chain of a placed netlist and checks each chain's length.
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime HALF_PERIOD = 20ns;
  localparam int MAX_LENGTH = 4096;

  // CLOCKS AND TEST PINS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) hclk = ~hclk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
  // The resets are held asserted: test_mode must keep every flop out of reset.
`ifdef SCAN_TOP
  psc dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b0),
    .spoke_valid   (1'b0),
    .spoke_ready   (),
    .spoke_first   (1'b0),
    .spoke_last    (1'b0),
    .spoke_data    (16'h0000),
    .fb_req_valid  (),
    .fb_req_ready  (1'b0),
    .fb_req_write  (),
    .fb_req_addr   (),
    .fb_req_wdata  (),
    .fb_rsp_valid  (1'b0),
    .fb_rsp_ready  (),
    .fb_rsp_rdata  (64'h0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .irq           (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  psc_engine dut (
    .clk              (clk),
    .rst_n            (1'b0),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .desc_valid       (1'b0),
    .desc_ready       (),
    .desc_tile        (10'h0),
    .desc_buffer      (1'b0),
    .desc_full        (1'b0),
    .desc_mask        (16'h0),
    .desc_elapsed     (8'h0),
    .desc_step        (8'h0),
    .desc_count0      (8'h0),
    .desc_count1      (8'h0),
    .desc_alarm_level (8'h0),
    .entry_valid      (1'b0),
    .entry_data       (32'h0),
    .entry_ready      (),
    .done_valid       (),
    .done_buffer      (),
    .done_tile        (),
    .fb_req_valid     (),
    .fb_req_ready     (1'b0),
    .fb_req_write     (),
    .fb_req_buffer    (),
    .fb_req_word      (),
    .fb_req_beat      (),
    .fb_req_wdata     (),
    .fb_rsp_valid     (1'b0),
    .fb_rsp_rdata     (32'h0),
    .fb_rsp_credit    (),
    .pix_csb0         (),
    .pix_web0         (),
    .pix_wmask0       (),
    .pix_addr0        (),
    .pix_din0         (),
    .pix_csb1         (),
    .pix_addr1        (),
    .pix_dout1        (32'h0)
  );
`endif

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "scan: no length for chain %0d (+chain%0d=N)", k, k);
      end
      if (length[k] > longest) longest = length[k];
    end
  end

  // PATTERN
  // Every chain gets its own sequence, so that two crossed chains cannot
  // pass: zeros, a walking one at a place of its own, an alternating run,
  // then a pseudo-random tail from a seed of its own.
  int pattern_length;
  logic pattern [CHAINS][];

  function automatic logic pattern_bit(int chain, int i, ref logic [15:0] lfsr);
    int one = 8 + 3 * chain;
    if (i < 80) return i == one;
    if (i < 208) return (i + chain) % 2;
    lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // SHIFT
  // scan_in changes 10 ns after a rising edge and scan_out is sampled 5 ns
  // before the next one, so that the sample after n edges shows the bit
  // shifted in n edges ago.
  logic seen [CHAINS][];
  int failures = 0;

  initial begin
    int cycles;
    logic [15:0] lfsr;
    #1;
    pattern_length = longest + 256;
    cycles = pattern_length + longest + 4;
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k] = new[cycles];
      seen[k] = new[cycles];
      lfsr = 16'hace1 ^ 16'(k * 16'h1357);
      for (int i = 0; i < cycles; i++) pattern[k][i] = pattern_bit(k, i, lfsr);
    end

    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      #10ns;
      for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][i];
      @(negedge clk);
      #15ns;
      for (int k = 0; k < CHAINS; k++) seen[k][i] = scan_out[k];
    end

    // CHECK
    for (int k = 0; k < CHAINS; k++) begin
      automatic int mismatches = 0;
      automatic int lag = -1;
      for (int i = length[k]; i < cycles; i++) begin
        if (seen[k][i] !== pattern[k][i - length[k]]) mismatches++;
      end
      for (int d = 0; d < cycles - 64 && lag < 0; d++) begin
        int j;
        for (j = d; j < cycles; j++) begin
          if (seen[k][j] !== pattern[k][j - d]) break;
        end
        if (j == cycles) lag = d;
      end
      if (mismatches == 0) begin
        $display("scan: chain %0d passes, %0d flops", k, length[k]);
      end else begin
        failures++;
        if (lag >= 0) begin
          $display("scan: chain %0d FAILS, the pattern comes out after %0d shifts, not %0d", k, lag, length[k]);
        end else begin
          $display("scan: chain %0d FAILS, %0d of %0d bits differ and the pattern comes out at no delay",
                   k, mismatches, cycles - length[k]);
        end
      end
    end

    if (failures) begin
      $error("scan: %0d of %0d chains fail", failures, CHAINS);
    end else begin
      $display("scan: all %0d chains pass", CHAINS);
    end
    $finish;
  end

endmodule
