// ============================================================================
// gfc_clock_gate.sv : clock gate with test enable
// ============================================================================

module gfc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open while the reset is asserted, so that the registers
  // behind it see clock edges in reset. A simulator applies an asynchronous
  // reset only at its edge, and a reset asserted from time zero has none.
  logic open;

  assign open = enable | ~rst_n;

  sky130_fd_sc_hd__sdlclkp_1 u_gate (
    .CLK  (clk),
    .GATE (open),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
