// ============================================================================
// gfc_capture.sv : header window capture into two 2 KB SRAMs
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

  // Word w takes bits 24w to 24w+23 of the buffer, and the 32-bit rows
  // alternate between the macros, so a word that spans two rows reads or
  // writes both macros in one access. Writes and reads never overlap.
  logic        port_write;
  logic [8:0]  port_address [2];
  logic [3:0]  port_mask [2];
  logic [31:0] port_data;
  logic [1:0]  port_phase;
  logic        port_parity;
  logic [1:0]  read_phase_issued;
  logic        read_parity_issued;
  logic [1:0]  read_phase;
  logic        read_parity;
  logic [31:0] macro_word [2];

  // Rows from the word address: first row 3k + (0, 0, 1, 2) by phase, and
  // the next row, both 10 bits wide.
  function automatic logic [9:0] row_of(input logic [10:0] word, input logic [1:0] extra);
    logic [1:0] step;
    step = (word[1:0] == 2'd2) ? 2'd1 : (word[1:0] == 2'd3) ? 2'd2 : 2'd0;
    return 10'({word[10:2], 1'b0}) + 10'(word[10:2]) + 10'(step) + 10'(extra);
  endfunction

  function automatic logic [3:0] first_mask(input logic [1:0] phase);
    case (phase)
      2'd0:    return 4'b0111;
      2'd1:    return 4'b1000;
      2'd2:    return 4'b1100;
      default: return 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] second_mask(input logic [1:0] phase);
    case (phase)
      2'd1:    return 4'b0011;
      2'd2:    return 4'b0001;
      default: return 4'b0000;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Access of each source
  // --------------------------------------------------------------------------

  // Writer and estimator each work out their own rows, selects and masks,
  // and write_now picks between the finished results, since it arrives late
  // from the mute and start conditions. Macro 1 holds row r at r div 2 and
  // macro 0 at (r + 1) div 2 for the row pair r, r + 1.
  logic [9:0]  write_first_row;
  logic [9:0]  write_next_row;
  logic        write_parity;
  logic        write_spans;
  logic [1:0]  write_select;
  logic [3:0]  write_mask [2];
  logic [9:0]  read_first_row;
  logic [9:0]  read_next_row;
  logic        read_request_parity;
  logic        read_spans;
  logic [1:0]  read_select;
  logic [31:0] write_word;
  logic [31:0] write_rotated;

  assign write_first_row = row_of(write_address, 2'd0);
  assign write_next_row  = row_of(write_address, 2'd1);
  assign write_parity    = write_address[2] ^ (write_address[1:0] == 2'd2);
  assign write_spans     = write_address[1] ^ write_address[0];

  assign read_first_row      = row_of(read_address, 2'd0);
  assign read_next_row       = row_of(read_address, 2'd1);
  assign read_request_parity = read_address[2] ^ (read_address[1:0] == 2'd2);
  assign read_spans          = read_address[1] ^ read_address[0];

  for (genvar index = 0; index < 2; index++) begin : g_select
    assign write_select[index] = write_spans | (write_parity == 1'(index));
    assign read_select[index]  = read_spans | (read_request_parity == 1'(index));
    assign write_mask[index]   = (write_parity == 1'(index)) ? first_mask(write_address[1:0])
                                                            : second_mask(write_address[1:0]);
  end

  // Write data: the word over a zero byte, rotated left by 0, 24, 16 or 8
  assign write_word = {8'h00, s2_res_q, s2_res_i};

  always_comb begin
    case (write_address[1:0])
      2'd0:    write_rotated = write_word;
      2'd1:    write_rotated = {write_word[7:0], write_word[31:8]};
      2'd2:    write_rotated = {write_word[15:0], write_word[31:16]};
      default: write_rotated = {write_word[23:0], write_word[31:24]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= '0;
      port_write  <= 1'b0;
      read_issued <= 1'b0;
      read_ready  <= 1'b0;
    end else begin
      port_select <= write_now ? write_select : ({2{read_request}} & read_select);
      port_write  <= write_now;
      read_issued <= (|port_select) & ~port_write;
      read_ready  <= read_issued;
    end
  end

  always_ff @(posedge capture_clk) begin
    if (write_now) begin
      port_address[0] <= write_next_row[9:1];
      port_address[1] <= write_first_row[9:1];
      port_mask[0]    <= write_mask[0];
      port_mask[1]    <= write_mask[1];
      port_data       <= write_rotated;
    end else if (read_request) begin
      port_address[0] <= read_next_row[9:1];
      port_address[1] <= read_first_row[9:1];
      port_phase      <= read_address[1:0];
      port_parity     <= read_request_parity;
    end
    if ((|port_select) && !port_write) begin
      read_phase_issued  <= port_phase;
      read_parity_issued <= port_parity;
    end
    if (read_issued) begin
      read_phase  <= read_phase_issued;
      read_parity <= read_parity_issued;
    end
  end

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------

  // Each byte lane comes from the macro that holds its row, and the 32 bits
  // turn right by the word's offset. Loaded at every open edge; valid after
  // the edge that ends read_ready.
  logic [3:0]  lane_first;
  logic [31:0] read_lanes;
  logic [31:0] read_aligned;

  assign lane_first = first_mask(read_phase);

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign read_lanes[8*lane +: 8] = (lane_first[lane] ~^ read_parity) ? macro_word[1][8*lane +: 8]
                                                                       : macro_word[0][8*lane +: 8];
  end

  always_comb begin
    case (read_phase)
      2'd0:    read_aligned = read_lanes;
      2'd1:    read_aligned = {read_lanes[23:0], read_lanes[31:24]};
      2'd2:    read_aligned = {read_lanes[15:0], read_lanes[31:16]};
      default: read_aligned = {read_lanes[7:0], read_lanes[31:8]};
    endcase
  end

  always_ff @(posedge capture_clk) begin
    read_word <= read_aligned[23:0];
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // Macro 0 holds the even rows and macro 1 the odd ones
  for (genvar index = 0; index < 2; index++) begin : g_macro
    gfc_sram_512x32 u_sram (
      .clk         (capture_clk),
      .rst_n       (rst_n),
      .test_enable (scan_en),
      .cs          (port_select[index]),
      .we          (port_write),
      .wmask       (port_mask[index]),
      .addr        (port_address[index]),
      .wdata       (port_data),
      .rdata       (macro_word[index])
    );
  end

endmodule
