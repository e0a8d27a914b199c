# ==========================================================================
# sim.mk          Four-state simulation recipes of the project's own checks
# ==========================================================================

POPPY        ?= poppy
SIM_KIT_REF  := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS   := -v $(SIM_KIT_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                -v $(SIM_KIT_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                -v $(SIM_KIT_REF)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SIM_OPTIONS  := -DFUNCTIONAL -DUNIT_DELAY= -nospecify --seed 1
XCHECK_DIR   := build/xcheck

# --------------------------------------------------------------------------
# Control outputs after reset, on the RTL or on a netlist
# --------------------------------------------------------------------------

# XCHECK_SOURCES is the design (RTL files or a netlist); the run must pass
# with a reset and fail without one.
XCHECK_SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
XCHECK_NAME    ?= rtl
XCHECK_ARGS    ?=

.PHONY: check-reset-x
check-reset-x:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_SOURCES) checks/gfc_reset_x_tb.sv > $(XCHECK_DIR)/$(XCHECK_NAME).f
	$(POPPY) sim -f $(XCHECK_DIR)/$(XCHECK_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_reset_x_tb $(XCHECK_ARGS) \
	    > $(XCHECK_DIR)/$(XCHECK_NAME).log 2>&1 || { grep -E 'RESET-X|unknown|rror' $(XCHECK_DIR)/$(XCHECK_NAME).log | head -20; exit 1; }
	grep -q '^RESET-X PASS' $(XCHECK_DIR)/$(XCHECK_NAME).log
	grep '^RESET-X' $(XCHECK_DIR)/$(XCHECK_NAME).log
	! $(POPPY) sim -f $(XCHECK_DIR)/$(XCHECK_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_reset_x_tb $(XCHECK_ARGS) +skip_reset \
	    > $(XCHECK_DIR)/$(XCHECK_NAME)_no_reset.log 2>&1
	grep -q 'RESET-X FAIL' $(XCHECK_DIR)/$(XCHECK_NAME)_no_reset.log
	@echo "check-reset-x ($(XCHECK_NAME)): passes after reset and fails without one"

# --------------------------------------------------------------------------
# Scan shift through every chain of a netlist
# --------------------------------------------------------------------------

# The bench finds each chain's length from the ports and shifts random bits
# through all chains, then through each clock domain alone.
SCAN_NETLIST ?= build/gfc/full/place/gfc_place.v
SCAN_DIR     ?= build/scan-check
SCAN_NAME    ?= $(basename $(notdir $(SCAN_NETLIST)))
SCAN_THREADS ?= 4
SCAN_LOG      = $(SCAN_DIR)/$(SCAN_NAME).log

.PHONY: check-scan check-scan-fails
check-scan:
	test -f $(SCAN_NETLIST) || { echo "check-scan: $(SCAN_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_DIR)
	printf '%s\n' $(SCAN_NETLIST) checks/gfc_scan_shift_tb.sv > $(SCAN_DIR)/$(SCAN_NAME).f
	$(POPPY) sim -f $(SCAN_DIR)/$(SCAN_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) \
	    --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --top gfc_scan_shift_tb \
	    > $(SCAN_LOG) 2>&1 || { grep -E '^scan:|SCAN-SHIFT|rror' $(SCAN_LOG) | head -30; exit 1; }
	grep -q '^SCAN-SHIFT PASS' $(SCAN_LOG)
	grep -E '^scan:|^SCAN-SHIFT' $(SCAN_LOG)

# The same bench must fail on a copy of the netlist in which the scan input
# of one flip-flop (the SCAN_BREAK-th in the file) is tied low.
SCAN_BREAK  ?= 3000
SCAN_BROKEN  = $(SCAN_DIR)/gfc_broken.v

check-scan-fails:
	test -f $(SCAN_NETLIST) || { echo "check-scan-fails: $(SCAN_NETLIST) is missing"; exit 1; }
	mkdir -p $(SCAN_DIR)
	awk -v target=$(SCAN_BREAK) '/\.SCD\(/ && ++count == target { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)") } { print }' \
	    $(SCAN_NETLIST) > $(SCAN_BROKEN)
	test "$$(grep -c "SCD(1'b0)" $(SCAN_BROKEN))" = 1
	! $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(SCAN_BROKEN) SCAN_NAME=gfc_broken > $(SCAN_DIR)/gfc_broken.make.log 2>&1 \
	    || { echo "check-scan passed a netlist with a broken chain"; exit 1; }
	grep -q 'SCAN-SHIFT FAIL' $(SCAN_DIR)/gfc_broken.log
	grep -E '^scan:|SCAN-SHIFT FAIL' $(SCAN_DIR)/gfc_broken.log
	@echo "check-scan failed on the broken netlist, as it must"

# --------------------------------------------------------------------------
# Release 1.3 bench on the release 1.2 RTL
# --------------------------------------------------------------------------

# The tests of CTRL.RES_MUTE must start and then fail on rtl/, which lacks
# the bit, with the bench's own error lines; res_mute_off, which holds an
# alarm without the bit to release 1.2, must pass there. ECO_OLD_RTL may
# name other RTL, so that the check is seen to fail on the 1.3 RTL.
ECO_OLD_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_FAIL_DIR   ?= build/eco-bench-fails
ECO_FAIL_TESTS  = res_mute_regs res_mute_alarm res_mute_edges res_mute_collide res_mute_reset_smp res_mute_reset_reg \
                  res_mute_recover
ECO_PASS_TESTS  = res_mute_off

.PHONY: check-eco-bench-fails
check-eco-bench-fails: $(ECO_TB)/patched
	rm -rf $(ECO_FAIL_DIR)
	mkdir -p $(ECO_FAIL_DIR)
	printf '%s\n' $(ECO_OLD_RTL) $(ECO_TB)/gfc_model.sv $(ECO_TB)/gfc_tb.sv > $(ECO_FAIL_DIR)/sources.f
	for test in $(ECO_FAIL_TESTS) $(ECO_PASS_TESTS); do \
	    $(POPPY) sim -f $(ECO_FAIL_DIR)/sources.f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_tb +test=$$test \
	        > $(ECO_FAIL_DIR)/$$test.log 2>&1; \
	    grep -q "^run $$test: LANES" $(ECO_FAIL_DIR)/$$test.log \
	        || { echo "$$test did not start"; tail -5 $(ECO_FAIL_DIR)/$$test.log; exit 1; }; \
	done
	for test in $(ECO_FAIL_TESTS); do \
	    ! grep -q '^BENCH PASS' $(ECO_FAIL_DIR)/$$test.log || { echo "$$test passed on $(dir $(firstword $(ECO_OLD_RTL)))"; exit 1; }; \
	    grep -q "^BENCH FAIL: $$test" $(ECO_FAIL_DIR)/$$test.log || { echo "$$test ended without a verdict"; exit 1; }; \
	    grep -q '^ERROR' $(ECO_FAIL_DIR)/$$test.log || { echo "$$test failed without an error line"; exit 1; }; \
	    grep -m3 '^ERROR' $(ECO_FAIL_DIR)/$$test.log; \
	    grep '^BENCH FAIL' $(ECO_FAIL_DIR)/$$test.log; \
	done
	for test in $(ECO_PASS_TESTS); do \
	    grep -q '^BENCH PASS' $(ECO_FAIL_DIR)/$$test.log || { echo "$$test failed"; grep -m3 '^ERROR' $(ECO_FAIL_DIR)/$$test.log; exit 1; }; \
	    echo "$$test: BENCH PASS"; \
	done
	@echo "check-eco-bench-fails: every RES_MUTE test failed on $(dir $(firstword $(ECO_OLD_RTL))), and res_mute_off passed"

# --------------------------------------------------------------------------
# Release 2.0 header buffer
# --------------------------------------------------------------------------

# The unit bench of gfc_capture with its two 2 KB macros. CAPTURE_2K_RTL may
# name another copy of the capture and its wrapper.
CAPTURE_2K_RTL  ?= rtl/gfc_2k/gfc_capture.sv rtl/gfc_2k/gfc_sram_512x32.sv
CAPTURE_2K_DIR  ?= build/capture-2k
CAPTURE_2K_NAME ?= rtl
CAPTURE_2K_LOG   = $(CAPTURE_2K_DIR)/$(CAPTURE_2K_NAME).log

.PHONY: check-capture-2k check-capture-2k-fails
check-capture-2k:
	for file in $(CAPTURE_2K_RTL); do test -f $$file || { echo "check-capture-2k: $$file is missing"; exit 1; }; done
	mkdir -p $(CAPTURE_2K_DIR)
	printf '%s\n' $(CAPTURE_2K_RTL) rtl/gfc_clock_gate.sv checks/gfc_capture_2k_tb.sv > $(CAPTURE_2K_DIR)/$(CAPTURE_2K_NAME).f
	$(POPPY) sim -f $(CAPTURE_2K_DIR)/$(CAPTURE_2K_NAME).f $(SIM_MODELS) $(SIM_OPTIONS) --top gfc_capture_2k_tb \
	    > $(CAPTURE_2K_LOG) 2>&1 || { grep -E '^ERROR|^CAPTURE-2K|rror' $(CAPTURE_2K_LOG) | head -30; exit 1; }
	grep -q '^CAPTURE-2K PASS' $(CAPTURE_2K_LOG)
	grep -E '^capture-2k:|^CAPTURE-2K' $(CAPTURE_2K_LOG)

# The same bench must fail, with its error line on the write's mask, on a
# copy of the RTL in which phase 1's second-row mask also takes byte 2.
# That byte belongs to the next word, which overwrites it, so only the
# bench's per-access checks can see the fault.
CAPTURE_2K_FAULT_DIR   = $(CAPTURE_2K_DIR)/fault
CAPTURE_2K_FAULT      ?= s/2'd1:    return 4'b0011;/2'd1:    return 4'b0111;/
CAPTURE_2K_FAULT_LINE ?= ^ERROR pins: write of word [0-9]* (phase 1, .* took mask 0111, expected 0011

check-capture-2k-fails:
	rm -rf $(CAPTURE_2K_FAULT_DIR)
	mkdir -p $(CAPTURE_2K_FAULT_DIR)
	cp $(CAPTURE_2K_RTL) $(CAPTURE_2K_FAULT_DIR)/
	sed -i "$(CAPTURE_2K_FAULT)" $(CAPTURE_2K_FAULT_DIR)/gfc_capture.sv
	test "$$(diff $(firstword $(CAPTURE_2K_RTL)) $(CAPTURE_2K_FAULT_DIR)/gfc_capture.sv | grep -c '^>')" = 1 \
	    || { echo "check-capture-2k-fails: the fault did not change exactly one line"; exit 1; }
	! $(MAKE) --no-print-directory check-capture-2k CAPTURE_2K_NAME=fault \
	    CAPTURE_2K_RTL="$(addprefix $(CAPTURE_2K_FAULT_DIR)/,$(notdir $(CAPTURE_2K_RTL)))" \
	    > $(CAPTURE_2K_DIR)/fault.make.log 2>&1 || { echo "check-capture-2k passed the faulty RTL"; exit 1; }
	grep -q '^CAPTURE-2K FAIL' $(CAPTURE_2K_DIR)/fault.log
	grep -q '$(CAPTURE_2K_FAULT_LINE)' $(CAPTURE_2K_DIR)/fault.log
	grep -m4 '^ERROR' $(CAPTURE_2K_DIR)/fault.log
	grep '^CAPTURE-2K FAIL' $(CAPTURE_2K_DIR)/fault.log
	@echo "check-capture-2k failed on the RTL with a faulty phase 1 mask, as it must"

# --------------------------------------------------------------------------
# Header PN generator
# --------------------------------------------------------------------------

# The unit bench holds the chips of every mode to figures of GB 20600-2006
# typed into it. PN_GEN_RTL may name another copy of the generator.
PN_GEN_RTL     ?= rtl/gfc_pn_gen.sv
PN_GEN_DIR     ?= build/pn-gen
PN_GEN_NAME    ?= rtl
PN_GEN_TIMEOUT ?= 120
PN_GEN_LOG      = $(PN_GEN_DIR)/$(PN_GEN_NAME).log

.PHONY: check-pn-gen check-pn-gen-fails
check-pn-gen:
	test -f $(PN_GEN_RTL) || { echo "check-pn-gen: $(PN_GEN_RTL) is missing"; exit 1; }
	mkdir -p $(PN_GEN_DIR)
	printf '%s\n' $(PN_GEN_RTL) checks/gfc_pn_gen_tb.sv > $(PN_GEN_DIR)/$(PN_GEN_NAME).f
	timeout $(PN_GEN_TIMEOUT) $(POPPY) sim -f $(PN_GEN_DIR)/$(PN_GEN_NAME).f $(SIM_OPTIONS) \
	    --threads 1 --build-threads 1 --top gfc_pn_gen_tb \
	    > $(PN_GEN_LOG) 2>&1 || { grep -E '^ERROR|^PN-GEN|rror' $(PN_GEN_LOG) | head -30; exit 1; }
	grep -q '^PN-GEN PASS' $(PN_GEN_LOG)
	! grep -q '^ERROR' $(PN_GEN_LOG)
	grep -E '^pn-gen:|^PN-GEN' $(PN_GEN_LOG)

# The same bench must fail on a copy of the generator whose mode 3 feedback
# is that of 1 + x^4 + x^9, another m-sequence of period 511. Only the mode
# 3 runs may fail there.
PN_GEN_FAULT_DIR  = $(PN_GEN_DIR)/fault
PN_GEN_FAULT     ?= s/default: taps = 10'b11_1000_0100;/default: taps = 10'b10_0001_0000;/
PN_GEN_FAULT_LOG  = $(PN_GEN_DIR)/fault.log

check-pn-gen-fails:
	rm -rf $(PN_GEN_FAULT_DIR)
	mkdir -p $(PN_GEN_FAULT_DIR)
	cp $(PN_GEN_RTL) $(PN_GEN_FAULT_DIR)/gfc_pn_gen.sv
	sed -i "$(PN_GEN_FAULT)" $(PN_GEN_FAULT_DIR)/gfc_pn_gen.sv
	test "$$(diff $(PN_GEN_RTL) $(PN_GEN_FAULT_DIR)/gfc_pn_gen.sv | grep -c '^[<>]')" = 2 \
	    || { echo "check-pn-gen-fails: the fault did not change exactly one line"; exit 1; }
	! $(MAKE) --no-print-directory check-pn-gen PN_GEN_NAME=fault PN_GEN_RTL=$(PN_GEN_FAULT_DIR)/gfc_pn_gen.sv \
	    > $(PN_GEN_DIR)/fault.make.log 2>&1 || { echo "check-pn-gen passed the faulty generator"; exit 1; }
	grep -q '^PN-GEN FAIL' $(PN_GEN_FAULT_LOG) || { echo "check-pn-gen-fails: the bench gave no verdict"; exit 1; }
	grep -q '^ERROR mode 3 ' $(PN_GEN_FAULT_LOG) || { echo "check-pn-gen-fails: no error on a mode 3 chip"; exit 1; }
	! grep '^ERROR' $(PN_GEN_FAULT_LOG) | grep -v '^ERROR mode 3 ' || { echo "check-pn-gen-fails: errors outside mode 3"; exit 1; }
	grep -q '^pn-gen: mode 1 .*: pass$$' $(PN_GEN_FAULT_LOG) && grep -q '^pn-gen: mode 2 .*: pass$$' $(PN_GEN_FAULT_LOG) \
	    && ! grep -E '^pn-gen: mode [12] .*: fail' $(PN_GEN_FAULT_LOG) \
	    || { echo "check-pn-gen-fails: modes 1 and 2 did not pass"; exit 1; }
	! grep '^pn-gen: mode 3 .*: pass$$' $(PN_GEN_FAULT_LOG) || { echo "check-pn-gen-fails: a mode 3 run passed"; exit 1; }
	grep -m6 '^ERROR' $(PN_GEN_FAULT_LOG)
	grep -E '^pn-gen:|^PN-GEN' $(PN_GEN_FAULT_LOG)
	@echo "check-pn-gen failed on the generator with the mode 3 feedback of 1 + x^4 + x^9, as it must"

# --------------------------------------------------------------------------
# Release 1.3 bench with other seeds
# --------------------------------------------------------------------------

# The bench sets the phase of clk_reg against clk_smp from its seed, at
# 1 + seed % 17 ns, and sign-off runs seed 1 (2 ns) alone. Seeds 2 to 17
# give every other phase the bench can set, from 1 to 17 ns, with other
# stimulus as well. Every run of eco/design.json goes once with each seed,
# SEED_JOBS runs at a time. Each run is held to one simulating thread, but
# poppy keeps a second thread busy for most of the run, so three runs take
# about six cores. A run passes with exit status 0, its seed, BENCH PASS
# and no BENCH FAIL. A failing run stands open only with a row of
# SEED_PENDING that reads "bench_seed_SEED RUN first error". A row whose
# run passes, or was not run, fails the check, so that it is removed.
# Sign-off refuses a second list beside signoff/pending, so the rows stand
# there under keys of the project's own.
SEED_LIST     ?= 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17
SEED_JOBS     ?= 3
SEED_TIMEOUT  ?= 300
SEED_RTL      ?= $(ECO_RTL_FILES)
SEED_DIR      ?= build/seed-runs
SEED_PENDING  ?= signoff/pending
SEED_PERIOD    = $(shell python3 -c 'import json; print(json.load(open("eco/design.json"))["clocks"][0]["period_ns"])')

# One run: $$1 is the seed and $$2 the run's plusarg without its +
SEED_RUN = log=$(SEED_DIR)/seed$$1/$$2.log; \
    start=$$(date +%s.%N); \
    timeout $(SEED_TIMEOUT) $(POPPY) sim -f $(SEED_DIR)/sources.f $(SIM_MODELS) $(SIM_OPTIONS) \
        --threads 1 --build-threads 1 --top gfc_tb +$$2 +seed=$$1 +period_ns=$(SEED_PERIOD) > $$log 2>&1; \
    echo "$$? $$start $$(date +%s.%N)" > $$log.status

.PHONY: check-seeds check-seeds-fails
check-seeds: $(ECO_RTL)/patched $(ECO_TB)/patched
	rm -rf $(SEED_DIR)
	mkdir -p $(SEED_DIR)
	date +%s > $(SEED_DIR)/start
	printf '%s\n' $(SEED_RTL) $(ECO_TB)/gfc_model.sv $(ECO_TB)/gfc_tb.sv > $(SEED_DIR)/sources.f
	python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	    | sed 's/^+//' > $(SEED_DIR)/runs.txt
	test -s $(SEED_DIR)/runs.txt || { echo "check-seeds: eco/design.json lists no bench run"; exit 1; }
	! grep -E '[[:space:]]|seed' $(SEED_DIR)/runs.txt || { echo "check-seeds: a run sets more than its tests"; exit 1; }
	phases=" 2 "; \
	for seed in $(SEED_LIST); do \
	    phase=$$((1 + seed % 17)); \
	    case "$$phases" in *" $$phase "*) echo "check-seeds: seed $$seed repeats the clk_reg phase $$phase ns"; exit 1;; esac; \
	    phases="$$phases$$phase "; \
	    mkdir -p $(SEED_DIR)/seed$$seed; \
	    sed "s/^/$$seed /" $(SEED_DIR)/runs.txt >> $(SEED_DIR)/jobs.txt; \
	done
	test $(words $(SEED_LIST)) -ge 3 || { echo "check-seeds: at least three seeds are needed"; exit 1; }
	xargs -P $(SEED_JOBS) -L 1 sh -c '$(SEED_RUN)' seed_run < $(SEED_DIR)/jobs.txt
	@: > $(SEED_DIR)/failing.txt; \
	pass=0; open=0; failing=0; \
	while read -r seed run; do \
	    log=$(SEED_DIR)/seed$$seed/$$run.log; \
	    phase=$$((1 + seed % 17)); \
	    status=missing; start=0; end=0; \
	    if [ -f $$log.status ]; then read -r status start end < $$log.status; fi; \
	    seconds=$$(awk -v first=$$start -v last=$$end 'BEGIN { printf "%.1f", last - first }'); \
	    if [ "$$status" = 0 ] && grep -q "^run .*, seed $$seed\$$" $$log && grep -q '^BENCH PASS' $$log \
	        && ! grep -q '^BENCH FAIL' $$log; then \
	        printf 'PASS  seed %-3s phase %2s ns  %-46s %6s s\n' $$seed $$phase $$run $$seconds; \
	        pass=$$((pass + 1)); \
	        continue; \
	    fi; \
	    first=$$(grep -m1 -E '^(ERROR|BENCH FAIL)|rror' $$log 2>/dev/null | cut -c1-160); \
	    [ -n "$$first" ] || first="no verdict, exit status $$status (124 is the time-out)"; \
	    echo "$$seed $$run" >> $(SEED_DIR)/failing.txt; \
	    row=$$(awk -v key=bench_seed_$$seed -v name=$$run '$$1 == key && $$2 == name' $(SEED_PENDING) 2>/dev/null); \
	    if [ -n "$$row" ]; then \
	        printf 'OPEN  seed %-3s phase %2s ns  %-46s %6s s  %s\n' $$seed $$phase $$run $$seconds $$log; \
	        echo "      listed: $$row"; \
	        open=$$((open + 1)); \
	    else \
	        printf 'FAIL  seed %-3s phase %2s ns  %-46s %6s s  %s\n' $$seed $$phase $$run $$seconds $$log; \
	        echo "      $$first"; \
	        failing=$$((failing + 1)); \
	    fi; \
	done < $(SEED_DIR)/jobs.txt; \
	if [ -f $(SEED_PENDING) ]; then \
	    awk -v list=$(SEED_DIR)/failing.txt \
	        'BEGIN { while ((getline line < list) > 0) failing[line] = 1 } \
	         $$1 ~ /^bench_seed_[0-9]+$$/ && !((substr($$1, 12) " " $$2) in failing)' \
	        $(SEED_PENDING) > $(SEED_DIR)/stale.txt || exit 1; \
	else \
	    : > $(SEED_DIR)/stale.txt; \
	fi; \
	sed 's/^/STALE listed, but the run passes or was not run: /' $(SEED_DIR)/stale.txt; \
	stale=$$(wc -l < $(SEED_DIR)/stale.txt); \
	echo "check-seeds: $$(wc -l < $(SEED_DIR)/jobs.txt) runs with seeds $(SEED_LIST): $$pass pass, $$open open," \
	     "$$failing failing, $$stale stale rows in $(SEED_PENDING), $$(( $$(date +%s) - $$(cat $(SEED_DIR)/start) )) s"; \
	test $$failing = 0 && test $$stale = 0

# The same check must fail on the release 1.2 RTL, where every run that
# holds a test of ECO_FAIL_TESTS must fail with each seed.
SEED_FAILS_DIR ?= build/seed-runs-1.2

check-seeds-fails: $(ECO_RTL)/patched $(ECO_TB)/patched
	mkdir -p $(dir $(SEED_FAILS_DIR))
	! $(MAKE) --no-print-directory check-seeds SEED_RTL="$(ECO_OLD_RTL)" SEED_DIR=$(SEED_FAILS_DIR) \
	    > $(SEED_FAILS_DIR).log 2>&1 || { echo "check-seeds passed on $(dir $(firstword $(ECO_OLD_RTL)))"; exit 1; }
	grep -E '^(FAIL|OPEN|STALE) |^      ' $(SEED_FAILS_DIR).log
	for seed in $(SEED_LIST); do \
	    for test in $(ECO_FAIL_TESTS); do \
	        grep -q -E "^FAIL  seed $$seed +phase +[0-9]+ ns  test=([a-z_]+,)*$$test(,| )" $(SEED_FAILS_DIR).log \
	            || { echo "the run of $$test did not fail with seed $$seed"; exit 1; }; \
	    done; \
	done
	grep '^check-seeds:' $(SEED_FAILS_DIR).log
	@echo "check-seeds failed on $(dir $(firstword $(ECO_OLD_RTL))), with every run of the RES_MUTE tests failing"

# --------------------------------------------------------------------------
# Locked bench of release 1.2 on the release 2.0 RTL
# --------------------------------------------------------------------------

# Every run of design.json with tb/ as it is, on the sources of
# design_2k.json. A failing run stands open only with a row of
# LOCKED_PENDING that reads "locked_bench_2k RUN reason", and a row whose
# run passes fails the check.
LOCKED_DIR     ?= build/locked-bench-2k
LOCKED_PENDING ?= signoff/pending
LOCKED_RTL      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_2k.json"))["files"]))')

.PHONY: check-locked-bench-2k check-locked-bench-2k-fails
check-locked-bench-2k:
	rm -rf $(LOCKED_DIR)
	mkdir -p $(LOCKED_DIR)
	printf '%s\n' $(LOCKED_RTL) tb/gfc_model.sv tb/gfc_tb.sv > $(LOCKED_DIR)/sources.f
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    | sed 's/^+//' > $(LOCKED_DIR)/runs.txt
	test "$$(wc -l < $(LOCKED_DIR)/runs.txt)" = 12 || { echo "check-locked-bench-2k: design.json does not list twelve runs"; exit 1; }
	xargs -P 3 -I RUN sh -c '$(POPPY) sim -f $(LOCKED_DIR)/sources.f $(SIM_MODELS) $(SIM_OPTIONS) \
	    --threads 1 --build-threads 1 --top gfc_tb +RUN > $(LOCKED_DIR)/RUN.log 2>&1; echo $$? > $(LOCKED_DIR)/RUN.log.status' \
	    < $(LOCKED_DIR)/runs.txt
	@failing=0; open=0; \
	while read -r run; do \
	    log=$(LOCKED_DIR)/$$run.log; \
	    listed=$$(awk -v name=$$run '$$1 == "locked_bench_2k" && $$2 == name' $(LOCKED_PENDING)); \
	    if [ "$$(cat $$log.status)" = 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	        if [ -n "$$listed" ]; then echo "STALE $$run passes but is listed open"; failing=$$((failing + 1)); \
	        else echo "PASS  $$run"; fi; \
	    elif [ -n "$$listed" ]; then \
	        echo "OPEN  $$run  $$(grep -m1 '^ERROR' $$log | cut -c1-120)"; open=$$((open + 1)); \
	    else \
	        echo "FAIL  $$run  $$(grep -m1 -E '^ERROR|rror' $$log | cut -c1-120)"; failing=$$((failing + 1)); \
	    fi; \
	done < $(LOCKED_DIR)/runs.txt; \
	echo "check-locked-bench-2k: 12 runs, $$open open, $$failing failing or stale"; \
	test $$failing = 0

# Without its pending row the check must fail on the registers run.
check-locked-bench-2k-fails:
	mkdir -p $(dir $(LOCKED_DIR))
	: > $(LOCKED_DIR).empty
	! $(MAKE) --no-print-directory check-locked-bench-2k LOCKED_PENDING=$(LOCKED_DIR).empty \
	    > $(LOCKED_DIR).fails.log 2>&1 || { echo "check-locked-bench-2k passed with no open row"; exit 1; }
	grep -E '^FAIL  test=registers ' $(LOCKED_DIR).fails.log
	@echo "check-locked-bench-2k failed without its open row, as it must"

# --------------------------------------------------------------------------
# Register transfers cut by the sample-domain reset
# --------------------------------------------------------------------------

# The bench sweeps rst_smp_n across a write and a read of GAIN_Q on the
# release 2.0 sources, once with each seed of BRIDGE_RESET_SEEDS, which sets
# its clock phases and reset low times. BRIDGE_RESET_RTL may name another
# copy of the sources. A run passes with exit status 0, its seed,
# BRIDGE-RESET PASS and no error line.
BRIDGE_RESET_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_2k.json"))["files"]))')
BRIDGE_RESET_RTL     ?= $(BRIDGE_RESET_SOURCES)
BRIDGE_RESET_DIR      = build/bridge-reset
BRIDGE_RESET_NAME    ?= rtl
BRIDGE_RESET_SEEDS   ?= 1 2 3
BRIDGE_RESET_TIMEOUT ?= 300
BRIDGE_RESET_LIST     = $(BRIDGE_RESET_DIR)/$(BRIDGE_RESET_NAME).f

.PHONY: check-bridge-reset check-bridge-reset-fails
check-bridge-reset:
	test -n "$(BRIDGE_RESET_RTL)" || { echo "check-bridge-reset: no sources"; exit 1; }
	test -n "$(BRIDGE_RESET_SEEDS)" || { echo "check-bridge-reset: no seed"; exit 1; }
	for file in $(BRIDGE_RESET_RTL) checks/gfc_bridge_reset_tb.sv; do \
	    test -f $$file || { echo "check-bridge-reset: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(BRIDGE_RESET_DIR)
	printf '%s\n' $(BRIDGE_RESET_RTL) checks/gfc_bridge_reset_tb.sv > $(BRIDGE_RESET_LIST)
	@failing=0; \
	for seed in $(BRIDGE_RESET_SEEDS); do \
	    log=$(BRIDGE_RESET_DIR)/$(BRIDGE_RESET_NAME)_seed$$seed.log; \
	    start=$$(date +%s); \
	    timeout $(BRIDGE_RESET_TIMEOUT) $(POPPY) sim -f $(BRIDGE_RESET_LIST) $(SIM_MODELS) $(SIM_OPTIONS) \
	        --threads 2 --build-threads 2 --top gfc_bridge_reset_tb +seed=$$seed > $$log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status = 0 ] && grep -q "^bridge-reset: seed $$seed\$$" $$log && grep -q '^BRIDGE-RESET PASS' $$log \
	        && ! grep -q '^ERROR' $$log && ! grep -q '^BRIDGE-RESET FAIL' $$log; then \
	        echo "seed $$seed: $$(grep -m1 '^BRIDGE-RESET PASS' $$log), $$seconds s"; \
	    else \
	        echo "seed $$seed: failed with exit status $$status (124 is the time-out), $$seconds s, $$log"; \
	        grep -E '^ERROR|^BRIDGE-RESET|rror' $$log | head -10; \
	        failing=$$((failing + 1)); \
	    fi; \
	    grep -E '^bridge-reset: (write|read) sweep|^bridge-reset: reg_ack|^bridge-reset: [0-9]+ cases' $$log | sed 's/^/    /'; \
	done; \
	echo "check-bridge-reset ($(BRIDGE_RESET_NAME)): seeds $(BRIDGE_RESET_SEEDS), $$failing failing"; \
	test $$failing = 0

# The same bench must fail on a copy of the sources in which the bridge's
# transfer control is reset by rst_reg_n alone. Each seed's run must reach
# its verdict with a reg_ack while rst_smp_n is low, and with a second
# reg_ack or a wrong GAIN_Q.
BRIDGE_RESET_FAULT_DIR  = $(BRIDGE_RESET_DIR)/fault
BRIDGE_RESET_FAULT     ?= s/\.rst_transfer_n (transfer_reset_n)/.rst_transfer_n (reg_reset_n)/
BRIDGE_RESET_FAULT_RTL  = $(patsubst rtl/gfc.sv,$(BRIDGE_RESET_FAULT_DIR)/gfc.sv,$(BRIDGE_RESET_SOURCES))

check-bridge-reset-fails:
	rm -rf $(BRIDGE_RESET_FAULT_DIR) $(BRIDGE_RESET_DIR)/fault_seed*.log
	mkdir -p $(BRIDGE_RESET_FAULT_DIR)
	cp rtl/gfc.sv $(BRIDGE_RESET_FAULT_DIR)/gfc.sv
	sed -i "$(BRIDGE_RESET_FAULT)" $(BRIDGE_RESET_FAULT_DIR)/gfc.sv
	test "$$(diff rtl/gfc.sv $(BRIDGE_RESET_FAULT_DIR)/gfc.sv | grep -c '^[<>]')" = 2 \
	    || { echo "check-bridge-reset-fails: the fault did not change exactly one line"; exit 1; }
	echo " $(BRIDGE_RESET_FAULT_RTL) " | grep -q ' $(BRIDGE_RESET_FAULT_DIR)/gfc.sv ' \
	    || { echo "check-bridge-reset-fails: design_2k.json does not list rtl/gfc.sv"; exit 1; }
	! $(MAKE) --no-print-directory check-bridge-reset BRIDGE_RESET_NAME=fault BRIDGE_RESET_RTL="$(BRIDGE_RESET_FAULT_RTL)" \
	    > $(BRIDGE_RESET_DIR)/fault.make.log 2>&1 || { echo "check-bridge-reset passed the faulty RTL"; exit 1; }
	@for seed in $(BRIDGE_RESET_SEEDS); do \
	    log=$(BRIDGE_RESET_DIR)/fault_seed$$seed.log; \
	    grep -q -E '^BRIDGE-RESET FAIL: [0-9]+ errors' $$log \
	        || { echo "check-bridge-reset-fails: seed $$seed gave no verdict"; tail -5 $$log; exit 1; }; \
	    edge=$$(grep -c '^ERROR .*: reg_ack at the clk_reg edge at .* with rst_smp_n low' $$log); \
	    level=$$(grep -c '^ERROR .*: reg_ack high at .* while rst_smp_n is low' $$log); \
	    spare=$$(grep -c '^ERROR .*: reg_ack at .* with no transfer pending' $$log); \
	    value=$$(grep -c -E "^ERROR .*: (GAIN_Q reads 0x[0-9a-f]+ after the release|read's reg_rdata 0x[0-9a-f]+), expected" $$log); \
	    echo "seed $$seed: $$(grep -m1 '^BRIDGE-RESET FAIL' $$log): reg_ack at an edge in reset $$edge," \
	         "reg_ack high in reset $$level, reg_ack with no transfer $$spare, wrong GAIN_Q or read data $$value"; \
	    test $$edge -gt 0 && test $$level -gt 0 && test $$((spare + value)) -gt 0 \
	        || { echo "check-bridge-reset-fails: seed $$seed lacks an expected kind of error"; exit 1; }; \
	done
	grep -m6 '^ERROR' $(BRIDGE_RESET_DIR)/fault_seed$(firstword $(BRIDGE_RESET_SEEDS)).log
	@echo "check-bridge-reset failed on the RTL whose transfer control ignores rst_smp_n, as it must"
