# ==========================================================================
# checks.mk       Sign-off runs and the project's own checks
# ==========================================================================

SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/so
SIGNOFF_FLAGS  ?=

# --------------------------------------------------------------------------
# Function: bench, coverage and mutants on the RTL
# --------------------------------------------------------------------------

.PHONY: check-function
check-function:
	$(SIGNOFF) run signoff/gfc_lp.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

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
# Constraints and taps on the placed layout
# --------------------------------------------------------------------------

.PHONY: check-early
check-early: place
	$(SIGNOFF) run signoff/gfc_lp.toml --early $(LAYOUT_DIR)/place/gfc.def \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early-$(OUTLINE)

# --------------------------------------------------------------------------
# Workload power by unit and cell class
# --------------------------------------------------------------------------

# From a sign-off run's instance table and the netlist of the same layout.
POWER_RUN      ?= build/signoff/gfc_lp
POWER_NETLIST  ?= $(LAYOUT_ROOT)/$(OUTLINE)/final/gfc.v
POWER_TABLE    ?= $(SIGNOFF_OUT)/power_$(OUTLINE).rst
POWER_RUN_NAME ?= $(notdir $(POWER_RUN))

.PHONY: power-table check-power-table-fails
power-table:
	mkdir -p $(dir $(POWER_TABLE))
	python3 checks/power_table.py $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST) \
	    --report $(POWER_RUN)/report.json --run "$(POWER_RUN_NAME)" > $(POWER_TABLE)
	cat $(POWER_TABLE)

# The table must refuse an instance file that is missing, empty or has
# other columns, and a netlist without kit cells.
POWER_BAD = $(SIGNOFF_OUT)/power-bad

check-power-table-fails:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	: > $(POWER_BAD)/empty.tsv
	printf 'instance\tcell\tpower_w\n' > $(POWER_BAD)/columns.tsv
	printf 'module gfc ();\nendmodule\n' > $(POWER_BAD)/empty.v
	for input in missing.tsv empty.tsv columns.tsv; do \
	    ! python3 checks/power_table.py $(POWER_BAD)/$$input $(POWER_BAD)/empty.v > $(POWER_BAD)/$$input.log 2>&1 \
	        || { echo "power_table passed $$input"; exit 1; }; \
	    cat $(POWER_BAD)/$$input.log; \
	done
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a\tsky130_fd_sc_hd__inv_1\t0\t0\t0\t0\n' \
	    > $(POWER_BAD)/short.tsv
	! python3 checks/power_table.py $(POWER_BAD)/short.tsv $(POWER_BAD)/empty.v > $(POWER_BAD)/netlist.log 2>&1 \
	    || { echo "power_table passed a netlist without kit cells"; exit 1; }
	cat $(POWER_BAD)/netlist.log
	@echo "power_table failed on every bad input, as it must"

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

.PHONY: ci
ci:
	$(MAKE) --no-print-directory check-function
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-power-table-fails
	$(MAKE) --no-print-directory place OUTLINE=full
	$(MAKE) --no-print-directory check-place-fails OUTLINE=full
	$(MAKE) --no-print-directory eq-place OUTLINE=full
	$(MAKE) --no-print-directory check-scan
	$(MAKE) --no-print-directory check-scan-fails
	$(MAKE) --no-print-directory check-early OUTLINE=full
	$(MAKE) --no-print-directory check-floorplan OUTLINE=full
	$(MAKE) --no-print-directory check-floorplan-fails OUTLINE=full
	@echo "ci: all landing checks passed"

# --------------------------------------------------------------------------
# Sign-off of both revisions
# --------------------------------------------------------------------------

# The feed points are committed; a layout whose straps moved stops here
# until the sources file is written again from its DEF.
.PHONY: check-power-sources
check-power-sources:
	mkdir -p $(SIGNOFF_OUT)
	python3 checks/power_sources.py $(LAYOUT_ROOT)/full/final/gfc.def $(SIGNOFF_OUT)/gfc_power.toml
	cmp $(SIGNOFF_OUT)/gfc_power.toml signoff/gfc_power.toml
	python3 checks/power_sources.py $(LAYOUT_ROOT)/narrow/final/gfc.def $(SIGNOFF_OUT)/gfc_narrow_power.toml
	cmp $(SIGNOFF_OUT)/gfc_narrow_power.toml signoff/gfc_narrow_power.toml

# Each abstract keeps the pins of release 1.0's abstract of the same
# outline, listed in checks/abstract_pins_OUTLINE.txt.
.PHONY: check-abstract-pins check-abstract-pins-fails
check-abstract-pins:
	python3 checks/abstract_pins.py compare $(LAYOUT_ROOT)/full/views/handoff/gfc.lef checks/abstract_pins_full.txt
	python3 checks/abstract_pins.py compare $(LAYOUT_ROOT)/narrow/views/handoff/gfc.lef checks/abstract_pins_narrow.txt

# The check must fail on the narrowed abstract held to the full outline's
# pins, and on a copy of the full abstract with one pin moved.
ABSTRACT_BAD = $(SIGNOFF_OUT)/abstract-bad

check-abstract-pins-fails:
	mkdir -p $(ABSTRACT_BAD)
	! python3 checks/abstract_pins.py compare $(LAYOUT_ROOT)/narrow/views/handoff/gfc.lef checks/abstract_pins_full.txt \
	    > $(ABSTRACT_BAD)/narrow.log 2>&1 || { echo "abstract_pins passed the wrong outline"; exit 1; }
	grep -m2 FAIL $(ABSTRACT_BAD)/narrow.log
	awk '/PIN smp_in_valid/ { moving = 1 } moving && /^ *RECT / { sub(/RECT  0 /, "RECT  0.2 "); moving = 0 } { print }' \
	    $(LAYOUT_ROOT)/full/views/handoff/gfc.lef > $(ABSTRACT_BAD)/gfc.lef
	! python3 checks/abstract_pins.py compare $(ABSTRACT_BAD)/gfc.lef checks/abstract_pins_full.txt \
	    > $(ABSTRACT_BAD)/moved.log 2>&1 || { echo "abstract_pins passed a moved pin"; exit 1; }
	grep -q 'FAIL  smp_in_valid' $(ABSTRACT_BAD)/moved.log
	grep -m2 FAIL $(ABSTRACT_BAD)/moved.log
	@echo "check-abstract-pins failed on both damaged abstracts, as it must"

# Release 1.2: both outlines are built from rtl/, and the sign-off command
# and the project's own checks run on them. A release adds
# SIGNOFF_FLAGS=--release.
FINAL_FULL   = $(LAYOUT_ROOT)/full/final
FINAL_NARROW = $(LAYOUT_ROOT)/narrow/final

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final OUTLINE=full
	$(MAKE) --no-print-directory final OUTLINE=narrow
	$(MAKE) --no-print-directory check-power-sources
	$(SIGNOFF) run signoff/gfc_lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/gfc_narrow_lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory power-table OUTLINE=full POWER_RUN=build/signoff/gfc_lp
	$(MAKE) --no-print-directory power-table OUTLINE=narrow POWER_RUN=build/signoff/gfc_narrow_lp
	$(MAKE) --no-print-directory check-power-table-fails
	$(MAKE) --no-print-directory eq-place OUTLINE=full EQ_PLACED=$(FINAL_FULL)/gfc.v
	$(MAKE) --no-print-directory eq-place OUTLINE=narrow EQ_PLACED=$(FINAL_NARROW)/gfc.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_FULL)/gfc.v SCAN_NAME=final_full
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_NARROW)/gfc.v SCAN_NAME=final_narrow
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=$(FINAL_FULL)/gfc.v SCAN_NAME=final_full
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=$(FINAL_FULL)/gfc.v XCHECK_NAME=final_full XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=$(FINAL_NARROW)/gfc.v XCHECK_NAME=final_narrow XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-floorplan OUTLINE=full
	$(MAKE) --no-print-directory check-floorplan OUTLINE=narrow
	$(MAKE) --no-print-directory check-pins
	$(MAKE) --no-print-directory check-pins-fails
	$(MAKE) --no-print-directory views OUTLINE=full
	$(MAKE) --no-print-directory views OUTLINE=narrow
	$(MAKE) --no-print-directory check-views OUTLINE=full
	$(MAKE) --no-print-directory check-views OUTLINE=narrow
	$(MAKE) --no-print-directory check-views-fails OUTLINE=full
	$(MAKE) --no-print-directory check-abstract-pins
	$(MAKE) --no-print-directory check-abstract-pins-fails
	$(MAKE) --no-print-directory clock-tree-report OUTLINE=full TREE_STAGE=final
	$(MAKE) --no-print-directory clock-tree-report OUTLINE=narrow TREE_STAGE=final
	$(MAKE) --no-print-directory spares OUTLINE=full
	$(MAKE) --no-print-directory spares OUTLINE=narrow
	@echo "signoff: the sign-off command and the project's own checks have run on both revisions of release 1.2"
