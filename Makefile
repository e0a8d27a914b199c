# ==========================================================================
# Makefile   Build of the gfc block
# ==========================================================================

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

ifeq ($(filter $(OUTLINE),full narrow),)
$(error OUTLINE must be full or narrow)
endif

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# --------------------------------------------------------------------------
# Inputs of each stage
# --------------------------------------------------------------------------

SETUP_INPUTS     = flow/settings.tcl flow/setup.tcl
ifeq ($(OUTLINE),full)
FLOORPLAN_SCRIPT = flow/floorplan.tcl
FLOORPLAN_INPUTS = $(SETUP_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(NETLIST)
else
FLOORPLAN_SCRIPT = flow/narrow_floorplan.tcl
FLOORPLAN_INPUTS = $(SETUP_INPUTS) flow/narrow_floorplan.tcl flow/pdn.tcl flow/channel_density.tcl $(FROZEN_DB)
endif
PLACE_INPUTS     = $(SETUP_INPUTS) flow/gates.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/channel_density.tcl flow/place_timing.tcl $(SDC) $(FLOORPLAN_DB)
PICTURE_INPUTS   = $(SETUP_INPUTS) flow/pictures.tcl $(PLACE_DB)
REPORT_INPUTS    = flow/clock_report.tcl flow/stage_report.tcl
CTS_INPUTS       = $(SETUP_INPUTS) flow/gates.tcl flow/cts.tcl flow/input_hold.tcl $(REPORT_INPUTS) $(SDC) $(PLACE_DB)
GRT_INPUTS       = $(SETUP_INPUTS) flow/gates.tcl flow/global_route.tcl flow/input_hold.tcl $(REPORT_INPUTS) $(SDC) $(CTS_DB)
ROUTE_INPUTS     = $(SETUP_INPUTS) flow/gates.tcl flow/route.tcl $(SDC) $(GRT_DB)
FINAL_INPUTS     = $(SETUP_INPUTS) flow/gates.tcl flow/final.tcl $(REPORT_INPUTS) flow/gds_merge.py $(SDC) $(ROUTE_DB)
ROUTE_PICTURE_INPUTS = flow/route_pictures.py $(GRT_DB) $(FINAL_DB)

# --------------------------------------------------------------------------
# Kit views for the GDS and the pictures
# --------------------------------------------------------------------------

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
SRAM_MASTERS = sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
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
.PHONY: floorplan place cts grt route final pictures route-pictures doc-images
.PHONY: check-floorplan check-floorplan-fails check-place-fails check-pins check-pins-fails

floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)
pictures: $(PICTURES)
route-pictures: $(ROUTE_PICTURES)

# The layout document shows the pictures of both outlines.
doc-images: $(PICTURES) $(ROUTE_PICTURES)
	mkdir -p doc/images
	cp $(LAYOUT_DIR)/pictures/*.png $(LAYOUT_DIR)/route-pictures/*.png doc/images/

# The check must fail on a copy of the placed DEF whose first capture SRAM
# is turned upside down and whose first west pin is moved south of its span.
DAMAGED_DEF = /tmp/gfc-$(OUTLINE)-damaged.def

check-floorplan-fails: $(PLACE_DB)
	awk 'BEGIN { macro = 0; pin = 0 } \
	     /sky130_sram_1kbyte_1rw1r_8x1024_8 \+ FIXED/ && !macro { sub(/ N ;$$/, " S ;"); sub(/ FS ;$$/, " S ;"); macro = 1 } \
	     /^ *- smp_in_/ && !pin { pin = 1; moving = 1 } \
	     moving && /\+ FIXED/ { sub(/ [0-9]+ \) /, " 20000 ) "); moving = 0 } \
	     { print }' $(LAYOUT_DIR)/place/gfc.def > $(DAMAGED_DEF)
	! $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(DAMAGED_DEF) > $(DAMAGED_DEF).log 2>&1 \
	    || { echo "check-floorplan passed a damaged DEF"; exit 1; }
	grep -E '^FAIL' $(DAMAGED_DEF).log
	grep -q '^FAIL  orientation' $(DAMAGED_DEF).log
	grep -q '^FAIL  pins' $(DAMAGED_DEF).log
	@echo "check-floorplan failed on the damaged DEF, as it must"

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
