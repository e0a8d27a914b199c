# ==========================================================================
# sim.mk          Four-state simulation recipes of the project's own checks
# ==========================================================================

POPPY        ?= poppy
SIM_KIT_REF  := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS   := -v $(SIM_KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                -v $(SIM_KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_OPTIONS  := -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1
XCHECK_DIR   := build/xcheck

# --------------------------------------------------------------------------
# Control outputs after reset, on the RTL or on a netlist
# --------------------------------------------------------------------------

# XCHECK_SOURCES is the design (RTL files or a netlist); the run must pass
# with a reset and fail without one.
XCHECK_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_NAME    ?= rtl
XCHECK_ARGS    ?=

.PHONY: check-reset-x
check-reset-x:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_SOURCES) checks/gfc_reset_x_tb.sv > $(XCHECK_DIR)/$(XCHECK_NAME).f
	$(POPPY) sim -f $(XCHECK_DIR)/$(XCHECK_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_reset_x_tb $(XCHECK_ARGS) \
	    > $(XCHECK_DIR)/$(XCHECK_NAME).log 2>&1 || { grep -E 'RESET-X|unknown|rror' $(XCHECK_DIR)/$(XCHECK_NAME).log | head -20; exit 1; }
	grep -q '^RESET-X PASS' $(XCHECK_DIR)/$(XCHECK_NAME).log
	grep '^RESET-X' $(XCHECK_DIR)/$(XCHECK_NAME).log
	! $(POPPY) sim -f $(XCHECK_DIR)/$(XCHECK_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_reset_x_tb $(XCHECK_ARGS) +skip_reset \
	    > $(XCHECK_DIR)/$(XCHECK_NAME)_no_reset.log 2>&1
	grep -q 'RESET-X FAIL' $(XCHECK_DIR)/$(XCHECK_NAME)_no_reset.log
	@echo "check-reset-x ($(XCHECK_NAME)): passes after reset and fails without one"

# --------------------------------------------------------------------------
# Scan shift through every chain of a netlist
# --------------------------------------------------------------------------

# The bench finds each chain's length from the ports and shifts random bits
# through all chains, then through each clock domain alone.
SCAN_NETLIST ?= build/gfc/full/place/gfc_place.v
SCAN_DIR     ?= build/scan-check
SCAN_NAME    ?= $(basename $(notdir $(SCAN_NETLIST)))
SCAN_THREADS ?= 4
SCAN_LOG      = $(SCAN_DIR)/$(SCAN_NAME).log

.PHONY: check-scan check-scan-fails
check-scan:
	test -f $(SCAN_NETLIST) || { echo "check-scan: $(SCAN_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_DIR)
	printf '%s\n' $(SCAN_NETLIST) checks/gfc_scan_shift_tb.sv > $(SCAN_DIR)/$(SCAN_NAME).f
	$(POPPY) sim -f $(SCAN_DIR)/$(SCAN_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --top gfc_scan_shift_tb \
	    > $(SCAN_LOG) 2>&1 || { grep -E '^scan:|SCAN-SHIFT|rror' $(SCAN_LOG) | head -30; exit 1; }
	grep -q '^SCAN-SHIFT PASS' $(SCAN_LOG)
	grep -E '^scan:|^SCAN-SHIFT' $(SCAN_LOG)

# The same bench must fail on a copy of the netlist in which the scan input
# of one flip-flop (the SCAN_BREAK-th in the file) is tied low.
SCAN_BREAK  ?= 3000
SCAN_BROKEN  = $(SCAN_DIR)/gfc_broken.v

check-scan-fails:
	test -f $(SCAN_NETLIST) || { echo "check-scan-fails: $(SCAN_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_DIR)
	awk -v target=$(SCAN_BREAK) '/\.SCD\(/ && ++count == target { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' \
	    $(SCAN_NETLIST) > $(SCAN_BROKEN)
	test "$$(grep -c "SCD(1'b0)" $(SCAN_BROKEN))" = 1
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_BROKEN) SCAN_NAME=gfc_broken > $(SCAN_DIR)/gfc_broken.make.log 2>&1 \
	    || { echo "check-scan passed a netlist with a broken chain"; exit 1; }
	grep -q 'SCAN-SHIFT FAIL' $(SCAN_DIR)/gfc_broken.log
	grep -E '^scan:|SCAN-SHIFT FAIL' $(SCAN_DIR)/gfc_broken.log
	@echo "check-scan failed on the broken netlist, as it must"

# --------------------------------------------------------------------------
# Release 1.3 bench on the release 1.2 RTL
# --------------------------------------------------------------------------

# The tests of CTRL.RES_MUTE must start and then fail on rtl/, which lacks
# the bit, with the bench's own error lines; res_mute_off, which holds an
# alarm without the bit to release 1.2, must pass there. ECO_OLD_RTL may
# name other RTL, so that the check is seen to fail on the 1.3 RTL.
ECO_OLD_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_FAIL_DIR   ?= build/eco-bench-fails
ECO_FAIL_TESTS  = res_mute_regs res_mute_alarm res_mute_edges res_mute_collide res_mute_reset_smp res_mute_reset_reg
ECO_PASS_TESTS  = res_mute_off

.PHONY: check-eco-bench-fails
check-eco-bench-fails: $(ECO_TB)/patched
	rm -rf $(ECO_FAIL_DIR)
	mkdir -p $(ECO_FAIL_DIR)
	printf '%s\n' $(ECO_OLD_RTL) $(ECO_TB)/gfc_model.sv $(ECO_TB)/gfc_tb.sv > $(ECO_FAIL_DIR)/sources.f
	for test in $(ECO_FAIL_TESTS) $(ECO_PASS_TESTS); do \
	    $(POPPY) sim -f $(ECO_FAIL_DIR)/sources.f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_tb +test=$$test \
	        > $(ECO_FAIL_DIR)/$$test.log 2>&1; \
	    grep -q "^run $$test: LANES" $(ECO_FAIL_DIR)/$$test.log \
	        || { echo "$$test did not start"; tail -5 $(ECO_FAIL_DIR)/$$test.log; exit 1; }; \
	done
	for test in $(ECO_FAIL_TESTS); do \
	    ! grep -q '^BENCH PASS' $(ECO_FAIL_DIR)/$$test.log || { echo "$$test passed on $(dir $(firstword $(ECO_OLD_RTL)))"; exit 1; }; \
	    grep -q "^BENCH FAIL: $$test" $(ECO_FAIL_DIR)/$$test.log || { echo "$$test ended without a verdict"; exit 1; }; \
	    grep -q '^ERROR' $(ECO_FAIL_DIR)/$$test.log || { echo "$$test failed without an error line"; exit 1; }; \
	    grep -m3 '^ERROR' $(ECO_FAIL_DIR)/$$test.log; \
	    grep '^BENCH FAIL' $(ECO_FAIL_DIR)/$$test.log; \
	done
	for test in $(ECO_PASS_TESTS); do \
	    grep -q '^BENCH PASS' $(ECO_FAIL_DIR)/$$test.log || { echo "$$test failed"; grep -m3 '^ERROR' $(ECO_FAIL_DIR)/$$test.log; exit 1; }; \
	    echo "$$test: BENCH PASS"; \
	done
	@echo "check-eco-bench-fails: every RES_MUTE test failed on $(dir $(firstword $(ECO_OLD_RTL))), and res_mute_off passed"

# --------------------------------------------------------------------------
# Release 2.0 header buffer
# --------------------------------------------------------------------------

# The unit bench of gfc_capture with its two 2 KB macros. CAPTURE_2K_RTL may
# name another copy of the capture and its wrapper.
CAPTURE_2K_RTL  ?= rtl/gfc_2k/gfc_capture.sv rtl/gfc_2k/gfc_sram_512x32.sv
CAPTURE_2K_DIR  ?= build/capture-2k
CAPTURE_2K_NAME ?= rtl
CAPTURE_2K_LOG   = $(CAPTURE_2K_DIR)/$(CAPTURE_2K_NAME).log

.PHONY: check-capture-2k check-capture-2k-fails
check-capture-2k:
	for file in $(CAPTURE_2K_RTL); do test -f $$file || { echo "check-capture-2k: $$file is missing"; exit 1; }; done
	mkdir -p $(CAPTURE_2K_DIR)
	printf '%s\n' $(CAPTURE_2K_RTL) rtl/gfc_clock_gate.sv checks/gfc_capture_2k_tb.sv > $(CAPTURE_2K_DIR)/$(CAPTURE_2K_NAME).f
	$(POPPY) sim -f $(CAPTURE_2K_DIR)/$(CAPTURE_2K_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_capture_2k_tb \
	    > $(CAPTURE_2K_LOG) 2>&1 || { grep -E '^ERROR|^CAPTURE-2K|rror' $(CAPTURE_2K_LOG) | head -30; exit 1; }
	grep -q '^CAPTURE-2K PASS' $(CAPTURE_2K_LOG)
	grep -E '^capture-2k:|^CAPTURE-2K' $(CAPTURE_2K_LOG)

# The same bench must fail, with its error line on the write's mask, on a
# copy of the RTL in which phase 1's second-row mask also takes byte 2.
# That byte belongs to the next word, which overwrites it, so only the
# bench's per-access checks can see the fault.
CAPTURE_2K_FAULT_DIR   = $(CAPTURE_2K_DIR)/fault
CAPTURE_2K_FAULT      ?= s/2'd1:    return 4'b0011;/2'd1:    return 4'b0111;/
CAPTURE_2K_FAULT_LINE ?= ^ERROR pins: write of word [0-9]* (phase 1, .* took mask 0111, expected 0011

check-capture-2k-fails:
	rm -rf $(CAPTURE_2K_FAULT_DIR)
	mkdir -p $(CAPTURE_2K_FAULT_DIR)
	cp $(CAPTURE_2K_RTL) $(CAPTURE_2K_FAULT_DIR)/
	sed -i "$(CAPTURE_2K_FAULT)" $(CAPTURE_2K_FAULT_DIR)/gfc_capture.sv
	test "$$(diff $(firstword $(CAPTURE_2K_RTL)) $(CAPTURE_2K_FAULT_DIR)/gfc_capture.sv | grep -c '^>')" = 1 \
	    || { echo "check-capture-2k-fails: the fault did not change exactly one line"; exit 1; }
	! $(MAKE) --no-print-directory check-capture-2k CAPTURE_2K_NAME=fault \
	    CAPTURE_2K_RTL="$(addprefix $(CAPTURE_2K_FAULT_DIR)/,$(notdir $(CAPTURE_2K_RTL)))" \
	    > $(CAPTURE_2K_DIR)/fault.make.log 2>&1 || { echo "check-capture-2k passed the faulty RTL"; exit 1; }
	grep -q '^CAPTURE-2K FAIL' $(CAPTURE_2K_DIR)/fault.log
	grep -q '$(CAPTURE_2K_FAULT_LINE)' $(CAPTURE_2K_DIR)/fault.log
	grep -m4 '^ERROR' $(CAPTURE_2K_DIR)/fault.log
	grep '^CAPTURE-2K FAIL' $(CAPTURE_2K_DIR)/fault.log
	@echo "check-capture-2k failed on the RTL with a faulty phase 1 mask, as it must"
