// Walk over the beats of the blocks set in a mask, block by block.
module psc_engine_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] mask,
  input  logic        advance,
  output logic        active,
  output logic [6:0]  beat,
  output logic        last
);

  logic [15:0] remaining;      // blocks not yet finished, current one included
  logic [3:0]  block;
  logic [2:0]  row;
  logic [15:0] rest;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // Block b holds beats {b[3:2], row, b[1:0]}
  assign beat = {block[3:2], row, block[1:0]};

  assign rest = remaining & ~(16'd1 << block);
  assign last = active && (row == 3'd7) && (rest == 16'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      remaining <= 16'd0;
      block <= 4'd0;
      row <= 3'd0;
    end else if (start) begin
      active <= |mask;
      remaining <= mask;
      block <= lowest(mask);
      row <= 3'd0;
    end else if (advance && active) begin
      row <= row + 3'd1;
      if (row == 3'd7) begin
        active <= |rest;
        remaining <= rest;
        block <= lowest(rest);
      end
    end
  end

endmodule
