// ============================================================================
// gfc_tx_history.sv : transmit history at bulk delay D with fill count
// ============================================================================

module gfc_tx_history #(
  parameter int TAPS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        accept,
  input  logic [7:0]  delay,
  input  logic        delay_write,

  // y(n) in S5, one cycle after it was in S4
  input  logic        s4_valid,
  input  logic [23:0] s5_sample,

  // To the transmit line, shifted at each accepted sample
  output logic [23:0] insert_data,
  output logic        insert_valid,
  output logic        line_clear,

  // F >= D + T - 1 now, and as it stood when the last sample was accepted
  output logic        filled,
  output logic        sample_filled
);

  // --------------------------------------------------------------------------
  // Sample index and fill count
  // --------------------------------------------------------------------------

  // fill counts samples accepted since the last reset or DELAY write, so an
  // entry read for sample n, which holds s(n + 2 - D), is valid from
  // fill >= D - 2 on. A write in the cycle of an acceptance counts that
  // sample as taken before the write.
  logic [7:0] sample_index;
  logic [8:0] fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      fill         <= '0;
    end else begin
      if (accept) begin
        sample_index <= sample_index + 8'd1;
      end
      if (delay_write) begin
        fill <= '0;
      end else if (accept && fill != '1) begin
        fill <= fill + 9'd1;
      end
    end
  end

  assign insert_valid = fill >= 9'(delay - 8'd2);
  assign line_clear   = fill == '0;
  assign filled       = fill >= 9'(delay) + 9'(TAPS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_filled <= 1'b0;
    end else if (accept) begin
      sample_filled <= filled;
    end
  end

  // --------------------------------------------------------------------------
  // Macro requests
  // --------------------------------------------------------------------------

  // The read of s(n + 3 - D), which the next sample shifts into the line,
  // starts when sample n is accepted, and y(n) is written from S5. The two
  // never meet because accepted samples are at least six cycles apart.
  logic       request;
  logic       request_write;
  logic [7:0] request_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request       <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request       <= accept | s4_valid;
      request_write <= s4_valid;
    end
  end

  logic address_clk;

  gfc_clock_gate u_address_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (accept | s4_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (accept) begin
      request_address <= sample_index + 8'd3 - delay;
    end else begin
      request_address <= sample_index - 8'd1;
    end
  end

  gfc_sram_256x32 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .cs          (request),
    .we          (request_write),
    .addr        (request_address),
    .wdata       (s5_sample),
    .rdata       (insert_data)
  );

endmodule
