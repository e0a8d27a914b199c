// ============================================================================
// gfc_canceller.sv : input register, echo register and residual
// ============================================================================

module gfc_canceller #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // West pins
  input  logic               smp_in_valid,
  input  logic [11:0]        smp_in_i,
  input  logic [11:0]        smp_in_q,
  input  logic               smp_in_frame_start,
  input  logic [1:0]         smp_in_header_mode,

  // S1
  output logic               s1_valid,
  output logic [11:0]        s1_i,
  output logic [11:0]        s1_q,
  input  logic               accept,

  // Control
  input  logic               cancel_enable,
  input  logic               restart,

  // Lane sums, final while combine is high
  input  logic [LANES*31-1:0] lane_sum_i,
  input  logic [LANES*31-1:0] lane_sum_q,
  input  logic               combine,

  // S2
  output logic               s2_valid,
  output logic [12:0]        s2_res_i,
  output logic [12:0]        s2_res_q,
  output logic               s2_frame_start,
  output logic [1:0]         s2_header_mode
);

  // --------------------------------------------------------------------------
  // S1: input register
  // --------------------------------------------------------------------------

  logic       s1_frame_start;
  logic [1:0] s1_header_mode;

  always_ff @(posedge clk) begin
    s1_i           <= smp_in_i;
    s1_q           <= smp_in_q;
    s1_frame_start <= smp_in_frame_start;
    s1_header_mode <= smp_in_header_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= smp_in_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Lane combine, e = sat13(E >>> 15)
  // --------------------------------------------------------------------------

  logic [32:0] total_i;
  logic [32:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      total_i = total_i + {{2{lane_sum_i[31*l+30]}}, lane_sum_i[31*l +: 31]};
      total_q = total_q + {{2{lane_sum_q[31*l+30]}}, lane_sum_q[31*l +: 31]};
    end
  end

  logic [14:0] unused_fraction_i;
  logic [14:0] unused_fraction_q;

  assign unused_fraction_i = total_i[14:0];
  assign unused_fraction_q = total_q[14:0];

  // E >>> 15, registered in the cycle after the sums are final
  logic [17:0] echo_sum_i;
  logic [17:0] echo_sum_q;
  logic        echo_ready;

  always_ff @(posedge clk) begin
    echo_sum_i <= total_i[32:15];
    echo_sum_q <= total_q[32:15];
  end

  function automatic logic [12:0] echo_limit(input logic [17:0] value);
    if (value[17:12] == {6{value[17]}}) begin
      return value[12:0];
    end
    return {value[17], {12{~value[17]}}};
  endfunction

  // --------------------------------------------------------------------------
  // Echo register, two entries by sample parity
  // --------------------------------------------------------------------------

  // The echo of sample n + 2 is computed in the slot of sample n and lands
  // in entry n mod 2 after sample n has used it. The first two samples after
  // a reset or a DELAY write take no echo, because their entries were
  // computed from history that the reset or write declared void.
  logic [1:0][25:0] echo_entry;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  echo_void;

  for (genvar entry = 0; entry < 2; entry++) begin : g_echo_entry
    logic entry_clk;

    gfc_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (echo_ready && write_pointer == 1'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      echo_entry[entry] <= {echo_limit(echo_sum_q), echo_limit(echo_sum_i)};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_ready    <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      echo_void     <= 2'd2;
    end else begin
      echo_ready <= combine;
      if (echo_ready) begin
        write_pointer <= ~write_pointer;
      end
      if (accept) begin
        read_pointer <= ~read_pointer;
      end
      if (restart) begin
        echo_void <= 2'd2;
      end else if (accept && echo_void != 2'd0) begin
        echo_void <= echo_void - 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // S2: residual r = sat13(x - e)
  // --------------------------------------------------------------------------

  logic [25:0] echo;
  logic [13:0] difference_i;
  logic [13:0] difference_q;

  assign echo = (cancel_enable && echo_void == 2'd0) ? echo_entry[read_pointer] : '0;

  assign difference_i = {{2{s1_i[11]}}, s1_i} - {echo[12], echo[12:0]};
  assign difference_q = {{2{s1_q[11]}}, s1_q} - {echo[25], echo[25:13]};

  function automatic logic [12:0] residual_limit(input logic [13:0] value);
    if (value[13] == value[12]) begin
      return value[12:0];
    end
    return {value[13], {12{~value[13]}}};
  endfunction

  // S2 loads only for an accepted sample, whose residual every reader takes
  // while s2_valid is set or in the cycle after.
  logic s2_clk;

  gfc_clock_gate u_s2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_res_i       <= residual_limit(difference_i);
    s2_res_q       <= residual_limit(difference_q);
    s2_frame_start <= s1_frame_start;
    s2_header_mode <= s1_header_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= accept;
    end
  end

endmodule
