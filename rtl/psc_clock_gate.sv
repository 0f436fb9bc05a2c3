// Integrated clock gate with scan test enable.
module psc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_gated
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (clk_gated)
  );

endmodule
