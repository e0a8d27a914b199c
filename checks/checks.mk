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
	$(SIGNOFF) run signoff/gfc.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

# --------------------------------------------------------------------------
# Constraints and taps on the placed layout
# --------------------------------------------------------------------------

.PHONY: check-early
check-early: place
	$(SIGNOFF) run signoff/gfc.toml --early $(LAYOUT_DIR)/place/gfc.def \
	    -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early-$(OUTLINE)

# --------------------------------------------------------------------------
# Landing checks
# --------------------------------------------------------------------------

.PHONY: ci
ci:
	$(MAKE) --no-print-directory check-function
	$(MAKE) --no-print-directory check-reset-x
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
	python3 checks/power_sources.py build/gfc/full/final/gfc.def $(SIGNOFF_OUT)/gfc_power.toml
	cmp $(SIGNOFF_OUT)/gfc_power.toml signoff/gfc_power.toml
	python3 checks/power_sources.py build/gfc/narrow/final/gfc.def $(SIGNOFF_OUT)/gfc_narrow_power.toml
	cmp $(SIGNOFF_OUT)/gfc_narrow_power.toml signoff/gfc_narrow_power.toml

# The narrowed revision starts from the full outline's final database, so
# the full outline is built first. A release adds SIGNOFF_FLAGS=--release.
.PHONY: signoff
signoff:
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
