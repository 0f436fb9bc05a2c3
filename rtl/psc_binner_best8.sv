// Eight-way pick of the largest key, lowest position on ties.
module psc_binner_best8 (
  input  logic [7:0]      eligible,
  input  logic [7:0][7:0] key,
  output logic            found,
  output logic [2:0]      index,
  output logic [7:0]      best_key
);

  // PAIRS

  logic [3:0]      pair_found;
  logic [3:0]      pair_index;
  logic [3:0][7:0] pair_key;

  for (genvar p = 0; p < 4; p++) begin : gen_pair
    logic left;

    assign left = eligible[2*p] & (~eligible[2*p+1] | (key[2*p] >= key[2*p+1]));
    assign pair_found[p] = eligible[2*p] | eligible[2*p+1];
    assign pair_index[p] = ~left;
    assign pair_key[p] = left ? key[2*p] : key[2*p+1];
  end

  // QUADS

  logic [1:0]      quad_found;
  logic [1:0][1:0] quad_index;
  logic [1:0][7:0] quad_key;

  for (genvar q = 0; q < 2; q++) begin : gen_quad
    logic left;

    assign left = pair_found[2*q] & (~pair_found[2*q+1] | (pair_key[2*q] >= pair_key[2*q+1]));
    assign quad_found[q] = pair_found[2*q] | pair_found[2*q+1];
    assign quad_index[q] = left ? {1'b0, pair_index[2*q]} : {1'b1, pair_index[2*q+1]};
    assign quad_key[q] = left ? pair_key[2*q] : pair_key[2*q+1];
  end

  // ROOT

  logic left_wins;

  assign left_wins = quad_found[0] & (~quad_found[1] | (quad_key[0] >= quad_key[1]));
  assign found = quad_found[0] | quad_found[1];
  assign index = left_wins ? {1'b0, quad_index[0]} : {1'b1, quad_index[1]};
  assign best_key = left_wins ? quad_key[0] : quad_key[1];

endmodule
