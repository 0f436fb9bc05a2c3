// Drives the RTL top with clocks, resets, spokes, an idle AHB master and a simple frame-buffer memory.
`timescale 1ns/1ps
module psc_check_harness;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  always #6.25ns clk = ~clk;
  initial begin
    #3.3ns;
    forever #10ns hclk = ~hclk;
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

  // FRAME-BUFFER MEMORY
  // In order, always ready, a fixed latency. A beat never written reads as
  // a pattern of its address, so that loaded tiles hold known pixels.
  localparam int LATENCY = 12;
  logic [63:0] beats [longint];
  longint      read_due [$];
  logic [63:0] read_data [$];
  longint      requests = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due.delete();
      read_data.delete();
      fb_rsp_valid <= 1'b0;
    end else begin
      if (fb_req_valid && fb_req_ready) begin
        requests++;
        if (fb_req_write) begin
          beats[longint'(fb_req_addr)] = fb_req_wdata;
        end else begin
          read_due.push_back(cycle + LATENCY);
          read_data.push_back(beats.exists(longint'(fb_req_addr)) ? beats[longint'(fb_req_addr)]
                              : {2{32'h9e3779b9 * 32'(fb_req_addr)}} & 64'h3f3f3f3f3f3f3f3f);
        end
      end
      if (fb_rsp_valid && fb_rsp_ready) begin
        void'(read_due.pop_front());
        void'(read_data.pop_front());
      end
      if (read_due.size() != 0 && read_due[0] <= cycle) begin
        fb_rsp_valid <= 1'b1;
        fb_rsp_rdata <= read_data[0];
      end else begin
        fb_rsp_valid <= 1'b0;
      end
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

  // SPOKES
  task automatic push_beat(input bit first, input bit last, input logic [15:0] data);
    spoke_valid <= 1'b1;
    spoke_first <= first;
    spoke_last <= last;
    spoke_data <= data;
    @(posedge clk);
    while (!spoke_ready) @(posedge clk);
    spoke_valid <= 1'b0;
  endtask

  // A spoke of beats samples at the given value; value_step varies them so
  // that entries differ.
  task automatic send_spoke(input logic [11:0] azimuth, input int beats, input logic [7:0] value);
    push_beat(1'b1, beats == 0, {4'h0, azimuth});
    for (int k = 0; k < beats; k++) begin
      push_beat(1'b0, k == beats - 1, {8'(value + 8'(k % 7)), 8'(value + 8'(k % 5))});
    end
  endtask

  task automatic send_header(input logic [11:0] azimuth);
    push_beat(1'b1, 1'b1, {4'h0, azimuth});
  endtask

  task automatic wait_spoke_ready(input int limit);
    int waited = 0;
    while (spoke_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > limit) $fatal(1, "harness: spoke_ready not up after %0d cycles", limit);
    end
  endtask

  task automatic wait_quiet(input int quiet, input int limit);
    int still = 0;
    int waited = 0;
    while (still < quiet) begin
      @(posedge clk);
      waited++;
      still = (fb_req_valid === 1'b1 || read_due.size() != 0) ? 0 : still + 1;
      if (waited > limit) $fatal(1, "harness: frame-buffer port still busy after %0d cycles", limit);
    end
  endtask

endmodule
