// ============================================================================
// gfc_reg_bridge.sv : four-phase register port crossing into clk_smp
// ============================================================================

module gfc_reg_bridge (
  // Register clock side
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_transfer_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic        reg_ack,
  output logic [15:0] reg_rdata,
  output logic        reg_irq,
  output logic        reg_mute,

  // Sample clock side
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  output logic        write_strobe,
  output logic [7:0]  address,
  output logic [15:0] write_data,
  input  logic [15:0] read_data,
  input  logic        irq_level,
  input  logic        mute_level
);

  // ==========================================================================
  // clk_reg side
  // ==========================================================================

  // Only the request and acknowledge flip-flops are reset, by
  // rst_transfer_n, which is low while either domain is in reset: rst_reg_n
  // or rst_smp_n asserts it at once and it is released through a two-stage
  // synchronizer on clk_reg. So reg_ack is low while rst_smp_n is low, and
  // a transfer that the reset of clk_smp cuts, whether its write has landed
  // or not, ends no earlier than after the release: the host still holds
  // reg_req, and the transfer starts again against the reset register values
  // and is acknowledged once. The transfer's address, data and write flag
  // are loaded when it starts and stay stable until the acknowledge from
  // clk_smp has fallen, which the synchronizer reads as high after a reset,
  // so that no transfer starts before the other side has let go of the last
  // one.
  logic        request;
  logic        acknowledge_seen;
  logic        transfer_write;
  logic [7:0]  transfer_address;
  logic [15:0] transfer_data;
  logic        acknowledge;
  logic [15:0] read_hold;
  logic        start;
  logic        finish;

  gfc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk_reg),
    .rst_n (rst_transfer_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign start  = reg_req & ~request & ~acknowledge_seen;
  assign finish = request & acknowledge_seen;

  always_ff @(posedge clk_reg or negedge rst_transfer_n) begin
    if (!rst_transfer_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= finish;
      if (start) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (start) begin
      transfer_write   <= reg_write;
      transfer_address <= reg_addr;
      transfer_data    <= reg_wdata;
    end
    if (finish) begin
      reg_rdata <= transfer_write ? '0 : read_hold;
    end
  end

  gfc_sync #(
    .WIDTH (2)
  ) u_level_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     ({mute_level, irq_level}),
    .q     ({reg_mute, reg_irq})
  );

  // ==========================================================================
  // clk_smp side
  // ==========================================================================

  // A request that is high when clk_smp leaves reset is carried out then,
  // against the reset register values.
  logic request_seen;
  logic perform;

  gfc_sync u_request_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     (request),
    .q     (request_seen)
  );

  assign perform      = request_seen & ~acknowledge;
  assign write_strobe = perform & transfer_write;
  assign address      = transfer_address;
  assign write_data   = transfer_data;

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk_smp) begin
    if (perform) begin
      read_hold <= read_data;
    end
  end

endmodule
