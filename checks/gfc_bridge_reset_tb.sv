// ===========================================================================
// gfc_bridge_reset_tb.sv : register transfers cut by the sample reset
// ===========================================================================

`timescale 1ns / 1ps

module gfc_bridge_reset_tb;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk_smp = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_reg_n = 1'b0;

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

  gfc dut (.*);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real         SMP_PERIOD     = 11.022;
  localparam real         REG_PERIOD     = 20.0;

  localparam logic [7:0]  GAIN_Q_ADDRESS = 8'h07;
  localparam logic [15:0] GAIN_Q_RESET   = 16'h0000;
  localparam logic [15:0] GAIN_Q_VALUE   = 16'h1234;

  localparam int          OFFSET_STEP    = 3;
  localparam int          OFFSET_LAST    = 240;
  localparam int          LOW_SHORTEST   = 60;
  localparam int          LOW_LONGEST    = 250;
  localparam real         ACK_TIMEOUT    = 2000.0;
  localparam real         QUIET_TIME     = 1000.0;
  localparam real         SETTLE_TIME    = 0.001;

  localparam string       SWEEP_NAME [2] = '{"write", "read"};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each case stretches one low phase of clk_smp by a random time, which
  // sets a new phase of clk_smp against clk_reg
  real     smp_stretch   = 0.0;
  realtime smp_rise_time = 0.0;

  initial forever begin
    #(SMP_PERIOD / 2.0);
    clk_smp       = 1'b1;
    smp_rise_time = $realtime;
    #(SMP_PERIOD / 2.0);
    clk_smp = 1'b0;
    if (smp_stretch > 0.0) begin
      #(smp_stretch);
      smp_stretch = 0.0;
    end
  end

  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;

  // ==========================================================================
  // Errors and case description
  // ==========================================================================

  int    errors = 0;
  string case_label = "start";

  function automatic void fail(string text);
    errors++;
    $display("ERROR %s: %s", case_label, text);
  endfunction

  // ==========================================================================
  // Acknowledge monitor
  // ==========================================================================

  bit          checking = 1'b0;
  bit          pending  = 1'b0;
  int          transfers = 0;
  int          acknowledges = 0;
  realtime     ack_time;
  logic [15:0] ack_data;

  // Sampled at the rising edge of clk_reg, as the host sees them
  always @(posedge clk_reg) begin
    if (checking) begin
      if ($isunknown(reg_ack)) begin
        fail($sformatf("reg_ack unknown at the clk_reg edge at %.3f ns", $realtime));
      end else if (reg_ack) begin
        acknowledges++;
        if (!rst_smp_n)
          fail($sformatf("reg_ack at the clk_reg edge at %.3f ns with rst_smp_n low", $realtime));
        if (!pending) begin
          fail($sformatf("reg_ack at %.3f ns with no transfer pending", $realtime));
        end else begin
          pending  = 1'b0;
          ack_time = $realtime;
          ack_data = reg_rdata;
          if (reg_write && reg_rdata !== 16'h0000)
            fail($sformatf("write's reg_ack at %.3f ns with reg_rdata 0x%04h", $realtime, reg_rdata));
        end
      end
    end
  end

  // Checked at every change, once the reset's asynchronous clear has settled
  // in the same time step
  always @(reg_ack or rst_smp_n) begin
    #(SETTLE_TIME);
    if (checking && reg_ack === 1'b1 && rst_smp_n === 1'b0)
      fail($sformatf("reg_ack high at %.3f ns while rst_smp_n is low", $realtime));
  end

  // ==========================================================================
  // Random draws
  // ==========================================================================

  integer seed = 1;
  integer random_state;

  function automatic int draw(int lowest, int highest);
    return $dist_uniform(random_state, lowest, highest);
  endfunction

  // ==========================================================================
  // Host
  // ==========================================================================

  // The host drives its fields host_delay after a rising edge of clk_reg.
  // The delay is never a whole number of nanoseconds, so neither edge of
  // the swept reset meets a clk_reg edge, and the order of the reset and
  // the acknowledge is never a race.
  realtime host_delay;
  realtime request_time;
  real     clock_phase;

  task automatic host_request(bit write, logic [15:0] data);
    @(posedge clk_reg);
    clock_phase = $realtime - smp_rise_time;
    #(host_delay);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = GAIN_Q_ADDRESS;
    reg_wdata    = write ? data : 16'h0000;
    pending      = 1'b1;
    request_time = $realtime;
    transfers++;
  endtask

  // Holds the fields until the edge that shows reg_ack, then drops them
  task automatic host_wait(realtime deadline, output bit acknowledged);
    do begin
      @(posedge clk_reg);
      #(host_delay);
    end while (pending && $realtime < deadline);
    acknowledged = !pending;
    pending      = 1'b0;
    reg_req      = 1'b0;
    reg_write    = 1'b0;
    reg_addr     = '0;
    reg_wdata    = '0;
  endtask

  // Shortest and longest time from reg_req to the edge that shows reg_ack,
  // in transfers with no reset
  real shortest_latency = 1.0e9;
  real longest_latency  = 0.0;

  task automatic host_transfer(bit write, logic [15:0] data, string name, output logic [15:0] read_data);
    bit acknowledged;
    host_request(write, data);
    host_wait(request_time + ACK_TIMEOUT, acknowledged);
    read_data = ack_data;
    if (!acknowledged) begin
      fail($sformatf("%s requested at %.3f ns got no reg_ack", name, request_time));
      read_data = 'x;
    end else begin
      if (ack_time - request_time < shortest_latency)
        shortest_latency = ack_time - request_time;
      if (ack_time - request_time > longest_latency)
        longest_latency = ack_time - request_time;
    end
  endtask

  // ==========================================================================
  // Swept reset pulse
  // ==========================================================================

  realtime pulse_offset;
  realtime pulse_low;
  event    pulse_start;
  bit      pulse_active = 1'b0;

  always @(pulse_start) begin
    pulse_active = 1'b1;
    #(pulse_offset);
    rst_smp_n = 1'b0;
    #(pulse_low);
    rst_smp_n    = 1'b1;
    pulse_active = 1'b0;
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  task automatic fresh_start();
    rst_smp_n   = 1'b0;
    rst_reg_n   = 1'b0;
    smp_stretch = draw(1, 11021) / 1000.0;
    host_delay  = (1000 * draw(0, 8) + draw(1, 999)) / 1000.0;
    repeat (3) @(posedge clk_reg);
    #(host_delay);
    rst_smp_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (6) @(posedge clk_reg);
  endtask

  // Counts of where the swept transfer's reg_ack fell: before the reset,
  // while it was low, after the release
  int ack_before [2];
  int ack_during [2];
  int ack_after  [2];
  int ack_never  [2];
  int cases = 0;

  task automatic run_case(bit read, int offset);
    string       sweep;
    int          low;
    bit          acknowledged;
    realtime     fall_time;
    realtime     release_time;
    realtime     given_up_time;
    logic [15:0] expected;
    logic [15:0] data;
    string       position;

    sweep = SWEEP_NAME[read];
    cases++;
    fresh_start();
    low        = draw(LOW_SHORTEST, LOW_LONGEST);
    case_label = $sformatf("%s offset %0d ns, host delay %.3f ns", sweep, offset, host_delay);

    // Known value before a swept read, with no reset
    if (read) begin
      host_transfer(1'b1, GAIN_Q_VALUE, "write of GAIN_Q before the read", data);
      repeat (2) @(posedge clk_reg);
    end

    // Swept transfer
    host_request(!read, GAIN_Q_VALUE);
    case_label   = $sformatf("%s offset %0d ns, phase %.3f ns, host delay %.3f ns, low %0d ns",
                             sweep, offset, clock_phase, host_delay, low);
    pulse_offset = offset;
    pulse_low    = low;
    fall_time    = request_time + offset;
    release_time = fall_time + low;
    -> pulse_start;
    host_wait(release_time + ACK_TIMEOUT, acknowledged);
    given_up_time = $realtime;

    // Quiet time after the release, in which no reg_ack may come
    wait (!pulse_active);
    #(QUIET_TIME);

    // Where the acknowledge fell
    if (!acknowledged) begin
      ack_never[read]++;
      position = "never seen";
      fail($sformatf("%s got no reg_ack by %.3f ns, %.0f ns after the release", sweep, given_up_time,
                     given_up_time - release_time));
    end else if (ack_time < fall_time) begin
      ack_before[read]++;
      position = "before the reset";
    end else if (ack_time < release_time) begin
      ack_during[read]++;
      position = "during the reset";
    end else begin
      ack_after[read]++;
      position = "after the release";
    end

    // A transfer acknowledged before the reset is undone by it; any other
    // was in flight and must be carried out after the release
    if (read) begin
      expected = (acknowledged && ack_time < fall_time) ? GAIN_Q_VALUE : GAIN_Q_RESET;
      if (acknowledged && ack_data !== expected)
        fail($sformatf("read's reg_rdata 0x%04h, expected 0x%04h (reg_ack %s, at %.3f ns)", ack_data, expected,
                       position, ack_time));
      expected = GAIN_Q_RESET;
    end else begin
      expected = (acknowledged && ack_time < fall_time) ? GAIN_Q_RESET : GAIN_Q_VALUE;
    end

    host_transfer(1'b0, 16'h0000, "read of GAIN_Q after the release", data);
    if (data !== expected)
      fail($sformatf("GAIN_Q reads 0x%04h after the release, expected 0x%04h (the %s's reg_ack %s)", data,
                     expected, sweep, position));
  endtask

  // ==========================================================================
  // Sweeps
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    $display("bridge-reset: seed %0d", seed);

    rst_smp_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    checking = 1'b1;

    for (int read = 0; read < 2; read++)
      for (int offset = 0; offset <= OFFSET_LAST; offset += OFFSET_STEP)
        run_case(read[0], offset);
    case_label = "end";

    for (int read = 0; read < 2; read++) begin
      $display("bridge-reset: %s sweep, offsets 0 to %0d ns in %0d ns steps: reg_ack before the reset %0d, during it %0d, after the release %0d, none %0d",
               SWEEP_NAME[read], OFFSET_LAST, OFFSET_STEP, ack_before[read], ack_during[read],
               ack_after[read], ack_never[read]);
      if (ack_before[read] == 0 || ack_after[read] == 0)
        fail($sformatf("the %s sweep did not reach both sides of its reg_ack", SWEEP_NAME[read]));
    end
    $display("bridge-reset: reg_ack %.3f to %.3f ns after reg_req in transfers with no reset", shortest_latency,
             longest_latency);
    if (longest_latency + 3.0 * REG_PERIOD > OFFSET_LAST)
      fail($sformatf("the sweep ends at %0d ns, less than three clk_reg cycles after reg_ack", OFFSET_LAST));
    $display("bridge-reset: %0d cases, %0d transfers, %0d acknowledges seen", cases, transfers, acknowledges);

    if (errors == 0) begin
      $display("BRIDGE-RESET PASS: %0d cases, %0d acknowledges", cases, acknowledges);
      $finish;
    end else begin
      $display("BRIDGE-RESET FAIL: %0d errors", errors);
      $fatal(1, "bridge-reset bench failed");
    end
  end

  initial begin
    #5ms;
    fail("time-out");
    $display("BRIDGE-RESET FAIL: time-out");
    $fatal(1, "bridge-reset bench timed out");
  end

endmodule
