# ==========================================================================
# mask.mk         Mask layers changed between two GDS releases
# ==========================================================================

MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
MASK_OUT    ?= build/mask
OLD_GDS     ?=
NEW_GDS     ?=
MASK_LIST   ?=

# --------------------------------------------------------------------------
# Layer list of one revision
# --------------------------------------------------------------------------

.PHONY: mask-layers check-mask-layers-fails
mask-layers:
	@test -n "$(OLD_GDS)" || { echo "mask-layers: set OLD_GDS to the released GDS"; exit 1; }
	@test -n "$(NEW_GDS)" || { echo "mask-layers: set NEW_GDS to the GDS of the new release"; exit 1; }
	@test -n "$(MASK_LIST)" || { echo "mask-layers: set MASK_LIST to the file that receives the table"; exit 1; }
	mkdir -p $(dir $(MASK_LIST))
	$(MASK_PYTHON) checks/mask_layers.py $(OLD_GDS) $(NEW_GDS) $(MASK_LIST)
	@grep -q '^Differing layers: ' $(MASK_LIST) \
	    || { echo "mask-layers: $(MASK_LIST) has no result line"; exit 1; }

# --------------------------------------------------------------------------
# Refusal of bad inputs
# --------------------------------------------------------------------------

# A missing file, an empty one, copies cut short inside the stream or just
# before ENDLIB, and a cut copy given a new ENDLIB record, which only the
# GDS reader can refuse, must each stop the script. The good side of each
# pair is a small layout written here, so the run takes seconds.
MASK_BAD = $(MASK_OUT)/bad

check-mask-layers-fails:
	rm -rf $(MASK_BAD)
	mkdir -p $(MASK_BAD)
	$(MASK_PYTHON) -c 'import klayout.db as db; layout = db.Layout(); top = layout.create_cell("gfc"); \
	    top.shapes(layout.layer(68, 20)).insert(db.Box(0, 0, 4000, 300)); layout.write("$(MASK_BAD)/good.gds")'
	: > $(MASK_BAD)/empty.gds
	head -c 100 $(MASK_BAD)/good.gds > $(MASK_BAD)/cut.gds
	{ cat $(MASK_BAD)/cut.gds; printf '\000\004\004\000'; } > $(MASK_BAD)/spliced.gds
	head -c $$(( $$(stat -c %s $(MASK_BAD)/good.gds) - 4 )) $(MASK_BAD)/good.gds > $(MASK_BAD)/short.gds
	for input in missing.gds empty.gds cut.gds short.gds spliced.gds; do \
	    ! $(MASK_PYTHON) checks/mask_layers.py $(MASK_BAD)/good.gds $(MASK_BAD)/$$input \
	        $(MASK_BAD)/$$input.txt > $(MASK_BAD)/$$input.log 2>&1 \
	        || { echo "mask_layers passed $$input"; exit 1; }; \
	    test ! -e $(MASK_BAD)/$$input.txt || { echo "mask_layers left a table for $$input"; exit 1; }; \
	    grep 'mask_layers: ' $(MASK_BAD)/$$input.log \
	        || { echo "mask_layers gave no message for $$input"; exit 1; }; \
	done
	! $(MAKE) --no-print-directory mask-layers OLD_GDS= NEW_GDS= MASK_LIST= > $(MASK_BAD)/unset.log 2>&1 \
	    || { echo "mask-layers passed without inputs"; exit 1; }
	grep 'mask-layers: ' $(MASK_BAD)/unset.log
	@echo "mask_layers failed on every bad input, as it must"
