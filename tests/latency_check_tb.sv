// Measures the cycles from each bin SRAM entry read to the pixel write it causes, on the RTL top.
`timescale 1ns/1ps
module latency_check_tb;

  localparam int BOUND = 8;

  psc_check_harness harness ();

  // PROBES
  // SRAM and partition inputs are read at the falling edge, half a cycle
  // before the rising edge that captures them.
  wire [1:0]       bin_csb1 = {harness.dut.u_bin_sram1.csb1, harness.dut.u_bin_sram0.csb1};
  wire [1:0][31:0] bin_dout1 = {harness.dut.u_bin_sram1.dout1, harness.dut.u_bin_sram0.dout1};

  wire [3:0]       desc_take = {
    harness.dut.u_engine3.desc_valid & harness.dut.u_engine3.desc_ready,
    harness.dut.u_engine2.desc_valid & harness.dut.u_engine2.desc_ready,
    harness.dut.u_engine1.desc_valid & harness.dut.u_engine1.desc_ready,
    harness.dut.u_engine0.desc_valid & harness.dut.u_engine0.desc_ready};
  wire [3:0]       entry_valid = {harness.dut.u_engine3.entry_valid, harness.dut.u_engine2.entry_valid,
                                  harness.dut.u_engine1.entry_valid, harness.dut.u_engine0.entry_valid};
  wire [3:0][31:0] entry_data = {harness.dut.u_engine3.entry_data, harness.dut.u_engine2.entry_data,
                                 harness.dut.u_engine1.entry_data, harness.dut.u_engine0.entry_data};
  wire [3:0]       pix_write = {
    !harness.dut.u_pix_sram3.csb0 & !harness.dut.u_pix_sram3.web0,
    !harness.dut.u_pix_sram2.csb0 & !harness.dut.u_pix_sram2.web0,
    !harness.dut.u_pix_sram1.csb0 & !harness.dut.u_pix_sram1.web0,
    !harness.dut.u_pix_sram0.csb0 & !harness.dut.u_pix_sram0.web0};
  wire [3:0][8:0]  pix_addr0 = {harness.dut.u_pix_sram3.addr0, harness.dut.u_pix_sram2.addr0,
                                harness.dut.u_pix_sram1.addr0, harness.dut.u_pix_sram0.addr0};
  wire [3:0][3:0]  pix_wmask0 = {harness.dut.u_pix_sram3.wmask0, harness.dut.u_pix_sram2.wmask0,
                                 harness.dut.u_pix_sram1.wmask0, harness.dut.u_pix_sram0.wmask0};
  wire [3:0][31:0] pix_din0 = {harness.dut.u_pix_sram3.din0, harness.dut.u_pix_sram2.din0,
                               harness.dut.u_pix_sram1.din0, harness.dut.u_pix_sram0.din0};
  wire [3:0]       desc_buffer = {harness.dut.u_engine3.desc_buffer, harness.dut.u_engine2.desc_buffer,
                                  harness.dut.u_engine1.desc_buffer, harness.dut.u_engine0.desc_buffer};
  wire [3:0][8:0]  desc_entries = {
    9'(harness.dut.u_engine3.desc_count0) + 9'(harness.dut.u_engine3.desc_count1),
    9'(harness.dut.u_engine2.desc_count0) + 9'(harness.dut.u_engine2.desc_count1),
    9'(harness.dut.u_engine1.desc_count0) + 9'(harness.dut.u_engine1.desc_count1),
    9'(harness.dut.u_engine0.desc_count0) + 9'(harness.dut.u_engine0.desc_count1)};

  // ENTRY TRACKING
  typedef struct {
    longint      read_edge;
    logic [31:0] data;
    logic        buffer;
  } entry_t;

  typedef struct {
    logic buffer;
    int   left;
  } visit_t;

  longint reads [2][$];            // read edges waiting for their data
  entry_t read_entries [2][$];     // read, not yet at a partition
  entry_t engine_entries [4][$];   // at a partition, not yet written
  visit_t visits [4][$];

  int matched = 0;
  int largest = 0;
  int smallest = 1000;
  int histogram [int];
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("latency check: %0t %s", $time, text);
  endfunction

  // Lanes painted by an entry: x - span to x + span within its word.
  function automatic logic [3:0] lanes(logic [31:0] entry);
    int x = entry[1:0];
    int span = entry[19:18];
    logic [3:0] mask = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane >= x - span && lane <= x + span) mask[lane] = 1'b1;
    end
    return mask;
  endfunction

  always @(negedge harness.clk) begin
    automatic longint edge_next = harness.cycle + 1;

    // Bin reads captured at the next edge; their data comes after it
    for (int p = 0; p < 2; p++) begin
      if (bin_csb1[p] === 1'b0) reads[p].push_back(edge_next);
    end

    // Descriptors and entries taken by the partitions at the next edge
    for (int k = 0; k < 4; k++) begin
      if (desc_take[k] === 1'b1 && desc_entries[k] != 0) begin
        visits[k].push_back('{buffer: desc_buffer[k], left: desc_entries[k]});
      end
      if (entry_valid[k] === 1'b1) begin
        automatic int port = -1;
        automatic entry_t entry;
        for (int p = 0; p < 2; p++) begin
          if (read_entries[p].size() != 0 && read_entries[p][0].data === entry_data[k]
              && (port < 0 || read_entries[p][0].read_edge < read_entries[port][0].read_edge)) begin
            port = p;
          end
        end
        if (port < 0) begin
          fail($sformatf("u_engine%0d takes entry %h that no bin SRAM read gave", k, entry_data[k]));
        end else if (visits[k].size() == 0) begin
          fail($sformatf("u_engine%0d takes entry %h without a visit", k, entry_data[k]));
          void'(read_entries[port].pop_front());
        end else begin
          entry = read_entries[port].pop_front();
          entry.buffer = visits[k][0].buffer;
          engine_entries[k].push_back(entry);
          visits[k][0].left--;
          if (visits[k][0].left == 0) void'(visits[k].pop_front());
        end
      end
    end

    // Pixel writes captured at the next edge, matched with the oldest
    // entry of that partition to the same buffer and word
    for (int k = 0; k < 4; k++) begin
      if (pix_write[k] === 1'b1) begin
        for (int i = 0; i < engine_entries[k].size(); i++) begin
          automatic entry_t entry = engine_entries[k][i];
          if (pix_addr0[k] === {entry.buffer, entry.data[9:2]}) begin
            automatic int cycles = int'(edge_next - entry.read_edge);
            automatic logic [3:0] painted = lanes(entry.data);
            for (int lane = 0; lane < 4; lane++) begin
              if (painted[lane] && (pix_wmask0[k][lane] !== 1'b1 || pix_din0[k][8 * lane +: 8] < entry.data[17:10])) begin
                fail($sformatf("u_pix_sram%0d write %h mask %b does not hold entry %h", k, pix_din0[k],
                               pix_wmask0[k], entry.data));
                break;
              end
            end
            matched++;
            if (cycles > largest) largest = cycles;
            if (cycles < smallest) smallest = cycles;
            if (histogram.exists(cycles)) histogram[cycles]++; else histogram[cycles] = 1;
            engine_entries[k].delete(i);
            break;
          end
        end
      end
    end
  end

  // Read data is valid after the falling edge and held until the next
  // rising edge.
  always @(negedge harness.clk) begin
    #5ns;
    for (int p = 0; p < 2; p++) begin
      if (reads[p].size() != 0 && reads[p][0] == harness.cycle) begin
        automatic entry_t entry;
        entry.read_edge = reads[p].pop_front();
        entry.data = bin_dout1[p];
        entry.buffer = 1'b0;
        if ($isunknown(entry.data)) fail($sformatf("bin SRAM %0d reads unknown data", p));
        read_entries[p].push_back(entry);
      end
    end
  end

  // SCENE
  // Twelve spokes of 128 cells a few counts apart, every sample above the
  // threshold, then enough empty headers to close every bin.
  initial begin
    logic [31:0] data;

    repeat (8) @(posedge harness.hclk);
    #1ns harness.hresetn = 1'b1;
    repeat (20) @(posedge harness.clk);
    #1ns harness.rst_n = 1'b1;
    harness.wait_spoke_ready(4000);

    for (int s = 0; s < 12; s++) begin
      harness.send_spoke(12'(1000 + 6 * s), 64, 8'(8'h40 + 8'(9 * s)));
    end
    for (int s = 0; s < 10; s++) begin
      harness.send_header(12'(1000 + 6 * 12));
    end
    harness.wait_quiet(300, 40000);

    // VERDICT
    for (int p = 0; p < 2; p++) begin
      if (reads[p].size() || read_entries[p].size()) begin
        fail($sformatf("%0d entries of bin SRAM %0d never reached a partition", reads[p].size() + read_entries[p].size(), p));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (engine_entries[k].size()) fail($sformatf("%0d entries of u_engine%0d never written", engine_entries[k].size(), k));
    end
    foreach (histogram[cycles]) $display("latency check: %0d entries in %0d cycles", histogram[cycles], cycles);
    if (matched < 1000) fail($sformatf("only %0d entries matched", matched));
    if (largest > BOUND) fail($sformatf("largest latency %0d cycles, bound %0d", largest, BOUND));
    if (errors) begin
      $error("latency check: fails, %0d entries, largest %0d cycles, bound %0d", matched, largest, BOUND);
    end else begin
      $display("latency check: passes, %0d entries, %0d to %0d cycles from bin read to pixel write, bound %0d",
               matched, smallest, largest, BOUND);
    end
    $finish;
  end

endmodule
