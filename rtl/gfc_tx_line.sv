// ============================================================================
// gfc_tx_line.sv : transmit sample line for the MAC lanes
// ============================================================================

module gfc_tx_line #(
  parameter int TAPS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 shift,
  input  logic                 clear,
  input  logic [23:0]          insert_data,
  input  logic                 insert_valid,
  output logic [TAPS*24-1:0]   line_data,
  output logic [TAPS-1:0]      line_valid
);

  // Entry t holds s(n + 2 - D - t) during the slot of sample n. The data
  // have no reset: an entry reads as zero in the lanes until its valid bit
  // is set, and the valid bits are reset. Each entry loads only at a shift,
  // through a gate of its own.
  for (genvar t = 0; t < TAPS; t++) begin : g_entry
    logic        entry_clk;
    logic [23:0] entry_in;
    logic        valid_in;

    if (t == 0) begin : g_first
      assign entry_in = insert_data;
      assign valid_in = insert_valid;
    end else begin : g_next
      assign entry_in = line_data[24*(t-1) +: 24];
      assign valid_in = line_valid[t-1];
    end

    gfc_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (shift),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_data[24*t +: 24] <= entry_in;
    end

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        line_valid[t] <= 1'b0;
      end else begin
        line_valid[t] <= valid_in & ~clear;
      end
    end
  end

endmodule
