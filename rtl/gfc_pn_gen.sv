// ============================================================================
// gfc_pn_gen.sv : header PN chips for the reference and taps
// ============================================================================

module gfc_pn_gen #(
  parameter int TAPS = 24
) (
  input  logic            clk,

  // Frame start of a captured header
  input  logic            load,
  input  logic [9:0]      start_state,
  input  logic [1:0]      start_mode,
  output logic [1:0]      mode,

  // Window end, then one step per header sample
  input  logic            restart,
  input  logic [7:0]      delay,
  input  logic            advance,

  // Chip of sample n, and of samples n - D - t for tap t
  output logic            reference_plus,
  output logic            reference_minus,
  output logic [TAPS-1:0] window_plus,
  output logic [TAPS-1:0] window_minus
);

  // --------------------------------------------------------------------------
  // Generator polynomials
  // --------------------------------------------------------------------------

  // The three generators share one register. The m-bit state is aligned to
  // bit 9, so the chip q[m-1] comes straight from a flip-flop in every mode.
  // The generators are those of GB 20600-2006: 1 + x + x^5 + x^6 + x^8 for
  // PN420, 1 + x^3 + x^10 for PN595 and 1 + x^2 + x^7 + x^8 + x^9 for
  // PN945. In the register form q <= {q[m-2:0], f} the feedbacks are
  // q[7] ^ q[5] ^ q[4] ^ q[0], q[9] ^ q[2] and q[8] ^ q[7] ^ q[6] ^ q[1];
  // the tap masks below take those bits of the aligned state.
  function automatic logic [9:0] aligned(input logic [9:0] state, input logic [1:0] select);
    case (select)
      2'd1:    aligned = {state[7:0], 2'b00};
      2'd2:    aligned = state;
      default: aligned = {state[8:0], 1'b0};
    endcase
  endfunction

  function automatic logic [9:0] next_state(input logic [9:0] state, input logic [1:0] select);
    logic [9:0] taps;
    logic       feedback;
    case (select)
      2'd1:    taps = 10'b10_1100_0100;
      2'd2:    taps = 10'b10_0000_0100;
      default: taps = 10'b11_1000_0100;
    endcase
    feedback      = ^(state & taps);
    next_state    = {state[8:0], feedback};
    next_state[2] = (select == 2'd1) ? feedback : state[1];
    next_state[1] = (select == 2'd1 || select == 2'd2) ? state[0] : feedback;
  endfunction

  always_ff @(posedge clk) begin
    if (load) begin
      mode <= start_mode;
    end
  end

  // --------------------------------------------------------------------------
  // Reference generator, sample n
  // --------------------------------------------------------------------------

  logic [9:0] reference_state;
  logic       reference_phase;

  always_ff @(posedge clk) begin
    if (load) begin
      reference_state <= aligned(start_state, start_mode);
      reference_phase <= 1'b0;
    end else if (advance) begin
      reference_phase <= ~reference_phase;
      if (reference_phase) begin
        reference_state <= next_state(reference_state, mode);
      end
    end
  end

  assign reference_plus  = ~reference_state[9];
  assign reference_minus = reference_state[9];

  // --------------------------------------------------------------------------
  // Lag generator, sample n - D
  // --------------------------------------------------------------------------

  // No chip for the D samples before the header
  logic [9:0] lag_state;
  logic       lag_phase;
  logic [7:0] lag_wait;
  logic       lag_running;

  always_ff @(posedge clk) begin
    if (restart) begin
      lag_wait    <= delay;
      lag_running <= (delay == 8'd0);
    end else if (advance && !lag_running) begin
      lag_wait    <= lag_wait - 8'd1;
      lag_running <= (lag_wait == 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      lag_state <= aligned(start_state, start_mode);
      lag_phase <= 1'b0;
    end else if (advance && lag_running) begin
      lag_phase <= ~lag_phase;
      if (lag_phase) begin
        lag_state <= next_state(lag_state, mode);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap window
  // --------------------------------------------------------------------------

  logic [TAPS-1:1] delayed_plus;
  logic [TAPS-1:1] delayed_minus;

  assign window_plus[0]  = lag_running & ~lag_state[9];
  assign window_minus[0] = lag_running & lag_state[9];

  always_ff @(posedge clk) begin
    if (load) begin
      delayed_plus  <= '0;
      delayed_minus <= '0;
    end else if (advance) begin
      delayed_plus  <= window_plus[TAPS-2:0];
      delayed_minus <= window_minus[TAPS-2:0];
    end
  end

  assign window_plus[TAPS-1:1]  = delayed_plus;
  assign window_minus[TAPS-1:1] = delayed_minus;

endmodule
