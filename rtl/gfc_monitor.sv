// ============================================================================
// gfc_monitor.sv : input and residual power, clip count, oscillation mute
// ============================================================================

module gfc_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // x(n) in S1 while accept is high, r(n) in S2 the cycle after. Bit j of
  // the slot phase is high j + 1 cycles after acceptance.
  input  logic        accept,
  input  logic [5:0]  slot_phase,
  input  logic [11:0] s1_i,
  input  logic [11:0] s1_q,
  input  logic [12:0] s2_res_i,
  input  logic [12:0] s2_res_q,

  // clip(n) in S5
  input  logic        s5_valid,
  input  logic        s5_clip,

  input  logic [10:0] osc_limit,
  input  logic        restart,
  output logic        mute_trip,

  output logic [15:0] power_in,
  output logic [15:0] power_residual,
  output logic        power_loaded,
  output logic [10:0] clip_count
);

  // --------------------------------------------------------------------------
  // Window of 1,024 accepted samples
  // --------------------------------------------------------------------------

  // A mute clear starts a new window with the next accepted sample. Samples
  // still in flight finish the old one, and cannot trip the mute again.
  logic [9:0] window_count;
  logic       restart_pending;
  logic       window_first;
  logic       window_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count    <= '0;
      restart_pending <= 1'b0;
      window_first    <= 1'b0;
      window_last     <= 1'b0;
    end else begin
      if (accept) begin
        window_first <= restart_pending | (window_count == '0);
        window_last  <= ~restart_pending & (window_count == '1);
        window_count <= restart_pending ? 10'd1 : window_count + 10'd1;
      end
      if (restart) begin
        restart_pending <= 1'b1;
      end else if (accept) begin
        restart_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Square schedule: r_i, r_q, x_i, x_q, one a cycle
  // --------------------------------------------------------------------------

  logic [23:0] input_hold;
  logic [12:0] residual_q_hold;

  logic input_clk;
  logic residual_clk;

  gfc_clock_gate u_input_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  gfc_clock_gate u_residual_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot_phase[0]),
    .test_enable (scan_en),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge input_clk) begin
    input_hold <= {s1_q, s1_i};
  end

  always_ff @(posedge residual_clk) begin
    residual_q_hold <= s2_res_q;
  end

  logic [12:0] operand;

  always_ff @(posedge clk) begin
    case (1'b1)
      slot_phase[0]: operand <= s2_res_i;
      slot_phase[1]: operand <= residual_q_hold;
      slot_phase[2]: operand <= {input_hold[11], input_hold[11:0]};
      slot_phase[3]: operand <= {input_hold[23], input_hold[23:12]};
      default: operand <= '0;
    endcase
  end

  // v^2 = high^2 * 2^14 + high * low * 2^8 + low^2, with v = high * 2^7 + low.
  // Bit 1 of a square is always zero, so it is not registered.
  logic signed [5:0]  operand_high;
  logic        [6:0]  operand_low;
  logic        [10:0] high_square;
  logic        [13:0] low_square;
  logic        [9:0]  high_part;
  logic        [12:0] low_part;
  logic signed [12:0] square_cross;
  logic        [24:0] square_parts;
  logic        [1:0]  unused_square_bits;

  assign operand_high       = operand[12:7];
  assign operand_low        = operand[6:0];
  assign high_square        = 11'(operand_high * operand_high);
  assign low_square         = 14'(operand_low * operand_low);
  assign unused_square_bits = {high_square[1], low_square[1]};

  always_ff @(posedge clk) begin
    high_part    <= {high_square[10:2], high_square[0]};
    low_part     <= {low_square[13:2], low_square[0]};
    square_cross <= 13'(operand_high * signed'({1'b0, operand_low}));
  end

  assign square_parts = {high_part[9:1], 1'b0, high_part[0], low_part[12:1], 1'b0, low_part[0]};

  // --------------------------------------------------------------------------
  // Power sums, one adder for both
  // --------------------------------------------------------------------------

  // The square taken in phase j is added in phase j + 2
  logic [35:0] sum_residual;
  logic [33:0] sum_input;
  logic        to_residual;
  logic        to_input;
  logic        restart_sum;
  logic [35:0] base;
  logic [35:0] total;

  assign to_residual = slot_phase[2] | slot_phase[3];
  assign to_input    = slot_phase[4] | slot_phase[5];
  assign restart_sum = window_first & (slot_phase[2] | slot_phase[4]);
  assign base        = restart_sum ? '0 : (to_residual ? sum_residual : 36'(sum_input));
  assign total       = base + 36'(square_parts) + {{15{square_cross[12]}}, square_cross, 8'b0};

  logic sum_residual_clk;
  logic sum_input_clk;

  gfc_clock_gate u_sum_residual_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (to_residual),
    .test_enable (scan_en),
    .gated_clk   (sum_residual_clk)
  );

  gfc_clock_gate u_sum_input_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (to_input),
    .test_enable (scan_en),
    .gated_clk   (sum_input_clk)
  );

  always_ff @(posedge sum_residual_clk) begin
    sum_residual <= total;
  end

  always_ff @(posedge sum_input_clk) begin
    sum_input <= total[33:0];
  end

  // --------------------------------------------------------------------------
  // Clip count and oscillation detector
  // --------------------------------------------------------------------------

  logic [10:0] clip_total;
  logic [10:0] clip_next;

  assign clip_next = (window_first ? 11'd0 : clip_total) + 11'(s5_clip);
  assign mute_trip = s5_valid & s5_clip & (osc_limit != '0) & ~restart_pending
                   & (clip_next >= osc_limit);

  logic clip_clk;

  gfc_clock_gate u_clip_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    clip_total <= clip_next;
  end

  // --------------------------------------------------------------------------
  // Window results
  // --------------------------------------------------------------------------

  logic window_done;

  logic result_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done  <= 1'b0;
      power_loaded <= 1'b0;
    end else begin
      window_done  <= slot_phase[5] & window_last;
      power_loaded <= window_done;
    end
  end

  gfc_clock_gate u_result_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (window_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_in       <= '0;
      power_residual <= '0;
      clip_count     <= '0;
    end else begin
      power_in       <= (sum_input[33:17] > 17'd65535) ? 16'hFFFF : sum_input[32:17];
      power_residual <= (sum_residual[35:17] > 19'd65535) ? 16'hFFFF : sum_residual[32:17];
      clip_count     <= clip_total;
    end
  end

endmodule
