// Largest key over the bin slots, lowest slot on ties, in two pipeline stages.
module psc_binner_search #(
  parameter int NUM_BINS = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic [NUM_BINS-1:0]      eligible,
  input  logic [NUM_BINS-1:0][7:0] key,
  input  logic [1:0]               mode,
  output logic                     found,
  output logic [5:0]               index,
  output logic [7:0]               best_key,
  output logic [1:0]               found_mode
);

  localparam int GROUPS = (NUM_BINS + 7) / 8;

  logic rst_eff_n;

  assign rst_eff_n = rst_n | test_mode;

  // STAGE 1: BEST OF EACH GROUP OF EIGHT

  logic [GROUPS*8-1:0]      leaf_eligible;
  logic [GROUPS*8-1:0][7:0] leaf_key;

  always_comb begin
    leaf_eligible = '0;
    leaf_key = '0;
    leaf_eligible[NUM_BINS-1:0] = eligible;
    leaf_key[NUM_BINS-1:0] = key;
  end

  logic [GROUPS-1:0]      pick_found;
  logic [GROUPS-1:0][2:0] pick_index;
  logic [GROUPS-1:0][7:0] pick_key;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    psc_binner_best8 u_best (
      .eligible (leaf_eligible[8*g +: 8]),
      .key      (leaf_key[8*g +: 8]),
      .found    (pick_found[g]),
      .index    (pick_index[g]),
      .best_key (pick_key[g])
    );
  end

  logic [GROUPS-1:0]      group_found;
  logic [GROUPS-1:0][2:0] group_index;
  logic [GROUPS-1:0][7:0] group_key;
  logic [1:0]             group_mode;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      group_found <= '0;
    end else begin
      group_found <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    group_index <= pick_index;
    group_key <= pick_key;
    group_mode <= mode;
  end

  // STAGE 2: BEST GROUP

  logic [7:0]      root_eligible;
  logic [7:0][7:0] root_key;
  logic [7:0][2:0] root_index;
  logic            root_found;
  logic [2:0]      root_group;
  logic [7:0]      root_best;

  always_comb begin
    root_eligible = '0;
    root_key = '0;
    root_index = '0;
    root_eligible[GROUPS-1:0] = group_found;
    root_key[GROUPS-1:0] = group_key;
    root_index[GROUPS-1:0] = group_index;
  end

  psc_binner_best8 u_root (
    .eligible (root_eligible),
    .key      (root_key),
    .found    (root_found),
    .index    (root_group),
    .best_key (root_best)
  );

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      found <= 1'b0;
    end else begin
      found <= root_found;
    end
  end

  always_ff @(posedge clk) begin
    index <= {root_group, root_index[root_group]};
    best_key <= root_best;
    found_mode <= group_mode;
  end

endmodule
