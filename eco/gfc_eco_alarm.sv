// ============================================================================
// gfc_eco_alarm.sv : residual alarm logic added to the 1.0 netlist
// ============================================================================

// The inputs are nets of the routed 1.0 layout and the outputs of the new
// flip-flops. The outputs drive the new flip-flops and the D pins that the
// change splices. Release 1.0 reads 0 at 0x15 and in bit 6 of STATUS and
// IRQ_EN, so the new read data is ORed into the old.
module gfc_eco_alarm (
  input  logic        request_seen,
  input  logic        acknowledge,
  input  logic        transfer_write,
  input  logic [7:0]  transfer_address,
  input  logic [15:0] transfer_data,
  input  logic [15:0] power_residual,
  input  logic        power_loaded,
  input  logic [15:0] res_limit,
  input  logic        res_high,
  input  logic        irq_enable,
  input  logic [15:0] read_hold_next,
  input  logic        irq_level_next,
  output logic [15:0] res_limit_next,
  output logic        res_high_next,
  output logic        irq_enable_next,
  output logic [15:0] read_hold_patched,
  output logic        irq_level_patched
);

  // Register bridge
  logic perform;
  logic write_strobe;
  logic select_status;
  logic select_irq_enable;
  logic select_res_limit;

  assign perform           = request_seen & ~acknowledge;
  assign write_strobe      = perform & transfer_write;
  assign select_status     = transfer_address == 8'h03;
  assign select_irq_enable = transfer_address == 8'h04;
  assign select_res_limit  = transfer_address == 8'h15;

  // New registers
  logic status_clear;
  logic residual_high;

  assign status_clear    = write_strobe & select_status & transfer_data[6];
  assign residual_high   = power_loaded & (power_residual > res_limit);
  assign res_high_next   = (res_high & ~status_clear) | residual_high;
  assign irq_enable_next = (write_strobe & select_irq_enable) ? transfer_data[6] : irq_enable;
  assign res_limit_next  = (write_strobe & select_res_limit) ? transfer_data : res_limit;

  // Read data and interrupt
  logic [15:0] read_added;

  always_comb begin
    read_added    = {16{perform & select_res_limit}} & res_limit;
    read_added[6] = read_added[6] | (perform & select_status & res_high) | (perform & select_irq_enable & irq_enable);
  end

  assign read_hold_patched = read_hold_next | read_added;
  assign irq_level_patched = irq_level_next | (res_high & irq_enable);

endmodule
