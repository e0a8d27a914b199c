# ==========================================================================
# gfc_2k_clock.toml Sign-off configuration, release 2.1 (release 2.0 with its own clock tree)
# ==========================================================================

include = ["signoff/gfc.limits.toml", "signoff/gfc_2k.limits.toml", "signoff/gfc_2k_power.toml"]
design  = "design_2k.json"
name    = "gfc_2k_clock"

[files]
synth = "build/gfc-2k/synth/gfc.v"
def   = "build/gfc-2k-clock/2k/final/gfc.def"
gds   = "build/gfc-2k-clock/2k/final/gfc.gds"

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

# The layout reads run-time copies of the SRAM LEFs with antenna gate areas
# on every input pin, so that the router protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/gfc-2k-clock/2k/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/gfc-2k-clock/2k/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/clocks.sdc", "constraints/environment.sdc",
        "constraints/sample_port.sdc", "constraints/register_port.sdc", "constraints/scan_port.sdc",
        "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/clocks.sdc", "constraints/environment.sdc",
        "constraints/sample_port.sdc", "constraints/register_port.sdc", "constraints/scan_port.sdc",
        "constraints/crossings.sdc"]

# --------------------------------------------------------------------------
# Port budgets in shift mode, which the specification leaves to the project
# --------------------------------------------------------------------------

[[timing.port]]
name     = "smp_in_*"
modes    = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name      = "smp_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# --------------------------------------------------------------------------
# Macro pins
# --------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_tx_history.u_sram.u_macro/addr*", "u_tx_history.u_sram.u_macro/wmask0*",
          "u_capture.g_macro*.u_sram.u_macro/addr*", "u_capture.g_macro*.u_sram.u_macro/wmask0*"]
reason = "the macro Liberty limits address and mask pins to 0.04 ns, the last point of its slew tables, which no cell meets; the timer takes no limit on a pin, so they are held to the SDC's 1.5 ns here and to 0.5 ns by make check-macro-slew"

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_smp_n", "rst_reg_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and release through a two-stage synchronizer in their own domain; either one also resets the register port's transfer control through a two-stage synchronizer on clk_reg"

[[crossing]]
scheme = "other"
from   = ["rst_smp_n", "rst_reg_n"]
modes  = ["shift"]
reason = "in test mode the synchronizers are bypassed and the tester drives every reset from the pins"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_bridge.acknowledge", "u_regfile.irq_level", "u_regfile.status[0]"]
reason = "request and acknowledge of the register bridge, and the interrupt and mute levels, each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.transfer_write", "u_bridge.transfer_address", "u_bridge.transfer_data", "u_bridge.read_hold"]
reason = "transfer fields load when a transfer starts and hold until the synchronized acknowledge falls; read data loads before the acknowledge rises"
