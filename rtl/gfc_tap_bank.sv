// ============================================================================
// gfc_tap_bank.sv : active and shadow tap banks
// ============================================================================

module gfc_tap_bank #(
  parameter int TAPS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 accept,

  // Estimator
  input  logic                 shadow_we,
  input  logic [4:0]           shadow_index,
  input  logic [31:0]          shadow_data,
  input  logic [4:0]           active_index,
  output logic [31:0]          active_data,
  input  logic                 load_request,
  output logic                 load_done,

  // Host
  input  logic                 host_write,
  input  logic                 host_load,
  input  logic [4:0]           host_index,
  input  logic [31:0]          host_data,
  output logic [31:0]          host_shadow,
  output logic [31:0]          host_active,

  // MAC lanes, tap t at bits 32*t, {q, i}
  output logic [TAPS*32-1:0]   active_taps
);

  logic [TAPS-1:0][31:0] shadow;
  logic [TAPS-1:0][31:0] active;

  // --------------------------------------------------------------------------
  // Load at a sample boundary
  // --------------------------------------------------------------------------

  logic load_pending;
  logic load_now;

  assign load_now = accept & (load_request | load_pending | host_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_done    <= 1'b0;
    end else begin
      load_done <= load_now;
      if (load_now) begin
        load_pending <= 1'b0;
      end else if (host_load) begin
        load_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shadow writes
  // --------------------------------------------------------------------------

  // Host writes arrive only under hold, which stops the estimator's writes
  // at once, so the two never meet. A host index beyond the last tap selects
  // no tap and is ignored.
  logic        write_enable;
  logic [4:0]  write_index;
  logic [31:0] write_data;

  assign write_enable = host_write | shadow_we;
  assign write_index  = host_write ? host_index : shadow_index;
  assign write_data   = host_write ? host_data : shadow_data;

  // Each word has its own gate, which opens only for its load
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic shadow_clk;
    logic active_clk;

    gfc_clock_gate u_shadow_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (write_enable && write_index == 5'(t)),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    gfc_clock_gate u_active_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (load_now),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow[t] <= '0;
      end else begin
        shadow[t] <= write_data;
      end
    end

    always_ff @(posedge active_clk or negedge rst_n) begin
      if (!rst_n) begin
        active[t] <= '0;
      end else begin
        active[t] <= shadow[t];
      end
    end

    assign active_taps[32*t +: 32] = active[t];
  end

  // --------------------------------------------------------------------------
  // Read ports, zero beyond the last tap
  // --------------------------------------------------------------------------

  always_comb begin
    host_shadow = '0;
    host_active = '0;
    active_data = '0;
    for (int t = 0; t < TAPS; t++) begin
      if (host_index == 5'(t)) begin
        host_shadow = shadow[t];
        host_active = active[t];
      end
      if (active_index == 5'(t)) begin
        active_data = active[t];
      end
    end
  end

endmodule
