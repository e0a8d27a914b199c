# ==========================================================================
# Makefile   Build of the gfc block
# ==========================================================================

# Release 1.3 is release 1.2's routed layout with a change in the metal
# layers. Its RTL and bench are copies of rtl/ and tb/ with the patches in
# eco/ applied, and all that it builds goes below build/gfc-eco.
RELEASE ?= 1.2
ifeq ($(filter $(RELEASE),1.2 1.3 2.0 2.1),)
$(error RELEASE must be 1.2, 1.3, 2.0 or 2.1)
endif

ECO_ROOT = build/gfc-eco
ECO_RTL  = $(ECO_ROOT)/rtl
ECO_TB   = $(ECO_ROOT)/tb
ifeq ($(RELEASE),1.3)
SYNTH_DIR        = $(ECO_ROOT)/synth
SYNTH_SOURCE_DIR = $(ECO_RTL)
LAYOUT_ROOT      = $(ECO_ROOT)
endif

# Release 2.0 captures into two 2 KB SRAMs in place of the six 1 KB ones.
# Its file list is design_2k.json, its one outline is 2k, and all that it
# builds goes below build/gfc-2k.
# RELEASE=2.1 builds release 2.1.1: release 2.0's sources, outline, macros
# and pins with release 2.1's clock tree (flow/clock_tree.tcl), below
# build/gfc-2k-clock from release 2.0's synthesis. The sources of main carry
# release 2.1.1's repairs, so the other releases' targets no longer build
# the released layouts, which are built at their own commits (README).
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
RELEASE_2K   = $(filter 2.0 2.1,$(RELEASE))
ifneq ($(RELEASE_2K),)
DESIGN_JSON  ?= design_2k.json
SYNTH_DIR     = build/gfc-2k/synth
LAYOUT_ROOT   = $(if $(filter 2.1,$(RELEASE)),build/gfc-2k-clock,build/gfc-2k)
OUTLINE      ?= 2k
SRAM_MASTERS  = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
endif

include tools/synth.mk

OUTLINE     ?= full
LAYOUT_ROOT ?= build/gfc
NETLIST     ?= $(SYNTH_DIR)/gfc.v
SDC         ?= $(SYNTH_DIR)/gfc.sdc
LAYOUT_DIR   = $(LAYOUT_ROOT)/$(OUTLINE)
VIEWS_DIR    = $(LAYOUT_DIR)/views

FLOORPLAN_DB = $(LAYOUT_DIR)/floorplan/gfc.odb
PLACE_DB     = $(LAYOUT_DIR)/place/gfc.odb
CTS_DB       = $(LAYOUT_DIR)/cts/gfc.odb
GRT_DB       = $(LAYOUT_DIR)/grt/gfc.odb
ROUTE_DB     = $(LAYOUT_DIR)/route/gfc.odb
FINAL_DB     = $(LAYOUT_DIR)/final/gfc.odb
PICTURES     = $(LAYOUT_DIR)/pictures/pictures.done
ROUTE_PICTURES = $(LAYOUT_DIR)/route-pictures/pictures.done

EQ_PLACED    = $(LAYOUT_DIR)/place/gfc_place.v

# The narrowed revision starts from the full outline's final database.
FROZEN_DB   ?= $(LAYOUT_ROOT)/full/final/gfc.odb

# Release 1.3 of each outline starts from release 1.2's final database, and
# its final stage reads the ECO's result in place of the routed design. The
# narrowed outline takes the spare group that the full outline chose, where
# it serves.
ECO_DB       = $(LAYOUT_DIR)/eco/gfc.odb
ECO_START_DB = build/gfc/$(OUTLINE)/final/gfc.odb
ifeq ($(OUTLINE),narrow)
ECO_CHOICE   = $(ECO_ROOT)/full/eco/spare_choice.tcl
endif
ifeq ($(RELEASE),1.3)
FINAL_SOURCE_DB = $(ECO_DB)
else ifneq ($(RELEASE_2K),)
FINAL_SOURCE_DB = $(ANTENNA_DB)
else
FINAL_SOURCE_DB = $(ROUTE_DB)
endif

# Release 2.0 balances its clk_smp tree again on the routed layout, ahead
# of the final stage.
CLOCK_ECO_DB = $(LAYOUT_DIR)/clock-eco/gfc.odb

# Its antenna stage then routes again each net that the open tool's antenna
# check finds, and fails unless none is left. Release 2.1's tree is built
# balanced, and its antenna stage reads the routed layout.
ANTENNA_DB   = $(LAYOUT_DIR)/antenna/gfc.odb
ifeq ($(RELEASE),2.1)
ANTENNA_SOURCE_DB = $(ROUTE_DB)
else
ANTENNA_SOURCE_DB = $(CLOCK_ECO_DB)
endif
ANTENNA_SOURCE_DEF = $(basename $(ANTENNA_SOURCE_DB)).def

ifneq ($(RELEASE_2K),)
ifneq ($(OUTLINE),2k)
$(error release $(RELEASE) has the one outline 2k)
endif
else ifeq ($(filter $(OUTLINE),full narrow),)
$(error OUTLINE must be full or narrow)
endif

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# --------------------------------------------------------------------------
# RTL and bench of release 1.3
# --------------------------------------------------------------------------

$(ECO_RTL)/%.sv: $(ECO_RTL)/patched ;
$(ECO_TB)/%.sv: $(ECO_TB)/patched ;

$(ECO_RTL)/patched: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp rtl/*.sv $(@D)/
	patch -s -p2 -d $(@D) < eco/rtl.patch
	touch $@

$(ECO_TB)/patched: eco/tb.patch $(wildcard tb/*.sv)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp tb/*.sv $(@D)/
	patch -s -p2 -d $(@D) < eco/tb.patch
	touch $@

# The sources that eco/design.json names
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-sources
eco-sources: $(ECO_RTL)/patched $(ECO_TB)/patched

# --------------------------------------------------------------------------
# Inputs of each stage
# --------------------------------------------------------------------------

SETUP_INPUTS     = flow/settings.tcl flow/setup.tcl
ifeq ($(OUTLINE),full)
FLOORPLAN_SCRIPT = flow/floorplan.tcl
FLOORPLAN_INPUTS = $(SETUP_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(NETLIST)
else ifeq ($(OUTLINE),2k)
FLOORPLAN_SCRIPT = flow/floorplan_2k.tcl
FLOORPLAN_INPUTS = $(SETUP_INPUTS) flow/floorplan_2k.tcl flow/scan_swap.tcl flow/pdn.tcl $(NETLIST)

else
FLOORPLAN_SCRIPT = flow/narrow_floorplan.tcl
FLOORPLAN_INPUTS = $(SETUP_INPUTS) flow/narrow_floorplan.tcl flow/pdn.tcl flow/channel_density.tcl $(FROZEN_DB)
endif
PLACE_INPUTS     = $(SETUP_INPUTS) flow/gates.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/channel_density.tcl flow/place_timing.tcl $(SDC) $(FLOORPLAN_DB)
ifeq ($(OUTLINE),2k)
PLACE_INPUTS    += flow/read_registers.tcl
endif
PICTURE_INPUTS   = $(SETUP_INPUTS) flow/pictures.tcl $(PLACE_DB)
REPORT_INPUTS    = flow/clock_report.tcl flow/stage_report.tcl
CTS_INPUTS       = $(SETUP_INPUTS) flow/gates.tcl flow/cts.tcl flow/input_hold.tcl $(REPORT_INPUTS) $(SDC) $(PLACE_DB)
ifeq ($(RELEASE),2.1)
CTS_INPUTS      += flow/clock_tree.tcl flow/clock_root.tcl
endif
GRT_INPUTS       = $(SETUP_INPUTS) flow/gates.tcl flow/global_route.tcl flow/input_hold.tcl $(REPORT_INPUTS) $(SDC) $(CTS_DB)
ifeq ($(OUTLINE),2k)
GRT_INPUTS      += flow/clock_balance.tcl flow/clock_walk.tcl
endif
ROUTE_INPUTS     = $(SETUP_INPUTS) flow/gates.tcl flow/route.tcl $(SDC) $(GRT_DB)
FINAL_INPUTS     = $(SETUP_INPUTS) flow/gates.tcl flow/final.tcl $(REPORT_INPUTS) flow/gds_merge.py $(SDC) $(FINAL_SOURCE_DB)
ECO_INPUTS       = $(SETUP_INPUTS) flow/gates.tcl flow/eco.tcl $(SDC) $(ECO_START_DB) $(ECO_CHOICE)
CLOCK_ECO_INPUTS = $(SETUP_INPUTS) flow/gates.tcl flow/clock_eco.tcl flow/clock_sizing.tcl flow/clock_walk.tcl $(SDC) $(ROUTE_DB)
ANTENNA_INPUTS   = $(SETUP_INPUTS) flow/gates.tcl flow/antenna_nets.tcl flow/antenna_route.tcl $(ANTENNA_SOURCE_DB)
ROUTE_PICTURE_INPUTS = flow/route_pictures.py $(GRT_DB) $(FINAL_DB)

# --------------------------------------------------------------------------
# Kit views for the GDS and the pictures
# --------------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LYT     = $(PLATFORM_DIR)/sky130hd.lyt
LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
               $(foreach master,$(SRAM_MASTERS),$(VIEWS_DIR)/$(master).lef)
CELL_GDS     = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds \
               $(foreach master,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(master).gds)

# --------------------------------------------------------------------------
# Stage keys
# --------------------------------------------------------------------------

# A stage runs again only when the hash of what it reads changes: scripts,
# settings, upstream database, netlist, constraints, outline and command.
# The key file is rewritten only then, so its date follows its content.
# $(1) lists the input files and $(2) the words that join them.
define stage_key
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(LAYOUT_DIR)/floorplan/inputs.key: $(FLOORPLAN_INPUTS) FORCE
	$(call stage_key,$(FLOORPLAN_INPUTS),$(OUTLINE) $(FLOORPLAN_COMMAND))

# The frozen database is never rebuilt from here, since the full outline's
# runs may be reading it.
ifeq ($(OUTLINE),narrow)
$(FROZEN_DB):
	@echo "the narrowed revision starts from $@, which is missing: run make final OUTLINE=full"
	@exit 1
endif

$(LAYOUT_DIR)/place/inputs.key: $(PLACE_INPUTS) FORCE
	$(call stage_key,$(PLACE_INPUTS),$(OUTLINE) $(PLACE_COMMAND) $(TIMING_COMMAND))

$(LAYOUT_DIR)/pictures/inputs.key: $(PICTURE_INPUTS) FORCE
	$(call stage_key,$(PICTURE_INPUTS),$(OUTLINE) $(PICTURE_COMMAND))

$(LAYOUT_DIR)/cts/inputs.key: $(CTS_INPUTS) FORCE
	$(call stage_key,$(CTS_INPUTS),$(OUTLINE) $(CTS_COMMAND))

$(LAYOUT_DIR)/grt/inputs.key: $(GRT_INPUTS) FORCE
	$(call stage_key,$(GRT_INPUTS),$(OUTLINE) $(GRT_COMMAND))

$(LAYOUT_DIR)/route/inputs.key: $(ROUTE_INPUTS) FORCE
	$(call stage_key,$(ROUTE_INPUTS),$(OUTLINE) $(ROUTE_COMMAND))

$(LAYOUT_DIR)/eco/inputs.key: $(ECO_INPUTS) FORCE
	$(call stage_key,$(ECO_INPUTS),$(OUTLINE) $(ECO_COMMAND))

$(LAYOUT_DIR)/clock-eco/inputs.key: $(CLOCK_ECO_INPUTS) FORCE
	$(call stage_key,$(CLOCK_ECO_INPUTS),$(OUTLINE) $(CLOCK_ECO_COMMAND))

$(LAYOUT_DIR)/antenna/inputs.key: $(ANTENNA_INPUTS) FORCE
	$(call stage_key,$(ANTENNA_INPUTS),$(OUTLINE) $(ANTENNA_CHECK_COMMAND) $(ANTENNA_ROUTE_COMMAND))

# Release 1.2 is brought up to date first; its stage keys leave it as it is
# unless its inputs changed. The narrowed outline needs the full one's, and
# its ECO takes the spare group that the full outline's ECO chose.
ifeq ($(RELEASE),1.3)
$(ECO_START_DB): FORCE
	$(MAKE) --no-print-directory final RELEASE=1.2 OUTLINE=full
	$(if $(filter narrow,$(OUTLINE)),$(MAKE) --no-print-directory final RELEASE=1.2 OUTLINE=narrow)

$(ECO_CHOICE): FORCE
	$(MAKE) --no-print-directory eco RELEASE=1.3 OUTLINE=full
endif

$(LAYOUT_DIR)/final/inputs.key: $(FINAL_INPUTS) FORCE
	$(call stage_key,$(FINAL_INPUTS),$(OUTLINE) $(FINAL_COMMAND) $(GDS_COMMAND))

$(LAYOUT_DIR)/route-pictures/inputs.key: $(ROUTE_PICTURE_INPUTS) FORCE
	$(call stage_key,$(ROUTE_PICTURE_INPUTS),$(OUTLINE) $(ROUTE_PICTURE_COMMAND))

# --------------------------------------------------------------------------
# Layout tools
# --------------------------------------------------------------------------

include tools/pnr.mk
include tools/views.mk
include tools/sim.mk
include checks/checks.mk
include checks/mask.mk

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

# synth, synth-sdc and the equivalence checks come from tools/synth.mk.
.PHONY: floorplan place cts grt route eco clock-eco antenna final pictures route-pictures doc-images
.PHONY: check-floorplan check-floorplan-fails check-place-fails check-pins check-pins-fails

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
clock-eco: $(CLOCK_ECO_DB)
antenna: $(ANTENNA_DB)
final: $(FINAL_DB)
pictures: $(PICTURES)
route-pictures: $(ROUTE_PICTURES)

# The layout document shows the pictures of both outlines. Release 2.1.1's
# pictures keep their own names (gfc_2k_repair_*), beside those of releases
# 2.0.1 (gfc_2k_*) and 2.1 (gfc_2k_clock_*).
DOC_IMAGE_PREFIX = $(if $(filter 2.1,$(RELEASE)),gfc_2k_repair_,gfc_$(OUTLINE)_)
doc-images: $(PICTURES) $(ROUTE_PICTURES)
	mkdir -p doc/images
	for f in $(LAYOUT_DIR)/pictures/*.png $(LAYOUT_DIR)/route-pictures/*.png; do \
	    b=$$(basename $$f); cp $$f doc/images/$(DOC_IMAGE_PREFIX)$${b#gfc_$(OUTLINE)_}; done

# The check must fail on a copy of the placed DEF whose first capture SRAM
# is turned upside down and whose first west pin is moved south of its span.
# In release 2.0 the transmit history is turned upright instead, and the
# first capture read-data register is moved to x 1,000 um, y 5 um, away
# from its SRAM and under the macro row's halos.
DAMAGED_DEF    = /tmp/gfc-$(OUTLINE)-damaged.def
DAMAGED_MASTER = $(if $(filter 2k,$(OUTLINE)),$(lastword $(SRAM_MASTERS)),$(firstword $(SRAM_MASTERS)))

check-floorplan-fails: $(PLACE_DB)
	awk -v outline=$(OUTLINE) 'BEGIN { macro = 0; pin = 0; register = 0 } \
	     /$(DAMAGED_MASTER) \+ FIXED/ && !macro { \
	         if (/ S ;$$/) { sub(/ S ;$$/, " N ;") } else { sub(/ N ;$$/, " S ;"); sub(/ FS ;$$/, " S ;") }; macro = 1 } \
	     /^ *- smp_in_/ && !pin { pin = 1; moving = 1 } \
	     moving && /\+ FIXED/ { sub(/ [0-9]+ \) /, " 20000 ) "); moving = 0 } \
	     outline == "2k" && /^ *- u_capture\.g_macro.*rdata.*\+ PLACED/ && !register { \
	         sub(/\( [0-9]+ [0-9]+ \)/, "( 1000000 5000 )"); register = 1 } \
	     { print }' $(LAYOUT_DIR)/place/gfc.def > $(DAMAGED_DEF)
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(DAMAGED_DEF) > $(DAMAGED_DEF).log 2>&1 \
	    || { echo "check-floorplan passed a damaged DEF"; exit 1; }
	grep -E '^FAIL' $(DAMAGED_DEF).log
	grep -q '^FAIL  orientation' $(DAMAGED_DEF).log
	grep -q '^FAIL  pins' $(DAMAGED_DEF).log
	$(if $(filter 2k,$(OUTLINE)),grep -q '^FAIL  read_registers' $(DAMAGED_DEF).log)
	$(if $(filter 2k,$(OUTLINE)),grep -q '^FAIL  south_keepout' $(DAMAGED_DEF).log)
	@echo "check-floorplan failed on the damaged DEF, as it must"

# Release 2.1: the check must fail on a copy of the final DEF in which a
# read-data register stands in the clock root row of the pin channel.
ROOT_ROW_DAMAGED = /tmp/gfc-2k-clock-root-row.def

.PHONY: check-root-row-fails
check-root-row-fails:
	awk 'BEGIN { moved = 0 } \
	     /^ *- u_capture\.g_macro.*rdata.*\+ PLACED/ && !moved { sub(/\( [0-9]+ [0-9]+ \) [A-Z]+/, "( 532220 32640 ) N"); moved = 1 } \
	     { print }' $(LAYOUT_DIR)/final/gfc.def > $(ROOT_ROW_DAMAGED)
	! cmp -s $(ROOT_ROW_DAMAGED) $(LAYOUT_DIR)/final/gfc.def || { echo "check-root-row-fails: no register was moved"; exit 1; }
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ROOT_ROW_DAMAGED) CHECK_DB=$(LAYOUT_DIR)/final/gfc.odb \
	    > $(ROOT_ROW_DAMAGED).log 2>&1 || { echo "check-floorplan passed a register in the clock root row"; exit 1; }
	grep -E '^FAIL' $(ROOT_ROW_DAMAGED).log
	grep -q '^FAIL  halo_keepout' $(ROOT_ROW_DAMAGED).log
	@echo "check-floorplan failed on the register in the clock root row, as it must"

# Each gate of the place stage must stop it on a damaged copy of its inputs:
# constraints that leave the sample outputs untimed or name a missing pin,
# SRAMs that overlap, turn, leave the grid or reach out of the core, a flop
# on the wrong supply and a floating ground strap.
GATE_DIR = /tmp/gfc-$(OUTLINE)-gates

# $(1) is the damage, $(2) the floorplan database, $(3) the constraints and
# $(4) the start of the gate's message.
define expect_gate
	mkdir -p $(GATE_DIR)/$(1)
	! $(PNR_ENV) STAGE_DIR=$(GATE_DIR)/$(1) INPUT_DB=$(2) SDC=$(3) $(PLACE_COMMAND) \
	    > $(GATE_DIR)/$(1)/place.log 2>&1 || { echo "the place stage passed the damage $(1)"; exit 1; }
	grep -q 'gate: $(4)' $(GATE_DIR)/$(1)/place.log || { echo "the damage $(1) stopped no gate"; exit 1; }
	grep -m1 -o 'gate: $(4).*' $(GATE_DIR)/$(1)/place.log | cut -c1-160
endef

define damage_floorplan
	$(PNR_ENV) INPUT_DB=$(FLOORPLAN_DB) DAMAGE=$(1) DAMAGED_DB=$(GATE_DIR)/$(1).odb $(DAMAGE_COMMAND) \
	    > $(GATE_DIR)/$(1).log 2>&1 || { tail -n 20 $(GATE_DIR)/$(1).log; exit 1; }
endef

check-place-fails: $(FLOORPLAN_DB) $(SDC)
	rm -rf $(GATE_DIR)
	mkdir -p $(GATE_DIR)
	grep -v '^set_output_delay .*smp_out_' $(SDC) > $(GATE_DIR)/untimed.sdc
	{ cat $(SDC); echo 'set_false_path -hold -to [get_pins u_no_such_register/D]'; } > $(GATE_DIR)/missing.sdc
	$(call expect_gate,sdc_untimed,$(FLOORPLAN_DB),$(GATE_DIR)/untimed.sdc,28 unconstrained endpoints)
	$(call expect_gate,sdc_missing,$(FLOORPLAN_DB),$(GATE_DIR)/missing.sdc,constraint matches nothing)
	$(call damage_floorplan,macro_overlap)
	$(call expect_gate,macro_overlap,$(GATE_DIR)/macro_overlap.odb,$(SDC),illegal macro)
	$(call damage_floorplan,macro_orientation)
	$(call expect_gate,macro_orientation,$(GATE_DIR)/macro_orientation.odb,$(SDC),illegal macro)
	$(call damage_floorplan,macro_grid)
	$(call expect_gate,macro_grid,$(GATE_DIR)/macro_grid.odb,$(SDC),illegal macro)
	$(call damage_floorplan,macro_outside)
	$(call expect_gate,macro_outside,$(GATE_DIR)/macro_outside.odb,$(SDC),illegal macro)
	$(call damage_floorplan,supply_pin)
	$(call expect_gate,supply_pin,$(GATE_DIR)/supply_pin.odb,$(SDC),[0-9]* supply pins unconnected)
	$(call damage_floorplan,supply_grid)
	$(call expect_gate,supply_grid,$(GATE_DIR)/supply_grid.odb,$(SDC),power grid)
	@echo "every gate of the place stage stopped its damaged input, as it must"

# The pins of the two final layouts, as handed over. Neither is built from
# here, since sign-off may be reading the full outline's.
PINS_FULL_DEF    ?= $(LAYOUT_ROOT)/full/final/gfc.def
PINS_NARROW_DEF  ?= $(LAYOUT_ROOT)/narrow/final/gfc.def
PINS_DAMAGED_DEF  = /tmp/gfc-pins-damaged.def

check-pins:
	tclsh flow/check_pins.tcl $(PINS_FULL_DEF) $(PINS_NARROW_DEF)

# The check must fail on a copy of the narrowed DEF whose first west pin is
# moved and whose reg_req and reg_ack pins trade places.
check-pins-fails:
	awk '/^ *- smp_in_valid / { moving = 1 } \
	     moving && /\+ FIXED/ { sub(/ [0-9]+ \) /, " 300000 ) "); moving = 0 } \
	     { print }' $(PINS_NARROW_DEF) \
	    | sed -e 's/^\( *\)- reg_req + NET reg_req /\1- swapped + NET swapped /' \
	          -e 's/^\( *\)- reg_ack + NET reg_ack /\1- reg_req + NET reg_req /' \
	          -e 's/^\( *\)- swapped + NET swapped /\1- reg_ack + NET reg_ack /' > $(PINS_DAMAGED_DEF)
	! tclsh flow/check_pins.tcl $(PINS_FULL_DEF) $(PINS_DAMAGED_DEF) > $(PINS_DAMAGED_DEF).log 2>&1 \
	    || { echo "check-pins passed a damaged DEF"; exit 1; }
	cat $(PINS_DAMAGED_DEF).log
	grep -q '^FAIL  smp_in_valid' $(PINS_DAMAGED_DEF).log
	grep -q '^FAIL  north pins changed order' $(PINS_DAMAGED_DEF).log
	@echo "check-pins failed on the damaged DEF, as it must"

# Release 2.0 keeps every port of release 1.3's full outline on the same
# edge and layer and in the same order along it. Neither layout is built
# from here.
PINS_REFERENCE_DEF ?= $(ECO_ROOT)/full/final/gfc.def
PINS_2K_DEF        ?= build/gfc-2k/2k/final/gfc.def
PINS_2K_DAMAGED     = /tmp/gfc-pins-2k-damaged.def

.PHONY: check-pins-2k check-pins-2k-fails
check-pins-2k:
	tclsh flow/check_pin_order.tcl $(PINS_REFERENCE_DEF) $(PINS_2K_DEF)

# The check must fail on a copy of the 2.0 DEF whose adjacent south pins
# test_mode and scan_en trade places.
check-pins-2k-fails:
	sed -e 's/^\( *\)- test_mode + NET test_mode /\1- swapped + NET swapped /' \
	    -e 's/^\( *\)- scan_en + NET scan_en /\1- test_mode + NET test_mode /' \
	    -e 's/^\( *\)- swapped + NET swapped /\1- scan_en + NET scan_en /' $(PINS_2K_DEF) > $(PINS_2K_DAMAGED)
	! tclsh flow/check_pin_order.tcl $(PINS_REFERENCE_DEF) $(PINS_2K_DAMAGED) > $(PINS_2K_DAMAGED).log 2>&1 \
	    || { echo "check-pins-2k passed a damaged DEF"; exit 1; }
	cat $(PINS_2K_DAMAGED).log
	grep -q '^FAIL  south pins changed order' $(PINS_2K_DAMAGED).log
	@echo "check-pins-2k failed on the damaged DEF, as it must"

# The antenna stage's check must fail on the clock ECO's DEF, in which the
# tie net into capture SRAM 0's clk1 breaks the open tool's rule (R24).
ANTENNA_BAD = $(LAYOUT_DIR)/antenna/bad

.PHONY: check-antenna-fails
check-antenna-fails: $(ANTENNA_DB)
	mkdir -p $(ANTENNA_BAD)
	! $(PNR_ENV) INPUT_DEF=$(LAYOUT_DIR)/clock-eco/gfc.def REPORT=$(ANTENNA_BAD)/check.rpt NETS=$(ANTENNA_BAD)/nets.txt \
	    NO_VIOLATION=1 $(ANTENNA_CHECK_COMMAND) > $(ANTENNA_BAD)/check.log 2>&1 \
	    || { echo "the antenna stage's check passed a DEF with a violation"; exit 1; }
	grep -q 'still break an antenna rule' $(ANTENNA_BAD)/check.log
	@echo "the antenna stage's check failed on the clock ECO's DEF, as it must"

# --------------------------------------------------------------------------
# Release 1.3: pictures and lists of the change
# --------------------------------------------------------------------------

ECO_PICTURES = $(LAYOUT_DIR)/eco-pictures/pictures.done

.PHONY: eco-pictures doc-eco
eco-pictures: $(ECO_PICTURES)

$(ECO_PICTURES): $(FINAL_DB) flow/eco_pictures.py
	mkdir -p $(@D)
	$(call run_logged,$(LAYOUT_RUN) -r flow/eco_pictures.py -rd tech_file=$(TECH_LYT) -rd lef_files="$(LAYOUT_LEFS)" \
	    -rd def_file=$(LAYOUT_DIR)/final/gfc.def -rd cells=$(LAYOUT_DIR)/eco/eco_cells.tsv \
	    -rd nets=$(LAYOUT_DIR)/eco/eco_nets.txt -rd picture_dir=$(@D) -rd outline=$(OUTLINE) \
	    -rd width=1200,$(@D)/pictures.log)
	touch $@

# The documents show the pictures and lists of both outlines.
doc-eco: $(ECO_PICTURES)
	mkdir -p doc/images doc/eco
	cp $(LAYOUT_DIR)/eco-pictures/*.png doc/images/
	cp $(LAYOUT_DIR)/eco/eco_cells.tsv doc/eco/cells_$(OUTLINE).tsv
	cp $(LAYOUT_DIR)/eco/eco_nets.txt doc/eco/nets_$(OUTLINE).txt
