// ===========================================================================
// gfc_pn_gen_tb.sv : unit check of the header PN chips
// ===========================================================================

`timescale 1ns / 1ps

module gfc_pn_gen_tb;

  // ==========================================================================
  // Module under test
  // ==========================================================================

  localparam int TAPS = 24;

  logic            clk = 1'b0;
  logic            load = 1'b0;
  logic [9:0]      start_state = '0;
  logic [1:0]      start_mode = '0;
  logic [1:0]      mode;
  logic            restart = 1'b0;
  logic [7:0]      delay = '0;
  logic            advance = 1'b0;
  logic            reference_plus;
  logic            reference_minus;
  logic [TAPS-1:0] window_plus;
  logic [TAPS-1:0] window_minus;

  gfc_pn_gen #(
    .TAPS (TAPS)
  ) dut (.*);

  always #5.511 clk = ~clk;

  // ==========================================================================
  // Chips of GB 20600-2006
  // ==========================================================================

  // These figures were worked out from the generator polynomials of
  // GB 20600-2006 (Framing structure, channel coding and modulation for
  // digital television terrestrial broadcasting system), not from this RTL
  // or the reference model. The state q steps as q <= {q[m-2:0], f}, chip j
  // is q[m-1] before step j, and each figure holds its first chip in the
  // most significant bit.

  // PN420, 1 + x + x^5 + x^6 + x^8, f = q[7] ^ q[5] ^ q[4] ^ q[0]
  localparam logic [31:0] PN420_01_FIRST = 32'h01F1_288B;  // q = 8'h01, chips 0 to 31
  localparam logic [15:0] PN420_01_WRAP  = 16'hE80F;       // q = 8'h01, chips 250 to 265
  localparam logic [31:0] PN420_B4_FIRST = 32'hB483_1AC5;  // q = 8'hB4, chips 0 to 31

  // PN595, 1 + x^3 + x^10, f = q[9] ^ q[2]
  localparam logic [31:0] PN595_001_FIRST = 32'h0049_34D7;  // q = 10'h001, chips 0 to 31
  localparam logic [15:0] PN595_001_WRAP  = 16'h0200;       // q = 10'h001, chips 1016 to 1031
  localparam logic [31:0] PN595_2C9_FIRST = 32'hB260_8902;  // q = 10'h2C9, chips 0 to 31

  // PN945 from PN511, 1 + x^2 + x^7 + x^8 + x^9, f = q[8] ^ q[7] ^ q[6] ^ q[1]
  localparam logic [63:0] PN511_001_FIRST = 64'h00AB_757B_C1D7_42D2;  // q = 9'h001, chips 0 to 63
  localparam logic [15:0] PN511_001_WRAP  = 16'hCB60;                 // q = 9'h001, chips 500 to 515
  localparam logic [31:0] PN511_0A5_FIRST = 32'h52E7_B6AA;            // q = 9'h0A5, chips 0 to 31

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int samples_checked = 0;

  // Chip bit 0 is +1 on reference_plus, bit 1 is -1 on reference_minus
  function automatic string chip_name(logic plus, logic minus);
    if (plus && !minus)
      return "0 (plus)";
    if (minus && !plus)
      return "1 (minus)";
    return $sformatf("none (plus %b, minus %b)", plus, minus);
  endfunction

  // One run loads PN_NEXT and the mode, steps one sample per advance and
  // holds chips first to first + count - 1 to the figure. An idle cycle
  // between steps checks that the chip only moves with advance. Runs from
  // chip 0 also hold the tap window, for lag D + t, to the same chips.
  task automatic run(input logic [1:0] run_mode, input logic [9:0] pn_next, input int first, input int count,
                     input logic [63:0] figure, input logic [7:0] lag);
    int                run_errors;
    int                chip;
    logic              expected;
    logic [2*TAPS+1:0] held;

    run_errors = 0;

    @(negedge clk);
    load        = 1'b1;
    restart     = 1'b1;
    start_state = pn_next;
    start_mode  = run_mode;
    delay       = lag;
    @(negedge clk);
    load        = 1'b0;
    restart     = 1'b0;
    start_state = 10'h3FF;
    start_mode  = 2'd0;

    if (mode != run_mode) begin
      $display("ERROR mode %0d: mode output reads %0d after the load", run_mode, mode);
      run_errors++;
    end

    for (int sample = 0; sample < 2 * (first + count); sample++) begin
      chip = sample / 2;

      // Reference chip
      if (chip >= first) begin
        expected = figure[count - 1 - (chip - first)];
        samples_checked++;
        if (reference_plus !== ~expected || reference_minus !== expected) begin
          $display("ERROR mode %0d chip %0d sample %0d (PN_NEXT 10'h%03h): expected %s, got %s", run_mode, chip,
                   sample, pn_next, chip_name(~expected, expected), chip_name(reference_plus, reference_minus));
          run_errors++;
        end
      end

      // Tap window
      if (first == 0) begin
        logic [TAPS-1:0] want_plus;
        logic [TAPS-1:0] want_minus;
        for (int tap = 0; tap < TAPS; tap++) begin
          int lagged;
          lagged           = sample - lag - tap;
          want_plus[tap]   = (lagged >= 0) && !figure[count - 1 - lagged / 2];
          want_minus[tap]  = (lagged >= 0) && figure[count - 1 - lagged / 2];
        end
        if (window_plus !== want_plus || window_minus !== want_minus) begin
          $display("ERROR mode %0d window sample %0d (PN_NEXT 10'h%03h, D %0d): plus %h minus %h, expected %h and %h",
                   run_mode, sample, pn_next, lag, window_plus, window_minus, want_plus, want_minus);
          run_errors++;
        end
      end

      // Idle cycle, then one step
      held = {reference_plus, reference_minus, window_plus, window_minus};
      @(negedge clk);
      if ({reference_plus, reference_minus, window_plus, window_minus} !== held) begin
        $display("ERROR mode %0d chip %0d sample %0d (PN_NEXT 10'h%03h): chips moved without advance", run_mode,
                 chip, sample, pn_next);
        run_errors++;
      end
      advance = 1'b1;
      @(negedge clk);
      advance = 1'b0;
    end

    $display("pn-gen: mode %0d PN_NEXT 10'h%03h chips %0d to %0d%s: %s", run_mode, pn_next, first,
             first + count - 1, first == 0 ? $sformatf(" and window at D %0d", lag) : "",
             run_errors == 0 ? "pass" : $sformatf("fail, %0d errors", run_errors));
    errors += run_errors;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // PN_NEXT bits above m are set in some runs, since only the low m bits
  // form the start state.
  initial begin
    repeat (3) @(negedge clk);

    run(2'd1, 10'h001, 0, 32, 64'(PN420_01_FIRST), 8'd5);
    run(2'd1, 10'h001, 250, 16, 64'(PN420_01_WRAP), 8'd0);
    run(2'd1, 10'h3B4, 0, 32, 64'(PN420_B4_FIRST), 8'd0);

    run(2'd2, 10'h001, 0, 32, 64'(PN595_001_FIRST), 8'd30);
    run(2'd2, 10'h001, 1016, 16, 64'(PN595_001_WRAP), 8'd0);
    run(2'd2, 10'h2C9, 0, 32, 64'(PN595_2C9_FIRST), 8'd1);

    run(2'd3, 10'h001, 0, 64, PN511_001_FIRST, 8'd3);
    run(2'd3, 10'h001, 500, 16, 64'(PN511_001_WRAP), 8'd0);
    run(2'd3, 10'h2A5, 0, 32, 64'(PN511_0A5_FIRST), 8'd0);

    if (errors == 0 && samples_checked > 0) begin
      $display("PN-GEN PASS: %0d samples checked", samples_checked);
      $finish;
    end else begin
      $display("PN-GEN FAIL: %0d errors", errors);
      $fatal(1, "pn-gen bench failed");
    end
  end

  initial begin
    #2ms;
    $display("PN-GEN FAIL: time-out");
    $fatal(1, "pn-gen bench timed out");
  end

endmodule
