// ============================================================================
// gfc_tx_line.sv : transmit sample line for the MAC lanes
// ============================================================================

module gfc_tx_line #(
  parameter int TAPS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 shift,
  input  logic                 clear,
  input  logic [23:0]          insert_data,
  input  logic                 insert_valid,
  output logic [TAPS*24-1:0]   line_data,
  output logic [TAPS-1:0]      line_valid
);

  // Entry t holds s(n + 2 - D - t) during the slot of sample n. The data
  // have no reset: an entry reads as zero in the lanes until its valid bit
  // is set, and the valid bits are reset.
  always_ff @(posedge clk) begin
    if (shift) begin
      line_data <= {line_data[TAPS*24-25:0], insert_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (shift) begin
      line_valid <= clear ? '0 : {line_valid[TAPS-2:0], insert_valid};
    end
  end

endmodule
