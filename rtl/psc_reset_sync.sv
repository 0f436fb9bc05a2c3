// Reset synchronizer: asynchronous assertion, release on the second clock edge.
module psc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic rst_eff_n;
  logic stage1;

  assign rst_eff_n = rst_in_n | test_mode;

  always_ff @(posedge clk or negedge rst_eff_n) begin
    if (!rst_eff_n) begin
      stage1 <= 1'b0;
      rst_out_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_out_n <= stage1;
    end
  end

endmodule
