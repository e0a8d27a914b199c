// ============================================================================
// gfc_mac_lane.sv : time-shared complex multiply-accumulate lane
// ============================================================================

module gfc_mac_lane (
  input  logic         clk,
  input  logic [191:0] taps,
  input  logic [143:0] samples,
  input  logic [5:0]   sample_valid,
  input  logic [5:0]   select,
  input  logic         first,
  output logic [30:0]  sum_i,
  output logic [30:0]  sum_q
);

  localparam int WIDTH = 31;

  // Sign-extension offset of the twelve Booth rows of one component. It is
  // added in stage C, so that an idle lane adds exactly zero and the
  // carry-save rows hold no constant ones.
  localparam logic [WIDTH-1:0] ROW_OFFSET = WIDTH'(-(64'd1365 << 17));

  // --------------------------------------------------------------------------
  // Booth radix-4 helpers
  // --------------------------------------------------------------------------

  // Digit j of a 12-bit value as {neg, two, one}, six digits each
  function automatic logic [17:0] recode(input logic [11:0] value);
    logic [12:0] bits;
    logic [5:0]  one;
    logic [5:0]  two;
    logic [5:0]  neg;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      one[j] = bits[2*j+1] ^ bits[2*j];
      two[j] = (bits[2*j+2] & ~bits[2*j+1] & ~bits[2*j])
             | (~bits[2*j+2] & bits[2*j+1] & bits[2*j]);
      neg[j] = bits[2*j+2];
    end
    return {neg, two, one};
  endfunction

  // One partial-product row with its sign bit inverted for ROW_OFFSET
  function automatic logic [WIDTH-1:0] booth_row(input logic [15:0] tap,
                                                 input logic        one,
                                                 input logic        two,
                                                 input logic        neg,
                                                 input int          shift);
    logic [16:0] magnitude;
    logic [16:0] row;
    magnitude = ({17{one}} & {tap[15], tap}) | ({17{two}} & {tap, 1'b0});
    row       = magnitude ^ {17{neg}};
    row[16]   = ~row[16];
    return WIDTH'(row) << shift;
  endfunction

  // The two negate bits of digit j in one column pair
  function automatic logic [WIDTH-1:0] negate_row(input logic [5:0] neg_a,
                                                  input logic [5:0] neg_b);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int j = 0; j < 6; j++) begin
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

  // Four carry-save levels, 13 rows to 3
  function automatic logic [2:0][WIDTH-1:0] reduce(input logic [12:0][WIDTH-1:0] rows);
    logic [8:0][WIDTH-1:0] level1;
    logic [5:0][WIDTH-1:0] level2;
    logic [3:0][WIDTH-1:0] level3;
    logic [2:0][WIDTH-1:0] level4;
    for (int g = 0; g < 4; g++) begin
      level1[2*g +: 2] = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end
    level1[8] = rows[12];
    for (int g = 0; g < 3; g++) begin
      level2[2*g +: 2] = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2*g +: 2] = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2]   = level3[3];
    return level4;
  endfunction

  // --------------------------------------------------------------------------
  // Stage A: tap and sample select, recode
  // --------------------------------------------------------------------------

  logic [31:0] tap_selected;
  logic [23:0] sample_selected;

  always_comb begin
    tap_selected    = '0;
    sample_selected = '0;
    for (int p = 0; p < 6; p++) begin
      tap_selected    = tap_selected | (taps[32*p +: 32] & {32{select[p]}});
      sample_selected = sample_selected
                      | (samples[24*p +: 24] & {24{select[p] & sample_valid[p]}});
    end
  end

  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic [17:0] digits_i;
  logic [17:0] digits_q;

  always_ff @(posedge clk) begin
    tap_i    <= tap_selected[15:0];
    tap_q    <= tap_selected[31:16];
    digits_i <= recode(sample_selected[11:0]);
    digits_q <= recode(sample_selected[23:12]);
  end

  // --------------------------------------------------------------------------
  // Stage B: partial products to three carry-save rows
  // --------------------------------------------------------------------------

  logic [5:0] one_i;
  logic [5:0] two_i;
  logic [5:0] neg_i;
  logic [5:0] one_q;
  logic [5:0] two_q;
  logic [5:0] neg_q;

  assign {neg_i, two_i, one_i} = digits_i;
  assign {neg_q, two_q, one_q} = digits_q;

  logic [12:0][WIDTH-1:0] rows_i;
  logic [12:0][WIDTH-1:0] rows_q;

  // i: tap_i * s_i - tap_q * s_q, the second with its digits negated
  // q: tap_i * s_q + tap_q * s_i
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      rows_i[2*j]   = booth_row(tap_i, one_i[j], two_i[j], neg_i[j], 2*j);
      rows_i[2*j+1] = booth_row(tap_q, one_q[j], two_q[j], ~neg_q[j], 2*j);
      rows_q[2*j]   = booth_row(tap_i, one_q[j], two_q[j], neg_q[j], 2*j);
      rows_q[2*j+1] = booth_row(tap_q, one_i[j], two_i[j], neg_i[j], 2*j);
    end
    rows_i[12] = negate_row(neg_i, ~neg_q);
    rows_q[12] = negate_row(neg_q, neg_i);
  end

  logic [2:0][WIDTH-1:0] reduced_i;
  logic [2:0][WIDTH-1:0] reduced_q;

  assign reduced_i = reduce(rows_i);
  assign reduced_q = reduce(rows_q);

  // Only the bits that the tree can set are registered: row 0 bits 27:0,
  // row 1 bits 25:1 and row 2 bits 27:8. The others are zero.
  logic [27:0] partial_i0;
  logic [24:0] partial_i1;
  logic [19:0] partial_i2;
  logic [27:0] partial_q0;
  logic [24:0] partial_q1;
  logic [19:0] partial_q2;

  always_ff @(posedge clk) begin
    partial_i0 <= reduced_i[0][27:0];
    partial_i1 <= reduced_i[1][25:1];
    partial_i2 <= reduced_i[2][27:8];
    partial_q0 <= reduced_q[0][27:0];
    partial_q1 <= reduced_q[1][25:1];
    partial_q2 <= reduced_q[2][27:8];
  end

  // --------------------------------------------------------------------------
  // Stage C: accumulate
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] product_i;
  logic [WIDTH-1:0] product_q;

  assign product_i = WIDTH'(partial_i0) + WIDTH'({partial_i1, 1'b0})
                   + WIDTH'({partial_i2, 8'b0}) + ROW_OFFSET;
  assign product_q = WIDTH'(partial_q0) + WIDTH'({partial_q1, 1'b0})
                   + WIDTH'({partial_q2, 8'b0}) + ROW_OFFSET;

  always_ff @(posedge clk) begin
    sum_i <= (first ? '0 : sum_i) + product_i;
    sum_q <= (first ? '0 : sum_q) + product_q;
  end

endmodule
