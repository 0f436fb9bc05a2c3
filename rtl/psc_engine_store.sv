// Tile store: port 1 reads and two write requests a beat.
module psc_engine_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        start,
  input  logic        buffer,
  input  logic [15:0] mask,

  input  logic        merge_read,
  output logic        read_issue,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data,

  output logic        write_valid,
  output logic [6:0]  write_beat,
  output logic        write_word,
  output logic [31:0] write_data,
  output logic        write_last,
  input  logic        write_taken
);

  // PORT 1 READS
  // A read gives way to the merge, which owns port 1 whenever an entry is
  // in the input register, and is issued again in a later cycle.
  logic       read_active;
  logic [6:0] read_beat;
  logic       read_beat_last;
  logic       read_word;
  logic [2:0] reserved;        // words read and not yet requested

  psc_engine_walk u_read_walk (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .mask    (mask),
    .advance (read_issue && read_word),
    .active  (read_active),
    .beat    (read_beat),
    .last    (read_beat_last)
  );

  assign read_issue = read_active && !merge_read && (reserved != 3'd4);
  assign read_addr = {buffer, read_beat, read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (read_issue) begin
        read_word <= !read_word;
      end
      if (read_issue && !write_taken) begin
        reserved <= reserved + 3'd1;
      end else if (write_taken && !read_issue) begin
        reserved <= reserved - 3'd1;
      end
    end
  end

  // READS IN FLIGHT
  logic [1:0] flight_valid;
  logic [8:0] flight_tag [2];  // beat, word and last flag
  logic [8:0] issue_tag;

  assign issue_tag = {read_beat, read_word, read_beat_last && read_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_tag[0] <= issue_tag;
    flight_tag[1] <= flight_tag[0];
  end

  // WORD BUFFER
  logic [2:0]  push_pointer;
  logic [2:0]  pop_pointer;
  logic [40:0] slot [4];
  logic [40:0] head;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic gated_clk;

    psc_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (flight_valid[1] && (push_pointer[1:0] == 2'(k))),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_gated (gated_clk)
    );

    logic [40:0] word;

    always_ff @(posedge gated_clk) begin
      word <= {read_data, flight_tag[1]};
    end

    assign slot[k] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pointer <= 3'd0;
      pop_pointer <= 3'd0;
    end else begin
      if (flight_valid[1]) begin
        push_pointer <= push_pointer + 3'd1;
      end
      if (write_taken) begin
        pop_pointer <= pop_pointer + 3'd1;
      end
    end
  end

  // WRITE REQUESTS
  // Word 0 is offered only with its word 1 behind it, so that the two
  // requests of a beat leave back to back.
  logic [2:0] held;

  assign held = push_pointer - pop_pointer;
  assign head = slot[pop_pointer[1:0]];
  assign write_valid = (held >= 3'd2) || ((held == 3'd1) && head[1]);
  assign write_data = head[40:9];
  assign write_beat = head[8:2];
  assign write_word = head[1];
  assign write_last = head[0];

endmodule
