// ============================================================================
// gfc_output_stage.sv : complex gain, rounding, clipping and output stages
// ============================================================================

module gfc_output_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] gain_i,
  input  logic [15:0] gain_q,
  input  logic        mute,

  // S2
  input  logic        s2_valid,
  input  logic [12:0] s2_res_i,
  input  logic [12:0] s2_res_q,
  input  logic        s2_frame_start,
  input  logic [1:0]  s2_header_mode,

  // To the history and the monitor
  output logic        s4_valid,
  output logic        s5_valid,
  output logic [11:0] s5_i,
  output logic [11:0] s5_q,
  output logic        s5_clip,

  // S7, east pins
  output logic        smp_out_valid,
  output logic [11:0] smp_out_i,
  output logic [11:0] smp_out_q,
  output logic        smp_out_frame_start,
  output logic [1:0]  smp_out_header_mode
);

  localparam int WIDTH = 29;

  // Sign-extension offset of the sixteen Booth rows of one component, plus
  // the rounding constant 2048. It is added in S4, so that the carry-save
  // rows hold no constant ones.
  localparam logic [WIDTH-1:0] ROW_OFFSET = WIDTH'(-(64'd21845 << 14)) | WIDTH'(2048);

  // --------------------------------------------------------------------------
  // Booth radix-4 helpers
  // --------------------------------------------------------------------------

  // Digit j of a 16-bit value as {neg, two, one}, eight digits each
  function automatic logic [23:0] recode(input logic [15:0] value);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  neg;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j])
             | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      neg[j] = bits[2*j+2];
    end
    return {neg, two, one};
  endfunction

  // One partial-product row with its sign bit inverted for ROW_OFFSET
  function automatic logic [WIDTH-1:0] booth_row(input logic [12:0] residual,
                                                 input logic        one,
                                                 input logic        two,
                                                 input logic        neg,
                                                 input int          shift);
    logic [13:0] magnitude;
    logic [13:0] row;
    magnitude = ({14{one}} & {residual[12], residual}) | ({14{two}} & {residual, 1'b0});
    row       = magnitude ^ {14{neg}};
    row[13]   = ~row[13];
    return WIDTH'(row) << shift;
  endfunction

  // The two negate bits of digit j in one column pair
  function automatic logic [WIDTH-1:0] negate_row(input logic [7:0] neg_a,
                                                  input logic [7:0] neg_b);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < 8; j++) begin
      row[2*j]   = neg_a[j] ^ neg_b[j];
      row[2*j+1] = neg_a[j] & neg_b[j];
    end
    return row;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] compress(input logic [WIDTH-1:0] a,
                                                     input logic [WIDTH-1:0] b,
                                                     input logic [WIDTH-1:0] c);
    logic [1:0][WIDTH-1:0] rows;
    rows[0] = a ^ b ^ c;
    rows[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return rows;
  endfunction

  // Four carry-save levels, 17 rows to 4
  function automatic logic [3:0][WIDTH-1:0] reduce(input logic [16:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level1;
    logic [7:0][WIDTH-1:0]  level2;
    logic [5:0][WIDTH-1:0]  level3;
    logic [3:0][WIDTH-1:0]  level4;
    for (int g = 0; g < 5; g++) begin
      level1[2*g +: 2] = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[11:10] = rows[16:15];
    for (int g = 0; g < 4; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g +: 2] = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[5:4] = level2[7:6];
    for (int g = 0; g < 2; g++) begin
      level4[2*g +: 2] = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
    end
    return level4;
  endfunction

  // --------------------------------------------------------------------------
  // Gain digits
  // --------------------------------------------------------------------------

  // Registered so that S3 starts from flip-flops. A gain write reaches the
  // samples one cycle later, which the register interface allows.
  logic [7:0] one_gi;
  logic [7:0] two_gi;
  logic [7:0] neg_gi;
  logic [7:0] one_gq;
  logic [7:0] two_gq;
  logic [7:0] neg_gq;

  always_ff @(posedge clk) begin
    {neg_gi, two_gi, one_gi} <= recode(gain_i);
    {neg_gq, two_gq, one_gq} <= recode(gain_q);
  end

  // --------------------------------------------------------------------------
  // S3: partial products to four carry-save rows
  // --------------------------------------------------------------------------

  logic [16:0][WIDTH-1:0] rows_i;
  logic [16:0][WIDTH-1:0] rows_q;

  // i: G_i * r_i - G_q * r_q, the second with its digits negated
  // q: G_i * r_q + G_q * r_i
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      rows_i[2*j]   = booth_row(s2_res_i, one_gi[j], two_gi[j], neg_gi[j], 2*j);
      rows_i[2*j+1] = booth_row(s2_res_q, one_gq[j], two_gq[j], ~neg_gq[j], 2*j);
      rows_q[2*j]   = booth_row(s2_res_q, one_gi[j], two_gi[j], neg_gi[j], 2*j);
      rows_q[2*j+1] = booth_row(s2_res_i, one_gq[j], two_gq[j], neg_gq[j], 2*j);
    end
    rows_i[16] = negate_row(neg_gi, ~neg_gq);
    rows_q[16] = negate_row(neg_gi, neg_gq);
  end

  logic [3:0][WIDTH-1:0] reduced_i;
  logic [3:0][WIDTH-1:0] reduced_q;

  assign reduced_i = reduce(rows_i);
  assign reduced_q = reduce(rows_q);

  // Only the bits that the tree can set are registered: rows 0 and 2 bits
  // 27:0, row 1 bits 22:4 and row 3 bits 28:10. The others are zero.
  logic              s3_valid;
  logic              s3_frame_start;
  logic [1:0]        s3_header_mode;
  logic [27:0]       s3_row_i0;
  logic [18:0]       s3_row_i1;
  logic [27:0]       s3_row_i2;
  logic [18:0]       s3_row_i3;
  logic [27:0]       s3_row_q0;
  logic [18:0]       s3_row_q1;
  logic [27:0]       s3_row_q2;
  logic [18:0]       s3_row_q3;

  // The data of S3 to S6 load only behind a valid bit, through gates of
  // their own. The valid bits stay on the free clock, since each must load
  // every cycle to fall again.
  logic [1:0] s3_clk;
  logic       s4_clk;
  logic       s5_clk;
  logic       s6_clk;

  for (genvar half = 0; half < 2; half++) begin : g_s3_gate
    gfc_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (s2_valid),
      .test_enable (scan_en),
      .gated_clk   (s3_clk[half])
    );
  end

  always_ff @(posedge s3_clk[0]) begin
    s3_row_i0      <= reduced_i[0][27:0];
    s3_row_i1      <= reduced_i[1][22:4];
    s3_row_i2      <= reduced_i[2][27:0];
    s3_row_i3      <= reduced_i[3][28:10];
    s3_frame_start <= s2_frame_start;
    s3_header_mode <= s2_header_mode;
  end

  always_ff @(posedge s3_clk[1]) begin
    s3_row_q0 <= reduced_q[0][27:0];
    s3_row_q1 <= reduced_q[1][22:4];
    s3_row_q2 <= reduced_q[2][27:0];
    s3_row_q3 <= reduced_q[3][28:10];
  end

  // --------------------------------------------------------------------------
  // S4: carry-propagate add, u = (P + 2048) >>> 12
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] product_i;
  logic [WIDTH-1:0] product_q;

  assign product_i = WIDTH'(s3_row_i0) + WIDTH'({s3_row_i1, 4'b0})
                   + WIDTH'(s3_row_i2) + WIDTH'({s3_row_i3, 10'b0}) + ROW_OFFSET;
  assign product_q = WIDTH'(s3_row_q0) + WIDTH'({s3_row_q1, 4'b0})
                   + WIDTH'(s3_row_q2) + WIDTH'({s3_row_q3, 10'b0}) + ROW_OFFSET;

  logic [11:0] unused_fraction_i;
  logic [11:0] unused_fraction_q;

  assign unused_fraction_i = product_i[11:0];
  assign unused_fraction_q = product_q[11:0];

  logic        s4_frame_start;
  logic [1:0]  s4_header_mode;
  logic [16:0] s4_i;
  logic [16:0] s4_q;

  gfc_clock_gate u_s4_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s3_valid),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_i           <= product_i[WIDTH-1:12];
    s4_q           <= product_q[WIDTH-1:12];
    s4_frame_start <= s3_frame_start;
    s4_header_mode <= s3_header_mode;
  end

  // --------------------------------------------------------------------------
  // S5: clip and mute
  // --------------------------------------------------------------------------

  logic        over_i;
  logic        over_q;
  logic [11:0] clipped_i;
  logic [11:0] clipped_q;

  assign over_i = (s4_i[16:11] != {6{s4_i[16]}});
  assign over_q = (s4_q[16:11] != {6{s4_q[16]}});

  assign clipped_i = over_i ? {s4_i[16], {11{~s4_i[16]}}} : s4_i[11:0];
  assign clipped_q = over_q ? {s4_q[16], {11{~s4_q[16]}}} : s4_q[11:0];

  logic        s5_frame_start;
  logic [1:0]  s5_header_mode;

  gfc_clock_gate u_s5_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_i           <= mute ? '0 : clipped_i;
    s5_q           <= mute ? '0 : clipped_q;
    s5_clip        <= over_i | over_q;
    s5_frame_start <= s4_frame_start;
    s5_header_mode <= s4_header_mode;
  end

  // --------------------------------------------------------------------------
  // S6 transport and S7 output
  // --------------------------------------------------------------------------

  logic        s6_valid;
  logic [11:0] s6_i;
  logic [11:0] s6_q;
  logic        s6_frame_start;
  logic [1:0]  s6_header_mode;

  gfc_clock_gate u_s6_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (s5_valid),
    .test_enable (scan_en),
    .gated_clk   (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_i           <= s5_i;
    s6_q           <= s5_q;
    s6_frame_start <= s5_frame_start;
    s6_header_mode <= s5_header_mode;
  end

  // The output register stays on the free clock, so that its clock arrives
  // with the other port registers'.
  always_ff @(posedge clk) begin
    smp_out_i           <= s6_i;
    smp_out_q           <= s6_q;
    smp_out_frame_start <= s6_frame_start;
    smp_out_header_mode <= s6_header_mode;
  end

  // --------------------------------------------------------------------------
  // Valid flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid      <= 1'b0;
      s4_valid      <= 1'b0;
      s5_valid      <= 1'b0;
      s6_valid      <= 1'b0;
      smp_out_valid <= 1'b0;
    end else begin
      s3_valid      <= s2_valid;
      s4_valid      <= s3_valid;
      s5_valid      <= s4_valid;
      s6_valid      <= s5_valid;
      smp_out_valid <= s6_valid;
    end
  end

endmodule
