// ===========================================================================
// gfc_scan_shift_tb.sv : scan shift through every chain of a netlist
// ===========================================================================

`timescale 1ns / 1ps

module gfc_scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int SMP_CHAINS  = 7;
  localparam int MAX_LENGTH  = 2000;
  localparam int MAX_SPREAD  = 1;
  localparam int EXTRA_BITS  = 64;
  localparam int MAX_REPORTS = 20;

  // Marker for the length search, first bit shifted first
  localparam logic [31:0] MARKER = 32'hB38F_1A65;

  logic        clk_smp = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_smp_n = 1'b1;
  logic        rst_reg_n = 1'b1;

  logic        smp_in_valid = 1'b0;
  logic [11:0] smp_in_i = '0;
  logic [11:0] smp_in_q = '0;
  logic        smp_in_frame_start = 1'b0;
  logic [1:0]  smp_in_header_mode = '0;
  logic        smp_out_valid;
  logic [11:0] smp_out_i;
  logic [11:0] smp_out_q;
  logic        smp_out_frame_start;
  logic [1:0]  smp_out_header_mode;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [15:0] reg_wdata = '0;
  logic        reg_ack;
  logic [15:0] reg_rdata;
  logic        reg_irq;
  logic        reg_mute;

  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  gfc dut (.*);

  // --------------------------------------------------------------------------
  // Chain state seen from the ports
  // --------------------------------------------------------------------------

  // history[c][n] is the bit that shift n put into chain c, and shifts[c]
  // counts the clock edges that chain c has taken. After s shifts a chain
  // of length L shows history[c][s - L] at its scan output.
  bit   history [CHAINS][$];
  logic observed [CHAINS][$];
  int   shifts [CHAINS];
  int   length [CHAINS];

  int   checked_bits = 0;
  int   mismatches = 0;
  int   unknowns = 0;
  int   failures = 0;

  function automatic bit smp_chain(int chain);
    return chain < SMP_CHAINS;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("scan: %s", message);
  endfunction

  // One shift period of 40 ns. The next bits are driven while the clocks
  // are low, the outputs are sampled 10 ns before the rising edge, and a
  // clock that is not enabled stays low for the whole period.
  task automatic shift_cycle(input bit smp_on, input bit reg_on,
                             input logic [CHAINS-1:0] bits, input bit compare);
    bit clocked;

    scan_in = bits;
    #10;

    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      int   index;

      observed[chain].push_back(scan_out[chain]);
      index = shifts[chain] - length[chain];
      if (compare && length[chain] > 0 && index >= 0) begin
        expected = history[chain][index];
        checked_bits++;
        if ($isunknown(scan_out[chain])) begin
          unknowns++;
          fail($sformatf("chain %0d shows X after %0d shifts", chain, shifts[chain]));
        end else if (scan_out[chain] !== expected) begin
          mismatches++;
          fail($sformatf("chain %0d shows %b after %0d shifts, expected %b (bit %0d)",
                         chain, scan_out[chain], shifts[chain], expected, index));
        end
      end
    end

    #10;
    clk_smp = smp_on;
    clk_reg = reg_on;
    for (int chain = 0; chain < CHAINS; chain++) begin
      clocked = smp_chain(chain) ? smp_on : reg_on;
      if (clocked) begin
        history[chain].push_back(bits[chain]);
        shifts[chain]++;
      end
    end

    #20;
    clk_smp = 1'b0;
    clk_reg = 1'b0;
  endtask

  function automatic logic [CHAINS-1:0] random_bits();
    return CHAINS'($urandom);
  endfunction

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------

  initial begin
    int longest;
    int shortest_smp;
    int longest_smp;
    int found;
    int pattern_bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain] = 0;
      length[chain] = -1;
    end
    #20;

    // Length search
    // The marker goes in first and zeros follow. A chain's length is the
    // number of shifts after which the whole marker has come out. The
    // chains start at X, so nothing earlier can match the marker.
    found = 0;
    for (int cycle = 0; cycle < MAX_LENGTH + $bits(MARKER) && found < CHAINS; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = (cycle < $bits(MARKER)) ? {CHAINS{MARKER[$bits(MARKER) - 1 - cycle]}} : '0;
      shift_cycle(1'b1, 1'b1, bits, 1'b0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int last;
        bit match;
        last = observed[chain].size() - 1;
        if (length[chain] < 0 && last >= $bits(MARKER) - 1) begin
          match = 1'b1;
          for (int bit_index = 0; bit_index < $bits(MARKER); bit_index++)
            if (observed[chain][last - $bits(MARKER) + 1 + bit_index] !== MARKER[$bits(MARKER) - 1 - bit_index])
              match = 1'b0;
          if (match) begin
            length[chain] = last - $bits(MARKER) + 1;
            found++;
          end
        end
      end
    end

    longest = 0;
    shortest_smp = MAX_LENGTH + 1;
    longest_smp = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        fail($sformatf("chain %0d: no length between 1 and %0d flip-flops found", chain, MAX_LENGTH));
        length[chain] = 0;
      end else begin
        $display("scan: chain %0d  %s  %5d flip-flops", chain,
                 smp_chain(chain) ? "clk_smp" : "clk_reg", length[chain]);
        if (length[chain] > longest)
          longest = length[chain];
        if (smp_chain(chain) && length[chain] < shortest_smp)
          shortest_smp = length[chain];
        if (smp_chain(chain) && length[chain] > longest_smp)
          longest_smp = length[chain];
      end
    end

    // Chains without a length are left out of the shifts below.
    if (longest > 0) begin
      if (longest_smp > 0) begin
        $display("scan: clk_smp chains %0d to %0d flip-flops, spread %0d",
                 shortest_smp, longest_smp, longest_smp - shortest_smp);
        if (longest_smp - shortest_smp > MAX_SPREAD)
          fail($sformatf("clk_smp chains differ by %0d flip-flops, more than %0d",
                         longest_smp - shortest_smp, MAX_SPREAD));
      end

      // Random pattern through all chains at once
      // Its bits are checked as they leave, along with what the length
      // search left behind. The shifts go on until the whole pattern has
      // left the longest chain, and the bits shifted in meanwhile come out
      // in the shifts of one domain below.
      pattern_bits = longest + EXTRA_BITS;
      for (int cycle = 0; cycle < pattern_bits + longest; cycle++)
        shift_cycle(1'b1, 1'b1, random_bits(), 1'b1);
      $display("scan: %0d random bits shifted through every chain", pattern_bits);

      // One domain at a time
      // With clk_reg stopped, clk_smp alone must move every bit of its own
      // chains and leave scan_out[7] standing, and the reverse. A flip-flop
      // of the wrong domain in a chain holds its bit and breaks the order.
      for (int cycle = 0; cycle < longest_smp + EXTRA_BITS; cycle++)
        shift_cycle(1'b1, 1'b0, random_bits(), 1'b1);
      for (int cycle = 0; cycle < length[CHAINS-1] + EXTRA_BITS; cycle++)
        shift_cycle(1'b0, 1'b1, random_bits(), 1'b1);
      $display("scan: each domain shifted alone");
    end

    if (failures != 0 || checked_bits == 0) begin
      $display("scan: %0d bits checked, %0d mismatches, %0d unknown", checked_bits, mismatches, unknowns);
      $error("SCAN-SHIFT FAIL: %0d failed checks, %0d bits checked", failures, checked_bits);
    end else begin
      $display("SCAN-SHIFT PASS: %0d chains, %0d bits checked, no mismatch and no X", CHAINS, checked_bits);
    end
    $finish;
  end

endmodule
