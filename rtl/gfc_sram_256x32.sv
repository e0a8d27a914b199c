// ============================================================================
// gfc_sram_256x32.sv : transmit history macro with its read register
// ============================================================================

module gfc_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cs,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [23:0] wdata,
  output logic [23:0] rdata
);

  logic [23:0] dout;
  logic [7:0]  unused_byte;
  logic [31:0] unused_port;
  logic        read_pending;

  // The macro's clock runs only in the cycles of its requests
  logic macro_clk;
  logic read_clk;

  gfc_clock_gate u_macro_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (cs),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Port 1 is unused and held deselected. Byte 3 is masked off.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'b0111),
    .addr0  (addr),
    .din0   ({8'b0, wdata}),
    .dout0  ({unused_byte, dout}),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'b0),
    .dout1  (unused_port)
  );

  // Read data follow the falling edge, so they are taken on the next rising
  // edge, and only after a read: the macro's outputs are undefined otherwise.
  always_ff @(posedge clk) begin
    read_pending <= cs & ~we;
  end

  gfc_clock_gate u_read_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pending),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= dout;
  end

endmodule
