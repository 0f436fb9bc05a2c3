// Tile scheduler: visit dispatch and the entry streams from the bin SRAMs.
module psc_scheduler (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [7:0]            scan,
  input  logic [7:0]            cfg_decay_step,
  input  logic [7:0]            cfg_alarm_level,
  output logic                  clear_done,

  input  logic                  close_valid,
  output logic                  close_ready,
  input  logic [9:0]            close_tile,
  input  logic [7:0]            close_scan,
  input  logic [15:0]           close_mask,
  input  logic [4:0]            close_head0,
  input  logic [7:0]            close_count0,
  input  logic [4:0]            close_head1,
  input  logic [7:0]            close_count1,
  output logic [4:0]            link_chunk0,
  input  logic [4:0]            link_next0,
  output logic [4:0]            link_chunk1,
  input  logic [4:0]            link_next1,
  output logic                  free0_valid,
  output logic [4:0]            free0_chunk,
  output logic                  free1_valid,
  output logic [4:0]            free1_chunk,

  output logic                  age_csb0,
  output logic                  age_web0,
  output logic [9:0]            age_addr0,
  output logic [7:0]            age_din0,
  output logic                  age_csb1,
  output logic [9:0]            age_addr1,
  input  logic [7:0]            age_dout1,

  output logic                  bin0_csb1,
  output logic [8:0]            bin0_addr1,
  input  logic [31:0]           bin0_dout1,
  output logic                  bin1_csb1,
  output logic [8:0]            bin1_addr1,
  input  logic [31:0]           bin1_dout1,

  output logic [3:0]            desc_valid,
  input  logic [3:0]            desc_ready,
  output logic [9:0]            desc_tile,
  output logic                  desc_buffer,
  output logic                  desc_full,
  output logic [15:0]           desc_mask,
  output logic [7:0]            desc_elapsed,
  output logic [7:0]            desc_step,
  output logic [7:0]            desc_count0,
  output logic [7:0]            desc_count1,
  output logic [7:0]            desc_alarm_level,

  output logic [3:0]            entry_valid,
  output logic [3:0][31:0]      entry_data,
  input  logic [3:0]            entry_ready,

  input  logic [3:0]            done_valid,
  input  logic [3:0]            done_buffer,
  input  logic [3:0][9:0]       done_tile,

  output logic [3:0][1:0][9:0]  buffer_tile,
  input  logic [3:0][1:0]       write_pending
);

  logic       desc_from_bin;
  logic       record_write;
  logic [1:0] record_engine;
  logic       record_buffer;
  logic [3:0] next_buffer;

  psc_scheduler_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan          (scan),
    .clear_done    (clear_done),
    .close_valid   (close_valid),
    .close_ready   (close_ready),
    .close_tile    (close_tile),
    .close_scan    (close_scan),
    .close_count0  (close_count0),
    .close_count1  (close_count1),
    .age_csb0      (age_csb0),
    .age_web0      (age_web0),
    .age_addr0     (age_addr0),
    .age_din0      (age_din0),
    .age_csb1      (age_csb1),
    .age_addr1     (age_addr1),
    .age_dout1     (age_dout1),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_tile     (desc_tile),
    .desc_buffer   (desc_buffer),
    .desc_full     (desc_full),
    .desc_elapsed  (desc_elapsed),
    .desc_from_bin (desc_from_bin),
    .done_valid    (done_valid),
    .done_buffer   (done_buffer),
    .done_tile     (done_tile),
    .buffer_tile   (buffer_tile),
    .write_pending (write_pending),
    .record_write  (record_write),
    .record_engine (record_engine),
    .record_buffer (record_buffer),
    .next_buffer   (next_buffer)
  );

  // Walk visits carry no entries
  assign desc_mask = close_mask;
  assign desc_count0 = desc_from_bin ? close_count0 : 8'd0;
  assign desc_count1 = desc_from_bin ? close_count1 : 8'd0;
  assign desc_step = cfg_decay_step;
  assign desc_alarm_level = cfg_alarm_level;

  logic [1:0]       bin_csb1;
  logic [1:0][8:0]  bin_addr1;
  logic [1:0][4:0]  link_chunk;
  logic [1:0]       free_valid;
  logic [1:0][4:0]  free_chunk;

  psc_scheduler_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .record_write  (record_write),
    .record_engine (record_engine),
    .record_buffer (record_buffer),
    .next_buffer   (next_buffer),
    .close_head    ({close_head1, close_head0}),
    .close_count   ({close_count1, close_count0}),
    .bin_csb1      (bin_csb1),
    .bin_addr1     (bin_addr1),
    .bin_dout1     ({bin1_dout1, bin0_dout1}),
    .link_chunk    (link_chunk),
    .link_next     ({link_next1, link_next0}),
    .free_valid    (free_valid),
    .free_chunk    (free_chunk),
    .entry_valid   (entry_valid),
    .entry_data    (entry_data),
    .entry_ready   (entry_ready)
  );

  assign bin0_csb1 = bin_csb1[0];
  assign bin1_csb1 = bin_csb1[1];
  assign bin0_addr1 = bin_addr1[0];
  assign bin1_addr1 = bin_addr1[1];
  assign link_chunk0 = link_chunk[0];
  assign link_chunk1 = link_chunk[1];
  assign free0_valid = free_valid[0];
  assign free1_valid = free_valid[1];
  assign free0_chunk = free_chunk[0];
  assign free1_chunk = free_chunk[1];

endmodule
