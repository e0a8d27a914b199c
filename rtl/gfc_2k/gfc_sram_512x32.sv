// ============================================================================
// gfc_sram_512x32.sv : capture SRAM macro with read-data register
// ============================================================================

module gfc_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cs,
  input  logic        we,
  input  logic [3:0]  wmask,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_rdata;
  logic [31:0] port1_rdata_unused;

  // The macro's clock runs only in the cycles of its own accesses. The read
  // register below stays on the wrapper's clock, so a read still lands at
  // the next rising edge.
  logic macro_clk;

  gfc_clock_gate u_macro_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cs),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Port 1 is never used and stays deselected
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_rdata),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (port1_rdata_unused)
  );

  // Read data appears after the falling edge and is taken at the next rising
  // edge, beside the macro.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
