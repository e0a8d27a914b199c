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
	$(SIGNOFF) run signoff/gfc.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# Release 1.1: its bench on its RTL, and its new test on the RTL of 1.0
check-function-eco: eco-sources
	$(SIGNOFF) run signoff/gfc_eco.toml --only lock,design,bench \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function-eco
	$(MAKE) --no-print-directory check-eco-bench-fails

# --------------------------------------------------------------------------
# Constraints and taps on the placed layout
# --------------------------------------------------------------------------

.PHONY: check-early
check-early: place
	$(SIGNOFF) run signoff/gfc.toml --early $(LAYOUT_DIR)/place/gfc.def \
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
	head -n 3 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD)/short.tsv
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
	$(MAKE) --no-print-directory check-function-eco
	$(MAKE) --no-print-directory check-reset-x
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES="$(ECO_RTL_FILES)" XCHECK_NAME=rtl-eco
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

# Release 1.0 rebuilds to the DEFs that its release run signed off.
.PHONY: check-release-1.0 check-release-1.0-fails
check-release-1.0:
	sha256sum -c eco/release-1.0.sha256

check-release-1.0-fails:
	mkdir -p $(SIGNOFF_OUT)/release-1.0
	sed '1s/$$/ /' build/gfc/narrow/final/gfc.def > $(SIGNOFF_OUT)/release-1.0/gfc.def
	sed 's# build/gfc/narrow/final/# $(SIGNOFF_OUT)/release-1.0/#' eco/release-1.0.sha256 > $(SIGNOFF_OUT)/release-1.0/sums
	! sha256sum -c $(SIGNOFF_OUT)/release-1.0/sums > $(SIGNOFF_OUT)/release-1.0/sums.log 2>&1 \
	    || { echo "check-release-1.0 passed a changed DEF"; exit 1; }
	grep 'FAILED' $(SIGNOFF_OUT)/release-1.0/sums.log
	@echo "check-release-1.0 failed on a changed DEF, as it must"

# Release 1.1: both outlines of release 1.0 are rebuilt and held to their
# release DEFs, each gets the ECO, and the sign-off command and the
# project's own checks run on the result. A release adds
# SIGNOFF_FLAGS=--release.
ECO_FULL   = $(ECO_ROOT)/full/final
ECO_NARROW = $(ECO_ROOT)/narrow/final

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final RELEASE=1.1 OUTLINE=full
	$(MAKE) --no-print-directory final RELEASE=1.1 OUTLINE=narrow
	$(MAKE) --no-print-directory check-release-1.0
	$(MAKE) --no-print-directory check-release-1.0-fails
	$(MAKE) --no-print-directory check-power-sources RELEASE=1.1
	$(MAKE) --no-print-directory eco-sources
	$(MAKE) --no-print-directory synth RELEASE=1.1
	$(SIGNOFF) run signoff/gfc_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/gfc_narrow_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eq-place RELEASE=1.1 OUTLINE=full EQ_PLACED=$(ECO_FULL)/gfc.v
	$(MAKE) --no-print-directory eq-place RELEASE=1.1 OUTLINE=narrow EQ_PLACED=$(ECO_NARROW)/gfc.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FULL)/gfc.v SCAN_NAME=eco_full
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_NARROW)/gfc.v SCAN_NAME=eco_narrow
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=$(ECO_FULL)/gfc.v SCAN_NAME=eco_full
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=$(ECO_FULL)/gfc.v XCHECK_NAME=eco_full XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=$(ECO_NARROW)/gfc.v XCHECK_NAME=eco_narrow XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-floorplan RELEASE=1.1 OUTLINE=full
	$(MAKE) --no-print-directory check-floorplan RELEASE=1.1 OUTLINE=narrow
	$(MAKE) --no-print-directory check-pins RELEASE=1.1
	$(MAKE) --no-print-directory check-pins-fails RELEASE=1.1
	$(MAKE) --no-print-directory check-eco-bench-fails
	$(MAKE) --no-print-directory views RELEASE=1.1 OUTLINE=full
	$(MAKE) --no-print-directory views RELEASE=1.1 OUTLINE=narrow
	$(MAKE) --no-print-directory check-views RELEASE=1.1 OUTLINE=full
	$(MAKE) --no-print-directory check-views RELEASE=1.1 OUTLINE=narrow
	$(MAKE) --no-print-directory check-views-fails RELEASE=1.1 OUTLINE=full
	@echo "signoff: the sign-off command and the project's own checks have run on both revisions of release 1.1"

# Release 1.0 from the same checkout: its RTL and scripts are unchanged.
.PHONY: signoff-1.0
signoff-1.0:
	$(MAKE) --no-print-directory final OUTLINE=full
	$(MAKE) --no-print-directory final OUTLINE=narrow
	$(MAKE) --no-print-directory check-power-sources
	$(SIGNOFF) run signoff/gfc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/gfc_narrow.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eq-place OUTLINE=full EQ_PLACED=build/gfc/full/final/gfc.v
	$(MAKE) --no-print-directory eq-place OUTLINE=narrow EQ_PLACED=build/gfc/narrow/final/gfc.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/gfc/full/final/gfc.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=build/gfc/narrow/final/gfc.v
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=build/gfc/full/final/gfc.v
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=build/gfc/full/final/gfc.v XCHECK_NAME=final XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=build/gfc/narrow/final/gfc.v XCHECK_NAME=narrow XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-floorplan OUTLINE=full
	$(MAKE) --no-print-directory check-floorplan OUTLINE=narrow
	$(MAKE) --no-print-directory check-pins
	$(MAKE) --no-print-directory check-pins-fails
	$(MAKE) --no-print-directory views OUTLINE=full
	$(MAKE) --no-print-directory views OUTLINE=narrow
	$(MAKE) --no-print-directory check-views OUTLINE=full
	$(MAKE) --no-print-directory check-views OUTLINE=narrow
	$(MAKE) --no-print-directory check-views-fails OUTLINE=full
	@echo "signoff: the sign-off command and the project's own checks have run on both revisions"
