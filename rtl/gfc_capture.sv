// ============================================================================
// gfc_capture.sv : header window capture into the residual buffer
// ============================================================================

module gfc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Sample in S2; bits 12:1 of the residual are r >>> 1
  input  logic        s2_valid,
  input  logic [12:1] s2_res_i,
  input  logic [12:1] s2_res_q,
  input  logic        s2_frame_start,
  input  logic [1:0]  s2_header_mode,

  // Registers and sample-path state
  input  logic        output_muted,
  input  logic        history_filled,
  input  logic        est_enable,
  input  logic        hold,

  // Estimator
  input  logic        estimator_idle,
  output logic        capture_active,
  output logic        capture_begin,
  output logic        capture_discard,
  output logic        window_done,
  input  logic        read_request,
  input  logic [10:0] read_address,
  output logic [23:0] read_word
);

  // ==========================================================================
  // Window control
  // ==========================================================================

  logic        in_window;
  logic [1:0]  mode;
  logic [10:0] position;

  logic        stop_condition;
  logic        frame_start_seen;
  logic        start_candidate;
  logic        start_in_window;
  logic        start_discard;
  logic        window_first;
  logic        window_sample;
  logic        active_discard;
  logic        last_sample;
  logic        write_now;
  logic [10:0] write_address;
  logic [10:0] window_start;
  logic [10:0] window_last;

  // First header sample of the window, and last word address, by mode
  assign window_start = (mode == 2'd1) ? 11'd330 : 11'd868;
  assign window_last  = (mode == 2'd1) ? 11'd509 : (mode == 2'd2) ? 11'd1189 : 11'd1021;

  assign stop_condition   = output_muted | hold | ~est_enable;
  assign frame_start_seen = s2_valid & s2_frame_start;

  // Start: the frame start is header sample 0, a window sample only in PN595
  assign start_candidate = frame_start_seen & (s2_header_mode != 2'd0) & est_enable & ~hold & estimator_idle & ~capture_active;
  assign start_in_window = (s2_header_mode == 2'd2);
  assign start_discard   = output_muted | (start_in_window & ~history_filled);
  assign capture_begin   = start_candidate & ~start_discard;

  // In the lead-in, position is the header sample index; in the window it is
  // the word address of the sample.
  assign window_first   = ~in_window & (position == window_start);
  assign window_sample  = capture_active & s2_valid & (in_window | window_first);
  assign active_discard = capture_active & (stop_condition | frame_start_seen | (window_sample & ~history_filled));
  assign last_sample    = capture_active & s2_valid & in_window & (position == window_last);

  assign capture_discard = (start_candidate & start_discard) | active_discard;
  assign window_done     = last_sample & ~active_discard;

  assign write_now     = (capture_begin & start_in_window) | window_sample;
  assign write_address = in_window ? position : 11'd0;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // The writer needs an edge only at a start, at a sample or a stop during a
  // capture, and for the four edges of each buffer read.
  logic [1:0] port_select;
  logic       read_issued;
  logic       read_ready;
  logic       capture_enable;
  logic       capture_clk;

  assign capture_enable = capture_begin
                        | (capture_active & (s2_valid | stop_condition))
                        | read_request
                        | (|port_select)
                        | read_issued
                        | read_ready;

  gfc_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_active <= 1'b0;
      in_window      <= 1'b0;
      mode           <= '0;
      position       <= '0;
    end else if (capture_begin) begin
      capture_active <= 1'b1;
      in_window      <= start_in_window;
      mode           <= s2_header_mode;
      position       <= 11'd1;
    end else if (active_discard || window_done) begin
      capture_active <= 1'b0;
      in_window      <= 1'b0;
    end else if (capture_active && s2_valid) begin
      if (window_first) begin
        in_window <= 1'b1;
        position  <= 11'd1;
      end else begin
        position <= position + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer port
  // ==========================================================================

  // One registered port for writes and reads, which never overlap. Bank is
  // address bit 10, with three byte lanes of {w_q, w_i} each.
  logic        port_write;
  logic [9:0]  port_address;
  logic [23:0] port_data;
  logic        port_bank;
  logic        read_bank_issued;
  logic        read_bank;
  logic [23:0] bank_word [2];

  assign port_bank = write_now ? write_address[10] : read_address[10];

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= '0;
      port_write  <= 1'b0;
      read_issued <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      port_select <= {2{write_now | read_request}} & {port_bank, ~port_bank};
      port_write  <= write_now;
      read_issued <= (|port_select) & ~port_write;
      read_ready  <= read_issued;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (write_now) begin
      port_address <= write_address[9:0];
      port_data    <= {s2_res_q, s2_res_i};
    end else if (read_request) begin
      port_address <= read_address[9:0];
    end
    if ((|port_select) && !port_write) begin
      read_bank_issued <= port_select[1];
    end
    if (read_issued) begin
      read_bank <= read_bank_issued;
    end
  end

  // Loaded at every open edge; valid after the edge that ends read_ready
  always_ff @(posedge capture_clk) begin
    read_word <= read_bank ? bank_word[1] : bank_word[0];
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      gfc_sram_1024x8 u_sram (
        .clk         (capture_clk),
        .rst_n       (rst_n),
        .test_enable (scan_en),
        .cs          (port_select[bank]),
        .we          (port_write),
        .addr        (port_address),
        .wdata       (port_data[8*lane +: 8]),
        .rdata       (bank_word[bank][8*lane +: 8])
      );
    end
  end

endmodule
