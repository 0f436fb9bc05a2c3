// Saturating decay of the four pixels of a loaded word.
module psc_engine_decay (
  input  logic        clk,
  input  logic        take,
  input  logic        take_buffer,
  input  logic        take_full,
  input  logic [7:0]  take_elapsed,
  input  logic [7:0]  take_step,
  input  logic        buffer,
  input  logic [31:0] pixels_in,
  output logic [31:0] pixels_out
);

  logic [15:0] product;
  logic [8:0]  amount_next;
  logic [8:0]  amount [2];     // per tile buffer, 256 stands for any larger product
  logic [8:0]  amount_used;

  // DECAY PER VISIT
  // Only a full visit decays, and the decision is taken here alone.
  assign product = take_elapsed * take_step;

  always_comb begin
    if (!take_full) begin
      amount_next = 9'd0;
    end else if (product[15:8] != 8'd0) begin
      amount_next = 9'd256;
    end else begin
      amount_next = {1'b0, product[7:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      amount[take_buffer] <= amount_next;
    end
  end

  // PIXELS
  assign amount_used = amount[buffer];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if ({1'b0, pixels_in[8*i +: 8]} > amount_used) begin
        pixels_out[8*i +: 8] = pixels_in[8*i +: 8] - amount_used[7:0];
      end else begin
        pixels_out[8*i +: 8] = 8'd0;
      end
    end
  end

endmodule
