// Applies both resets to the RTL top from an unknown start and checks that every control output is known after.
`timescale 1ns/1ps
module reset_check_tb;

  psc_check_harness harness ();

  // CONTROL OUTPUTS
  // Read at the falling edge of their clock, once the reset has had four
  // edges to act.
  localparam int ACT_EDGES = 4;

  wire [3:0] core_outputs = {harness.spoke_ready, harness.fb_req_valid, harness.fb_req_write, harness.fb_rsp_ready};
  wire [2:0] fabric_outputs = {harness.ahb_hreadyout, harness.ahb_hresp, harness.irq};
  localparam string CORE_NAMES [4] = '{"spoke_ready", "fb_req_valid", "fb_req_write", "fb_rsp_ready"};
  localparam string FABRIC_NAMES [3] = '{"ahb_hreadyout", "ahb_hresp", "irq"};
  localparam string ENGINE_NAMES [8] = '{"desc_ready", "entry_ready", "done_valid", "fb_req_valid",
                                         "fb_rsp_credit", "pix_csb0", "pix_web0", "pix_csb1"};

  wire [3:0][7:0] engine_outputs;
  assign engine_outputs[0] = {harness.dut.u_engine0.desc_ready, harness.dut.u_engine0.entry_ready,
    harness.dut.u_engine0.done_valid, harness.dut.u_engine0.fb_req_valid, harness.dut.u_engine0.fb_rsp_credit,
    harness.dut.u_engine0.pix_csb0, harness.dut.u_engine0.pix_web0, harness.dut.u_engine0.pix_csb1};
  assign engine_outputs[1] = {harness.dut.u_engine1.desc_ready, harness.dut.u_engine1.entry_ready,
    harness.dut.u_engine1.done_valid, harness.dut.u_engine1.fb_req_valid, harness.dut.u_engine1.fb_rsp_credit,
    harness.dut.u_engine1.pix_csb0, harness.dut.u_engine1.pix_web0, harness.dut.u_engine1.pix_csb1};
  assign engine_outputs[2] = {harness.dut.u_engine2.desc_ready, harness.dut.u_engine2.entry_ready,
    harness.dut.u_engine2.done_valid, harness.dut.u_engine2.fb_req_valid, harness.dut.u_engine2.fb_rsp_credit,
    harness.dut.u_engine2.pix_csb0, harness.dut.u_engine2.pix_web0, harness.dut.u_engine2.pix_csb1};
  assign engine_outputs[3] = {harness.dut.u_engine3.desc_ready, harness.dut.u_engine3.entry_ready,
    harness.dut.u_engine3.done_valid, harness.dut.u_engine3.fb_req_valid, harness.dut.u_engine3.fb_rsp_credit,
    harness.dut.u_engine3.pix_csb0, harness.dut.u_engine3.pix_web0, harness.dut.u_engine3.pix_csb1};

  int core_edges = 0;
  int fabric_edges = 0;
  longint core_samples = 0;
  longint fabric_samples = 0;
  int unknowns = 0;

  function automatic void report_unknown(string name);
    unknowns++;
    if (unknowns <= 20) $display("reset check: %0t %s is unknown", $time, name);
  endfunction

  always @(negedge harness.clk) begin
    if (core_edges >= ACT_EDGES) begin
      core_samples++;
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(core_outputs[3 - i])) report_unknown(CORE_NAMES[i]);
      end
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 8; i++) begin
          if ($isunknown(engine_outputs[k][7 - i])) report_unknown($sformatf("u_engine%0d.%s", k, ENGINE_NAMES[i]));
        end
      end
    end
  end

  always @(negedge harness.hclk) begin
    if (fabric_edges >= ACT_EDGES) begin
      fabric_samples++;
      for (int i = 0; i < 3; i++) begin
        if ($isunknown(fabric_outputs[2 - i])) report_unknown(FABRIC_NAMES[i]);
      end
    end
  end

  // Edges seen with each reset asserted; once enough, the count stays.
  always @(posedge harness.clk) if (!harness.rst_n && core_edges < ACT_EDGES) core_edges++;
  always @(posedge harness.hclk) if (!harness.hresetn && fabric_edges < ACT_EDGES) fabric_edges++;

  // SEQUENCE
  initial begin
    logic [31:0] data;

    repeat (8) @(posedge harness.hclk);
    #1ns harness.hresetn = 1'b1;
    repeat (20) @(posedge harness.clk);
    #1ns harness.rst_n = 1'b1;

    harness.ahb_access(1'b0, 12'h000, 32'h0, data);
    if (data !== 32'h50534301) $error("reset check: ID reads %h", data);
    harness.ahb_access(1'b1, 12'h008, 32'h20, data);
    harness.ahb_access(1'b1, 12'h020, 32'h1, data);

    harness.wait_spoke_ready(4000);
    for (int s = 0; s < 6; s++) begin
      harness.send_spoke(12'(512 + 8 * s), 48, 8'h30);
    end
    for (int s = 0; s < 9; s++) begin
      harness.send_header(12'(512 + 40));
    end
    harness.wait_quiet(200, 20000);

    if (core_samples < 300 || fabric_samples < 100) begin
      $error("reset check: only %0d clk and %0d hclk samples", core_samples, fabric_samples);
    end
    if (harness.requests == 0) $error("reset check: the spokes made no frame-buffer request");
    if (unknowns) begin
      $error("reset check: %0d unknown control outputs", unknowns);
    end else begin
      $display("reset check: passes, %0d clk and %0d hclk samples, %0d requests, no unknown control output",
               core_samples, fabric_samples, harness.requests);
    end
    $finish;
  end

endmodule
