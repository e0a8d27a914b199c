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

.PHONY: check-function check-function-eco
check-function:
	$(SIGNOFF) run signoff/gfc_lp.toml --only $(FUNCTION_CHECKS) \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Release 2.0: the 1.3 bench on the 2.0 RTL, with coverage and mutants
.PHONY: check-function-2k
check-function-2k: eco-sources
	$(SIGNOFF) run signoff/gfc_2k.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function-2k

# Release 1.3: its bench on its RTL, and its new runs on the RTL of 1.2
check-function-eco: eco-sources
	$(SIGNOFF) run signoff/gfc_metal.toml --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function-eco
	$(MAKE) --no-print-directory check-eco-bench-fails

# --------------------------------------------------------------------------
# Constraints and taps on the placed layout
# --------------------------------------------------------------------------

# Release 2.0 has a sign-off configuration of its own.
EARLY_CONFIG = $(if $(filter 2.0,$(RELEASE)),signoff/gfc_2k.toml,$(if $(filter 2.1,$(RELEASE)),signoff/gfc_2k_clock.toml,signoff/gfc_lp.toml))

.PHONY: check-early
check-early: place
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(LAYOUT_DIR)/place/gfc.def \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early-$(OUTLINE)

# --------------------------------------------------------------------------
# Workload power by unit and cell class
# --------------------------------------------------------------------------

# Sign-off configuration of the release and outline, and its run
ifeq ($(RELEASE),2.0)
POWER_CONFIG_NAME = gfc_2k
else ifeq ($(RELEASE),2.1)
POWER_CONFIG_NAME = gfc_2k_clock
else ifeq ($(RELEASE),1.3)
POWER_CONFIG_NAME = $(if $(filter narrow,$(OUTLINE)),gfc_narrow_metal,gfc_metal)
else
POWER_CONFIG_NAME = $(if $(filter narrow,$(OUTLINE)),gfc_narrow_lp,gfc_lp)
endif
POWER_CONFIG   ?= signoff/$(POWER_CONFIG_NAME).toml

# From a sign-off run's instance table and the netlist of the same layout.
# POWER_INSTANCES and POWER_TABLE_ARGS take the table of power-check instead.
POWER_RUN        ?= build/signoff/$(POWER_CONFIG_NAME)
POWER_NETLIST    ?= $(LAYOUT_ROOT)/$(OUTLINE)/final/gfc.v
POWER_TABLE      ?= $(SIGNOFF_OUT)/power_$(OUTLINE).rst
POWER_RUN_NAME   ?= $(notdir $(POWER_RUN))
POWER_INSTANCES  ?= $(POWER_RUN)/power/instances.tsv
POWER_TABLE_ARGS ?= --report $(POWER_RUN)/report.json --config $(POWER_CONFIG)

.PHONY: power-table check-power-table-fails
power-table:
	mkdir -p $(dir $(POWER_TABLE))
	python3 checks/power_table.py $(POWER_INSTANCES) $(POWER_NETLIST) \
	    $(POWER_TABLE_ARGS) --run "$(POWER_RUN_NAME)" > $(POWER_TABLE)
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
# Workload power and static IR drop of a routed layout
# --------------------------------------------------------------------------

# The final DEF with the activity and typical extraction of a sign-off run
# of the same layout, held to the limits of the release's configuration.
# It stands in for the sign-off's power and IR checks where those cannot
# run. POWER_MAX_MW may only lower the power limit.
POWER_CHECK_DIR ?= $(SIGNOFF_OUT)/power-check/$(POWER_CONFIG_NAME)
POWER_ACTIVITY  ?= $(POWER_RUN)/activity/activity.tcl
POWER_MAX_MW    ?=

.PHONY: power-check check-power-check-fails
power-check:
	mkdir -p $(POWER_CHECK_DIR)
	rm -f $(POWER_CHECK_DIR)/power.rpt $(POWER_CHECK_DIR)/instances.tsv
	python3 checks/power_limits.py settings $(POWER_CONFIG) $(POWER_CHECK_DIR)/settings.tcl
	$(call run_logged,$(PNR_ENV) INPUT_DEF=$(LAYOUT_DIR)/final/gfc.def SDC=$(SDC) ACTIVITY=$(POWER_ACTIVITY) \
	    PARASITICS_DIR=$(POWER_RUN)/parasitics POWER_SETTINGS=$(POWER_CHECK_DIR)/settings.tcl REPORT_DIR=$(POWER_CHECK_DIR) \
	    $(POWER_FINAL_COMMAND),$(POWER_CHECK_DIR)/power.log)
	cat $(POWER_CHECK_DIR)/power.rpt
	$(MAKE) --no-print-directory power-table POWER_INSTANCES=$(POWER_CHECK_DIR)/instances.tsv \
	    POWER_TABLE_ARGS="--config $(POWER_CONFIG)" POWER_TABLE=$(POWER_CHECK_DIR)/power_table.rst \
	    POWER_RUN_NAME="$(POWER_CONFIG_NAME), power-check" > /dev/null
	python3 checks/power_limits.py judge $(POWER_CONFIG) $(POWER_CHECK_DIR)/power.rpt $(if $(POWER_MAX_MW),--max-mw $(POWER_MAX_MW))

# power-check must fail on an activity file that is missing and on one
# without the register clock pins, on a power limit 0.1 mW below the figure
# of the last power-check, and on a configuration whose feed points are
# cut to the east end of the southmost strap of each rail.
POWER_CHECK_BAD = $(SIGNOFF_OUT)/power-check-bad/$(POWER_CONFIG_NAME)

# $(1) names the case, $(2) gives its make variables and $(3) the line that
# its log must hold.
define expect_power_failure
	! $(MAKE) --no-print-directory power-check POWER_CHECK_DIR=$(POWER_CHECK_BAD)/$(1) $(2) \
	    > $(POWER_CHECK_BAD)/$(1).log 2>&1 || { echo "power-check passed $(1)"; exit 1; }
	grep -m1 '$(3)' $(POWER_CHECK_BAD)/$(1).log
endef

check-power-check-fails:
	test -f $(POWER_CHECK_DIR)/power.rpt || { echo "check-power-check-fails: run make power-check first"; exit 1; }
	rm -rf $(POWER_CHECK_BAD)
	mkdir -p $(POWER_CHECK_BAD)
	grep -v 'CLK)"' $(POWER_ACTIVITY) > $(POWER_CHECK_BAD)/no_clock_pins.tcl
	python3 -c 'import sys, tomllib; \
	    config = tomllib.load(open(sys.argv[1], "rb")); \
	    sources = tomllib.load(open(config["include"][-1], "rb"))["power"]["sources"]; \
	    print("include = [" + ", ".join(repr(path).replace(chr(39), chr(34)) for path in config["include"][:-1]) + "]"); \
	    print("[power]"); \
	    [print(f"sources.{net} = [[\"met5\", {x}, {y}]]") for net, points in sources.items() \
	        for _, x, y in [max(points, key=lambda point: (-point[2], point[1]))]]' \
	    $(POWER_CONFIG) > $(POWER_CHECK_BAD)/one_feed.toml
	cat $(POWER_CHECK_BAD)/one_feed.toml
	$(call expect_power_failure,missing_activity,POWER_ACTIVITY=$(POWER_CHECK_BAD)/missing.tcl,ACTIVITY file .* is missing)
	$(call expect_power_failure,no_clock_pins,POWER_ACTIVITY=$(POWER_CHECK_BAD)/no_clock_pins.tcl,register clock pins have no activity)
	$(call expect_power_failure,power_limit,POWER_MAX_MW=$$(awk '$$1 == "block_mw" { print $$2 - 0.1 }' $(POWER_CHECK_DIR)/power.rpt),^FAIL  power)
	$(call expect_power_failure,one_feed,POWER_CONFIG=$(POWER_CHECK_BAD)/one_feed.toml,^FAIL  IR drop vccd1)
	grep -q '^FAIL  IR drop vssd1' $(POWER_CHECK_BAD)/one_feed.log
	@echo "power-check failed on every bad input, as it must"

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

.PHONY: ci
# The three benches build single-threaded for minutes each, so they run side
# by side, and their logs are shown once all have ended.
.PHONY: check-functions
check-functions: eco-sources
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory check-function-2k > $(SIGNOFF_OUT)/function-2k.log 2>&1 & first=$$!; \
	    $(MAKE) --no-print-directory check-function FUNCTION_CHECKS=lock,design,bench > $(SIGNOFF_OUT)/function.log 2>&1 & second=$$!; \
	    $(MAKE) --no-print-directory check-function-eco > $(SIGNOFF_OUT)/function-eco.log 2>&1; third=$$?; \
	    wait $$first; first=$$?; wait $$second; second=$$?; \
	    cat $(SIGNOFF_OUT)/function-2k.log $(SIGNOFF_OUT)/function.log $(SIGNOFF_OUT)/function-eco.log; \
	    test $$first = 0 && test $$second = 0 && test $$third = 0

ci:
	$(MAKE) --no-print-directory check-functions
	$(MAKE) --no-print-directory check-seeds
	$(MAKE) --no-print-directory check-locked-bench-2k
	$(MAKE) --no-print-directory check-regfile-2k
	$(MAKE) --no-print-directory check-regfile-2k-fails
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES="$(ECO_RTL_FILES)" XCHECK_NAME=rtl-eco
	$(MAKE) --no-print-directory check-reset-x RELEASE=2.0 XCHECK_NAME=rtl-2k
	$(MAKE) --no-print-directory check-capture-2k
	$(MAKE) --no-print-directory check-capture-2k-fails
	$(MAKE) --no-print-directory check-pn-gen
	$(MAKE) --no-print-directory check-pn-gen-fails
	$(MAKE) --no-print-directory check-bridge-reset
	$(MAKE) --no-print-directory check-bridge-reset-fails
	$(MAKE) --no-print-directory check-mask-layers-fails
	$(MAKE) --no-print-directory check-power-table-fails
	$(MAKE) --no-print-directory floorplan OUTLINE=full
	$(MAKE) --no-print-directory check-place-fails OUTLINE=full
	$(MAKE) --no-print-directory place RELEASE=2.0
	$(MAKE) --no-print-directory eq-place RELEASE=2.0
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/gfc-2k/2k/place/gfc_place.v SCAN_NAME=place_2k
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=build/gfc-2k/2k/place/gfc_place.v SCAN_NAME=place_2k
	$(MAKE) --no-print-directory check-early RELEASE=2.0
	$(MAKE) --no-print-directory check-floorplan RELEASE=2.0
	$(MAKE) --no-print-directory check-floorplan-fails RELEASE=2.0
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

# Release 2.0's feed points, from its own final DEF
.PHONY: check-power-sources-2k
check-power-sources-2k:
	mkdir -p $(SIGNOFF_OUT)
	python3 checks/power_sources.py build/gfc-2k/2k/final/gfc.def $(SIGNOFF_OUT)/gfc_2k_power.toml
	cmp $(SIGNOFF_OUT)/gfc_2k_power.toml signoff/gfc_2k_power.toml

# Release 2.1 is fed at release 2.0's points, from its own final DEF.
.PHONY: check-power-sources-2k-clock
check-power-sources-2k-clock:
	mkdir -p $(SIGNOFF_OUT)
	python3 checks/power_sources.py build/gfc-2k-clock/2k/final/gfc.def $(SIGNOFF_OUT)/gfc_2k_clock_power.toml
	cmp $(SIGNOFF_OUT)/gfc_2k_clock_power.toml signoff/gfc_2k_power.toml

# Release 2.1's abstract keeps every pin of release 2.0.1's, listed in
# checks/abstract_pins_2k.txt (written from the abstract of run R25's
# layout by abstract_pins.py write). Neither abstract is built from here.
ABSTRACT_2K_LEF       ?= build/gfc-2k/2k/views/handoff/gfc.lef
ABSTRACT_2K_CLOCK_LEF ?= build/gfc-2k-clock/2k/views/handoff/gfc.lef

.PHONY: check-abstract-pins-2k check-abstract-pins-2k-fails
check-abstract-pins-2k:
	python3 checks/abstract_pins.py compare $(ABSTRACT_2K_CLOCK_LEF) checks/abstract_pins_2k.txt

# The check must fail on a copy of release 2.1's abstract with the clk_smp
# pin moved east by one met2 pitch.
check-abstract-pins-2k-fails:
	mkdir -p $(ABSTRACT_BAD)
	awk '/PIN clk_smp/ { moving = 1 } moving && /^ *RECT / { sub(/RECT  545\.26 0 545\.4 /, "RECT  545.72 0 545.86 "); moving = 0 } { print }' \
	    $(ABSTRACT_2K_CLOCK_LEF) > $(ABSTRACT_BAD)/gfc_2k_clock.lef
	! cmp -s $(ABSTRACT_BAD)/gfc_2k_clock.lef $(ABSTRACT_2K_CLOCK_LEF) || { echo "check-abstract-pins-2k-fails: the pin was not moved"; exit 1; }
	! python3 checks/abstract_pins.py compare $(ABSTRACT_BAD)/gfc_2k_clock.lef checks/abstract_pins_2k.txt \
	    > $(ABSTRACT_BAD)/moved_2k.log 2>&1 || { echo "abstract_pins passed a moved pin"; exit 1; }
	grep -q 'FAIL  clk_smp' $(ABSTRACT_BAD)/moved_2k.log
	grep -m2 FAIL $(ABSTRACT_BAD)/moved_2k.log
	@echo "check-abstract-pins-2k failed on the abstract with clk_smp moved, as it must"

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

# Release 1.2 rebuilt at its own commit must be the released layout, since
# the ECO of release 1.3 starts from it.
.PHONY: check-release-1.2 check-release-1.2-fails
check-release-1.2:
	sha256sum -c eco/release-1.2.sha256

# The check must fail on a copy of the narrowed DEF with one byte added.
check-release-1.2-fails:
	mkdir -p $(SIGNOFF_OUT)/release-1.2
	{ cat build/gfc/narrow/final/gfc.def; echo; } > $(SIGNOFF_OUT)/release-1.2/gfc.def
	cp build/gfc/full/final/gfc.def $(SIGNOFF_OUT)/release-1.2/gfc_full.def
	sed -e 's# build/gfc/narrow/final/gfc.def# $(SIGNOFF_OUT)/release-1.2/gfc.def#' \
	    -e 's# build/gfc/full/final/gfc.def# $(SIGNOFF_OUT)/release-1.2/gfc_full.def#' \
	    eco/release-1.2.sha256 > $(SIGNOFF_OUT)/release-1.2/sums
	! sha256sum -c $(SIGNOFF_OUT)/release-1.2/sums > $(SIGNOFF_OUT)/release-1.2/check.log 2>&1 \
	    || { echo "check-release-1.2 passed a changed DEF"; exit 1; }
	grep FAILED $(SIGNOFF_OUT)/release-1.2/check.log
	@echo "check-release-1.2 failed on the changed DEF, as it must"

# Release 1.3 rebuilt at its own commit must be the released layout of R17
# and R18.
.PHONY: check-release-1.3 check-release-1.3-fails
check-release-1.3:
	sha256sum -c eco/release-1.3.sha256

# The check must fail on a copy of the full outline's 1.3 DEF with one byte
# added.
check-release-1.3-fails:
	mkdir -p $(SIGNOFF_OUT)/release-1.3
	{ cat $(ECO_FULL)/gfc.def; echo; } > $(SIGNOFF_OUT)/release-1.3/gfc.def
	sed -e 's# $(ECO_FULL)/gfc.def# $(SIGNOFF_OUT)/release-1.3/gfc.def#' eco/release-1.3.sha256 > $(SIGNOFF_OUT)/release-1.3/sums
	! sha256sum -c $(SIGNOFF_OUT)/release-1.3/sums > $(SIGNOFF_OUT)/release-1.3/check.log 2>&1 \
	    || { echo "check-release-1.3 passed a changed DEF"; exit 1; }
	grep FAILED $(SIGNOFF_OUT)/release-1.3/check.log
	@echo "check-release-1.3 failed on the changed DEF, as it must"

# Release 2.0.1 rebuilt at its own commit must be the released layout of
# R25 and R26.
.PHONY: check-release-2.0 check-release-2.0-fails
check-release-2.0:
	sha256sum -c eco/release-2.0.sha256

# The check must fail on a copy of the 2.0.1 DEF with one byte added.
check-release-2.0-fails:
	mkdir -p $(SIGNOFF_OUT)/release-2.0
	{ cat build/gfc-2k/2k/final/gfc.def; echo; } > $(SIGNOFF_OUT)/release-2.0/gfc.def
	sed -e 's# build/gfc-2k/2k/final/gfc.def# $(SIGNOFF_OUT)/release-2.0/gfc.def#' eco/release-2.0.sha256 > $(SIGNOFF_OUT)/release-2.0/sums
	! sha256sum -c $(SIGNOFF_OUT)/release-2.0/sums > $(SIGNOFF_OUT)/release-2.0/check.log 2>&1 \
	    || { echo "check-release-2.0 passed a changed DEF"; exit 1; }
	grep FAILED $(SIGNOFF_OUT)/release-2.0/check.log
	@echo "check-release-2.0 failed on the changed DEF, as it must"

# Release 2.0 keeps release 1.3's register file as a whole file, which must
# equal the 1.3 patch applied to rtl/.
REGFILE_2K ?= rtl/gfc_2k/gfc_regfile.sv

.PHONY: check-regfile-2k check-regfile-2k-fails
check-regfile-2k: $(ECO_RTL)/patched
	cmp $(REGFILE_2K) $(ECO_RTL)/gfc_regfile.sv
	@echo "check-regfile-2k: $(REGFILE_2K) is release 1.3's register file"

# The check must fail on release 1.2's register file.
check-regfile-2k-fails: $(ECO_RTL)/patched
	! $(MAKE) --no-print-directory check-regfile-2k REGFILE_2K=rtl/gfc_regfile.sv \
	    || { echo "check-regfile-2k passed release 1.2's file"; exit 1; }
	@echo "check-regfile-2k failed on release 1.2's register file, as it must"

# A metal-only release may differ from the one before in the metal and via
# layers alone.
MASK_ALLOWED = met1 met2 met3 met4 met5 mcon via via2 via3 via4

.PHONY: check-mask-layers
check-mask-layers:
	$(MAKE) --no-print-directory mask-layers OLD_GDS=build/gfc/$(OUTLINE)/final/gfc.gds \
	    NEW_GDS=$(ECO_ROOT)/$(OUTLINE)/final/gfc.gds MASK_LIST=$(MASK_OUT)/layers_$(OUTLINE).txt
	grep '^Differing layers: ' $(MASK_OUT)/layers_$(OUTLINE).txt
	awk '$$NF == "differs" { print $$1 }' $(MASK_OUT)/layers_$(OUTLINE).txt | sort -u > $(MASK_OUT)/differing_$(OUTLINE).txt
	test -s $(MASK_OUT)/differing_$(OUTLINE).txt || { echo "check-mask-layers: no layer differs"; exit 1; }
	! grep -v -x -F $(foreach layer,$(MASK_ALLOWED),-e $(layer)) $(MASK_OUT)/differing_$(OUTLINE).txt \
	    || { echo "check-mask-layers: a base layer differs"; exit 1; }

# The sign-off run of the release. The RTL of main carries the PN945
# generator and the register port's reset repairs, with which only release
# 2.1.1 is laid out, so a release run builds and signs off release 2.1.1
# alone. Releases 1.2, 1.3, 2.0.1 and 2.1 are rebuilt and signed off at
# their own commits, whose make signoff compares each DEF with its sums
# (check-release-1.2, -1.3 and -2.0 below). A release adds
# SIGNOFF_FLAGS=--release.
ECO_FULL   = $(ECO_ROOT)/full/final
ECO_NARROW = $(ECO_ROOT)/narrow/final

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory signoff-2k-clock
	@echo "signoff: the sign-off command and the project's own checks have run on release 2.1.1"

SIGNOFF_2K_JOBS ?= 14

# Release 2.1.1: release 2.0's RTL, with the repairs, and release 2.1's
# clock tree. Its layout, sign-off and the project's checks on the RTL and
# bench and on the final netlist. The bench that design_2k.json names is
# the release 1.3 bench, which eco-sources writes below build/gfc-eco. The pin order against release 1.3
# (check-pins-2k) needs release 1.3's layout, which is not built here;
# check-abstract-pins-2k holds every pin shape to release 2.0.1's, whose
# order that check passed.
FINAL_2K_CLOCK = build/gfc-2k-clock/2k/final

.PHONY: signoff-2k-clock
signoff-2k-clock: eco-sources
	$(MAKE) --no-print-directory synth RELEASE=2.1
	$(MAKE) --no-print-directory final RELEASE=2.1
	$(MAKE) --no-print-directory check-power-sources-2k-clock
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/gfc_2k_clock.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_2K_JOBS) > $(SIGNOFF_OUT)/gfc_2k_clock.log 2>&1; \
	    echo $$? > $(SIGNOFF_OUT)/gfc_2k_clock.status; tail -n 40 $(SIGNOFF_OUT)/gfc_2k_clock.log
	$(MAKE) --no-print-directory power-check RELEASE=2.1 POWER_RUN=build/signoff/gfc_2k_clock
	$(MAKE) --no-print-directory check-power-check-fails RELEASE=2.1 POWER_RUN=build/signoff/gfc_2k_clock
	$(MAKE) --no-print-directory hold-pairs RELEASE=2.1
	$(MAKE) --no-print-directory hold-pairs-fails RELEASE=2.1
	$(MAKE) --no-print-directory check-macro-slew RELEASE=2.1
	$(MAKE) --no-print-directory check-macro-slew-fails RELEASE=2.1
	$(MAKE) --no-print-directory check-locked-bench-2k
	$(MAKE) --no-print-directory check-regfile-2k
	$(MAKE) --no-print-directory check-capture-2k
	$(MAKE) --no-print-directory check-pn-gen
	$(MAKE) --no-print-directory check-pn-gen-fails
	$(MAKE) --no-print-directory check-bridge-reset
	$(MAKE) --no-print-directory check-bridge-reset-fails
	$(MAKE) --no-print-directory eq-place RELEASE=2.1 EQ_PLACED=$(FINAL_2K_CLOCK)/gfc.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_2K_CLOCK)/gfc.v SCAN_NAME=final_2k_clock
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=$(FINAL_2K_CLOCK)/gfc.v SCAN_NAME=final_2k_clock
	$(MAKE) --no-print-directory check-reset-x RELEASE=2.1 XCHECK_SOURCES=$(FINAL_2K_CLOCK)/gfc.v XCHECK_NAME=final_2k_clock XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-floorplan RELEASE=2.1 CHECK_DEF=$(FINAL_2K_CLOCK)/gfc.def CHECK_DB=$(FINAL_2K_CLOCK)/gfc.odb
	$(MAKE) --no-print-directory check-root-row-fails RELEASE=2.1
	$(MAKE) --no-print-directory views RELEASE=2.1
	$(MAKE) --no-print-directory check-views RELEASE=2.1
	$(MAKE) --no-print-directory check-views-fails RELEASE=2.1
	$(MAKE) --no-print-directory check-abstract-pins-2k
	$(MAKE) --no-print-directory check-abstract-pins-2k-fails
	$(MAKE) --no-print-directory clock-tree-report RELEASE=2.1 TREE_STAGE=final
	$(MAKE) --no-print-directory clock-parts RELEASE=2.1
	$(foreach corner,slow typical fast,$(MAKE) --no-print-directory clock-parts RELEASE=2.1 PARTS_CORNER=$(corner) IDEAL_PIN=1;)
	$(MAKE) --no-print-directory clock-parts-fails RELEASE=2.1
	grep -h 'SIGNOFF' $(SIGNOFF_OUT)/gfc_2k_clock.log
	test "$$(cat $(SIGNOFF_OUT)/gfc_2k_clock.status)" = 0 || { echo "signoff-2k-clock: gfc_2k_clock is not signed off; see signoff/pending"; exit 1; }
