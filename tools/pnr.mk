# ==========================================================================
# pnr.mk   Place-and-route and picture tool command lines
# ==========================================================================

# laypnr runs every layout step; openroad draws the pictures, which laypnr
# cannot, from the DEF that laypnr writes.
PNR_THREADS   ?= 8
PNR           ?= laypnr
PICTURE_TOOL  ?= openroad

PNR_RUN        = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
PICTURE_RUN    = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit
PNR_ENV        = OUTLINE=$(OUTLINE) VIEWS_DIR=$(VIEWS_DIR)

FLOORPLAN_COMMAND = $(PNR_RUN) flow/floorplan.tcl
PLACE_COMMAND     = $(PNR_RUN) flow/place.tcl
TIMING_COMMAND    = $(PNR_RUN) flow/place_timing.tcl
PICTURE_COMMAND   = $(PICTURE_RUN) flow/pictures.tcl
CHECK_COMMAND     = $(PNR_RUN) flow/check_floorplan.tcl
DAMAGE_COMMAND    = $(PNR_RUN) flow/damage.tcl

# A failed step shows the end of its log.
define run_logged
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

$(FLOORPLAN_DB): $(LAYOUT_DIR)/floorplan/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) NETLIST=$(NETLIST) $(FLOORPLAN_COMMAND),$(@D)/floorplan.log)
	cat $(@D)/floorplan.rpt

$(PLACE_DB): $(LAYOUT_DIR)/place/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(FLOORPLAN_DB) SDC=$(SDC) $(PLACE_COMMAND),$(@D)/place.log)
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$@ SDC=$(SDC) $(TIMING_COMMAND),$(@D)/timing.log)
	cat $(@D)/place.rpt

$(PICTURES): $(LAYOUT_DIR)/pictures/inputs.key
	$(call run_logged,$(PNR_ENV) PICTURE_DIR=$(@D) INPUT_DEF=$(LAYOUT_DIR)/place/gfc.def $(PICTURE_COMMAND),$(@D)/pictures.log)
	touch $@

CHECK_DEF ?= $(LAYOUT_DIR)/place/gfc.def
CHECK_LOG  = $(CHECK_DEF).check.log

check-floorplan: $(PLACE_DB)
	$(PNR_ENV) CHECK_DEF=$(CHECK_DEF) $(CHECK_COMMAND) > $(CHECK_LOG) 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|check_floorplan|Error)' $(CHECK_LOG); exit $$status
