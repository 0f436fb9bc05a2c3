// Binds the pin watch into every tile engine partition, for the project's own runs.
bind psc_engine psc_engine_watch u_watch (
  .clk          (clk),
  .rst_n        (rst_n),
  .desc_valid   (desc_valid),
  .desc_ready   (desc_ready),
  .desc_tile    (desc_tile),
  .desc_buffer  (desc_buffer),
  .desc_full    (desc_full),
  .desc_mask    (desc_mask),
  .desc_count0  (desc_count0),
  .desc_count1  (desc_count1),
  .entry_valid  (entry_valid),
  .entry_ready  (entry_ready),
  .done_valid   (done_valid),
  .done_buffer  (done_buffer),
  .done_tile    (done_tile),
  .fb_req_valid (fb_req_valid),
  .fb_req_ready (fb_req_ready),
  .fb_req_write (fb_req_write),
  .fb_rsp_valid (fb_rsp_valid)
);
