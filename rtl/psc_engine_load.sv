// Tile load: read requests, response buffer, decay and pixel writes on port 0.
module psc_engine_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        start,
  input  logic        buffer,
  input  logic [15:0] mask,
  output logic        done,

  input  logic        take,
  input  logic        take_buffer,
  input  logic        take_full,
  input  logic [7:0]  take_elapsed,
  input  logic [7:0]  take_step,

  input  logic        merge_busy,

  output logic        read_valid,
  output logic [6:0]  read_beat,
  input  logic        read_taken,

  input  logic        fb_rsp_valid,
  input  logic [31:0] fb_rsp_rdata,
  output logic        fb_rsp_credit,

  output logic        write_valid,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data
);

  // READ REQUESTS
  logic       request_active;
  logic [4:0] credits;         // free beats of the response buffer

  psc_engine_walk u_request_walk (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .mask    (mask),
    .advance (read_taken),
    .active  (request_active),
    .beat    (read_beat),
    .last    ()
  );

  assign read_valid = request_active && (credits != 5'd0) && !merge_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 5'd16;
    end else if (read_taken && !fb_rsp_credit) begin
      credits <= credits - 5'd1;
    end else if (fb_rsp_credit && !read_taken) begin
      credits <= credits + 5'd1;
    end
  end

  // RESPONSE INPUT REGISTER
  logic        response_valid;
  logic [31:0] response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= fb_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= fb_rsp_rdata;
  end

  // RESPONSE BUFFER
  // Sixteen beats of two words, each word on its own gated clock. Sixteen
  // credits cover the round trip of a read at 16 cycles of memory latency, so a
  // load drains one word a cycle.
  logic [5:0]  write_pointer;
  logic [5:0]  read_pointer;
  logic [31:0] slot [32];

  for (genvar k = 0; k < 32; k++) begin : g_slot
    logic gated_clk;

    psc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (response_valid && (write_pointer[4:0] == 5'(k))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (gated_clk)
    );

    logic [31:0] word;

    always_ff @(posedge gated_clk) begin
      word <= response_data;
    end

    assign slot[k] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
    end else if (response_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // DRAIN TO PORT 0
  logic        drain;
  logic        drain_word;
  logic [6:0]  drain_beat;
  logic        drain_last;
  logic [31:0] decayed;

  assign drain = (write_pointer != read_pointer) && !merge_busy;

  psc_engine_walk u_drain_walk (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .mask    (mask),
    .advance (drain && drain_word),
    .active  (),
    .beat    (drain_beat),
    .last    (drain_last)
  );

  psc_engine_decay u_decay (
    .clk          (clk),
    .take         (take),
    .take_buffer  (take_buffer),
    .take_full    (take_full),
    .take_elapsed (take_elapsed),
    .take_step    (take_step),
    .buffer       (buffer),
    .pixels_in    (slot[read_pointer[4:0]]),
    .pixels_out   (decayed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 6'd0;
      drain_word <= 1'b0;
      write_valid <= 1'b0;
      fb_rsp_credit <= 1'b0;
      done <= 1'b0;
    end else begin
      write_valid <= drain;
      fb_rsp_credit <= drain && drain_word;
      done <= drain && drain_word && drain_last;
      if (drain) begin
        drain_word <= !drain_word;
        read_pointer <= read_pointer + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      write_addr <= {buffer, drain_beat, drain_word};
      write_data <= decayed;
    end
  end

endmodule
