// ===========================================================================
// gfc_reset_x_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module gfc_reset_x_tb;

  logic        clk_smp = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_smp_n;
  logic        rst_reg_n;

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

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  int          checked_cycles = 0;
  int          unknown_cycles = 0;

  gfc dut (.*);

  always #5.511 clk_smp = ~clk_smp;
  always #10.0 clk_reg = ~clk_reg;

  // In a stitched netlist scan_out carries the last flip-flop of each chain,
  // which may be data without a reset, so +netlist leaves it out.
  bit          check_scan_out;

  initial check_scan_out = !$test$plusargs("netlist");

  // Control outputs after the synchronized releases
  always @(posedge clk_smp) begin
    if (rst_smp_n && rst_reg_n && checked_cycles >= 0) begin
      if ($isunknown({smp_out_valid, reg_ack, reg_irq, reg_mute}) || (check_scan_out && $isunknown(scan_out))) begin
        unknown_cycles++;
        $display("unknown control output at %0t: valid=%b ack=%b irq=%b mute=%b scan_out=%b",
                 $time, smp_out_valid, reg_ack, reg_irq, reg_mute, scan_out);
      end
      checked_cycles++;
    end
  end

  // +skip_reset starts without a reset pulse, to show that the check fails
  initial begin
    checked_cycles = -8;
    rst_smp_n = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    rst_reg_n = rst_smp_n;
    repeat (4) @(posedge clk_reg);
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_smp);
    checked_cycles = 0;

    // Register reads of every implemented address
    for (int address = 0; address < 48; address++) begin
      @(posedge clk_reg);
      reg_req   <= 1'b1;
      reg_write <= 1'b0;
      reg_addr  <= address[7:0];
      do @(posedge clk_reg); while (reg_ack !== 1'b1 && checked_cycles < 20000);
      reg_req <= 1'b0;
    end

    // Samples without a frame start
    for (int sample = 0; sample < 64; sample++) begin
      @(posedge clk_smp);
      smp_in_valid <= 1'b1;
      smp_in_i     <= 12'(sample * 37);
      smp_in_q     <= 12'(sample * 53);
      @(posedge clk_smp);
      smp_in_valid <= 1'b0;
      repeat (4) @(posedge clk_smp);
    end
    repeat (16) @(posedge clk_smp);

    if (unknown_cycles != 0 || checked_cycles < 500) begin
      $error("RESET-X FAIL: %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
      $finish;
    end
    $display("RESET-X PASS: %0d cycles, no unknown control output", checked_cycles);
    $finish;
  end

endmodule
