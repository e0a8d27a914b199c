// ============================================================================
// gfc.sv : DTMB gap-filler feedback canceller, top level
// ============================================================================

module gfc #(
  parameter int LANES = 4
) (
  input  logic        clk_smp,
  input  logic        clk_reg,
  input  logic        rst_smp_n,
  input  logic        rst_reg_n,

  // West: input samples
  input  logic        smp_in_valid,
  input  logic [11:0] smp_in_i,
  input  logic [11:0] smp_in_q,
  input  logic        smp_in_frame_start,
  input  logic [1:0]  smp_in_header_mode,

  // East: output samples
  output logic        smp_out_valid,
  output logic [11:0] smp_out_i,
  output logic [11:0] smp_out_q,
  output logic        smp_out_frame_start,
  output logic [1:0]  smp_out_header_mode,

  // North: register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        reg_irq,
  output logic        reg_mute,

  // South: scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int TAPS = 6 * LANES;

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic smp_reset_n;
  logic reg_reset_n;

  gfc_reset_sync u_smp_reset (
    .clk       (clk_smp),
    .rst_in_n  (rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (smp_reset_n)
  );

  gfc_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // The register port's transfer control on clk_reg is in reset while either
  // domain is, so that it acknowledges nothing while rst_smp_n is low
  logic transfer_reset_n;

  gfc_reset_sync u_transfer_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n & rst_smp_n),
    .test_mode (test_mode),
    .rst_out_n (transfer_reset_n)
  );

  // The chains are stitched after placement, which connects these ports
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // ==========================================================================
  // Register port and register file
  // ==========================================================================

  logic         write_strobe;
  logic [7:0]   register_address;
  logic [15:0]  register_write_data;
  logic [15:0]  register_read_data;
  logic         irq_level;
  logic         mute_latched;

  gfc_reg_bridge u_bridge (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_reset_n),
    .rst_transfer_n (transfer_reset_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .reg_mute       (reg_mute),
    .clk_smp        (clk_smp),
    .rst_smp_n      (smp_reset_n),
    .write_strobe   (write_strobe),
    .address        (register_address),
    .write_data     (register_write_data),
    .read_data      (register_read_data),
    .irq_level      (irq_level),
    .mute_level     (mute_latched)
  );

  logic         cancel_enable;
  logic         est_enable;
  logic         hold;
  logic         host_mute;
  logic [2:0]   step;
  logic [7:0]   delay;
  logic         delay_write;
  logic [15:0]  gain_i;
  logic [15:0]  gain_q;
  logic [10:0]  osc_limit;
  logic [9:0]   pn_next;
  logic [255:0] pulse_table;
  logic         tap_write;
  logic         tap_load;
  logic [4:0]   tap_index;
  logic [31:0]  tap_data;
  logic [31:0]  tap_shadow;
  logic [31:0]  tap_active;
  logic         mute_trip;
  logic         mute_restart;
  logic         spacing_error;
  logic         filled;
  logic         history_filled;
  logic         load_done;
  logic [15:0]  power_in;
  logic [15:0]  power_residual;
  logic         power_loaded;
  logic [10:0]  clip_count;

  // Header path
  logic         capture_busy;
  logic         shadow_we;
  logic [4:0]   shadow_index;
  logic [31:0]  shadow_data;
  logic [4:0]   active_index;
  logic [31:0]  active_data;
  logic         load_request;
  logic         ev_skipped;
  logic         ev_discarded;
  logic         ev_ref_invalid;
  logic         ev_updated;

  gfc_regfile #(
    .LANES (LANES)
  ) u_regfile (
    .clk            (clk_smp),
    .rst_n          (smp_reset_n),
    .scan_en        (scan_en),
    .write_strobe   (write_strobe),
    .address        (register_address),
    .write_data     (register_write_data),
    .read_data      (register_read_data),
    .cancel_enable  (cancel_enable),
    .est_enable     (est_enable),
    .hold           (hold),
    .host_mute      (host_mute),
    .step           (step),
    .delay          (delay),
    .delay_write    (delay_write),
    .gain_i         (gain_i),
    .gain_q         (gain_q),
    .osc_limit      (osc_limit),
    .pn_next        (pn_next),
    .pulse_table    (pulse_table),
    .tap_write      (tap_write),
    .tap_load       (tap_load),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .tap_shadow     (tap_shadow),
    .tap_active     (tap_active),
    .ev_mute        (mute_trip),
    .ev_ref_invalid (ev_ref_invalid),
    .ev_discarded   (ev_discarded),
    .ev_spacing     (spacing_error),
    .ev_skipped     (ev_skipped),
    .ev_updated     (ev_updated),
    .busy           (capture_busy),
    .filled         (filled),
    .load_done      (load_done),
    .mute_latched   (mute_latched),
    .mute_restart   (mute_restart),
    .irq_level      (irq_level),
    .power_in       (power_in),
    .power_residual (power_residual),
    .power_loaded   (power_loaded),
    .clip_count     (clip_count)
  );

  // ==========================================================================
  // Forward path, S1 to S7
  // ==========================================================================

  logic                 s1_valid;
  logic [11:0]          s1_i;
  logic [11:0]          s1_q;
  logic                 s1_accept;
  logic                 s2_valid;
  logic [12:0]          s2_res_i;
  logic [12:0]          s2_res_q;
  logic                 s2_frame_start;
  logic [1:0]           s2_header_mode;
  logic                 s4_valid;
  logic                 s5_valid;
  logic [11:0]          s5_i;
  logic [11:0]          s5_q;
  logic                 s5_clip;
  logic                 output_muted;
  logic [LANES*31-1:0]  lane_sum_i;
  logic [LANES*31-1:0]  lane_sum_q;
  logic [5:0]           mac_select;
  logic                 mac_first;
  logic                 mac_combine;

  assign output_muted = host_mute | mute_latched;

  gfc_canceller #(
    .LANES (LANES)
  ) u_canceller (
    .clk                (clk_smp),
    .rst_n              (smp_reset_n),
    .scan_en            (scan_en),
    .smp_in_valid       (smp_in_valid),
    .smp_in_i           (smp_in_i),
    .smp_in_q           (smp_in_q),
    .smp_in_frame_start (smp_in_frame_start),
    .smp_in_header_mode (smp_in_header_mode),
    .s1_valid           (s1_valid),
    .s1_i               (s1_i),
    .s1_q               (s1_q),
    .accept             (s1_accept),
    .cancel_enable      (cancel_enable),
    .restart            (delay_write),
    .lane_sum_i         (lane_sum_i),
    .lane_sum_q         (lane_sum_q),
    .combine            (mac_combine),
    .s2_valid           (s2_valid),
    .s2_res_i           (s2_res_i),
    .s2_res_q           (s2_res_q),
    .s2_frame_start     (s2_frame_start),
    .s2_header_mode     (s2_header_mode)
  );

  gfc_slot_ctrl u_slot_ctrl (
    .clk           (clk_smp),
    .rst_n         (smp_reset_n),
    .s1_valid      (s1_valid),
    .accept        (s1_accept),
    .spacing_error (spacing_error),
    .mac_select    (mac_select),
    .mac_first     (mac_first),
    .mac_combine   (mac_combine)
  );

  gfc_output_stage u_output_stage (
    .clk                 (clk_smp),
    .rst_n               (smp_reset_n),
    .scan_en             (scan_en),
    .gain_i              (gain_i),
    .gain_q              (gain_q),
    .mute                (output_muted),
    .s2_valid            (s2_valid),
    .s2_res_i            (s2_res_i),
    .s2_res_q            (s2_res_q),
    .s2_frame_start      (s2_frame_start),
    .s2_header_mode      (s2_header_mode),
    .s4_valid            (s4_valid),
    .s5_valid            (s5_valid),
    .s5_i                (s5_i),
    .s5_q                (s5_q),
    .s5_clip             (s5_clip),
    .smp_out_valid       (smp_out_valid),
    .smp_out_i           (smp_out_i),
    .smp_out_q           (smp_out_q),
    .smp_out_frame_start (smp_out_frame_start),
    .smp_out_header_mode (smp_out_header_mode)
  );

  // ==========================================================================
  // Echo path: history, transmit line, tap banks, MAC lanes
  // ==========================================================================

  logic [23:0]          insert_data;
  logic                 insert_valid;
  logic                 line_clear;
  logic [TAPS*24-1:0]   line_data;
  logic [TAPS-1:0]      line_valid;
  logic [TAPS*32-1:0]   active_taps;

  gfc_tx_history #(
    .TAPS (TAPS)
  ) u_tx_history (
    .clk           (clk_smp),
    .rst_n         (smp_reset_n),
    .scan_en       (scan_en),
    .accept        (s1_accept),
    .delay         (delay),
    .delay_write   (delay_write),
    .s4_valid      (s4_valid),
    .s5_sample     ({s5_q, s5_i}),
    .insert_data   (insert_data),
    .insert_valid  (insert_valid),
    .line_clear    (line_clear),
    .filled        (filled),
    .sample_filled (history_filled)
  );

  gfc_tx_line #(
    .TAPS (TAPS)
  ) u_tx_line (
    .clk          (clk_smp),
    .rst_n        (smp_reset_n),
    .scan_en      (scan_en),
    .shift        (s1_accept),
    .clear        (line_clear),
    .insert_data  (insert_data),
    .insert_valid (insert_valid),
    .line_data    (line_data),
    .line_valid   (line_valid)
  );

  gfc_tap_bank #(
    .TAPS (TAPS)
  ) u_tap_bank (
    .clk          (clk_smp),
    .rst_n        (smp_reset_n),
    .scan_en      (scan_en),
    .accept       (s1_accept),
    .shadow_we    (shadow_we),
    .shadow_index (shadow_index),
    .shadow_data  (shadow_data),
    .active_index (active_index),
    .active_data  (active_data),
    .load_request (load_request),
    .load_done    (load_done),
    .host_write   (tap_write),
    .host_load    (tap_load),
    .host_index   (tap_index),
    .host_data    (tap_data),
    .host_shadow  (tap_shadow),
    .host_active  (tap_active),
    .active_taps  (active_taps)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gfc_mac_lane u_lane (
      .clk          (clk_smp),
      .taps         (active_taps[192*l +: 192]),
      .samples      (line_data[144*l +: 144]),
      .sample_valid (line_valid[6*l +: 6]),
      .select       (mac_select),
      .first        (mac_first),
      .sum_i        (lane_sum_i[31*l +: 31]),
      .sum_q        (lane_sum_q[31*l +: 31])
    );
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  gfc_monitor u_monitor (
    .clk            (clk_smp),
    .rst_n          (smp_reset_n),
    .scan_en        (scan_en),
    .accept         (s1_accept),
    .slot_phase     (mac_select),
    .s1_i           (s1_i),
    .s1_q           (s1_q),
    .s2_res_i       (s2_res_i),
    .s2_res_q       (s2_res_q),
    .s5_valid       (s5_valid),
    .s5_clip        (s5_clip),
    .osc_limit      (osc_limit),
    .restart        (mute_restart),
    .mute_trip      (mute_trip),
    .power_in       (power_in),
    .power_residual (power_residual),
    .power_loaded   (power_loaded),
    .clip_count     (clip_count)
  );

  // ==========================================================================
  // Header path: capture and estimator
  // ==========================================================================

  logic         capture_active;
  logic         capture_begin;
  logic         capture_discard;
  logic         window_done;
  logic         estimator_idle;
  logic         read_request;
  logic [10:0]  read_address;
  logic [23:0]  read_word;

  gfc_capture u_capture (
    .clk             (clk_smp),
    .rst_n           (smp_reset_n),
    .scan_en         (scan_en),
    .s2_valid        (s2_valid),
    .s2_res_i        (s2_res_i[12:1]),
    .s2_res_q        (s2_res_q[12:1]),
    .s2_frame_start  (s2_frame_start),
    .s2_header_mode  (s2_header_mode),
    .output_muted    (output_muted),
    .history_filled  (history_filled),
    .est_enable      (est_enable),
    .hold            (hold),
    .estimator_idle  (estimator_idle),
    .capture_active  (capture_active),
    .capture_begin   (capture_begin),
    .capture_discard (capture_discard),
    .window_done     (window_done),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_word       (read_word)
  );

  gfc_estimator #(
    .LANES (LANES)
  ) u_estimator (
    .clk             (clk_smp),
    .rst_n           (smp_reset_n),
    .scan_en         (scan_en),
    .s2_valid        (s2_valid),
    .s2_frame_start  (s2_frame_start),
    .s2_header_mode  (s2_header_mode),
    .output_muted    (output_muted),
    .est_enable      (est_enable),
    .hold            (hold),
    .step            (step),
    .delay           (delay),
    .gain_i          (gain_i),
    .gain_q          (gain_q),
    .pn_next         (pn_next),
    .pulse_table     (pulse_table),
    .capture_active  (capture_active),
    .capture_begin   (capture_begin),
    .capture_discard (capture_discard),
    .window_done     (window_done),
    .estimator_idle  (estimator_idle),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_word       (read_word),
    .shadow_we       (shadow_we),
    .shadow_index    (shadow_index),
    .shadow_data     (shadow_data),
    .active_index    (active_index),
    .active_data     (active_data),
    .load_request    (load_request),
    .load_done       (load_done),
    .capture_busy    (capture_busy),
    .ev_skipped      (ev_skipped),
    .ev_discarded    (ev_discarded),
    .ev_ref_invalid  (ev_ref_invalid),
    .ev_updated      (ev_updated)
  );

endmodule
