# ==========================================================================
# views.mk   Hand-off views of a final layout and their check
# ==========================================================================

# laypnr writes the abstract and one timing view a session; sta reads the
# views back for the check. KLayout's Python module copies the GDS.
VIEWS_THREADS ?= 8
VIEWS_PNR     ?= laypnr
VIEWS_STA     ?= sta
VIEWS_PYTHON  ?= $(PYTHON_EXE)

VIEWS_RUN       = $(VIEWS_PNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
CHECK_VIEWS_RUN = $(VIEWS_STA) -no_init -no_splash -threads 1 -exit

HANDOFF_DIR   = $(VIEWS_DIR)/handoff
HANDOFF_WORK  = $(HANDOFF_DIR)/work
VIEW_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The views read the final stage's files as they stand. Absolute paths have
# no rule here, so a view never starts the final stage again while another
# run reads it.
FINAL_SOURCE  = $(abspath $(LAYOUT_DIR)/final)

# The narrowed outline's own sign-off configuration, once it has one.
VIEWS_SIGNOFF_CONFIG ?= $(firstword $(wildcard signoff/gfc_$(OUTLINE).toml) signoff/gfc.toml)
VIEWS_SDC_INPUTS      = $(VIEWS_SIGNOFF_CONFIG) $(wildcard constraints/*.sdc) flow/sdc_copy.py

HANDOFF_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/gfc_$(corner).lib)
HANDOFF_SPEF    = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/gfc_$(corner).spef)
HANDOFF_VIEWS   = $(HANDOFF_DIR)/gfc.lef $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/gfc.v $(HANDOFF_SPEF) \
                  $(HANDOFF_DIR)/gfc.gds $(HANDOFF_DIR)/gfc_func.sdc $(HANDOFF_DIR)/gfc_shift.sdc
MODEL_SDC       = $(HANDOFF_WORK)/gfc_func_model.sdc

define view_logged
	@mkdir -p $(HANDOFF_WORK)
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The timing views take the functional mode without its port drivers.
$(MODEL_SDC): $(VIEWS_SDC_INPUTS)
	@mkdir -p $(@D)
	python3 flow/sdc_copy.py $(VIEWS_SIGNOFF_CONFIG) func $@ --drop set_driving_cell

$(HANDOFF_DIR)/gfc_%.sdc: $(VIEWS_SDC_INPUTS)
	@mkdir -p $(@D)
	python3 flow/sdc_copy.py $(VIEWS_SIGNOFF_CONFIG) $* $@

# --------------------------------------------------------------------------
# Copies of the final netlist, parasitics and GDS
# --------------------------------------------------------------------------

$(HANDOFF_DIR)/gfc.v:                 $(FINAL_SOURCE)/gfc.v
$(HANDOFF_DIR)/gfc_ss_100C_1v60.spef: $(FINAL_SOURCE)/gfc_slow.spef
$(HANDOFF_DIR)/gfc_tt_025C_1v80.spef: $(FINAL_SOURCE)/gfc_typical.spef
$(HANDOFF_DIR)/gfc_ff_n40C_1v95.spef: $(FINAL_SOURCE)/gfc_fast.spef

$(HANDOFF_DIR)/gfc.v $(HANDOFF_SPEF):
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/gfc.gds: $(FINAL_SOURCE)/gfc.gds flow/gds_pins.py
	$(call view_logged,$(VIEWS_PYTHON) flow/gds_pins.py $< $@,$(HANDOFF_WORK)/gds.log)
	cat $(HANDOFF_WORK)/gds.log

# --------------------------------------------------------------------------
# Abstract and timing views
# --------------------------------------------------------------------------

VIEW_SCRIPTS = flow/views.tcl

$(HANDOFF_DIR)/gfc.lef: $(FINAL_SOURCE)/gfc.odb $(VIEW_SCRIPTS)
	$(call view_logged,VIEW=abstract INPUT_DB=$< OUTPUT=$@ $(VIEWS_RUN) flow/views.tcl,$(HANDOFF_WORK)/abstract.log)

# Each corner's view is written from its own copy of the parasitics.
$(HANDOFF_DIR)/gfc_%.lib: $(HANDOFF_DIR)/gfc_%.spef $(MODEL_SDC) $(FINAL_SOURCE)/gfc.odb $(VIEW_SCRIPTS)
	$(call view_logged,VIEW=$* INPUT_DB=$(FINAL_SOURCE)/gfc.odb SPEF=$< SDC=$(MODEL_SDC) \
	    OUTPUT=$@ $(VIEWS_RUN) flow/views.tcl,$(HANDOFF_WORK)/gfc_$*.log)
	grep '^worst slack' $(HANDOFF_WORK)/gfc_$*.log | sed 's/^/$*: /'

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: views check-views check-views-fails

# Sessions run one after the other, so that none takes more than its threads.
.NOTPARALLEL: views

views: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# Every timing view must read back in a session of its own and carry each
# pin of the abstract with its direction, and the abstract must match the
# DEF's die and pin layers.
CHECK_VIEWS_LEF     ?= $(HANDOFF_DIR)/gfc.lef
CHECK_VIEWS_DEF     ?= $(FINAL_SOURCE)/gfc.def
CHECK_VIEWS_LIBERTY ?= $(HANDOFF_LIBERTY)

check-views: views
	@status=0; \
	for liberty in $(CHECK_VIEWS_LIBERTY); do \
	    VIEW_LEF=$(CHECK_VIEWS_LEF) VIEW_DEF=$(CHECK_VIEWS_DEF) VIEW_LIBERTY=$$liberty \
	        $(CHECK_VIEWS_RUN) flow/check_views.tcl || status=1; \
	done; \
	exit $$status

# The check must fail on an abstract without reg_irq and 0.14 um narrower
# than the die, and on a slow view whose reg_ack is an input.
DAMAGED_VIEWS = $(HANDOFF_WORK)/damaged

check-views-fails: views
	rm -rf $(DAMAGED_VIEWS)
	mkdir -p $(DAMAGED_VIEWS)
	awk '/^  PIN reg_irq$$/ { skip = 1 } \
	     /^  SIZE / { $$2 = sprintf("%.2f", $$2 - 0.14) } \
	     !skip { print } \
	     skip && /^  END reg_irq$$/ { skip = 0 }' $(HANDOFF_DIR)/gfc.lef > $(DAMAGED_VIEWS)/gfc.lef
	! grep -q 'PIN reg_irq' $(DAMAGED_VIEWS)/gfc.lef
	awk '/pin\("reg_ack"\)/ { found = 1 } \
	     found && /direction : output/ { sub(/output/, "input"); found = 0 } \
	     { print }' $(HANDOFF_DIR)/gfc_ss_100C_1v60.lib > $(DAMAGED_VIEWS)/gfc_ss_100C_1v60.lib
	! $(MAKE) --no-print-directory check-views CHECK_VIEWS_LEF=$(DAMAGED_VIEWS)/gfc.lef \
	    > $(DAMAGED_VIEWS)/lef.log 2>&1 || { echo "check-views passed the damaged LEF"; exit 1; }
	grep '^FAIL' $(DAMAGED_VIEWS)/lef.log
	grep -q '^FAIL  size .*LEF x' $(DAMAGED_VIEWS)/lef.log
	grep -q '^FAIL  layers .*reg_irq is missing from the LEF' $(DAMAGED_VIEWS)/lef.log
	grep -q '^FAIL  ports .*reg_irq is not a pin of the LEF' $(DAMAGED_VIEWS)/lef.log
	! $(MAKE) --no-print-directory check-views CHECK_VIEWS_LIBERTY=$(DAMAGED_VIEWS)/gfc_ss_100C_1v60.lib \
	    > $(DAMAGED_VIEWS)/liberty.log 2>&1 || { echo "check-views passed the damaged Liberty"; exit 1; }
	grep '^FAIL' $(DAMAGED_VIEWS)/liberty.log
	grep -q '^FAIL  ports .*reg_ack is input, the LEF says output' $(DAMAGED_VIEWS)/liberty.log
	@echo "check-views failed on the damaged LEF and Liberty, as it must"
