// Chunk free map, allocation candidate and link table of one bin SRAM.
module psc_binner_chunks (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic       take,
  input  logic       link_write,
  input  logic [4:0] link_from,
  input  logic [3:0] release_count,
  input  logic       free_valid,
  input  logic [4:0] free_chunk,
  input  logic [4:0] link_chunk,
  output logic [4:0] link_next,

  output logic       available,
  output logic [4:0] chunk,
  output logic       low
);

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // FREE MAP AND CANDIDATE
  // The next candidate is searched with the current one masked out, so the
  // search never waits for this cycle's take decision.

  logic [31:0] free_map;
  logic [31:0] search_map;
  logic        search_found;
  logic [4:0]  search_chunk;
  logic [31:0] taken_bit;
  logic [31:0] returned_bit;

  assign taken_bit = take ? (32'd1 << chunk) : '0;
  assign returned_bit = free_valid ? (32'd1 << free_chunk) : '0;
  assign search_map = free_map & ~(available ? (32'd1 << chunk) : '0);

  always_comb begin
    search_found = 1'b0;
    search_chunk = '0;
    for (int i = 31; i >= 0; i--) begin
      if (search_map[i]) begin
        search_found = 1'b1;
        search_chunk = i[4:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      free_map <= '1;
      available <= 1'b1;
      chunk <= '0;
    end else begin
      free_map <= (free_map & ~taken_bit) | returned_bit;
      if (take | ~available) begin
        available <= search_found;
        chunk <= search_chunk;
      end
    end
  end

  // CHUNKS HELD BY OPEN BINS

  logic [5:0] held;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      held <= '0;
    end else begin
      held <= held + {5'd0, take} - {2'd0, release_count};
    end
  end

  assign low = held > 6'd28;

  // LINK TABLE

  logic [4:0] next_chunk [32];

  always_ff @(posedge clk) begin
    if (link_write) begin
      next_chunk[link_from] <= chunk;
    end
  end

  assign link_next = next_chunk[link_chunk];

endmodule
