// ============================================================================
// gfc_slot_ctrl.sv : sample acceptance, spacing check and MAC timing
// ============================================================================

module gfc_slot_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       s1_valid,
  output logic       accept,
  output logic       spacing_error,
  output logic [5:0] mac_select,
  output logic       mac_first,
  output logic       mac_combine
);

  // One-hot slot phase: bit j is set j + 1 cycles after an accepted sample
  // was in S1. Stage A of the lanes takes product j in that cycle.
  logic [5:0] phase;

  assign accept        = s1_valid & ~|phase[4:0];
  assign spacing_error = s1_valid & |phase[4:0];
  assign mac_select    = phase;

  // The first product reaches stage C two cycles after stage A, and the
  // lane sums are final three cycles after the last product left stage A.
  logic last_b;
  logic last_c;

  assign mac_first = phase[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= '0;
      last_b      <= 1'b0;
      last_c      <= 1'b0;
      mac_combine <= 1'b0;
    end else begin
      phase       <= {phase[4:0], accept};
      last_b      <= phase[5];
      last_c      <= last_b;
      mac_combine <= last_c;
    end
  end

endmodule
