# ==========================================================================
# synth.mk        Synthesis and equivalence recipes
# ==========================================================================

# --------------------------------------------------------------------------
# Tools and kit
# --------------------------------------------------------------------------

GATESYN          ?= gatesyn
EQCHECK          ?= eqcheck
SYNTH_THREADS    ?= 8
PDK_ROOT         ?= /opt/pdk
FLOW_HOME        ?= /opt/orfs/flow

SYNTH_KIT_REF    := $(PDK_ROOT)/sky130A/libs.ref
SYNTH_CELL_LIB   := $(SYNTH_KIT_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SYNTH_MACRO_LIBS := $(foreach master,$(SRAM_MASTERS),$(SYNTH_KIT_REF)/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)
SYNTH_TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

# The top, its sources and its resets come from the release's file list.
DESIGN_JSON ?= design.json
SYNTH_JSON   = python3 -c 'import json, sys; d = json.load(open("$(DESIGN_JSON)")); print(eval(sys.argv[1]))'
SYNTH_TOP    = $(shell $(SYNTH_JSON) 'd["top"]' 2>/dev/null)
SYNTH_RTL    = $(patsubst rtl/%,$(SYNTH_SOURCE_DIR)/%,$(shell $(SYNTH_JSON) '" ".join(d["files"])' 2>/dev/null))
SYNTH_INC    = $(shell $(SYNTH_JSON) '" ".join(d.get("inc") or [])' 2>/dev/null)
SYNTH_RESETS = $(shell $(SYNTH_JSON) '" ".join(r["port"] for k in ("reset", "more_resets") for r in (d.get(k) if isinstance(d.get(k), list) else [d.get(k)]) if r)' 2>/dev/null)

# MAC lanes, 3 to 5; trial sizes go to their own folder by SYNTH_DIR.
LANES        ?= 4

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

SYNTH_DIR        ?= build/gfc/synth
SYNTH_SOURCE_DIR ?= rtl
SYNTH_NETLIST  = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_SDC      = $(SYNTH_DIR)/$(SYNTH_TOP).sdc

.PHONY: synth synth-sdc
synth: $(SYNTH_NETLIST)
synth-sdc: $(SYNTH_SDC)

# The flow SDC as one file, with its sibling files inlined, since the layout
# flow copies it into folders of its own.
$(SYNTH_SDC): constraints/flow.sdc $(filter-out constraints/flow.sdc,$(wildcard constraints/*.sdc))
	mkdir -p $(@D)
	{ echo "# Generated from constraints/flow.sdc by tools/synth.mk"; \
	  awk '/^set here /{ next } \
	       /^source \$$here\//{ file = $$2; sub(/^\$$here/, "constraints", file); \
	                            while ((getline line < file) > 0) print line; close(file); next } \
	       { print }' constraints/flow.sdc; } > $@.tmp
	mv $@.tmp $@

# A constraint that fails is only a warning in synthesis, so the log is
# searched for one. The fan-in and fan-out queries of scan_port.sdc warn
# harmlessly before the chains are stitched.
$(SYNTH_NETLIST): $(SYNTH_SDC) tools/synth.tcl $(DESIGN_JSON) $(SYNTH_RTL)
	rm -rf $(SYNTH_DIR)/stages $@
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) tools/synth.tcl \
	    out        $(SYNTH_DIR) \
	    top        $(SYNTH_TOP) \
	    lanes      $(LANES) \
	    threads    $(SYNTH_THREADS) \
	    resets     "$(SYNTH_RESETS)" \
	    sdc        $(SYNTH_SDC) \
	    cell_lib   $(SYNTH_CELL_LIB) \
	    macro_libs "$(SYNTH_MACRO_LIBS)" \
	    tech_lef   $(SYNTH_TECH_LEF) \
	    includes   "$(SYNTH_INC)" \
	    files      "$(SYNTH_RTL)" \
	    > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep 'SDC-002' $(SYNTH_DIR)/synth.log | grep -v 'follows the text' \
	    || { rm -f $@; echo "synthesis: a constraint failed, see $(SYNTH_DIR)/synth.log"; exit 1; }
	grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------

# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so each check runs in the real folder with its inputs one folder below.
EQ_BUDGET_S  ?= 5400
EQ_PLACED    ?= build/gfc/place/gfc_place.v
EQ_SYNTH_DIR ?= build/gfc/eq-synth
EQ_PLACE_DIR ?= $(dir $(EQ_PLACED))eq-place

eq_comma     := ,
eq_space     := $(subst ,, )
EQ_LIBS       = $(subst $(eq_space),$(eq_comma) ,$(strip $(foreach lib,$(SYNTH_CELL_LIB) $(SYNTH_MACRO_LIBS),'$(lib)')))

# job.yaml for a reference and netlist in the folder in/ below the check's
# own: $(1) is the check's folder, $(2) extra lines. Where the reference
# holds values that the RTL leaves open (a unique case, say), the netlist may
# take any of them.
define eq_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYNTH_TOP)'"; \
	  echo "verilog_design2_top: '$(SYNTH_TOP)'"; \
	  echo "liberty_files: [$(EQ_LIBS)]"; \
	  $(if $(EQ_PAIRED),echo "registers: paired"; echo "golden_x: free";, \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -qE '^(x|z|undriven|full_case|parallel_case) ' $(1)/in/ref.findings && echo dont_care || echo free)";) \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_smp', 'clk_reg']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  $(2) \
	} > $(1)/job.yaml
endef

# Reference from the RTL at the same LANES, with the stages of synthesis as
# hints; $(1) is the check's folder, $(2) extra words for the reference.
define eq_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(SYNTH_TOP) -G LANES=$(LANES) $(addprefix -I ,$(SYNTH_INC)) \
	    $(addprefix --lib ,$(SYNTH_CELL_LIB) $(SYNTH_MACRO_LIBS)) $(2) \
	    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL) \
	    > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
endef

.PHONY: eq-synth eq-place

eq-synth: $(SYNTH_NETLIST)
	$(call eq_reference,$(EQ_SYNTH_DIR),)
	cp $(SYNTH_NETLIST) $(EQ_SYNTH_DIR)/in/net.v
	$(call eq_job,$(EQ_SYNTH_DIR),)
	cd $$(cd $(EQ_SYNTH_DIR) && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 5 run.log; exit $$status

# The placed netlist carries the scan chains: scan_en is held at 0, and the
# scan outputs are taken off both designs. Release 2.1's tree builder copies
# clock gates per cluster of their registers. Compared with free registers
# (mode replace) its netlist left 1,490 registers of the reference unknown
# and the check undecided (exit 2), with or without the keys below. It is
# compared register by register instead (registers: paired, the strict
# claim), where each register may take a copy of its gate (cloned_gates:
# allow); paired registers need golden_x: free.
EQ_PAIRED      = $(filter 2.1,$(RELEASE))
EQ_PLACE_EXTRA = echo "constants: {scan_en: 0}"; $(if $(EQ_PAIRED),echo "cloned_gates: allow";)
eq-place: $(SYNTH_NETLIST)
	test -f $(EQ_PLACED) || { echo "eq-place: $(EQ_PLACED) is missing"; exit 1; }
	$(call eq_reference,$(EQ_PLACE_DIR),--remove-port scan_out)
	python3 tools/drop_output.py scan_out $(EQ_PLACED) $(EQ_PLACE_DIR)/in/net.v
	$(call eq_job,$(EQ_PLACE_DIR),$(EQ_PLACE_EXTRA))
	cd $$(cd $(EQ_PLACE_DIR) && pwd -P) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -n 5 run.log; exit $$status
