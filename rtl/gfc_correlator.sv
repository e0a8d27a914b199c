// ============================================================================
// gfc_correlator.sv : complex correlation of captured words with one chip
// ============================================================================

module gfc_correlator (
  input  logic        clk,
  input  logic        clear,
  input  logic        chip_plus,
  input  logic        chip_minus,

  // Word terms, zero between words
  input  logic [13:0] sum_positive,
  input  logic [13:0] sum_negative,
  input  logic [13:0] difference_positive,
  input  logic [13:0] difference_negative,

  output logic [23:0] correlation_i,
  output logic [23:0] correlation_q
);

  logic [13:0] term_i;
  logic [13:0] term_q;

  // Chip of zero adds zero
  assign term_i = ({14{chip_plus}} & sum_positive) | ({14{chip_minus}} & sum_negative);
  assign term_q = ({14{chip_plus}} & difference_positive) | ({14{chip_minus}} & difference_negative);

  // --------------------------------------------------------------------------
  // Accumulators with a carry held between the halves
  // --------------------------------------------------------------------------

  // The carry out of the low twelve bits enters the high half one word
  // later, so each half is a short ripple adder. The sum is exact in the
  // cycle after the first cycle that adds zero.
  logic        clear_local;
  logic [11:0] low_i;
  logic [11:0] low_q;
  logic [11:0] high_i;
  logic [11:0] high_q;
  logic        carry_i;
  logic        carry_q;
  logic [12:0] low_sum_i;
  logic [12:0] low_sum_q;
  logic [11:0] high_sum_i;
  logic [11:0] high_sum_q;

  assign low_sum_i = {1'b0, clear_local ? 12'd0 : low_i} + {1'b0, term_i[11:0]};
  assign low_sum_q = {1'b0, clear_local ? 12'd0 : low_q} + {1'b0, term_q[11:0]};

  assign high_sum_i = (clear_local ? 12'd0 : high_i) + {{10{term_i[13]}}, term_i[13:12]} + {11'd0, carry_i & ~clear_local};
  assign high_sum_q = (clear_local ? 12'd0 : high_q) + {{10{term_q[13]}}, term_q[13:12]} + {11'd0, carry_q & ~clear_local};

  // Clear taken again here, one cycle late, so that the shared clear drives
  // 25 flip-flops instead of 1,250 adder inputs.
  always_ff @(posedge clk) begin
    clear_local <= clear;
  end

  always_ff @(posedge clk) begin
    low_i   <= low_sum_i[11:0];
    low_q   <= low_sum_q[11:0];
    carry_i <= low_sum_i[12];
    carry_q <= low_sum_q[12];
    high_i  <= high_sum_i;
    high_q  <= high_sum_q;
  end

  assign correlation_i = {high_i, low_i};
  assign correlation_q = {high_q, low_q};

endmodule
