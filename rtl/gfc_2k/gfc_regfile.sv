// ============================================================================
// gfc_regfile.sv : control and status registers
// ============================================================================

module gfc_regfile #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Bridge
  input  logic         write_strobe,
  input  logic [7:0]   address,
  input  logic [15:0]  write_data,
  output logic [15:0]  read_data,

  // Control
  output logic         cancel_enable,
  output logic         est_enable,
  output logic         hold,
  output logic         host_mute,
  output logic [2:0]   step,
  output logic [7:0]   delay,
  output logic         delay_write,
  output logic [15:0]  gain_i,
  output logic [15:0]  gain_q,
  output logic [10:0]  osc_limit,
  output logic [9:0]   pn_next,
  output logic [255:0] pulse_table,

  // Taps
  output logic         tap_write,
  output logic         tap_load,
  output logic [4:0]   tap_index,
  output logic [31:0]  tap_data,
  input  logic [31:0]  tap_shadow,
  input  logic [31:0]  tap_active,

  // Events and levels
  input  logic         ev_mute,
  input  logic         ev_ref_invalid,
  input  logic         ev_discarded,
  input  logic         ev_spacing,
  input  logic         ev_skipped,
  input  logic         ev_updated,
  input  logic         busy,
  input  logic         filled,
  input  logic         load_done,
  output logic         mute_latched,
  output logic         mute_restart,
  output logic         irq_level,

  // Monitor
  input  logic [15:0]  power_in,
  input  logic [15:0]  power_residual,
  input  logic         power_loaded,
  input  logic [10:0]  clip_count
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID         = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL       = 8'h01;
  localparam logic [7:0] ADDRESS_CMD        = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h03;
  localparam logic [7:0] ADDRESS_IRQ_EN     = 8'h04;
  localparam logic [7:0] ADDRESS_DELAY      = 8'h05;
  localparam logic [7:0] ADDRESS_GAIN_I     = 8'h06;
  localparam logic [7:0] ADDRESS_GAIN_Q     = 8'h07;
  localparam logic [7:0] ADDRESS_OSC_LIMIT  = 8'h08;
  localparam logic [7:0] ADDRESS_PN_NEXT    = 8'h09;
  localparam logic [7:0] ADDRESS_TAP_INDEX  = 8'h0A;
  localparam logic [7:0] ADDRESS_TAP_I      = 8'h0B;
  localparam logic [7:0] ADDRESS_TAP_Q      = 8'h0C;
  localparam logic [7:0] ADDRESS_ACT_I      = 8'h0D;
  localparam logic [7:0] ADDRESS_ACT_Q      = 8'h0E;
  localparam logic [7:0] ADDRESS_PWR_IN     = 8'h10;
  localparam logic [7:0] ADDRESS_PWR_RES    = 8'h11;
  localparam logic [7:0] ADDRESS_CLIP_COUNT = 8'h12;
  localparam logic [7:0] ADDRESS_EST_COUNT  = 8'h13;
  localparam logic [7:0] ADDRESS_LOAD_COUNT = 8'h14;
  localparam logic [7:0] ADDRESS_RES_LIMIT  = 8'h15;
  localparam logic [3:0] ADDRESS_PULSE      = 4'h2;

  // Donor pulse correlation at lags 4 to 19, 15 fractional bits
  localparam logic [255:0] PULSE_RESET = {
    16'hFDE4, 16'hFDE4, 16'h0277, 16'h0277, 16'hFD19, 16'hFD19, 16'h0377, 16'h0377,
    16'hFBC9, 16'hFBC9, 16'h0547, 16'h0547, 16'hF916, 16'hF916, 16'h09D1, 16'h09D1
  };

  logic write_ctrl;
  logic write_cmd;
  logic write_status;
  logic write_irq_enable;
  logic write_delay;
  logic write_gain_i;
  logic write_gain_q;
  logic write_osc_limit;
  logic write_pn_next;
  logic write_tap_index;
  logic write_tap_i;
  logic write_tap_q;
  logic write_pulse;
  logic write_res_limit;

  assign write_ctrl       = write_strobe && address == ADDRESS_CTRL;
  assign write_cmd        = write_strobe && address == ADDRESS_CMD;
  assign write_status     = write_strobe && address == ADDRESS_STATUS;
  assign write_irq_enable = write_strobe && address == ADDRESS_IRQ_EN;
  assign write_delay      = write_strobe && address == ADDRESS_DELAY;
  assign write_gain_i     = write_strobe && address == ADDRESS_GAIN_I;
  assign write_gain_q     = write_strobe && address == ADDRESS_GAIN_Q;
  assign write_osc_limit  = write_strobe && address == ADDRESS_OSC_LIMIT;
  assign write_pn_next    = write_strobe && address == ADDRESS_PN_NEXT;
  assign write_tap_index  = write_strobe && address == ADDRESS_TAP_INDEX;
  assign write_tap_i      = write_strobe && address == ADDRESS_TAP_I;
  assign write_tap_q      = write_strobe && address == ADDRESS_TAP_Q;
  assign write_pulse      = write_strobe && address[7:4] == ADDRESS_PULSE;
  assign write_res_limit  = write_strobe && address == ADDRESS_RES_LIMIT;

  // --------------------------------------------------------------------------
  // Control registers
  // --------------------------------------------------------------------------

  logic [6:0]  control;
  logic        res_mute;
  logic [6:0]  irq_enable;
  logic [15:0] tap_staged;
  logic [15:0] res_limit;

  assign cancel_enable = control[0];
  assign est_enable    = control[1];
  assign hold          = control[2];
  assign host_mute     = control[3];
  assign step          = control[6:4];

  // Each register has a gate that opens only for a write of its address.
  // The write still selects the data, which the bridge holds only while the
  // synchronized strobe lasts.
  localparam int CONTROL_REGISTERS = 10;

  logic [CONTROL_REGISTERS-1:0] register_write;
  logic [CONTROL_REGISTERS-1:0] register_clk;

  assign register_write = {write_res_limit, write_tap_i, write_tap_index, write_pn_next, write_osc_limit,
                           write_gain_q, write_gain_i, write_delay, write_irq_enable, write_ctrl};

  for (genvar r = 0; r < CONTROL_REGISTERS; r++) begin : g_register_gate
    gfc_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (register_write[r]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[r])
    );
  end

  always_ff @(posedge register_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      control <= 7'h23;
    end else if (write_ctrl) begin
      control <= write_data[6:0];
    end
  end

  // RES_MUTE is a spare flip-flop without a reset pin. The CTRL gate is open
  // in reset and otherwise only for a CTRL write, so the bit loads 0 at every
  // edge in reset and the write data at every other edge that it sees.
  always_ff @(posedge register_clk[0]) begin
    if (!rst_n) begin
      res_mute <= 1'b0;
    end else begin
      res_mute <= write_data[7];
    end
  end

  always_ff @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (write_irq_enable) begin
      irq_enable <= write_data[6:0];
    end
  end

  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      delay <= 8'd4;
    end else if (write_delay) begin
      delay <= (write_data[7:0] < 8'd4) ? 8'd4 : write_data[7:0];
    end
  end

  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      gain_i <= 16'h1000;
    end else if (write_gain_i) begin
      gain_i <= write_data;
    end
  end

  always_ff @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      gain_q <= '0;
    end else if (write_gain_q) begin
      gain_q <= write_data;
    end
  end

  always_ff @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      osc_limit <= 11'h040;
    end else if (write_osc_limit) begin
      osc_limit <= write_data[10:0];
    end
  end

  always_ff @(posedge register_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      pn_next <= 10'd1;
    end else if (write_pn_next) begin
      pn_next <= write_data[9:0];
    end
  end

  always_ff @(posedge register_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      tap_index <= '0;
    end else if (write_tap_index) begin
      tap_index <= write_data[4:0];
    end
  end

  always_ff @(posedge register_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      tap_staged <= '0;
    end else if (write_tap_i) begin
      tap_staged <= write_data;
    end
  end

  always_ff @(posedge register_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      res_limit <= 16'hFFFF;
    end else if (write_res_limit) begin
      res_limit <= write_data;
    end
  end

  // PULSE entry i at bits 16*i
  for (genvar i = 0; i < 16; i++) begin : g_pulse
    logic entry_write;
    logic entry_clk;

    assign entry_write = write_pulse && address[3:0] == 4'(i);

    gfc_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        pulse_table[16*i +: 16] <= PULSE_RESET[16*i +: 16];
      end else if (entry_write) begin
        pulse_table[16*i +: 16] <= write_data;
      end
    end
  end

  assign delay_write = write_delay;
  assign tap_load    = write_cmd & write_data[0];
  assign tap_write   = write_tap_q & hold;
  assign tap_data    = {write_data, tap_staged};

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------

  // An event in the cycle of a clear wins, so the bit stays set
  logic        mute_event;
  logic [6:0]  status;
  logic [6:0]  status_clear;
  logic [6:0]  status_event;
  logic        residual_high;
  logic [15:0] est_count;
  logic [15:0] load_count;

  assign residual_high = power_loaded & (power_residual > res_limit);
  assign mute_event    = ev_mute | (res_mute & residual_high);
  assign status_clear  = write_status ? write_data[6:0] : '0;
  assign status_event  = {residual_high, ev_updated, ev_skipped, ev_spacing, ev_discarded, ev_ref_invalid, mute_event};
  assign mute_latched  = status[0];
  assign mute_restart  = status_clear[0] & status[0] & ~mute_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status     <= '0;
      irq_level  <= 1'b0;
      est_count  <= '0;
      load_count <= '0;
    end else begin
      status    <= (status & ~status_clear) | status_event;
      irq_level <= |(status & irq_enable);
      if (ev_updated) begin
        est_count <= est_count + 16'd1;
      end
      if (load_done) begin
        load_count <= load_count + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    unique case (address)
      ADDRESS_ID:         read_data = {12'h6FC, 4'(LANES)};
      ADDRESS_CTRL:       read_data = {8'b0, res_mute, control};
      ADDRESS_STATUS:     read_data = {6'b0, filled, busy, 1'b0, status};
      ADDRESS_IRQ_EN:     read_data = 16'(irq_enable);
      ADDRESS_DELAY:      read_data = 16'(delay);
      ADDRESS_GAIN_I:     read_data = gain_i;
      ADDRESS_GAIN_Q:     read_data = gain_q;
      ADDRESS_OSC_LIMIT:  read_data = 16'(osc_limit);
      ADDRESS_PN_NEXT:    read_data = 16'(pn_next);
      ADDRESS_TAP_INDEX:  read_data = 16'(tap_index);
      ADDRESS_TAP_I:      read_data = tap_shadow[15:0];
      ADDRESS_TAP_Q:      read_data = tap_shadow[31:16];
      ADDRESS_ACT_I:      read_data = tap_active[15:0];
      ADDRESS_ACT_Q:      read_data = tap_active[31:16];
      ADDRESS_PWR_IN:     read_data = power_in;
      ADDRESS_PWR_RES:    read_data = power_residual;
      ADDRESS_CLIP_COUNT: read_data = 16'(clip_count);
      ADDRESS_EST_COUNT:  read_data = est_count;
      ADDRESS_LOAD_COUNT: read_data = load_count;
      ADDRESS_RES_LIMIT:  read_data = res_limit;
      default: begin
        for (int i = 0; i < 16; i++) begin
          if (address == {ADDRESS_PULSE, 4'(i)}) begin
            read_data = pulse_table[16*i +: 16];
          end
        end
      end
    endcase
  end

endmodule
