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
