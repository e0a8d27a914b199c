// ============================================================================
// gfc_estimator.sv : header correlation and shadow tap update
// ============================================================================

module gfc_estimator #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Sample in S2
  input  logic         s2_valid,
  input  logic         s2_frame_start,
  input  logic [1:0]   s2_header_mode,

  // Registers and sample-path state
  input  logic         output_muted,
  input  logic         est_enable,
  input  logic         hold,
  input  logic [2:0]   step,
  input  logic [7:0]   delay,
  input  logic [15:0]  gain_i,
  input  logic [15:0]  gain_q,
  input  logic [9:0]   pn_next,
  input  logic [255:0] pulse_table,

  // Capture
  input  logic         capture_active,
  input  logic         capture_begin,
  input  logic         capture_discard,
  input  logic         window_done,
  output logic         estimator_idle,
  output logic         read_request,
  output logic [10:0]  read_address,
  input  logic [23:0]  read_word,

  // Tap banks
  output logic         shadow_we,
  output logic [4:0]   shadow_index,
  output logic [31:0]  shadow_data,
  output logic [4:0]   active_index,
  input  logic [31:0]  active_data,
  output logic         load_request,
  input  logic         load_done,

  // Status
  output logic         capture_busy,
  output logic         ev_skipped,
  output logic         ev_discarded,
  output logic         ev_ref_invalid,
  output logic         ev_updated
);

  localparam int TAPS = 6 * LANES;

  typedef enum logic [2:0] {
    IDLE,
    ADVANCE,
    PASS,
    DRAIN,
    COMPUTE,
    UPDATE,
    WAIT_LOAD,
    LOAD
  } state_t;

  // Reference steps from the start of COMPUTE. A product takes two steps,
  // and a sum is readable four steps after its last product started.
  localparam logic [4:0] STEP_LEVEL  = 5'd6;
  localparam logic [4:0] STEP_SIGN_I = 5'd10;
  localparam logic [4:0] STEP_SIGN_Q = 5'd14;
  localparam logic [4:0] STEP_LEAD_I = 5'd19;
  localparam logic [4:0] STEP_LEAD_Q = 5'd23;
  localparam logic [4:0] STEP_DECIDE = 5'd24;
  localparam logic [4:0] STEP_NORM_I = 5'd26;
  localparam logic [4:0] STEP_NORM_Q = 5'd30;

  // Tap steps within each tap's slot
  localparam logic [4:0] SLOT_CORRECT_I = 5'd4;
  localparam logic [4:0] SLOT_CORRECT_Q = 5'd6;
  localparam logic [4:0] SLOT_TAP_I     = 5'd13;
  localparam logic [4:0] SLOT_TAP_Q     = 5'd17;
  localparam logic [4:0] SLOT_WRITE     = 5'd18;

  // Multiplier operands
  typedef enum logic [2:0] {
    A_ONE,
    A_GAIN_I,
    A_GAIN_Q,
    A_PULSE,
    A_NORM_I,
    A_NORM_Q
  } operand_a_t;

  typedef enum logic [1:0] {
    B_REFERENCE_I,
    B_REFERENCE_Q,
    B_CORRECTED_I,
    B_CORRECTED_Q
  } operand_b_t;

  // ==========================================================================
  // Control, on the free-running clock
  // ==========================================================================

  state_t      state;
  state_t      state_next;
  logic [10:0] position;
  logic [4:0]  tap;
  logic [1:0]  header_mode;
  logic        reference_valid;

  logic        stop_condition;
  logic        frame_start_seen;
  logic        before_update;
  logic        estimator_discard;
  logic        update_cancel;
  logic        slot_end;
  logic        last_tap;
  logic        reference_reject;
  logic        update_done;
  logic [10:0] advance_last;
  logic [10:0] pass_last;

  assign stop_condition   = output_muted | hold | ~est_enable;
  assign frame_start_seen = s2_valid & s2_frame_start;

  // Until the update starts, a stop or a frame start discards the capture;
  // from then on a stop only cancels the rest of the update and the load.
  assign before_update     = (state == ADVANCE) | (state == PASS) | (state == DRAIN) | (state == COMPUTE);
  assign estimator_discard = before_update & (stop_condition | frame_start_seen);
  assign update_cancel     = ((state == UPDATE) | (state == WAIT_LOAD) | (state == LOAD)) & stop_condition;

  assign slot_end         = (state == UPDATE) & (position[4:0] == SLOT_WRITE);
  assign last_tap         = (tap == 5'(TAPS - 1));
  assign reference_reject = (state == COMPUTE) & (position[4:0] == STEP_DECIDE) & ~reference_valid;
  assign update_done      = slot_end & last_tap;

  // Window lengths by header mode
  assign advance_last = (header_mode == 2'd1) ? 11'd329 : 11'd867;
  assign pass_last    = (header_mode == 2'd1) ? 11'd509 : (header_mode == 2'd2) ? 11'd1189 : 11'd1021;

  // --------------------------------------------------------------------------
  // Buffer read pipeline
  // --------------------------------------------------------------------------

  // A word requested in cycle c is in read_word in cycle c + 4 and in the
  // prepared terms in cycle c + 5. These flags run on the free-running clock
  // so that a pass cut short leaves none of them set.
  logic [3:0] read_pending;
  logic       word_valid;
  logic       pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      word_valid   <= 1'b0;
    end else begin
      read_pending <= {read_pending[2:0], read_request};
      word_valid   <= read_pending[3];
    end
  end

  assign pipeline_empty = ~(|read_pending) & ~word_valid;

  // --------------------------------------------------------------------------
  // Load timer
  // --------------------------------------------------------------------------

  // The timer counts edges from the S1 edge of the last window sample, which
  // is seen in S2 two edges later, so the count starts at 2. The tap bank
  // loads in the cycle after a sample's S1 edge, so the request is raised
  // after edge 4,096 and no sample taken in earlier meets it.
  logic [11:0] load_timer;
  logic        load_due;

  assign load_due = &load_timer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_timer <= '0;
    end else if (window_done) begin
      load_timer <= 12'd2;
    end else if (state != IDLE && !(&load_timer)) begin
      load_timer <= load_timer + 12'd1;
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (window_done) begin
          state_next = (header_mode == 2'd2) ? PASS : ADVANCE;
        end
      end
      ADVANCE: begin
        if (position == advance_last) begin
          state_next = PASS;
        end
      end
      PASS: begin
        if (position == pass_last) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pipeline_empty) begin
          state_next = COMPUTE;
        end
      end
      COMPUTE: begin
        if (reference_reject) begin
          state_next = IDLE;
        end else if (position[4:0] == STEP_NORM_Q) begin
          state_next = UPDATE;
        end
      end
      UPDATE: begin
        if (update_done) begin
          state_next = WAIT_LOAD;
        end
      end
      WAIT_LOAD: begin
        if (load_due) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (load_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
    if (estimator_discard || update_cancel) begin
      state_next = IDLE;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  assign estimator_idle = (state == IDLE);
  assign capture_busy   = capture_active | (state != IDLE);
  assign load_request   = (state == LOAD) & ~stop_condition;
  assign read_request   = (state == PASS);
  assign read_address   = position;

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  logic [9:0] pn_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_skipped     <= 1'b0;
      ev_discarded   <= 1'b0;
      ev_ref_invalid <= 1'b0;
      ev_updated     <= 1'b0;
    end else begin
      ev_skipped     <= frame_start_seen & (s2_header_mode != 2'd0) & capture_busy;
      ev_discarded   <= capture_discard | estimator_discard;
      ev_ref_invalid <= reference_reject & ~estimator_discard;
      ev_updated     <= update_done & ~update_cancel;
    end
  end

  // PN_NEXT as it stood after the edge that took the frame start into S1
  always_ff @(posedge clk) begin
    pn_start <= pn_next;
  end

  // ==========================================================================
  // Datapath, on the gated clock
  // ==========================================================================

  // The gate is open at a capture start, at the window end and from there
  // to the last shadow write, the only cycles in which these registers must
  // change. Those loaded in every open cycle are read only after one. Stale
  // terms taken at a capture start are cleared before the first word.
  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = capture_begin | window_done | before_update | (state == UPDATE);

  gfc_clock_gate u_datapath_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       accumulator_clear;
  logic [4:0] pulse_offset;

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      tap      <= '0;
    end else begin
      if (state_next != state || slot_end) begin
        position <= '0;
      end else begin
        position <= position + 11'd1;
      end
      if (state == COMPUTE) begin
        tap <= '0;
      end else if (slot_end) begin
        tap <= tap + 5'd1;
      end
    end
  end

  // PULSE entry of the tap, counted from lag D; bit 4 set past lag 19
  always_ff @(posedge datapath_clk) begin
    accumulator_clear <= window_done;
    if (window_done) begin
      pulse_offset <= (delay >= 8'd20) ? 5'd16 : 5'(delay - 8'd4);
    end else if (slot_end && !pulse_offset[4]) begin
      pulse_offset <= pulse_offset + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // PN chips
  // --------------------------------------------------------------------------

  logic            pn_advance;
  logic            reference_plus;
  logic            reference_minus;
  logic [TAPS-1:0] window_plus;
  logic [TAPS-1:0] window_minus;

  assign pn_advance = (state == ADVANCE) | word_valid;

  gfc_pn_gen #(
    .TAPS (TAPS)
  ) u_pn_gen (
    .clk             (datapath_clk),
    .load            (capture_begin),
    .start_state     (pn_start),
    .start_mode      (s2_header_mode),
    .mode            (header_mode),
    .restart         (window_done),
    .delay           (delay),
    .advance         (pn_advance),
    .reference_plus  (reference_plus),
    .reference_minus (reference_minus),
    .window_plus     (window_plus),
    .window_minus    (window_minus)
  );

  // --------------------------------------------------------------------------
  // Prepared terms of the word
  // --------------------------------------------------------------------------

  logic [13:0] extended_i;
  logic [13:0] extended_q;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [13:0] sum_positive;
  logic [13:0] sum_negative;
  logic [13:0] difference_positive;
  logic [13:0] difference_negative;
  logic [12:0] level_term;

  assign extended_i  = {{2{read_word[11]}}, read_word[11:0]};
  assign extended_q  = {{2{read_word[23]}}, read_word[23:12]};
  assign magnitude_i = read_word[11] ? 12'(-read_word[11:0]) : read_word[11:0];
  assign magnitude_q = read_word[23] ? 12'(-read_word[23:12]) : read_word[23:12];

  // Terms are zero between words, so the accumulators need no enable
  always_ff @(posedge datapath_clk) begin
    if (read_pending[3]) begin
      sum_positive        <= extended_q + extended_i;
      sum_negative        <= 14'd0 - extended_q - extended_i;
      difference_positive <= extended_q - extended_i;
      difference_negative <= extended_i - extended_q;
      level_term          <= {1'b0, magnitude_i} + {1'b0, magnitude_q};
    end else begin
      sum_positive        <= '0;
      sum_negative        <= '0;
      difference_positive <= '0;
      difference_negative <= '0;
      level_term          <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Correlators and residual level
  // --------------------------------------------------------------------------

  logic [23:0] tap_correlation_i [TAPS];
  logic [23:0] tap_correlation_q [TAPS];
  logic [23:0] reference_i;
  logic [23:0] reference_q;
  logic [23:0] level_sum;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    gfc_correlator u_correlator (
      .clk                 (datapath_clk),
      .clear               (accumulator_clear),
      .chip_plus           (window_plus[t]),
      .chip_minus          (window_minus[t]),
      .sum_positive        (sum_positive),
      .sum_negative        (sum_negative),
      .difference_positive (difference_positive),
      .difference_negative (difference_negative),
      .correlation_i       (tap_correlation_i[t]),
      .correlation_q       (tap_correlation_q[t])
    );
  end

  gfc_correlator u_reference (
    .clk                 (datapath_clk),
    .clear               (accumulator_clear),
    .chip_plus           (reference_plus),
    .chip_minus          (reference_minus),
    .sum_positive        (sum_positive),
    .sum_negative        (sum_negative),
    .difference_positive (difference_positive),
    .difference_negative (difference_negative),
    .correlation_i       (reference_i),
    .correlation_q       (reference_q)
  );

  // Cleared one cycle late, as the correlators are
  logic level_clear;

  always_ff @(posedge datapath_clk) begin
    level_clear <= accumulator_clear;
    level_sum   <= (level_clear ? 24'd0 : level_sum) + {11'd0, level_term};
  end

  // --------------------------------------------------------------------------
  // Multiplier issue
  // --------------------------------------------------------------------------

  // One half product a step, the low half of operand b at even steps.
  // Magnitudes are formed by negating with a sign found earlier.
  operand_a_t issue_a;
  operand_b_t issue_b;
  logic       issue_first;
  logic       issue_negate;
  logic       issue_high;
  logic       sign_i;
  logic       sign_q;

  assign issue_high = position[0];

  always_comb begin
    issue_a      = A_ONE;
    issue_b      = B_REFERENCE_I;
    issue_first  = 1'b1;
    issue_negate = 1'b0;
    if (state == COMPUTE) begin
      case (position[4:1])
        // |c0_i| + |c0_q|
        4'd0: begin
          issue_negate = reference_i[23];
        end
        4'd1: begin
          issue_b      = B_REFERENCE_Q;
          issue_first  = 1'b0;
          issue_negate = reference_q[23];
        end
        // P_i and P_q
        4'd2, 4'd10: begin
          issue_a = A_GAIN_I;
        end
        4'd3, 4'd11: begin
          issue_a      = A_GAIN_Q;
          issue_b      = B_REFERENCE_Q;
          issue_first  = 1'b0;
          issue_negate = 1'b1;
        end
        4'd4, 4'd12: begin
          issue_a = A_GAIN_I;
          issue_b = B_REFERENCE_Q;
        end
        4'd5, 4'd13: begin
          issue_a     = A_GAIN_Q;
          issue_first = 1'b0;
        end
        // |P_i| and |P_q|
        4'd6: begin
          issue_a      = A_GAIN_I;
          issue_negate = sign_i;
        end
        4'd7: begin
          issue_a      = A_GAIN_Q;
          issue_b      = B_REFERENCE_Q;
          issue_first  = 1'b0;
          issue_negate = ~sign_i;
        end
        4'd8: begin
          issue_a      = A_GAIN_I;
          issue_b      = B_REFERENCE_Q;
          issue_negate = sign_q;
        end
        4'd9: begin
          issue_a      = A_GAIN_Q;
          issue_first  = 1'b0;
          issue_negate = sign_q;
        end
        default: begin
        end
      endcase
    end else if (state == UPDATE) begin
      case (position[4:1])
        // Donor pulse terms
        4'd0: begin
          issue_a = A_PULSE;
        end
        4'd1: begin
          issue_a = A_PULSE;
          issue_b = B_REFERENCE_Q;
        end
        // X = C' conj(N), after a free step that lets C' settle
        4'd3: begin
          issue_a = A_NORM_I;
          issue_b = B_CORRECTED_I;
        end
        4'd4: begin
          issue_a     = A_NORM_Q;
          issue_b     = B_CORRECTED_Q;
          issue_first = 1'b0;
        end
        4'd5: begin
          issue_a = A_NORM_I;
          issue_b = B_CORRECTED_Q;
        end
        4'd6: begin
          issue_a      = A_NORM_Q;
          issue_b      = B_CORRECTED_I;
          issue_first  = 1'b0;
          issue_negate = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier and accumulator
  // --------------------------------------------------------------------------

  logic [15:0]        gain_hold_i;
  logic [15:0]        gain_hold_q;
  logic [15:0]        norm_i;
  logic [15:0]        norm_q;
  logic [24:0]        corrected_i;
  logic [24:0]        corrected_q;
  logic [15:0]        pulse_entry;
  logic [15:0]        operand_a_select;
  logic [16:0]        operand_a_next;
  logic [24:0]        operand_b_full;
  logic [12:0]        operand_b_next;
  logic signed [16:0] operand_a;
  logic signed [12:0] operand_b;
  logic               operand_load;
  logic               operand_high;
  logic signed [29:0] product;
  logic [40:0]        product_term;
  logic               product_load;
  logic [40:0]        accumulator;
  logic [40:0]        accumulator_base;

  assign pulse_entry = pulse_offset[4] ? 16'd0 : pulse_table[16*pulse_offset[3:0] +: 16];

  always_comb begin
    case (issue_a)
      A_GAIN_I: operand_a_select = gain_hold_i;
      A_GAIN_Q: operand_a_select = gain_hold_q;
      A_PULSE:  operand_a_select = pulse_entry;
      A_NORM_I: operand_a_select = norm_i;
      A_NORM_Q: operand_a_select = norm_q;
      default:  operand_a_select = 16'd1;
    endcase
    case (issue_b)
      B_REFERENCE_Q: operand_b_full = {reference_q[23], reference_q};
      B_CORRECTED_I: operand_b_full = corrected_i;
      B_CORRECTED_Q: operand_b_full = corrected_q;
      default:       operand_b_full = {reference_i[23], reference_i};
    endcase
  end

  // A negated product is formed by negating operand a, which takes 17 bits
  // for -(-32768). Operand b is split into its signed high half and its low
  // half as a positive 13-bit value.
  assign operand_a_next = issue_negate ? 17'd0 - {operand_a_select[15], operand_a_select} : {operand_a_select[15], operand_a_select};
  assign operand_b_next = issue_high ? operand_b_full[24:12] : {1'b0, operand_b_full[11:0]};

  // The gain is held from the end of the pass, so that the three passes over
  // P in COMPUTE see one value.
  always_ff @(posedge datapath_clk) begin
    if (state == DRAIN) begin
      gain_hold_i <= gain_i;
      gain_hold_q <= gain_q;
    end
  end

  assign product          = operand_a * operand_b;
  assign accumulator_base = product_load ? 41'd0 : accumulator;

  always_ff @(posedge datapath_clk) begin
    operand_a    <= operand_a_next;
    operand_b    <= operand_b_next;
    operand_load <= issue_first & ~issue_high;
    operand_high <= issue_high;
    product_term <= operand_high ? {product[28:0], 12'd0} : {{11{product[29]}}, product};
    product_load <= operand_load;
    accumulator  <= accumulator_base + product_term;
  end

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  logic [5:0]  shift_step;
  logic [5:0]  shift_amount;
  logic [40:0] shifted;
  logic        delta_fits;
  logic [17:0] delta_next;
  logic [17:0] delta;

  // lz - 14 for N, then lz - 10 + STEP for the taps
  assign shifted = 41'($signed(accumulator) >>> shift_amount);

  // A delta beyond 18 bits saturates the tap whatever its value, so it is
  // clamped there.
  assign delta_fits = (&shifted[40:17]) | ~(|shifted[40:17]);
  assign delta_next = delta_fits ? shifted[17:0] : {shifted[40], {17{~shifted[40]}}};

  always_ff @(posedge datapath_clk) begin
    delta <= delta_next;
  end

  // --------------------------------------------------------------------------
  // Reference level, magnitude and normalisation
  // --------------------------------------------------------------------------

  logic       level_valid;
  logic [5:0] lead_found;
  logic [5:0] lead_position;
  logic [5:0] reference_lead;

  // Leading one of a non-negative accumulator
  always_comb begin
    lead_found = '0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (accumulator[bit_index]) begin
        lead_found = 6'(bit_index);
      end
    end
  end

  assign reference_valid = (reference_lead >= 6'd14) & level_valid;

  always_ff @(posedge datapath_clk) begin
    lead_position <= lead_found;
    if (state == COMPUTE) begin
      case (position[4:0])
        STEP_LEVEL: begin
          level_valid <= ({accumulator[24:0], 3'b000} >= {4'd0, level_sum});
        end
        STEP_SIGN_I: begin
          sign_i <= accumulator[40];
        end
        STEP_SIGN_Q: begin
          sign_q <= accumulator[40];
        end
        STEP_LEAD_I: begin
          reference_lead <= lead_position;
        end
        STEP_LEAD_Q: begin
          if (lead_position > reference_lead) begin
            reference_lead <= lead_position;
          end
        end
        STEP_DECIDE: begin
          shift_amount <= reference_lead - 6'd14;
          shift_step   <= reference_lead - 6'd10 + {3'd0, step};
        end
        STEP_NORM_I: begin
          norm_i <= shifted[15:0];
        end
        STEP_NORM_Q: begin
          norm_q       <= shifted[15:0];
          shift_amount <= shift_step;
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tap update
  // --------------------------------------------------------------------------

  logic [23:0] tap_select_i;
  logic [23:0] tap_select_q;
  logic [23:0] correlation_select;
  logic [24:0] corrected_next;
  logic [31:0] active_tap;
  logic [15:0] active_select;
  logic [18:0] tap_sum;
  logic        tap_fits;
  logic [15:0] tap_next;
  logic [15:0] shadow_i;
  logic [15:0] shadow_q;

  // C' = C - (PULSE * c0 >>> 15), exact in 25 bits
  always_comb begin
    tap_select_i = '0;
    tap_select_q = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (tap == 5'(t)) begin
        tap_select_i = tap_correlation_i[t];
        tap_select_q = tap_correlation_q[t];
      end
    end
  end

  // One bit of the slot step selects I or Q, to keep the decode off the path
  assign correlation_select = position[1] ? tap_select_q : tap_select_i;
  assign corrected_next     = {correlation_select[23], correlation_select} - accumulator[39:15];

  // h_shadow = sat16(h_active + d)
  assign active_select = position[4] ? active_tap[31:16] : active_tap[15:0];
  assign tap_sum       = {{3{active_select[15]}}, active_select} + {delta[17], delta};
  assign tap_fits      = (&tap_sum[18:15]) | ~(|tap_sum[18:15]);
  assign tap_next      = tap_fits ? tap_sum[15:0] : {tap_sum[18], {15{~tap_sum[18]}}};

  always_ff @(posedge datapath_clk) begin
    active_tap <= active_data;
    if (state == UPDATE) begin
      case (position[4:0])
        SLOT_CORRECT_I: begin
          corrected_i <= corrected_next;
        end
        SLOT_CORRECT_Q: begin
          corrected_q <= corrected_next;
        end
        SLOT_TAP_I: begin
          shadow_i <= tap_next;
        end
        SLOT_TAP_Q: begin
          shadow_q <= tap_next;
        end
        default: begin
        end
      endcase
    end
  end

  assign shadow_we    = slot_end & ~stop_condition;
  assign shadow_index = tap;
  assign shadow_data  = {shadow_q, shadow_i};
  assign active_index = tap;

endmodule
