// Tile engine partition: load, decay, merge and store of one tile at a time.
module psc_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [9:0]  desc_tile,
  input  logic        desc_buffer,
  input  logic        desc_full,
  input  logic [15:0] desc_mask,
  input  logic [7:0]  desc_elapsed,
  input  logic [7:0]  desc_step,
  input  logic [7:0]  desc_count0,
  input  logic [7:0]  desc_count1,
  input  logic [7:0]  desc_alarm_level,

  input  logic        entry_valid,
  input  logic [31:0] entry_data,
  output logic        entry_ready,

  output logic        done_valid,
  output logic        done_buffer,
  output logic [9:0]  done_tile,

  output logic        fb_req_valid,
  input  logic        fb_req_ready,
  output logic        fb_req_write,
  output logic        fb_req_buffer,
  output logic        fb_req_word,
  output logic [6:0]  fb_req_beat,
  output logic [31:0] fb_req_wdata,

  input  logic        fb_rsp_valid,
  input  logic [31:0] fb_rsp_rdata,
  output logic        fb_rsp_credit,

  output logic        pix_csb0,
  output logic        pix_web0,
  output logic [3:0]  pix_wmask0,
  output logic [8:0]  pix_addr0,
  output logic [31:0] pix_din0,
  output logic        pix_csb1,
  output logic [8:0]  pix_addr1,
  input  logic [31:0] pix_dout1
);

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // Driven once the flow stitches the chains
  assign scan_out = 4'b0000;

  // DESCRIPTOR INPUT REGISTER
  logic        take;
  logic        take_buffer;
  logic [9:0]  take_tile;
  logic        take_full;
  logic [15:0] take_mask;
  logic [7:0]  take_elapsed;
  logic [7:0]  take_step;
  logic [7:0]  take_count0;
  logic [7:0]  take_count1;
  logic        desc_clk;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      take <= 1'b0;
    end else begin
      take <= desc_valid && desc_ready;
    end
  end

  psc_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_valid && desc_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    take_buffer <= desc_buffer;
    take_tile <= desc_tile;
    take_full <= desc_full;
    take_mask <= desc_mask;
    take_elapsed <= desc_elapsed;
    take_step <= desc_step;
    take_count0 <= desc_count0;
    take_count1 <= desc_count1;
  end

  // ENTRY INPUT REGISTER
  logic        entry_taken;
  logic [19:0] entry;
  logic        entry_clk;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      entry_taken <= 1'b0;
    end else begin
      entry_taken <= entry_valid && entry_ready;
    end
  end

  psc_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (entry_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= entry_data[19:0];
  end

  // PIXEL READ CAPTURE
  // Port 1 data arrives late in the cycle, so it goes straight into a flop.
  logic [31:0] pix_rdata;

  always_ff @(posedge clk) begin
    pix_rdata <= pix_dout1;
  end

  // UNITS
  logic        merge_busy;
  logic        merge_pipe_busy;
  logic        merge_buffer;
  logic        merge_write_valid;
  logic [8:0]  merge_write_addr;
  logic [3:0]  merge_write_mask;
  logic [31:0] merge_write_data;

  logic        load_start;
  logic        load_buffer;
  logic [15:0] load_mask;
  logic        load_done;
  logic        load_read_valid;
  logic [6:0]  load_read_beat;
  logic        load_read_taken;
  logic        load_write_valid;
  logic [8:0]  load_write_addr;
  logic [31:0] load_write_data;

  logic        store_start;
  logic        store_buffer;
  logic [15:0] store_mask;
  logic        store_done;
  logic        store_read_issue;
  logic [8:0]  store_read_addr;
  logic        store_write_valid;
  logic [6:0]  store_write_beat;
  logic        store_write_word;
  logic [31:0] store_write_data;
  logic        store_write_last;
  logic        store_write_taken;

  assign merge_busy = entry_taken || merge_pipe_busy;

  psc_engine_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_eff_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .take         (take),
    .take_buffer  (take_buffer),
    .take_tile    (take_tile),
    .take_full    (take_full),
    .take_mask    (take_mask),
    .take_count0  (take_count0),
    .take_count1  (take_count1),
    .desc_ready   (desc_ready),
    .entry_valid  (entry_valid),
    .entry_taken  (entry_taken),
    .entry_ready  (entry_ready),
    .merge_busy   (merge_busy),
    .load_start   (load_start),
    .load_buffer  (load_buffer),
    .load_mask    (load_mask),
    .load_done    (load_done),
    .merge_buffer (merge_buffer),
    .store_start  (store_start),
    .store_buffer (store_buffer),
    .store_mask   (store_mask),
    .store_done   (store_done),
    .done_valid   (done_valid),
    .done_buffer  (done_buffer),
    .done_tile    (done_tile)
  );

  psc_engine_load u_load (
    .clk           (clk),
    .rst_n         (rst_eff_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .start         (load_start),
    .buffer        (load_buffer),
    .mask          (load_mask),
    .done          (load_done),
    .take          (take),
    .take_buffer   (take_buffer),
    .take_full     (take_full),
    .take_elapsed  (take_elapsed),
    .take_step     (take_step),
    .merge_busy    (merge_busy),
    .read_valid    (load_read_valid),
    .read_beat     (load_read_beat),
    .read_taken    (load_read_taken),
    .fb_rsp_valid  (fb_rsp_valid),
    .fb_rsp_rdata  (fb_rsp_rdata),
    .fb_rsp_credit (fb_rsp_credit),
    .write_valid   (load_write_valid),
    .write_addr    (load_write_addr),
    .write_data    (load_write_data)
  );

  psc_engine_merge u_merge (
    .clk         (clk),
    .rst_n       (rst_eff_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .entry_valid (entry_taken),
    .entry       (entry),
    .buffer      (merge_buffer),
    .read_data   (pix_rdata),
    .write_valid (merge_write_valid),
    .write_addr  (merge_write_addr),
    .write_mask  (merge_write_mask),
    .write_data  (merge_write_data),
    .busy        (merge_pipe_busy)
  );

  psc_engine_store u_store (
    .clk         (clk),
    .rst_n       (rst_eff_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .start       (store_start),
    .buffer      (store_buffer),
    .mask        (store_mask),
    .merge_read  (entry_taken),
    .read_issue  (store_read_issue),
    .read_addr   (store_read_addr),
    .read_data   (pix_rdata),
    .write_valid (store_write_valid),
    .write_beat  (store_write_beat),
    .write_word  (store_write_word),
    .write_data  (store_write_data),
    .write_last  (store_write_last),
    .write_taken (store_write_taken)
  );

  // PIXEL PORTS
  // Load and merge never write in the same cycle, and the merge owns port 1
  // whenever an entry sits in the input register.
  assign pix_csb0 = !(merge_write_valid || load_write_valid);
  assign pix_web0 = 1'b0;
  assign pix_wmask0 = merge_write_valid ? merge_write_mask : 4'hf;
  assign pix_addr0 = merge_write_valid ? merge_write_addr : load_write_addr;
  assign pix_din0 = merge_write_valid ? merge_write_data : load_write_data;

  assign pix_csb1 = !(entry_taken || store_read_issue);
  assign pix_addr1 = entry_taken ? {merge_buffer, entry[9:2]} : store_read_addr;

  // FRAME-BUFFER REQUEST REGISTER
  // fb_req_ready only steers this register and the units behind it. Reads
  // and write beats alternate when both are waiting, and word 1 of a beat
  // always follows its word 0.
  logic fb_advance;
  logic pick_store;
  logic store_turn;
  logic fb_req_last;

  assign fb_advance = !fb_req_valid || fb_req_ready;
  assign pick_store = store_write_valid && (!load_read_valid || store_turn || store_write_word);
  assign load_read_taken = fb_advance && load_read_valid && !pick_store;
  assign store_write_taken = fb_advance && pick_store;
  assign store_done = fb_req_valid && fb_req_ready && fb_req_last;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      fb_req_valid <= 1'b0;
      fb_req_write <= 1'b0;
      fb_req_buffer <= 1'b0;
      fb_req_word <= 1'b0;
      fb_req_beat <= 7'd0;
      fb_req_last <= 1'b0;
      store_turn <= 1'b0;
    end else if (fb_advance) begin
      fb_req_valid <= load_read_valid || store_write_valid;
      fb_req_write <= pick_store;
      fb_req_buffer <= pick_store ? store_buffer : load_buffer;
      fb_req_word <= pick_store && store_write_word;
      fb_req_beat <= pick_store ? store_write_beat : load_read_beat;
      fb_req_last <= pick_store && store_write_last;
      if (load_read_valid && store_write_valid) begin
        store_turn <= !pick_store;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_write_taken) begin
      fb_req_wdata <= store_write_data;
    end
  end

endmodule
