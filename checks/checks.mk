# ==========================================================================
# checks.mk       Sign-off runs and the project's own checks
# ==========================================================================

SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/so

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
# Sign-off of the full outline
# --------------------------------------------------------------------------

FINAL_DIR = build/gfc/full/final

# The feed points are committed; a layout whose straps moved stops here
# until signoff/gfc_power.toml is written again from its DEF.
.PHONY: check-power-sources
check-power-sources:
	mkdir -p $(SIGNOFF_OUT)
	python3 checks/power_sources.py $(FINAL_DIR)/gfc.def $(SIGNOFF_OUT)/gfc_power.toml
	cmp $(SIGNOFF_OUT)/gfc_power.toml signoff/gfc_power.toml

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory final OUTLINE=full
	$(MAKE) --no-print-directory check-power-sources
	$(SIGNOFF) run signoff/gfc.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory eq-place OUTLINE=full EQ_PLACED=$(FINAL_DIR)/gfc.v
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(FINAL_DIR)/gfc.v
	$(MAKE) --no-print-directory check-scan-fails SCAN_NETLIST=$(FINAL_DIR)/gfc.v
	$(MAKE) --no-print-directory check-reset-x XCHECK_SOURCES=$(FINAL_DIR)/gfc.v XCHECK_NAME=final XCHECK_ARGS=+netlist
	$(MAKE) --no-print-directory check-floorplan OUTLINE=full
	$(MAKE) --no-print-directory check-pins
	@echo "signoff: the sign-off command and the project's own checks have run"
