// Entry merge: byte-wise max of entries into their pixel words, one a cycle.
module psc_engine_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        entry_valid,
  input  logic [19:0] entry,
  input  logic        buffer,

  input  logic [31:0] read_data,

  output logic        write_valid,
  output logic [8:0]  write_addr,
  output logic [3:0]  write_mask,
  output logic [31:0] write_data,

  output logic        busy
);

  // Stages after the input register: read (address on port 1), merge (data
  // captured) and write (result on port 0), then two history registers.
  logic        read_valid;
  logic        merge_valid;
  logic        first_valid;

  logic [8:0]  read_word;
  logic [7:0]  read_intensity;
  logic [3:0]  read_lanes;

  logic [8:0]  merge_word;
  logic [7:0]  merge_intensity;
  logic [3:0]  merge_lanes;
  logic        merge_hit_write;
  logic        merge_hit_first;
  logic        merge_hit_second;

  logic [8:0]  first_word;
  logic [31:0] first_data;
  logic [31:0] second_data;

  logic        datapath_clk;

  assign busy = read_valid || merge_valid || write_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
      first_valid <= 1'b0;
    end else begin
      read_valid <= entry_valid;
      merge_valid <= read_valid;
      write_valid <= merge_valid;
      first_valid <= write_valid;
    end
  end

  // The data registers only matter while an entry is in the pipeline.
  psc_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (entry_valid || busy || first_valid),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_gated (datapath_clk)
  );

  // SPAN LANES
  logic [1:0] entry_lane;
  logic [1:0] entry_span;
  logic [3:0] entry_lanes;

  assign entry_lane = entry[1:0];
  assign entry_span = entry[19:18];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (2'(i) >= entry_lane) begin
        entry_lanes[i] = (2'(i) - entry_lane) <= entry_span;
      end else begin
        entry_lanes[i] = (entry_lane - 2'(i)) <= entry_span;
      end
    end
  end

  // READ STAGE
  // The forwarding compares are made here against the entries that will be
  // in the write and history registers when this entry reaches the merge.
  always_ff @(posedge datapath_clk) begin
    read_word <= {buffer, entry[9:2]};
    read_intensity <= entry[17:10];
    read_lanes <= entry_lanes;
  end

  always_ff @(posedge datapath_clk) begin
    merge_word <= read_word;
    merge_intensity <= read_intensity;
    merge_lanes <= read_lanes;
    merge_hit_write <= merge_valid && (merge_word == read_word);
    merge_hit_first <= write_valid && (write_addr == read_word);
    merge_hit_second <= first_valid && (first_word == read_word);
  end

  // MERGE STAGE
  logic [31:0] old_data;
  logic [31:0] merged;

  always_comb begin
    if (merge_hit_write) begin
      old_data = write_data;
    end else if (merge_hit_first) begin
      old_data = first_data;
    end else if (merge_hit_second) begin
      old_data = second_data;
    end else begin
      old_data = read_data;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (merge_lanes[i] && (merge_intensity > old_data[8*i +: 8])) begin
        merged[8*i +: 8] = merge_intensity;
      end else begin
        merged[8*i +: 8] = old_data[8*i +: 8];
      end
    end
  end

  // WRITE STAGE AND HISTORY
  always_ff @(posedge datapath_clk) begin
    write_addr <= merge_word;
    write_mask <= merge_lanes;
    write_data <= merged;
    first_word <= write_addr;
    first_data <= write_data;
    second_data <= first_data;
  end

endmodule
