# ==========================================================================
# views.mk   Hand-off views of a final layout and their check
# ==========================================================================

# laypnr writes the abstract, the pin definitions, the netlist with supplies
# and one timing view a session. sta times the delivered netlist to resolve
# the hand-off constraints, and reads every view back for the check.
# KLayout's Python module copies the GDS.
VIEWS_THREADS ?= 8
VIEWS_PNR     ?= laypnr
VIEWS_STA     ?= sta
VIEWS_PYTHON  ?= $(PYTHON_EXE)

VIEWS_RUN       = $(VIEWS_PNR) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
TIMER_RUN       = $(VIEWS_STA) -no_init -no_splash -threads $(VIEWS_THREADS) -exit
CHECK_VIEWS_RUN = $(VIEWS_STA) -no_init -no_splash -threads 1 -exit

HANDOFF_DIR   = $(VIEWS_DIR)/handoff
HANDOFF_WORK  = $(HANDOFF_DIR)/work
VIEW_CORNERS  = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# The views read the final stage's files as they stand. Absolute paths have
# no rule here, so a view never starts the final stage again while another
# run reads it.
FINAL_SOURCE  = $(abspath $(LAYOUT_DIR)/final)

# Each outline's own sign-off configuration
VIEWS_SIGNOFF_CONFIG ?= $(if $(filter narrow,$(OUTLINE)),signoff/gfc_narrow_lp.toml,$(if $(filter 2k,$(OUTLINE)),$(if $(filter 2.1,$(RELEASE)),signoff/gfc_2k_clock.toml,signoff/gfc_2k.toml),signoff/gfc_lp.toml))
VIEWS_SDC_INPUTS      = $(VIEWS_SIGNOFF_CONFIG) $(wildcard constraints/*.sdc) flow/sdc_copy.py

# Hand-off constraints carry setup at the slow corner and hold at the fast
# one.
SDC_MODES     = func shift
SETUP_CORNER  = ss_100C_1v60
HOLD_CORNER   = ff_n40C_1v95

HANDOFF_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/gfc_$(corner).lib)
HANDOFF_SPEF    = $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/gfc_$(corner).spef)
HANDOFF_SDC     = $(foreach mode,$(SDC_MODES),$(HANDOFF_DIR)/gfc_$(mode).sdc)
HANDOFF_VIEWS   = $(HANDOFF_DIR)/gfc.lef $(HANDOFF_DIR)/gfc_pins.def $(HANDOFF_LIBERTY) \
                  $(HANDOFF_DIR)/gfc.v $(HANDOFF_DIR)/gfc_pwr.v $(HANDOFF_SPEF) \
                  $(HANDOFF_DIR)/gfc.gds $(HANDOFF_SDC)
MODEL_SDC       = $(HANDOFF_WORK)/gfc_func_model.sdc

define view_logged
	@mkdir -p $(HANDOFF_WORK)
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# --------------------------------------------------------------------------
# Kit views for timing the delivered netlist
# --------------------------------------------------------------------------

KIT_LIB_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT_DIR   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBERTY   = $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT_DIR)/lib/$(master)_TT_1p8V_25C.lib)
NETLIST_LEFS   = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
                 $(foreach master,$(SRAM_MASTERS),$(SRAM_KIT_DIR)/lef/$(master).lef)

# $(1) is the corner, which may be a shell variable.
timer_env = DESIGN=gfc NETLIST=$(HANDOFF_DIR)/gfc.v SPEF=$(HANDOFF_DIR)/gfc_$(1).spef \
            LIBERTY="$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBERTY)"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The timing views take the functional mode without its port drivers.
$(MODEL_SDC): $(VIEWS_SDC_INPUTS)
	@mkdir -p $(@D)
	python3 flow/sdc_copy.py $(VIEWS_SIGNOFF_CONFIG) func $@ --drop set_driving_cell

$(HANDOFF_WORK)/gfc_%_project.sdc: $(VIEWS_SDC_INPUTS)
	@mkdir -p $(@D)
	python3 flow/sdc_copy.py $(VIEWS_SIGNOFF_CONFIG) $* $@

# Each mode is timed at the setup and the hold corner with the project's
# constraints, which writes them back with object names and records the
# clock arrival at their reference registers. $(1) is the mode and $(2) the
# corner.
define timed_copy
$(HANDOFF_WORK)/gfc_$(1)_$(2).timed.sdc: $(HANDOFF_WORK)/gfc_$(1)_project.sdc $(HANDOFF_DIR)/gfc.v \
        $(HANDOFF_DIR)/gfc_$(2).spef flow/handoff_timing.tcl
	$$(call view_logged,CONSTRAINTS=project SDC=$$< $$(call timer_env,$(2)) WRITTEN_SDC=$$@ \
	    ARRIVALS=$$(@:.timed.sdc=.arrivals) FIGURES=$$(@:.timed.sdc=.figures) \
	    $$(TIMER_RUN) flow/handoff_timing.tcl,$$(@:.timed.sdc=.log))
endef
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SETUP_CORNER) $(HOLD_CORNER),\
    $(eval $(call timed_copy,$(mode),$(corner)))))

$(HANDOFF_DIR)/gfc_%.sdc: $(HANDOFF_WORK)/gfc_%_$(SETUP_CORNER).timed.sdc \
        $(HANDOFF_WORK)/gfc_%_$(HOLD_CORNER).timed.sdc flow/handoff_sdc.py
	python3 flow/handoff_sdc.py --mode $* --config $(VIEWS_SIGNOFF_CONFIG) --outline $(OUTLINE) \
	    --slow $(SETUP_CORNER) $(word 1,$^) $(patsubst %.timed.sdc,%.arrivals,$(word 1,$^)) \
	    --fast $(HOLD_CORNER) $(word 2,$^) $(patsubst %.timed.sdc,%.arrivals,$(word 2,$^)) $@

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
# Abstract, pins, netlist with supplies and timing views
# --------------------------------------------------------------------------

VIEW_SCRIPTS = flow/views.tcl

$(HANDOFF_DIR)/gfc.lef: $(FINAL_SOURCE)/gfc.odb $(VIEW_SCRIPTS)
	$(call view_logged,VIEW=abstract INPUT_DB=$< OUTPUT=$@ $(VIEWS_RUN) flow/views.tcl,$(HANDOFF_WORK)/abstract.log)

$(HANDOFF_DIR)/gfc_pins.def: $(FINAL_SOURCE)/gfc.odb $(VIEW_SCRIPTS)
	$(call view_logged,VIEW=pins INPUT_DB=$< OUTPUT=$@ $(VIEWS_RUN) flow/views.tcl,$(HANDOFF_WORK)/pins.log)

$(HANDOFF_DIR)/gfc_pwr.v: $(FINAL_SOURCE)/gfc.odb $(VIEW_SCRIPTS)
	$(call view_logged,VIEW=supplies INPUT_DB=$< OUTPUT=$@ $(VIEWS_RUN) flow/views.tcl,$(HANDOFF_WORK)/supplies.log)
	tail -n 1 $(HANDOFF_WORK)/supplies.log

# Each corner's view is written from its own copy of the parasitics.
$(HANDOFF_DIR)/gfc_%.lib: $(HANDOFF_DIR)/gfc_%.spef $(MODEL_SDC) $(FINAL_SOURCE)/gfc.odb $(VIEW_SCRIPTS)
	$(call view_logged,VIEW=$* INPUT_DB=$(FINAL_SOURCE)/gfc.odb SPEF=$< SDC=$(MODEL_SDC) \
	    OUTPUT=$@ $(VIEWS_RUN) flow/views.tcl,$(HANDOFF_WORK)/gfc_$*.log)
	grep '^worst' $(HANDOFF_WORK)/gfc_$*.log | sed 's/^/$*: /'

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: views check-views check-views-abstract check-views-netlist check-views-sdc check-views-fails

# Sessions run one after the other, so that none takes more than its threads.
.NOTPARALLEL: views

views: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS))

# Every check runs, and the target fails if any of them fails.
check-views: views
	$(MAKE) --no-print-directory -k check-views-abstract check-views-netlist check-views-sdc

# The abstract must match the final DEF's die and pin layers, the pin view
# must hold that DEF's die and pins alone, and every timing view must read
# back in a session of its own and carry each pin of the abstract with its
# direction.
CHECK_VIEWS_LEF      ?= $(HANDOFF_DIR)/gfc.lef
CHECK_VIEWS_DEF      ?= $(FINAL_SOURCE)/gfc.def
CHECK_VIEWS_PINS     ?= $(HANDOFF_DIR)/gfc_pins.def
CHECK_VIEWS_LIBERTY  ?= $(HANDOFF_LIBERTY)

check-views-abstract: $(HANDOFF_DIR)/gfc.lef $(HANDOFF_DIR)/gfc_pins.def $(HANDOFF_LIBERTY)
	@status=0; \
	VIEW_LEF=$(CHECK_VIEWS_LEF) VIEW_DEF=$(CHECK_VIEWS_DEF) $(CHECK_VIEWS_RUN) flow/check_views.tcl || status=1; \
	VIEW_LEF=$(CHECK_VIEWS_LEF) VIEW_DEF=$(CHECK_VIEWS_PINS) VIEW_PINS_FROM=$(CHECK_VIEWS_DEF) \
	    $(CHECK_VIEWS_RUN) flow/check_views.tcl || status=1; \
	for liberty in $(CHECK_VIEWS_LIBERTY); do \
	    VIEW_LEF=$(CHECK_VIEWS_LEF) VIEW_LIBERTY=$$liberty $(CHECK_VIEWS_RUN) flow/check_views.tcl || status=1; \
	done; \
	exit $$status

# The netlist with supplies must hold the logic netlist's instances and
# connections, and tie every supply pin to the block's supplies.
CHECK_VIEWS_NETLIST  ?= $(HANDOFF_DIR)/gfc.v
CHECK_VIEWS_SUPPLIES ?= $(HANDOFF_DIR)/gfc_pwr.v

check-views-netlist: $(HANDOFF_DIR)/gfc.v $(HANDOFF_DIR)/gfc_pwr.v $(HANDOFF_DIR)/gfc.lef
	python3 flow/handoff_netlist.py $(CHECK_VIEWS_NETLIST) $(CHECK_VIEWS_SUPPLIES) $(CHECK_VIEWS_LEF) $(NETLIST_LEFS)

# Each hand-off SDC is read alone into a fresh session at the setup and the
# hold corner, and the project's constraints are timed beside it on the same
# netlist and parasitics. Worst setup at the slow corner, worst hold at the
# fast one and every port's slack must agree within 1 ps. The four sessions
# of a mode run side by side on one thread each.
CHECK_VIEWS_SDC      ?= $(HANDOFF_SDC)
CHECK_TIMING_DIR     ?= $(HANDOFF_WORK)/timing

# $(1) is handoff or project, $(2) the constraints and $(3) the corner.
timing_session = CONSTRAINTS=$(1) SDC=$(2) $(call timer_env,$(3)) FIGURES=$$stem.$(3).$(1) \
                 $(CHECK_VIEWS_RUN) flow/handoff_timing.tcl > $$stem.$(3).$(1).log 2>&1

check-views-sdc: $(HANDOFF_SDC) $(HANDOFF_DIR)/gfc.v $(HANDOFF_SPEF) \
        $(foreach mode,$(SDC_MODES),$(HANDOFF_WORK)/gfc_$(mode)_project.sdc)
	@mkdir -p $(CHECK_TIMING_DIR)
	@status=0; \
	for sdc in $(CHECK_VIEWS_SDC); do \
	    mode=$${sdc##*/gfc_}; mode=$${mode%.sdc}; \
	    project=$(HANDOFF_WORK)/gfc_$${mode}_project.sdc; \
	    stem=$(CHECK_TIMING_DIR)/gfc_$$mode; \
	    rm -f $$stem.*; \
	    for corner in $(SETUP_CORNER) $(HOLD_CORNER); do \
	        $(call timing_session,handoff,$$sdc,$$corner) & \
	        $(call timing_session,project,$$project,$$corner) & \
	    done; \
	    wait; \
	    python3 flow/handoff_compare.py $$(basename $$sdc) \
	        --setup $(SETUP_CORNER) $$stem.$(SETUP_CORNER).project $$stem.$(SETUP_CORNER).handoff \
	        --hold $(HOLD_CORNER) $$stem.$(HOLD_CORNER).project $$stem.$(HOLD_CORNER).handoff || status=1; \
	done; \
	exit $$status

# The checks must fail on an abstract without reg_irq and 0.14 um narrower
# than the die, on a slow view whose reg_ack is an input, on a pin view
# 0.14 um narrower with smp_in_valid on met4 and a COMPONENTS section, on a
# netlist with one bulk pin unconnected, on functional constraints whose
# register port inputs are held 50 ps longer, and on shift constraints that
# source the sign-off helper.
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
	! $(MAKE) --no-print-directory check-views-abstract CHECK_VIEWS_LEF=$(DAMAGED_VIEWS)/gfc.lef \
	    > $(DAMAGED_VIEWS)/lef.log 2>&1 || { echo "check-views passed the damaged LEF"; exit 1; }
	grep '^FAIL' $(DAMAGED_VIEWS)/lef.log
	grep -q '^FAIL  size .*LEF x' $(DAMAGED_VIEWS)/lef.log
	grep -q '^FAIL  layers .*reg_irq is missing from the LEF' $(DAMAGED_VIEWS)/lef.log
	grep -q '^FAIL  ports .*reg_irq is not a pin of the LEF' $(DAMAGED_VIEWS)/lef.log
	! $(MAKE) --no-print-directory check-views-abstract CHECK_VIEWS_LIBERTY=$(DAMAGED_VIEWS)/gfc_ss_100C_1v60.lib \
	    > $(DAMAGED_VIEWS)/liberty.log 2>&1 || { echo "check-views passed the damaged Liberty"; exit 1; }
	grep '^FAIL' $(DAMAGED_VIEWS)/liberty.log
	grep -q '^FAIL  ports .*reg_ack is input, the LEF says output' $(DAMAGED_VIEWS)/liberty.log
	awk '/^DIEAREA/ { $$7 = $$7 - 140 } \
	     /^ *- smp_in_valid / { moving = 1 } \
	     moving && /\+ LAYER met3/ { sub(/met3/, "met4"); moving = 0 } \
	     /^END PINS/ { print; print ""; print "COMPONENTS 0 ;"; print "END COMPONENTS"; next } \
	     { print }' $(HANDOFF_DIR)/gfc_pins.def > $(DAMAGED_VIEWS)/gfc_pins.def
	! $(MAKE) --no-print-directory check-views-abstract CHECK_VIEWS_PINS=$(DAMAGED_VIEWS)/gfc_pins.def \
	    CHECK_VIEWS_LIBERTY= > $(DAMAGED_VIEWS)/pins.log 2>&1 || { echo "check-views passed the damaged pin view"; exit 1; }
	grep '^FAIL' $(DAMAGED_VIEWS)/pins.log
	grep -q '^FAIL  size .*gfc_pins.def: LEF x' $(DAMAGED_VIEWS)/pins.log
	grep -q '^FAIL  layers .*smp_in_valid on met3 in the LEF, on met4 in the DEF' $(DAMAGED_VIEWS)/pins.log
	grep -q '^FAIL  contents .*sections COMPONENTS' $(DAMAGED_VIEWS)/pins.log
	grep -q '^FAIL  places .*smp_in_valid has other shapes' $(DAMAGED_VIEWS)/pins.log
	awk '!done && /\.VNB\(vssd1\)/ { sub(/\.VNB\(vssd1\),?/, ""); done = 1 } { print }' \
	    $(HANDOFF_DIR)/gfc_pwr.v > $(DAMAGED_VIEWS)/gfc_pwr.v
	! $(MAKE) --no-print-directory check-views-netlist CHECK_VIEWS_SUPPLIES=$(DAMAGED_VIEWS)/gfc_pwr.v \
	    > $(DAMAGED_VIEWS)/netlist.log 2>&1 || { echo "check-views passed the damaged netlist"; exit 1; }
	grep '^FAIL' $(DAMAGED_VIEWS)/netlist.log
	grep -q '^FAIL  supplies .*/VNB is not connected' $(DAMAGED_VIEWS)/netlist.log
	awk '/^set_input_delay +-clock clk_reg -min/ { $$5 = sprintf("%.4f", $$5 + 0.05) } { print }' \
	    $(HANDOFF_DIR)/gfc_func.sdc > $(DAMAGED_VIEWS)/gfc_func.sdc
	{ cat $(HANDOFF_DIR)/gfc_shift.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(DAMAGED_VIEWS)/gfc_shift.sdc
	! $(MAKE) --no-print-directory check-views-sdc CHECK_TIMING_DIR=$(DAMAGED_VIEWS)/timing \
	    CHECK_VIEWS_SDC="$(DAMAGED_VIEWS)/gfc_func.sdc $(DAMAGED_VIEWS)/gfc_shift.sdc" \
	    > $(DAMAGED_VIEWS)/sdc.log 2>&1 || { echo "check-views passed the damaged SDC"; exit 1; }
	grep -v '^make' $(DAMAGED_VIEWS)/sdc.log
	grep -q '^FAIL  timing .*gfc_func.sdc: .*hold.* at $(HOLD_CORNER)' $(DAMAGED_VIEWS)/sdc.log
	grep -q '^FAIL  timing .*gfc_shift.sdc: .*source is no plain SDC command' $(DAMAGED_VIEWS)/sdc.log
	@echo "check-views failed on the damaged LEF, Liberty, pin view, netlist and SDC, as it must"
