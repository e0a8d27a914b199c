# ==========================================================================
# eco.mk   Synthesis of the ECO patch and the ECO stage
# ==========================================================================

# The patch is synthesized alone, with the cell library and the cells kept
# out of the layout, and then read into the ECO stage as a Tcl list.
ECO_DONT_USE      = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow*
ECO_COMMAND       = $(PNR_RUN) flow/eco.tcl

$(ECO_PATCH_NETLIST): eco/gfc_eco_alarm.sv
	mkdir -p $(@D)
	$(GATESYN) --top gfc_eco_alarm --lib $(SYNTH_CELL_LIB) --lef $(SYNTH_TECH_LEF) --threads $(SYNTH_THREADS) \
	    $(foreach pattern,$(ECO_DONT_USE),--dont-use '$(pattern)') -o $@.tmp eco/gfc_eco_alarm.sv \
	    > $(@D)/synth.log 2>&1 || { tail -n 20 $(@D)/synth.log; exit 1; }
	grep 'FLOW-040' $(@D)/synth.log
	mv $@.tmp $@

$(ECO_PATCH_TCL): $(ECO_PATCH_NETLIST) flow/eco_import.py
	python3 flow/eco_import.py $(ECO_PATCH_NETLIST) eco_alarm $@

$(ECO_DB): $(LAYOUT_DIR)/eco/inputs.key
	$(call run_logged,$(PNR_ENV) STAGE_DIR=$(@D) INPUT_DB=$(ECO_START_DB) SDC=$(SDC) PATCH_TCL=$(ECO_PATCH_TCL) SCAN_LINKS=$(ECO_SCAN_LINKS) \
	    $(ECO_COMMAND),$(@D)/eco.log)
	cat $(@D)/eco.rpt

# --------------------------------------------------------------------------
# Pictures of the new cells
# --------------------------------------------------------------------------

ECO_PICTURE_COMMAND = $(LAYOUT_RUN) -r flow/eco_pictures.py
ECO_PICTURES        = $(LAYOUT_DIR)/eco-pictures/pictures.done

$(ECO_PICTURES): $(FINAL_DB) flow/eco_pictures.py
	mkdir -p $(@D)
	$(call run_logged,$(ECO_PICTURE_COMMAND) -rd tech_file=$(TECH_LYT) -rd lef_files="$(LAYOUT_LEFS)" \
	    -rd def_file=$(LAYOUT_DIR)/final/gfc.def -rd cells=$(LAYOUT_DIR)/eco/eco_cells.tsv \
	    -rd links=$(LAYOUT_DIR)/eco/scan_links.tcl -rd picture_dir=$(@D) -rd outline=$(OUTLINE) \
	    -rd width=1200,$(@D)/pictures.log)
	touch $@
