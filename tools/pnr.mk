# ==========================================================================
# pnr.mk   Place-and-route and picture tool command lines
# ==========================================================================

# laypnr runs every layout step; openroad draws the placement pictures,
# which laypnr cannot, from the DEF that laypnr writes. KLayout merges the
# GDS and draws the routed and congestion pictures.
PNR_THREADS   ?= 8
PNR           ?= laypnr
PICTURE_TOOL  ?= openroad
LAYOUT_TOOL   ?= klayout

PNR_RUN        = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit
LAYOUT_RUN     = $(LAYOUT_TOOL) -zz
PNR_ENV        = OUTLINE=$(OUTLINE) RELEASE=$(RELEASE) VIEWS_DIR=$(VIEWS_DIR)

FLOORPLAN_COMMAND = $(PNR_RUN) $(FLOORPLAN_SCRIPT)
PLACE_COMMAND     = $(PNR_RUN) flow/place.tcl
TIMING_COMMAND    = $(PNR_RUN) flow/place_timing.tcl
CTS_COMMAND       = $(PNR_RUN) flow/cts.tcl
GRT_COMMAND       = $(PNR_RUN) flow/global_route.tcl
ROUTE_COMMAND     = $(PNR_RUN) flow/route.tcl
ECO_COMMAND       = $(PNR_RUN) flow/eco.tcl
CLOCK_ECO_COMMAND = $(PNR_RUN) flow/clock_eco.tcl
ANTENNA_ROUTE_COMMAND = $(PNR_RUN) flow/antenna_route.tcl
ANTENNA_CHECK_COMMAND = $(PICTURE_RUN) flow/antenna_nets.tcl
FINAL_COMMAND     = $(PNR_RUN) flow/final.tcl
GDS_COMMAND       = $(LAYOUT_RUN) -r flow/gds_merge.py
PICTURE_COMMAND   = $(PICTURE_RUN) flow/pictures.tcl
ROUTE_PICTURE_COMMAND = $(LAYOUT_RUN) -r flow/route_pictures.py
CHECK_COMMAND     = $(PNR_RUN) flow/check_floorplan.tcl
DAMAGE_COMMAND    = $(PNR_RUN) flow/damage.tcl
CLOCK_TREE_COMMAND    = $(PNR_RUN) flow/clock_tree_report.tcl
CLOCK_PARTS_COMMAND   = $(PNR_RUN) flow/clock_parts.tcl
HOLD_PAIRS_COMMAND    = $(PNR_RUN) flow/hold_pairs.tcl
POWER_ESTIMATE_COMMAND = $(PICTURE_RUN) flow/power_estimate.tcl
POWER_FINAL_COMMAND    = $(PICTURE_RUN) flow/power_final.tcl
SPARE_LIST_COMMAND    = $(PICTURE_RUN) flow/spare_list.tcl
SPARE_PICTURE_COMMAND = $(PICTURE_RUN) flow/spare_pictures.tcl

# A failed step shows the end of its log.
define run_logged
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

$(FLOORPLAN_DB): $(LAYOUT_DIR)/floorplan/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) NETLIST=$(NETLIST) FROZEN_DB=$(FROZEN_DB) $(FLOORPLAN_COMMAND),$(@D)/floorplan.log)
	cat $(@D)/floorplan.rpt

$(PLACE_DB): $(LAYOUT_DIR)/place/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(FLOORPLAN_DB) SDC=$(SDC) $(PLACE_COMMAND),$(@D)/place.log)
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$@ SDC=$(SDC) $(TIMING_COMMAND),$(@D)/timing.log)
	cat $(@D)/place.rpt

$(CTS_DB): $(LAYOUT_DIR)/cts/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(PLACE_DB) SDC=$(SDC) $(CTS_COMMAND),$(@D)/cts.log)
	cat $(@D)/cts.rpt $(@D)/clocks.rpt

$(GRT_DB): $(LAYOUT_DIR)/grt/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(CTS_DB) SDC=$(SDC) $(GRT_COMMAND),$(@D)/grt.log)
	cat $(@D)/grt.rpt

$(ROUTE_DB): $(LAYOUT_DIR)/route/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(GRT_DB) GRT_REPORT=$(LAYOUT_DIR)/grt/grt.rpt SDC=$(SDC) $(ROUTE_COMMAND),$(@D)/route.log)
	cat $(@D)/route.rpt

$(ECO_DB): $(LAYOUT_DIR)/eco/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(ECO_START_DB) SDC=$(SDC) SPARE_CHOICE=$(ECO_CHOICE) \
	    $(ECO_COMMAND),$(@D)/eco.log)
	cat $(@D)/eco.rpt

$(CLOCK_ECO_DB): $(LAYOUT_DIR)/clock-eco/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(ROUTE_DB) SDC=$(SDC) $(CLOCK_ECO_COMMAND),$(@D)/clock_eco.log)
	cat $(@D)/clock_eco.rpt

# The router's antenna check missed a violation that the open tool's finds,
# so the open tool checks the routed DEF before and after.
$(ANTENNA_DB): $(LAYOUT_DIR)/antenna/inputs.key
	$(call run_logged,$(PNR_ENV) INPUT_DEF=$(ANTENNA_SOURCE_DEF) REPORT=$(@D)/check_before.rpt \
	    NETS=$(@D)/antenna_nets.txt $(ANTENNA_CHECK_COMMAND),$(@D)/check_before.log)
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(ANTENNA_SOURCE_DB) NETS=$(@D)/antenna_nets.txt \
	    $(ANTENNA_ROUTE_COMMAND),$(@D)/antenna_route.log)
	$(call run_logged,$(PNR_ENV) INPUT_DEF=$(@D)/gfc.def REPORT=$(@D)/check_after.rpt NETS=$(@D)/antenna_left.txt \
	    NO_VIOLATION=1 $(ANTENNA_CHECK_COMMAND),$(@D)/check_after.log)
	cat $(@D)/antenna_nets.txt $(@D)/antenna.rpt

$(FINAL_DB): $(LAYOUT_DIR)/final/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(FINAL_SOURCE_DB) SDC=$(SDC) $(FINAL_COMMAND),$(@D)/final.log)
	$(call run_logged,$(GDS_COMMAND) -rd def_file=$(@D)/gfc.def -rd gds_file=$(@D)/gfc.gds -rd top=gfc \
	    -rd tech_file=$(TECH_LYT) -rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(CELL_GDS)",$(@D)/gds.log)
	cat $(@D)/final.rpt $(@D)/clocks.rpt

$(ROUTE_PICTURES): $(LAYOUT_DIR)/route-pictures/inputs.key
	$(call run_logged,$(ROUTE_PICTURE_COMMAND) -rd tech_file=$(TECH_LYT) -rd lef_files="$(LAYOUT_LEFS)" \
	    -rd route_def=$(LAYOUT_DIR)/final/gfc.def -rd grt_def=$(LAYOUT_DIR)/grt/gfc.def \
	    -rd congestion=$(LAYOUT_DIR)/grt/congestion_final.rpt -rd picture_dir=$(@D) \
	    -rd outline=$(OUTLINE) -rd width=1600 -rd small_width=640,$(@D)/pictures.log)
	touch $@

$(PICTURES): $(LAYOUT_DIR)/pictures/inputs.key
	$(call run_logged,$(PNR_ENV) PICTURE_DIR=$(@D) INPUT_DEF=$(LAYOUT_DIR)/place/gfc.def $(PICTURE_COMMAND),$(@D)/pictures.log)
	touch $@

CHECK_DEF ?= $(LAYOUT_DIR)/place/gfc.def
CHECK_DB   = $(PLACE_DB)
CHECK_LOG  = $(CHECK_DEF).check.log

check-floorplan: $(CHECK_DB)
	$(PNR_ENV) CHECK_DEF=$(CHECK_DEF) $(CHECK_COMMAND) > $(CHECK_LOG) 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(CHECK_LOG); exit $$status

# Spare cells of the final layout: their list with places, and a picture of
# them and the clock gates.
SPARE_LIST = $(LAYOUT_DIR)/final/spares.tsv

.PHONY: spares
spares: $(FINAL_DB)
	mkdir -p $(LAYOUT_DIR)/pictures
	$(call run_logged,$(PNR_ENV) INPUT_DEF=$(LAYOUT_DIR)/final/gfc.def SPARE_LIST=$(SPARE_LIST) $(SPARE_LIST_COMMAND),$(LAYOUT_DIR)/final/spares.log)
	$(call run_logged,$(PNR_ENV) INPUT_DEF=$(LAYOUT_DIR)/final/gfc.def PICTURE_DIR=$(LAYOUT_DIR)/pictures $(SPARE_PICTURE_COMMAND),$(LAYOUT_DIR)/pictures/spares.log)

# Insertion delay, skew and clock slew of a stage's trees (cts, grt or final)
TREE_STAGE ?= final

.PHONY: clock-tree-report
clock-tree-report:
	test -f $(LAYOUT_DIR)/$(TREE_STAGE)/gfc.odb || { echo "clock-tree-report: $(LAYOUT_DIR)/$(TREE_STAGE)/gfc.odb is missing"; exit 1; }
	$(call run_logged,$(PNR_ENV) INPUT_DB=$(LAYOUT_DIR)/$(TREE_STAGE)/gfc.odb SDC=$(SDC) REPORT=$(LAYOUT_DIR)/$(TREE_STAGE)/clock_tree.rpt \
	    $(CLOCK_TREE_COMMAND),$(LAYOUT_DIR)/$(TREE_STAGE)/clock_tree.log)
	cat $(LAYOUT_DIR)/$(TREE_STAGE)/clock_tree.rpt

# Parts of the mean clk_smp arrival at the registers, from the final
# database and its SPEF of PARTS_CORNER (slow, typical or fast), behind the
# specification's port driver or, with IDEAL_PIN=1, from an ideal edge at
# the pin as the timing views count (doc/floorplan.rst sections 15.6 and
# 16, integration.rst section 10)
PARTS_CORNER ?= slow
IDEAL_PIN    ?= 0
PARTS_REPORT  = $(LAYOUT_DIR)/final/clock_parts_$(PARTS_CORNER)$(if $(filter 1,$(IDEAL_PIN)),_ideal).rpt

.PHONY: clock-parts clock-parts-fails
clock-parts:
	test -f $(LAYOUT_DIR)/final/gfc.odb || { echo "clock-parts: $(LAYOUT_DIR)/final/gfc.odb is missing"; exit 1; }
	$(call run_logged,$(PNR_ENV) INPUT_DB=$(LAYOUT_DIR)/final/gfc.odb SDC=$(SDC) REPORT=$(PARTS_REPORT) \
	    CORNER=$(PARTS_CORNER) IDEAL_PIN=$(IDEAL_PIN) $(CLOCK_PARTS_COMMAND),$(basename $(PARTS_REPORT)).log)
	cat $(PARTS_REPORT)

# The report must stop on a database without extracted parasitics beside
# it (the routed stage's).
clock-parts-fails:
	! $(PNR_ENV) INPUT_DB=$(LAYOUT_DIR)/route/gfc.odb SDC=$(SDC) REPORT=$(LAYOUT_DIR)/route/clock_parts.rpt \
	    $(CLOCK_PARTS_COMMAND) > $(LAYOUT_DIR)/route/clock_parts.log 2>&1 || { echo "clock-parts passed a database without parasitics"; exit 1; }
	grep -o 'clock_parts: no extracted parasitics.*' $(LAYOUT_DIR)/route/clock_parts.log
	@echo "clock-parts failed on the routed database without parasitics, as it must"

# The flow's hold slack at ff against a sign-off run's, endpoint by
# endpoint (doc/floorplan.rst section 16.5). HOLD_RUN names the sign-off
# run of the same layout.
HOLD_RUN   ?= build/signoff/$(if $(filter 2.1,$(RELEASE)),gfc_2k_clock,gfc_2k)
HOLD_TSV   ?= $(HOLD_RUN)/timing/func/ff_n40C_1v95/sta.tsv
HOLD_BOUND ?= 0.2

.PHONY: hold-pairs hold-pairs-fails
hold-pairs:
	$(call run_logged,$(PNR_ENV) INPUT_DB=$(LAYOUT_DIR)/final/gfc.odb SDC=$(SDC) SIGNOFF_TSV=$(HOLD_TSV) BOUND=$(HOLD_BOUND) \
	    REPORT=$(LAYOUT_DIR)/final/hold_pairs.rpt $(HOLD_PAIRS_COMMAND),$(LAYOUT_DIR)/final/hold_pairs.log)
	cat $(LAYOUT_DIR)/final/hold_pairs.rpt

# The report must stop on a sign-off table that holds no hold slacks.
hold-pairs-fails:
	mkdir -p $(LAYOUT_DIR)/final/hold-pairs-bad
	grep -v -P '^slack\tmin\thold\t' $(HOLD_TSV) > $(LAYOUT_DIR)/final/hold-pairs-bad/sta.tsv
	! $(PNR_ENV) INPUT_DB=$(LAYOUT_DIR)/final/gfc.odb SDC=$(SDC) SIGNOFF_TSV=$(LAYOUT_DIR)/final/hold-pairs-bad/sta.tsv BOUND=$(HOLD_BOUND) \
	    REPORT=$(LAYOUT_DIR)/final/hold-pairs-bad/hold_pairs.rpt $(HOLD_PAIRS_COMMAND) > $(LAYOUT_DIR)/final/hold-pairs-bad/hold_pairs.log 2>&1 \
	    || { echo "hold-pairs passed a table without hold slacks"; exit 1; }
	grep -o 'hold_pairs: .*holds no hold slacks' $(LAYOUT_DIR)/final/hold-pairs-bad/hold_pairs.log
	@echo "hold-pairs failed on the table without hold slacks, as it must"

# SRAM address and mask pins against their 0.5 ns at each corner of the
# final layout (flow/macro_slew.tcl), one corner a session.
MACRO_SLEW_LIMIT   ?= 0.5
MACRO_SLEW_DIR      = $(LAYOUT_DIR)/final/macro-slew
MACRO_SLEW_COMMAND  = $(PNR_RUN) flow/macro_slew.tcl

.PHONY: check-macro-slew check-macro-slew-fails
check-macro-slew:
	mkdir -p $(MACRO_SLEW_DIR)
	@for corner in slow typical fast; do \
	    $(PNR_ENV) CORNER=$$corner INPUT_DB=$(LAYOUT_DIR)/final/gfc.odb SDC=$(SDC) LIMIT=$(MACRO_SLEW_LIMIT) \
	        REPORT=$(MACRO_SLEW_DIR)/$$corner.rpt $(MACRO_SLEW_COMMAND) > $(MACRO_SLEW_DIR)/$$corner.log 2>&1 \
	        || { grep -h 'macro_slew:' $(MACRO_SLEW_DIR)/$$corner.log || tail -n 20 $(MACRO_SLEW_DIR)/$$corner.log; exit 1; }; \
	    grep -q '^over_limit *0$$' $(MACRO_SLEW_DIR)/$$corner.rpt || { echo "check-macro-slew: no verdict at $$corner"; exit 1; }; \
	    echo "$$corner: $$(awk '$$1 == "pins" {p = $$2} $$1 == "worst_ns" {w = $$2} $$1 == "worst_pin" {n = $$2} END {print p " pins, worst " w " ns at " n}' $(MACRO_SLEW_DIR)/$$corner.rpt)"; \
	done
	@echo "check-macro-slew: every SRAM address and mask pin within $(MACRO_SLEW_LIMIT) ns at slow, typical and fast"

# The check must fail with a limit below the slow corner's worst pin.
check-macro-slew-fails:
	! $(MAKE) --no-print-directory check-macro-slew MACRO_SLEW_LIMIT=0.05 > $(MACRO_SLEW_DIR)-bad.log 2>&1 \
	    || { echo "check-macro-slew passed a limit of 0.05 ns"; exit 1; }
	grep -o 'macro_slew: .* pins over 0.05 ns at slow.*' $(MACRO_SLEW_DIR)-bad.log
	@echo "check-macro-slew failed on a limit of 0.05 ns, as it must"

# Workload power of an unrouted stage, for judging a change before routing.
# laypnr has no command that sets a pin's activity, so openroad reads the
# stage's DEF. The activity comes from a sign-off power run of the same
# netlist (ACTIVITY=<run>/activity/activity.tcl); such a run stops at
# extraction before routing, after the workload has run.
.PHONY: power-estimate
power-estimate:
	test -f $(LAYOUT_DIR)/$(TREE_STAGE)/gfc.def || { echo "power-estimate: $(LAYOUT_DIR)/$(TREE_STAGE)/gfc.def is missing"; exit 1; }
	$(call run_logged,$(PNR_ENV) INPUT_DEF=$(LAYOUT_DIR)/$(TREE_STAGE)/gfc.def SDC=$(SDC) ACTIVITY=$(ACTIVITY) \
	    REPORT=$(LAYOUT_DIR)/$(TREE_STAGE)/power_estimate.rpt $(POWER_ESTIMATE_COMMAND),$(LAYOUT_DIR)/$(TREE_STAGE)/power_estimate.log)
	cat $(LAYOUT_DIR)/$(TREE_STAGE)/power_estimate.rpt
