# ==========================================================================
# sim.mk          Four-state simulation recipes of the project's own checks
# ==========================================================================

POPPY        ?= poppy
SIM_KIT_REF  := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS   := -v $(SIM_KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                -v $(SIM_KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
SIM_OPTIONS  := -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1
XCHECK_DIR   := build/xcheck

# --------------------------------------------------------------------------
# Control outputs after reset, on the RTL or on a netlist
# --------------------------------------------------------------------------

# XCHECK_SOURCES is the design (RTL files or a netlist); the run must pass
# with a reset and fail without one.
XCHECK_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_NAME    ?= rtl

.PHONY: check-reset-x
check-reset-x:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_SOURCES) checks/gfc_reset_x_tb.sv > $(XCHECK_DIR)/$(XCHECK_NAME).f
	$(POPPY) sim -f $(XCHECK_DIR)/$(XCHECK_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_reset_x_tb \
	    > $(XCHECK_DIR)/$(XCHECK_NAME).log 2>&1 || { grep -E 'RESET-X|unknown|rror' $(XCHECK_DIR)/$(XCHECK_NAME).log | head -20; exit 1; }
	grep -q '^RESET-X PASS' $(XCHECK_DIR)/$(XCHECK_NAME).log
	grep '^RESET-X' $(XCHECK_DIR)/$(XCHECK_NAME).log
	! $(POPPY) sim -f $(XCHECK_DIR)/$(XCHECK_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_reset_x_tb +skip_reset \
	    > $(XCHECK_DIR)/$(XCHECK_NAME)_no_reset.log 2>&1
	grep -q 'RESET-X FAIL' $(XCHECK_DIR)/$(XCHECK_NAME)_no_reset.log
	@echo "check-reset-x ($(XCHECK_NAME)): passes after reset and fails without one"
