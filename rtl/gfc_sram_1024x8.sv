// ============================================================================
// gfc_sram_1024x8.sv : capture SRAM macro with read-data register
// ============================================================================

module gfc_sram_1024x8 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       cs,
  input  logic       we,
  input  logic [9:0] addr,
  input  logic [7:0] wdata,
  output logic [7:0] rdata
);

  logic [7:0] macro_rdata;
  logic [7:0] port1_rdata_unused;

  // The macro's clock runs only in the cycles of its bank's requests. The
  // read register below stays on the wrapper's clock, so a read still lands
  // at the next rising edge.
  logic macro_clk;

  gfc_clock_gate u_macro_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cs),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Port 1 is never used and stays deselected
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (1'b1),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (10'd0),
    .dout1  (port1_rdata_unused)
  );

  // Read data appears after the falling edge and is taken at the next rising
  // edge, beside the macro.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
