# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off of Scilly-HSR
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
.DEFAULT_GOAL := test

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 6

-include flow/tile.mk
-include flow/top.mk

.PHONY: test function function-tile function-top early early-tile early-top model signoff handoff
.PHONY: handoff-check handoff-check-files handoff-check-timing handoff-check-gds handoff-check-lef handoff-check-test
.PHONY: check-floorplan check-floorplan-test check-floorplan-routed check-floorplan-routed-test ci-tile-views xprop xprop-test scan-tile scan-tile-test scan-top scan-top-test scan-capture-reference scan-capture scan-capture-test mbist-sim mbist-sim-test ir-maps-tile ir-maps-top ir-maps-test flat-timing flat-timing-test wells-top wells-test

# ============================================================================
# Continuous integration
# ============================================================================
test: function xprop xprop-test formal formal-test ir-maps-test power-classes-test bump-currents-test tile-gpl tile-gpl-check-test check-floorplan check-floorplan-test early

function: function-tile function-top

function-tile:
	$(SIGNOFF) run signoff/hsr_tile.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_function

function-top:
	$(SIGNOFF) run signoff/hsr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_function

# ============================================================================
# Four-state simulation
# ============================================================================
# Icarus keeps X, so a control output that no reset defines shows up here.
# The same run without the resets must fail.
TOP_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hsr_top.json"))["files"]))')
XPROP_FILES    = $(TOP_RTL_FILES) tb/models/fakeregfile_64x64.sv tb/models/asap7_clock_gate.sv tb/xprop_tb.sv

xprop:
	@mkdir -p build/xprop
	iverilog -g2012 -s xprop_tb -o build/xprop/xprop.vvp $(XPROP_FILES)
	vvp -n build/xprop/xprop.vvp > build/xprop/xprop.log
	@tail -2 build/xprop/xprop.log
	@grep -q "^XPROP PASS" build/xprop/xprop.log

xprop-test: xprop
	vvp -n build/xprop/xprop.vvp +no_reset > build/xprop/no_reset.log
	@grep -q "^XPROP FAIL" build/xprop/no_reset.log || { echo "xprop-test: the check passed without a reset"; exit 1; }
	@echo "xprop-test: the check failed without a reset"

# ============================================================================
# Walker take proof
# ============================================================================
# The walker's take keeps a ~active term that no state reached from reset
# needs, so the control mutant that drops it survives every bench. The proof
# shows the two takes agree from the first reset on. A walker whose reset
# leaves rows to walk while idle must fail it.
FORMAL_WORK = build/formal

formal:
	rm -rf $(FORMAL_WORK)/walker_take
	@mkdir -p $(FORMAL_WORK)
	cd tb/formal && sby -f walker_take.sby -d $(abspath $(FORMAL_WORK))/walker_take > $(abspath $(FORMAL_WORK))/walker_take.log 2>&1 || true
	@tail -2 $(FORMAL_WORK)/walker_take.log
	@grep -q "DONE (PASS, rc=0)" $(FORMAL_WORK)/walker_take.log

formal-test:
	rm -rf $(FORMAL_WORK)/bad
	@mkdir -p $(FORMAL_WORK)/bad
	sed -e "0,/has_row   <= 1'b0;/s//has_row   <= 1'b1;/" -e "0,/remaining <= '0;/s//remaining <= '1;/" \
	  rtl/tile/hsr_tile_walker.sv > $(FORMAL_WORK)/bad/hsr_tile_walker.sv
	! cmp -s rtl/tile/hsr_tile_walker.sv $(FORMAL_WORK)/bad/hsr_tile_walker.sv
	sed -e "s|\.\./\.\./rtl/tile/hsr_tile_walker.sv|$(abspath $(FORMAL_WORK))/bad/hsr_tile_walker.sv|" \
	  tb/formal/walker_take.sby > $(FORMAL_WORK)/bad/walker_take.sby
	grep -q "$(abspath $(FORMAL_WORK))/bad/hsr_tile_walker.sv" $(FORMAL_WORK)/bad/walker_take.sby
	cd tb/formal && sby -f $(abspath $(FORMAL_WORK))/bad/walker_take.sby -d $(abspath $(FORMAL_WORK))/bad/run \
	  > $(abspath $(FORMAL_WORK))/bad/walker_take.log 2>&1 || true
	@grep -q "DONE (FAIL" $(FORMAL_WORK)/bad/walker_take.log || \
	  { echo "formal-test: the proof passed a walker that idles with rows left"; tail -5 $(FORMAL_WORK)/bad/walker_take.log; exit 1; }
	@grep -m1 "Assert failed" $(FORMAL_WORK)/bad/walker_take.log
	@echo "formal-test: the proof failed on a walker that idles with rows left"

# ============================================================================
# Write-back assertion check
# ============================================================================
# The tile's read to write-back assertion is armed by the first reset. A copy
# of the tile that takes the write address from E1 instead of E2 must trip it
# in the top's testbench, and the unmodified RTL must pass the same run.
ASSERT_WORK        = build/assert_test
ASSERT_RUN         = +test=peak_workload +period_ns=0.943
ASSERT_MODELS      = tb/models/fakeregfile_64x64.sv tb/models/asap7_clock_gate.sv
ASSERT_LINE       := $(shell grep -n 'assert .read_history' rtl/tile/hsr_tile.sv | cut -d: -f1)
TILE_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hsr_tile.json"))["files"]))')
TILE_BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hsr_tile.json"))["bench"]["files"]))')
ASSERT_FAULT_FILES = $(addprefix $(ASSERT_WORK)/rtl/,$(notdir $(TILE_RTL_FILES)))
ASSERT_VERILATOR   = verilator --binary --timing --assert --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
                     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module hsr_tb

.PHONY: assert-test formal formal-test

assert-test:
	rm -rf $(ASSERT_WORK)
	mkdir -p $(ASSERT_WORK)/rtl
	test -n "$(ASSERT_LINE)"

# Unmodified RTL
	$(ASSERT_VERILATOR) -Mdir $(ASSERT_WORK)/clean $(ASSERT_MODELS) $(TILE_RTL_FILES) $(TILE_BENCH_FILES) > $(ASSERT_WORK)/clean_build.log 2>&1 || { tail -20 $(ASSERT_WORK)/clean_build.log; exit 1; }
	timeout 60 $(ASSERT_WORK)/clean/Vhsr_tb $(ASSERT_RUN) > $(ASSERT_WORK)/clean.log 2>&1 || { tail -5 $(ASSERT_WORK)/clean.log; exit 1; }
	@grep -v "^- " $(ASSERT_WORK)/clean.log | tail -1
	@grep -v "^- " $(ASSERT_WORK)/clean.log | tail -1 | grep -qx "BENCH PASS"
	@! grep -q "Assertion failed" $(ASSERT_WORK)/clean.log

# Write address from E1
	cp $(TILE_RTL_FILES) $(ASSERT_WORK)/rtl/
	sed -i -e 's/bk_wr_addr <= e2_addr;/bk_wr_addr <= e1_addr;/' $(ASSERT_WORK)/rtl/hsr_tile_hazard.sv
	diff rtl/tile/hsr_tile_hazard.sv $(ASSERT_WORK)/rtl/hsr_tile_hazard.sv > $(ASSERT_WORK)/fault.diff || test $$? -eq 1
	test "$$(grep -c '^> *bk_wr_addr <= e1_addr;$$' $(ASSERT_WORK)/fault.diff)" = 1
	test "$$(grep -c '^[<>]' $(ASSERT_WORK)/fault.diff)" = 2
	$(ASSERT_VERILATOR) -Mdir $(ASSERT_WORK)/fault $(ASSERT_MODELS) $(ASSERT_FAULT_FILES) $(TILE_BENCH_FILES) > $(ASSERT_WORK)/fault_build.log 2>&1 || { tail -20 $(ASSERT_WORK)/fault_build.log; exit 1; }
	timeout 60 $(ASSERT_WORK)/fault/Vhsr_tb $(ASSERT_RUN) > $(ASSERT_WORK)/fault.log 2>&1 || test $$? -ne 124
	@grep -m 1 "Assertion failed" $(ASSERT_WORK)/fault.log || { echo "assert-test: the write-back fault passed the assertion"; exit 1; }
	@grep -q "hsr_tile.sv:$(ASSERT_LINE):.*Assertion failed" $(ASSERT_WORK)/fault.log
	@echo "assert-test: the unmodified RTL passed and the write-back fault tripped the assertion"

# ============================================================================
# Scan shift simulation
# ============================================================================
# The tile's final netlist shifts a random stream through every chain in
# Icarus, with cell models that Yosys writes from the kit's typical Liberty
# (the clock gate's own model aside, which Yosys cannot read). A netlist with
# one scan input tied low must fail, and so must one with chain 1 fed from
# scan_in[0]. Each chain must shift the number of flops that the flow's
# stitch step printed, and a stitch log with one count changed must fail that
# comparison, which reads the bench log of scan-tile, so the test runs that
# first. Outside CI: it needs the routed tile.
NLDM_DIR          = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_WORK         = build/scan
SCAN_TILE_NETLIST = build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
SCAN_TILE_STITCH ?= build/hsr_tile/logs/asap7/hsr_tile/base/3_3_place_gp.log
SCAN_TOP_STITCH  ?= build/hsr_top/logs/asap7/hsr_top/base/3_3_place_gp.log
SCAN_TILE_BENCH   = $(SCAN_WORK)/cells.v tb/models/asap7_clock_gate.sv tb/scan_shift_pkg.sv

$(SCAN_WORK)/cells.v:
	@mkdir -p $(SCAN_WORK)/lib
	for group in AO INVBUF OA SIMPLE; do for vt in LVT RVT SLVT; do \
	  zcat $(NLDM_DIR)/asap7sc7p5t_$${group}_$${vt}_TT_nldm_*.lib.gz > $(SCAN_WORK)/lib/$${group}_$${vt}.lib; \
	done; done
	for vt in LVT RVT SLVT; do cp $(NLDM_DIR)/asap7sc7p5t_SEQ_$${vt}_TT_nldm_220123.lib $(SCAN_WORK)/lib/SEQ_$${vt}.lib; done
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(SCAN_WORK)/lib/*.lib; write_verilog -noattr $@"

scan-tile: $(SCAN_WORK)/cells.v
	iverilog -g2012 -s scan_shift_tile_tb -o $(SCAN_WORK)/tile.vvp $(SCAN_TILE_BENCH) $(SCAN_TILE_NETLIST) tb/scan_shift_tile_tb.sv
	vvp -n $(SCAN_WORK)/tile.vvp > $(SCAN_WORK)/tile.log
	@grep "^chain\|^SCAN" $(SCAN_WORK)/tile.log
	@grep -q "^SCAN PASS" $(SCAN_WORK)/tile.log
	python3 scripts/scan_lengths.py --bench $(SCAN_WORK)/tile.log --tile-log $(SCAN_TILE_STITCH)

scan-tile-test: scan-tile
	sed -e '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_TILE_NETLIST) > $(SCAN_WORK)/tile_cut.v
	iverilog -g2012 -s scan_shift_tile_tb -o $(SCAN_WORK)/tile_cut.vvp $(SCAN_TILE_BENCH) $(SCAN_WORK)/tile_cut.v tb/scan_shift_tile_tb.sv
	vvp -n $(SCAN_WORK)/tile_cut.vvp > $(SCAN_WORK)/tile_cut.log
	@grep -q "^SCAN FAIL" $(SCAN_WORK)/tile_cut.log || { echo "scan-tile-test: a cut chain shifted"; exit 1; }
	sed -e '0,/scan_in\[1\]/s//scan_in[0]/' $(SCAN_TILE_NETLIST) > $(SCAN_WORK)/tile_crossed.v
	! cmp -s $(SCAN_TILE_NETLIST) $(SCAN_WORK)/tile_crossed.v
	iverilog -g2012 -s scan_shift_tile_tb -o $(SCAN_WORK)/tile_crossed.vvp $(SCAN_TILE_BENCH) $(SCAN_WORK)/tile_crossed.v tb/scan_shift_tile_tb.sv
	vvp -n $(SCAN_WORK)/tile_crossed.vvp > $(SCAN_WORK)/tile_crossed.log
	@grep -q "^SCAN FAIL" $(SCAN_WORK)/tile_crossed.log || { echo "scan-tile-test: a chain fed from its neighbour's input shifted"; exit 1; }
	sed -e 's/^\(Scan chain 3: \)\([0-9]*\)/\1999/' $(SCAN_TILE_STITCH) > $(SCAN_WORK)/stitch_changed.log
	! cmp -s $(SCAN_TILE_STITCH) $(SCAN_WORK)/stitch_changed.log
	@if python3 scripts/scan_lengths.py --bench $(SCAN_WORK)/tile.log --tile-log $(SCAN_WORK)/stitch_changed.log \
	    > $(SCAN_WORK)/stitch_changed.out 2>&1; then \
	  echo "scan-tile-test: the lengths matched a stitch log with chain 3 changed"; exit 1; fi
	@grep "^chain 3: [0-9]* flops shifted, 999 stitched" $(SCAN_WORK)/stitch_changed.out || \
	  { echo "scan-tile-test: no length fault for chain 3"; cat $(SCAN_WORK)/stitch_changed.out; exit 1; }
	@echo "scan-tile-test: the simulation failed on a netlist with a cut chain and on one with a chain fed from its neighbour's input, and the length comparison on a changed stitch log"

# The top's netlist runs with the tile's netlist below it in Verilator, with
# its C++ built at -O0. A run takes about five minutes, where Icarus takes
# about twenty. The cut netlist ties low the first scan input in the top's
# netlist, which lies on one of the top's own chains. Outside CI: it needs
# the routed top.
SCAN_TOP_WORK          = build/scan_top
SCAN_TOP_NETLIST      ?= build/hsr_top/results/asap7/hsr_top/base/6_final.v
SCAN_TOP_TILE_NETLIST ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
SCAN_TOP_BENCH         = $(SCAN_WORK)/cells.v tb/models/asap7_clock_gate.sv tb/models/fakeregfile_64x64.sv $(SCAN_TOP_TILE_NETLIST) \
                         tb/scan_shift_pkg.sv
SCAN_TOP_VERILATOR     = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_top_tb

scan-top: $(SCAN_WORK)/cells.v
	@mkdir -p $(SCAN_TOP_WORK)
	$(SCAN_TOP_VERILATOR) -Mdir $(SCAN_TOP_WORK)/top $(SCAN_TOP_BENCH) $(SCAN_TOP_NETLIST) tb/scan_shift_top_tb.sv > $(SCAN_TOP_WORK)/top_build.log 2>&1 || { tail -20 $(SCAN_TOP_WORK)/top_build.log; exit 1; }
	timeout 600 $(SCAN_TOP_WORK)/top/Vscan_shift_top_tb > $(SCAN_TOP_WORK)/top.log
	@grep "^chain\|^SCAN" $(SCAN_TOP_WORK)/top.log
	@grep -q "^SCAN PASS" $(SCAN_TOP_WORK)/top.log
	python3 scripts/scan_lengths.py --bench $(SCAN_TOP_WORK)/top.log --tile-log $(SCAN_TILE_STITCH) --top-log $(SCAN_TOP_STITCH)

scan-top-test: $(SCAN_WORK)/cells.v
	@mkdir -p $(SCAN_TOP_WORK)
	sed -e '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_TOP_NETLIST) > $(SCAN_TOP_WORK)/top_cut.v
	$(SCAN_TOP_VERILATOR) -Mdir $(SCAN_TOP_WORK)/top_cut $(SCAN_TOP_BENCH) $(SCAN_TOP_WORK)/top_cut.v tb/scan_shift_top_tb.sv > $(SCAN_TOP_WORK)/top_cut_build.log 2>&1 || { tail -20 $(SCAN_TOP_WORK)/top_cut_build.log; exit 1; }
	timeout 600 $(SCAN_TOP_WORK)/top_cut/Vscan_shift_top_tb > $(SCAN_TOP_WORK)/top_cut.log
	@grep "fail$$\|^SCAN" $(SCAN_TOP_WORK)/top_cut.log || true
	@grep -q "^SCAN FAIL" $(SCAN_TOP_WORK)/top_cut.log || { echo "scan-top-test: a cut chain shifted"; exit 1; }
	@echo "scan-top-test: the simulation failed on a netlist with a cut chain"

# ============================================================================
# Scan capture simulation
# ============================================================================
# A random load, one capture edge and the unload on the top's final netlist,
# with the tile's netlist in all eight tiles, checked scan cell by scan cell
# against the RTL run in Icarus from the same state. The chains are traced
# in the netlists, and Yosys's reading of the RTL maps each scan cell to its
# register. Both models get the same values in the gclk flops off the chains
# and the macros' read data. The func pattern captures with the func pins;
# the gates_open pattern keeps scan_mode high, so that flops behind closed
# clock gates capture too. Outside CI: it needs the routed top and tile.
SCAN_CAPTURE_WORK         ?= build/scan_capture
SCAN_CAPTURE_NETLIST      ?= build/hsr_top/results/asap7/hsr_top/base/6_final.v
SCAN_CAPTURE_TILE_NETLIST ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
SCAN_CAPTURE_RTL          ?= $(TOP_RTL_FILES)
SCAN_CAPTURE_PATTERNS      = func gates_open
SCAN_CAPTURE_MODELS        = tb/models/asap7_clock_gate.sv tb/models/fakeregfile_64x64.sv
SCAN_CAPTURE_LOAD          = python3 scripts/scan_capture.py load --map $(SCAN_CAPTURE_WORK)/chain_map.txt \
                             --rtlil $(SCAN_CAPTURE_WORK)/rtl.il --rtl $(SCAN_CAPTURE_RTL) --include-dir $(SCAN_CAPTURE_WORK)
SCAN_CAPTURE_VERILATOR     = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_capture_top_tb \
                             -I$(SCAN_CAPTURE_WORK) $(SCAN_WORK)/cells.v $(SCAN_CAPTURE_MODELS) $(SCAN_CAPTURE_TILE_NETLIST)

scan-capture-reference: $(SCAN_WORK)/cells.v
	@mkdir -p $(SCAN_CAPTURE_WORK)
	python3 scripts/scan_chain_map.py --top $(SCAN_CAPTURE_NETLIST) --tile $(SCAN_CAPTURE_TILE_NETLIST) \
	  --cells $(SCAN_WORK)/cells.v --out $(SCAN_CAPTURE_WORK)/chain_map.txt
	TMPDIR=/tmp yosys -q -p "read_liberty -lib $(SCAN_WORK)/lib/SEQ_RVT.lib $(NLDM_DIR)/fakeregfile_64x64.lib; \
	  read_slang $(SCAN_CAPTURE_RTL) --top hsr_top; hierarchy -top hsr_top; proc; flatten; \
	  write_rtlil $(SCAN_CAPTURE_WORK)/rtl.il" > $(SCAN_CAPTURE_WORK)/rtl_yosys.log 2>&1 || { tail -20 $(SCAN_CAPTURE_WORK)/rtl_yosys.log; exit 1; }

# Patterns
	$(SCAN_CAPTURE_LOAD) --seed 1 --capture-scan-mode 0 --out $(SCAN_CAPTURE_WORK)/func
	$(SCAN_CAPTURE_LOAD) --seed 2 --capture-scan-mode 1 --out $(SCAN_CAPTURE_WORK)/gates_open

# RTL next state
	iverilog -g2012 -s scan_capture_rtl_tb -I$(SCAN_CAPTURE_WORK) -o $(SCAN_CAPTURE_WORK)/rtl.vvp \
	  $(SCAN_CAPTURE_RTL) $(SCAN_CAPTURE_MODELS) tb/scan_capture_rtl_tb.sv
	for pattern in $(SCAN_CAPTURE_PATTERNS); do \
	  timeout 120 vvp -n $(SCAN_CAPTURE_WORK)/rtl.vvp +pattern=$(SCAN_CAPTURE_WORK)/$$pattern > $(SCAN_CAPTURE_WORK)/$$pattern/rtl.log; \
	  grep -q "^SCAN CAPTURE RTL DONE" $(SCAN_CAPTURE_WORK)/$$pattern/rtl.log || { echo "scan-capture: RTL run $$pattern did not finish"; exit 1; }; \
	done

scan-capture: scan-capture-reference
	$(SCAN_CAPTURE_VERILATOR) -Mdir $(SCAN_CAPTURE_WORK)/netlist $(SCAN_CAPTURE_NETLIST) tb/scan_capture_top_tb.sv \
	  > $(SCAN_CAPTURE_WORK)/netlist_build.log 2>&1 || { tail -20 $(SCAN_CAPTURE_WORK)/netlist_build.log; exit 1; }
	for pattern in $(SCAN_CAPTURE_PATTERNS); do \
	  timeout 600 $(SCAN_CAPTURE_WORK)/netlist/Vscan_capture_top_tb +pattern=$(SCAN_CAPTURE_WORK)/$$pattern > $(SCAN_CAPTURE_WORK)/$$pattern/netlist.log; \
	  grep -q "^SCAN CAPTURE DONE" $(SCAN_CAPTURE_WORK)/$$pattern/netlist.log || { echo "scan-capture: netlist run $$pattern did not finish"; exit 1; }; \
	  python3 scripts/scan_capture.py compare --cells $(SCAN_CAPTURE_WORK)/$$pattern/scan_cells.txt \
	    --unload $(SCAN_CAPTURE_WORK)/$$pattern/netlist_unload.txt --rtl $(SCAN_CAPTURE_WORK)/$$pattern/rtl_next.txt \
	    --report $(SCAN_CAPTURE_WORK)/$$pattern/mismatches.txt > $(SCAN_CAPTURE_WORK)/$$pattern/compare.log || true; \
	done
	@for pattern in $(SCAN_CAPTURE_PATTERNS); do echo "$$pattern:"; cat $(SCAN_CAPTURE_WORK)/$$pattern/compare.log; done
	@for pattern in $(SCAN_CAPTURE_PATTERNS); do \
	  grep -q "^CAPTURE PASS" $(SCAN_CAPTURE_WORK)/$$pattern/compare.log || { echo "scan-capture: pattern $$pattern failed"; exit 1; }; \
	done

# The inverter in front of one top flop that the func capture changes is
# turned into a buffer, so that flop must unload the wrong value.
scan-capture-test: scan-capture-reference
	python3 scripts/scan_capture.py fault --netlist $(SCAN_CAPTURE_NETLIST) --cells $(SCAN_CAPTURE_WORK)/func/scan_cells.txt \
	  --rtl $(SCAN_CAPTURE_WORK)/func/rtl_next.txt --out $(SCAN_CAPTURE_WORK)/top_fault.v
	$(SCAN_CAPTURE_VERILATOR) -Mdir $(SCAN_CAPTURE_WORK)/netlist_fault $(SCAN_CAPTURE_WORK)/top_fault.v tb/scan_capture_top_tb.sv \
	  > $(SCAN_CAPTURE_WORK)/netlist_fault_build.log 2>&1 || { tail -20 $(SCAN_CAPTURE_WORK)/netlist_fault_build.log; exit 1; }
	timeout 600 $(SCAN_CAPTURE_WORK)/netlist_fault/Vscan_capture_top_tb +pattern=$(SCAN_CAPTURE_WORK)/func \
	  +unload=$(SCAN_CAPTURE_WORK)/fault_unload.txt > $(SCAN_CAPTURE_WORK)/fault.log
	python3 scripts/scan_capture.py compare --cells $(SCAN_CAPTURE_WORK)/func/scan_cells.txt \
	  --unload $(SCAN_CAPTURE_WORK)/fault_unload.txt --rtl $(SCAN_CAPTURE_WORK)/func/rtl_next.txt \
	  --report $(SCAN_CAPTURE_WORK)/fault_mismatches.txt > $(SCAN_CAPTURE_WORK)/fault_compare.log || true
	@tail -3 $(SCAN_CAPTURE_WORK)/fault_compare.log
	@grep -q "^CAPTURE FAIL" $(SCAN_CAPTURE_WORK)/fault_compare.log || { echo "scan-capture-test: the changed gate passed"; exit 1; }
	@grep -qF " $$(cat $(SCAN_CAPTURE_WORK)/top_fault.v.cell):" $(SCAN_CAPTURE_WORK)/fault_mismatches.txt || \
	  { echo "scan-capture-test: the flop behind the changed gate unloaded the RTL's value"; exit 1; }
	@echo "scan-capture-test: the check failed on a netlist with one inverter turned into a buffer"

# ============================================================================
# Memory BIST simulation
# ============================================================================
# March C- on all 40 macros of the top's final netlist, with the tile's
# netlist in all eight tiles, started and read through the TAP pins alone.
# One Verilator build serves three runs: no fault, bit 0 stuck at 1 in the
# macro that MBIST_FAULT names, and rst_n in the window after done with that
# fault. No SDF is read, so the netlists run without delays and the runs
# show function at the mbist clock rates, not timing. Outside CI: it needs
# the routed top and tile.
MBIST_WORK         ?= build/mbist_sim
MBIST_NETLIST      ?= build/hsr_top/results/asap7/hsr_top/base/6_final.v
MBIST_TILE_NETLIST ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
MBIST_FAULT        ?= g_bank[5].u_bank.u_tag0
MBIST_TESTS         = pass fault reset_after_done
MBIST_BENCH         = $(SCAN_WORK)/cells.v tb/models/asap7_clock_gate.sv tb/models/fakeregfile_64x64.sv $(MBIST_TILE_NETLIST) \
                      tb/hsr_tb_pkg.sv
MBIST_VERILATOR     = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module mbist_netlist_tb
MBIST_TIMEOUT       = 300

mbist-sim: $(SCAN_WORK)/cells.v
	@mkdir -p $(MBIST_WORK)
	$(MBIST_VERILATOR) -Mdir $(MBIST_WORK)/top $(MBIST_BENCH) $(MBIST_NETLIST) tb/mbist_netlist_tb.sv > $(MBIST_WORK)/top_build.log 2>&1 || { tail -20 $(MBIST_WORK)/top_build.log; exit 1; }
	timeout $(MBIST_TIMEOUT) $(MBIST_WORK)/top/Vmbist_netlist_tb +test=pass > $(MBIST_WORK)/pass.log
	timeout $(MBIST_TIMEOUT) $(MBIST_WORK)/top/Vmbist_netlist_tb +test=fault '+sram_fault=$(MBIST_FAULT)' > $(MBIST_WORK)/fault.log
	timeout $(MBIST_TIMEOUT) $(MBIST_WORK)/top/Vmbist_netlist_tb +test=reset_after_done '+sram_fault=$(MBIST_FAULT)' > $(MBIST_WORK)/reset_after_done.log
	@for test in $(MBIST_TESTS); do \
	  grep "BIST_STATUS\|prim_ready low\|^MBIST" $(MBIST_WORK)/$$test.log; \
	done
	@for test in $(MBIST_TESTS); do \
	  if grep -q "^MBIST FAIL" $(MBIST_WORK)/$$test.log || ! grep -q "^MBIST PASS: $$test" $(MBIST_WORK)/$$test.log; then \
	    echo "mbist-sim: test $$test failed"; exit 1; \
	  fi; \
	done

# The first macro's write enable in the top's netlist is tied low, so that
# macro never takes a March C- background and must read as faulty.
mbist-sim-test: $(SCAN_WORK)/cells.v
	@mkdir -p $(MBIST_WORK)
	sed -e '0,/\.wen_in([^)]*)/s//.wen_in(1'"'"'b0)/' $(MBIST_NETLIST) > $(MBIST_WORK)/top_no_write.v
	$(MBIST_VERILATOR) -Mdir $(MBIST_WORK)/no_write $(MBIST_BENCH) $(MBIST_WORK)/top_no_write.v tb/mbist_netlist_tb.sv > $(MBIST_WORK)/no_write_build.log 2>&1 || { tail -20 $(MBIST_WORK)/no_write_build.log; exit 1; }
	timeout $(MBIST_TIMEOUT) $(MBIST_WORK)/no_write/Vmbist_netlist_tb +test=pass > $(MBIST_WORK)/no_write.log
	@grep "BIST_STATUS\|^MBIST" $(MBIST_WORK)/no_write.log || true
	@grep -q "^MBIST FAIL: .* reads as faulty" $(MBIST_WORK)/no_write.log || { echo "mbist-sim-test: a macro without writes passed"; exit 1; }
	@echo "mbist-sim-test: the simulation failed on a netlist with one macro's write enable tied low"

# ============================================================================
# Power by cell class
# ============================================================================
# The sign-off run's power at the peak workload, instance by instance, summed
# by class: clock tree by stage, clock gates, flops, combinational, repair
# and hold buffers, with leakage by threshold; at the top, the tiles and
# macros as one class of the run's macro_power_mw. The classes must add up
# to the run's power_mw. Outside CI: they need the sign-off runs.
POWER_CLASSES       = python3 scripts/power_classes.py
POWER_TILE_RUN     ?= build/signoff/hsr_tile
POWER_TOP_RUN      ?= build/signoff/hsr_top
POWER_TILE_NETLIST ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
POWER_TOP_NETLIST  ?= build/hsr_top/results/asap7/hsr_top/base/6_final.v
POWER_CASES         = tests/cases/power_classes
POWER_TOP_BLOCKS    = --block hsr_tile=tiles --block "fakeregfile_64x64=SRAM macros"

.PHONY: power-classes-tile power-classes-top power-classes-test
power-classes-tile:
	$(POWER_CLASSES) --design hsr_tile --netlist $(POWER_TILE_NETLIST) --instances $(POWER_TILE_RUN)/power/instances.tsv \
	  --report $(POWER_TILE_RUN)/report.json | tee $(POWER_TILE_RUN)/power_classes.txt

power-classes-top:
	$(POWER_CLASSES) --design hsr_top --netlist $(POWER_TOP_NETLIST) --instances $(POWER_TOP_RUN)/power/instances.tsv \
	  --report $(POWER_TOP_RUN)/report.json $(POWER_TOP_BLOCKS) \
	  | tee $(POWER_TOP_RUN)/power_classes.txt

# A table that misses an instance, one whose classes do not add up to the
# run's figure, and a top's report without the blocks' figure
# (macro_power_mw) must each fail. The top case's report gives 8.382 mW to
# its tile and macro and 8.413012 mW in all: its own cells' 0.031012 mW
# beside them.
power-classes-test:
	$(POWER_CLASSES) --design hsr_tile --netlist $(POWER_CASES)/tile.v --instances $(POWER_CASES)/instances.tsv \
	  --report $(POWER_CASES)/report.json > build/power_classes_good.log
	@grep -q "^clock tree stage 2 " build/power_classes_good.log || { echo "power-classes-test: no second tree stage"; exit 1; }
	@for case in "missing_instance:have no power row" "wrong_total:add up to"; do \
	  table=$${case%%:*}; \
	  if $(POWER_CLASSES) --design hsr_tile --netlist $(POWER_CASES)/tile.v --instances $(POWER_CASES)/$$table.tsv \
	      --report $(POWER_CASES)/report.json > build/power_classes_$$table.log 2>&1; then \
	    echo "power-classes-test: the $$table table passed"; exit 1; \
	  fi; \
	  grep "^POWER CLASSES FAIL: .*$${case#*:}" build/power_classes_$$table.log || \
	    { echo "power-classes-test: no fault '$${case#*:}' for the $$table table"; exit 1; }; \
	done
	$(POWER_CLASSES) --design hsr_top --netlist $(POWER_CASES)/top.v --instances $(POWER_CASES)/top_instances.tsv \
	  --report $(POWER_CASES)/top_report.json $(POWER_TOP_BLOCKS) > build/power_classes_top_good.log
	@grep -q "^SRAM macros, tiles (macro_power_mw) .* 8.382 " build/power_classes_top_good.log || \
	  { echo "power-classes-test: the top case has no blocks' class of 8.382 mW"; exit 1; }
	@if $(POWER_CLASSES) --design hsr_top --netlist $(POWER_CASES)/top.v --instances $(POWER_CASES)/top_instances.tsv \
	    --report $(POWER_CASES)/top_no_macro_report.json $(POWER_TOP_BLOCKS) > build/power_classes_top_no_macro.log 2>&1; then \
	  echo "power-classes-test: the top report without macro_power_mw passed"; exit 1; fi
	@grep "^POWER CLASSES FAIL: .*has no figure macro_power_mw" build/power_classes_top_no_macro.log
	@echo "power-classes-test: the good tables passed and the three bad cases failed"

# ============================================================================
# Bump currents at 1.25 times peak
# ============================================================================
# Each bump's current from the top's sign-off drop analysis, scaled to 1.25
# times the peak workload. A table in which a feed point's pin holds no node,
# and a run whose source pins are not the bump list's feed points, must each fail.
BUMP_CASES = tests/cases/bump_currents

.PHONY: bump-currents bump-currents-test
bump-currents:
	python3 scripts/bump_currents.py --bumps signoff/hsr_top.bumps.toml --ir $(IR_TOP_RUN)/ir | tee $(IR_TOP_RUN)/bump_currents.txt

bump-currents-test:
	python3 scripts/bump_currents.py --bumps $(BUMP_CASES)/bumps.toml --ir $(BUMP_CASES)/good > build/bump_currents_good.log
	@for case in "bad:1 feed points hold no node" "unmatched:is no feed point of the bump list"; do \
	  folder=$${case%%:*}; \
	  if python3 scripts/bump_currents.py --bumps $(BUMP_CASES)/bumps.toml --ir $(BUMP_CASES)/$$folder \
	      > build/bump_currents_$$folder.log 2>&1; then \
	    echo "bump-currents-test: the $$folder case passed"; exit 1; \
	  fi; \
	  grep "^BUMP CURRENTS FAIL: .*$${case#*:}" build/bump_currents_$$folder.log || \
	    { echo "bump-currents-test: no fault '$${case#*:}' for the $$folder case"; exit 1; }; \
	done
	@echo "bump-currents-test: the good case passed and both bad ones failed"

# ============================================================================
# IR maps at 1.25 times peak
# ============================================================================
# From the pin voltages of the tile's sign-off ir check (the peak workload's
# power), scaled to 1.25 times and held to the tile's 1.0% share.
IR_TILE_RUN ?= build/signoff/hsr_tile

ir-maps-tile:
	python3 scripts/ir_maps.py --ir $(IR_TILE_RUN)/ir --name hsr_tile --limit-pct 1.0 --out build/ir_maps --width 200

# The top's maps hold it to its 1.875% share; the combined maps stack each
# tile's own drop on the top's worst drop at that tile's supply pins and
# hold the sum to the 3% of the specification.
IR_TOP_RUN     ?= build/signoff/hsr_top
IR_TOP_DEF     ?= build/hsr_top/results/asap7/hsr_top/base/6_final.def
IR_TILE_DEF    ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.def

ir-maps-top:
	python3 scripts/ir_maps.py --ir $(IR_TOP_RUN)/ir --name hsr_top --limit-pct 1.875 --out build/ir_maps --width 160
	python3 scripts/ir_maps.py --ir $(IR_TOP_RUN)/ir --tile-ir $(IR_TILE_RUN)/ir --top-def $(IR_TOP_DEF) \
	  --tile-def $(IR_TILE_DEF) --name combined --limit-pct 3.0 --out build/ir_maps --width 160

ir-maps-test:
	@if python3 scripts/ir_maps.py --ir tests/cases/ir_bad --name bad --limit-pct 1.0 --out build/ir_maps_bad; then \
	  echo "ir-maps-test: a 7% drop passed"; exit 1; fi
	@if python3 scripts/ir_maps.py --ir tests/cases/ir_bad_combined/top --tile-ir tests/cases/ir_bad_combined/tile \
	    --top-def tests/cases/ir_bad_combined/top.def --tile-def tests/cases/ir_bad_combined/tile.def \
	    --name bad_combined --limit-pct 3.0 --out build/ir_maps_bad; then \
	  echo "ir-maps-test: a combined drop of 3.2% passed"; exit 1; fi
	@echo "ir-maps-test: the check failed on a 7% drop and on a combined drop of 3.2%"

# ============================================================================
# Well taps
# ============================================================================
# Sign-off's well check counts the tile's taps only where the top places the
# same tap master, which it does not, so this layer check stands in for it on
# the top's final GDS. A copy of the routed tile without the taps of one
# n-well strip must fail. Outside CI: they need the routed levels.
WELLS_TOP_GDS  ?= build/hsr_top/results/asap7/hsr_top/base/6_final.gds
WELLS_TILE_GDS ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.gds

wells-top:
	python3 scripts/well_taps.py $(WELLS_TOP_GDS)

wells-test:
	@if python3 scripts/well_taps.py $(WELLS_TILE_GDS) --remove-taps-at 33.75 9.99 > build/wells_bad.log 2>&1; then \
	  cat build/wells_bad.log; echo "wells-test: the check passed a tile without the taps of one strip"; exit 1; fi
	@grep -q "^WELL TAPS FAIL" build/wells_bad.log || { cat build/wells_bad.log; exit 1; }
	@grep "removed\|without a tap" build/wells_bad.log
	@echo "wells-test: the check failed on the tile without the taps of one strip"

# ============================================================================
# Flat timing
# ============================================================================
# Both levels' final netlists and parasitics in OpenSTA, the tile's SPEF on
# each of its eight instances, every mode at both corners. Outside CI: it
# needs the routed top and tile. FLAT_ALLOW_NO_TOP_SPEF=1 times a top without
# parasitics for development, which the report notes.
FLAT_TOP_RESULTS       ?= build/hsr_top/results/asap7/hsr_top/base
FLAT_TILE_RESULTS      ?= build/hsr_tile/results/asap7/hsr_tile/base
FLAT_TOP_NETLIST       ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF          ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST      ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF         ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_SRAM_LIB           = build/views/fakeregfile_64x64_zero_power.lib
FLAT_SESSIONS          ?= func_slow func_fast shift_slow shift_fast mbist_slow mbist_fast
FLAT_ALLOW_NO_TOP_SPEF ?= 0
FLAT_WORK              ?= build/flat_timing

FLAT_RUN = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
           FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) FLAT_SDC=constraints/hsr_top.sdc FLAT_SESSIONS="$(FLAT_SESSIONS)" \
           FLAT_SEQ_DIR=$(HANDOFF_SEQ_DIR) FLAT_ALLOW_NO_TOP_SPEF=$(FLAT_ALLOW_NO_TOP_SPEF) tclsh scripts/flat_timing_run.tcl

# The sessions read the sequential Liberty without the clock gates'
# conditional arc, as the hand-off's timing does (below).
flat-timing:
	@test -f $(FLAT_SRAM_LIB) || python3 scripts/zero_power_lib.py --output $(FLAT_SRAM_LIB)
	$(MAKE) --no-print-directory $(HANDOFF_SEQ_LIBS)
	FLAT_WORK=$(FLAT_WORK) $(FLAT_RUN)

# One session with gclk at 400 ps and no tile SPEF must fail, naming both.
flat-timing-test: FLAT_TILE_SPEF = $(FLAT_WORK)/bad/missing.spef
flat-timing-test: FLAT_SESSIONS  = func_slow

flat-timing-test:
	@test -f $(FLAT_SRAM_LIB) || python3 scripts/zero_power_lib.py --output $(FLAT_SRAM_LIB)
	$(MAKE) --no-print-directory $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(FLAT_WORK)/bad
	@if FLAT_WORK=$(FLAT_WORK)/bad FLAT_GCLK_PERIOD=400 $(FLAT_RUN) > $(FLAT_WORK)/bad/run.log 2>&1; then \
	  echo "flat-timing-test: the check passed a 400 ps gclk without tile parasitics"; exit 1; \
	fi
	@for fault in "gclk period overridden" "no tile SPEF" "setup WNS .* is below zero"; do \
	  grep -q "^  func slow: $$fault" $(FLAT_WORK)/bad/report.txt || \
	    { echo "flat-timing-test: no fault '$$fault' reported"; tail -20 $(FLAT_WORK)/bad/run.log; exit 1; }; \
	done
	@grep -q "^FLAT TIMING FAIL$$" $(FLAT_WORK)/bad/report.txt
	@echo "flat-timing-test: the check failed on a 400 ps gclk without tile parasitics"

# ============================================================================
# Floorplan and scan targets
# ============================================================================
FLOORPLAN_CHECK = openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

check-floorplan: tile-gpl
	CHECK_ODB=build/hsr_tile/results/asap7/hsr_tile/base/3_3_place_gp.odb CHECK_LEVEL=tile \
	  CHECK_CONFIG=flow/hsr_tile/config.mk $(FLOORPLAN_CHECK) > build/check_floorplan_tile.log 2>&1 \
	  || { tail -40 build/check_floorplan_tile.log; exit 1; }
	@tail -1 build/check_floorplan_tile.log

# The same check on a damaged copy must fail, naming each planted fault.
check-floorplan-test: tile-gpl
	@if CHECK_ODB=build/hsr_tile/results/asap7/hsr_tile/base/3_3_place_gp.odb CHECK_LEVEL=tile \
	    CHECK_CONFIG=flow/hsr_tile/config.mk CHECK_FAULT=tests/cases/floorplan_bad/fault.tcl \
	    $(FLOORPLAN_CHECK) > build/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-test: the check passed a damaged tile"; exit 1; \
	fi
	@for fault in "bk_wr_en is on the west edge" "chain .* is not connected" "enters the port band"; do \
	  grep -q "FLOORPLAN CHECK FAULT: .*$$fault" build/check_floorplan_bad.log || \
	    { echo "check-floorplan-test: no fault '$$fault' reported"; tail -20 build/check_floorplan_bad.log; exit 1; }; \
	done
	@echo "check-floorplan-test: the check failed on the damaged tile with every planted fault"

# The routed tile holds 58% within one point; a copy without 300 um2 of its
# cells must fail. Outside CI: they need the routed tile.
TILE_ROUTED_ODB = build/hsr_tile/results/asap7/hsr_tile/base/6_final.odb

check-floorplan-routed:
	CHECK_ODB=$(TILE_ROUTED_ODB) CHECK_LEVEL=tile CHECK_STAGE=routed CHECK_CONFIG=flow/hsr_tile/config.mk \
	  $(FLOORPLAN_CHECK) > build/check_floorplan_routed.log 2>&1 || { tail -40 build/check_floorplan_routed.log; exit 1; }
	@grep "utilisation\|^FLOORPLAN" build/check_floorplan_routed.log

check-floorplan-routed-test:
	@if CHECK_ODB=$(TILE_ROUTED_ODB) CHECK_LEVEL=tile CHECK_STAGE=routed CHECK_CONFIG=flow/hsr_tile/config.mk \
	    CHECK_FAULT=tests/cases/floorplan_routed_bad/fault.tcl $(FLOORPLAN_CHECK) > build/check_floorplan_routed_bad.log 2>&1; then \
	  echo "check-floorplan-routed-test: the check passed a tile without 300 um2 of cells"; exit 1; \
	fi
	@grep -q "FLOORPLAN CHECK FAULT: routed utilisation .* lies outside 57 to 59%" build/check_floorplan_routed_bad.log || \
	  { echo "check-floorplan-routed-test: no utilisation fault reported"; tail -20 build/check_floorplan_routed_bad.log; exit 1; }
	@echo "check-floorplan-routed-test: the check failed on the routed tile without 300 um2 of cells"

# ============================================================================
# Early constraint checks
# ============================================================================
early: early-tile early-top

early-tile: tile-gpl
	$(SIGNOFF) run signoff/hsr_tile.toml --early build/hsr_tile/results/asap7/hsr_tile/base/3_3_place_gp.odb \
	  -j $(SIGNOFF_JOBS) --out build/signoff/ci_tile_early

# The top's early check reads the synthesised top, which needs the tile's
# timing views. Here they come from the tile's global placement, in folders
# of their own, so that a full build's views and top stay as they are.
CI_TILE_VIEWS = build/ci/tile_views
CI_TOP_WORK   = build/ci/hsr_top

ci-tile-views: tile-gpl
	$(MAKE) -f flow/tile.mk tile-views TILE_VIEWS_SOURCE=3_3_place_gp TILE_VIEWS_DIR=$(CI_TILE_VIEWS)

early-top: ci-tile-views
	$(MAKE) -f flow/top.mk top-synth TILE_VIEWS=$(CI_TILE_VIEWS) TOP_WORK=$(CI_TOP_WORK)
	$(SIGNOFF) run signoff/hsr_top.toml --early $(CI_TOP_WORK)/results/asap7/hsr_top/base/1_2_yosys.v \
	  -D tile_views=$(CI_TILE_VIEWS) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

# ============================================================================
# Model checks (outside CI)
# ============================================================================
model:
	$(MAKE) -C model

# ============================================================================
# Full build and sign-off (outside CI)
# ============================================================================
# Every level from a clean checkout to GDS, the top's ECO included, then the
# sign-off command at both levels and the project's own checks. The tile's
# sign-off and checks run beside the top's flow, and the top's checks beside
# its sign-off run. Each branch runs its own steps one at a time (-j1), since
# several of them share a work folder. SIGNOFF_ARGS reaches both sign-off
# runs (--release, say).
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-tile signoff-top-flow signoff-top signoff-top-checks

signoff:
	$(MAKE) -f flow/tile.mk tile-place tile-cts tile-route tile-final tile-views
	$(MAKE) -j2 --no-print-directory signoff-tile signoff-top-flow
	$(MAKE) -f flow/tile.mk tile-views-signoff
	cmp build/hsr_top/power_sources.toml signoff/hsr_top.bumps.toml
	$(MAKE) -j2 --no-print-directory signoff-top signoff-top-checks
	$(MAKE) ir-maps-top power-classes-top bump-currents

signoff-tile:
	$(SIGNOFF) run signoff/hsr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/hsr_tile
	$(MAKE) -j1 scan-tile scan-tile-test ir-maps-tile check-floorplan-routed check-floorplan-routed-test power-classes-tile

signoff-top-flow:
	$(MAKE) -j1 -f flow/top.mk top-final top-ir-early top-tile-slews

signoff-top:
	$(SIGNOFF) run signoff/hsr_top.toml -D tile_views=build/hsr_tile/views_signoff -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	  --out build/signoff/hsr_top

signoff-top-checks:
	$(MAKE) -j1 scan-top scan-top-test scan-capture scan-capture-test mbist-sim mbist-sim-test flat-timing wells-top \
	  wells-test assert-test

# ============================================================================
# Hand-off views (outside CI)
# ============================================================================
# Both levels' GDS and final netlists, the abstracts, the tile's Liberty and
# the sign-off runs' parasitics, named by corner, with one flat SDC for each
# mode. The SDC is written on the routed database with all three corners
# loaded, so the port delays hang from one register for every corner. The
# tiles' early derate differs by corner and comes in a fragment per corner.
HANDOFF_DIR                ?= build/handoff
HANDOFF_TOP_RESULTS        ?= build/hsr_top/results/asap7/hsr_top/base
HANDOFF_TILE_RESULTS       ?= build/hsr_tile/results/asap7/hsr_tile/base
HANDOFF_TOP_SIGNOFF        ?= build/signoff/hsr_top
HANDOFF_TILE_SIGNOFF       ?= build/signoff/hsr_tile
HANDOFF_TILE_VIEWS         ?= build/hsr_tile/views
HANDOFF_TILE_SIGNOFF_VIEWS ?= build/hsr_tile/views_signoff
HANDOFF_TOP_SDC            ?= constraints/hsr_top.sdc
HANDOFF_TILE_SDC           ?= constraints/hsr_tile.sdc
HANDOFF_SRAM_LIB           ?= build/views/fakeregfile_64x64_zero_power.lib
HANDOFF_SEQ_DIR            ?= build/views/asap7_seq
HANDOFF_TECH_LEF            = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The top signs off with the tile's slow and fast views from
# tile-views-signoff where that has run, so the hand-off takes the same.
HANDOFF_TILE_TIMING = $(if $(wildcard $(HANDOFF_TILE_SIGNOFF_VIEWS)/hsr_tile_slow.lib),$(HANDOFF_TILE_SIGNOFF_VIEWS),$(HANDOFF_TILE_VIEWS))

# The falling GCLK arc of the kit's clock gates is conditional. Once
# scan_mode holds a gate open, the condition is true and OpenSTA drops the
# gate's unconditional arc, so no rising clock edge passes any gate in shift.
# The timing sessions here read a copy of the sequential Liberty without
# that condition.
HANDOFF_SEQ_LIBS = $(foreach corner,SS TT FF,$(foreach vt,RVT LVT SLVT,$(HANDOFF_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
HANDOFF_GATE_WHEN = when : "(ENA) + (!ENA \* SE)";

$(HANDOFF_SEQ_DIR)/%.lib: $(NLDM_DIR)/%.lib
	@mkdir -p $(@D)
	sed -z -E 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/\1/g' $< > $@
	test "$$(grep -c '$(HANDOFF_GATE_WHEN)' $@)" -lt "$$(grep -c '$(HANDOFF_GATE_WHEN)' $<)" || { rm $@; exit 1; }

HANDOFF_VIEW_FILES = hsr_top.gds hsr_tile.gds hsr_top.lef hsr_tile.lef hsr_top.v hsr_tile.v \
                     hsr_tile_SS.lib hsr_tile_TT.lib hsr_tile_FF.lib \
                     hsr_top_SS.spef hsr_top_TT.spef hsr_top_FF.spef hsr_tile_SS.spef hsr_tile_TT.spef hsr_tile_FF.spef \
                     hsr_top_func.sdc hsr_top_shift.sdc hsr_top_mbist.sdc hsr_tile_func.sdc hsr_tile_shift.sdc \
                     hsr_top_tile_early_SS.sdc hsr_top_tile_early_TT.sdc hsr_top_tile_early_FF.sdc

HANDOFF_VIEWS_hsr_top  = HANDOFF_SEQ_DIR=$(HANDOFF_SEQ_DIR) HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
                         HANDOFF_SDC=$(HANDOFF_TOP_SDC) HANDOFF_PARASITICS=$(HANDOFF_TOP_SIGNOFF)/parasitics \
                         HANDOFF_LIBS_SS="$(HANDOFF_DIR)/hsr_tile_SS.lib $(HANDOFF_SRAM_LIB)" \
                         HANDOFF_LIBS_TT="$(HANDOFF_DIR)/hsr_tile_TT.lib $(HANDOFF_SRAM_LIB)" \
                         HANDOFF_LIBS_FF="$(HANDOFF_DIR)/hsr_tile_FF.lib $(HANDOFF_SRAM_LIB)" \
                         HANDOFF_EARLY_SDC="$(foreach corner,slow typ fast,$(HANDOFF_TILE_TIMING)/hsr_tile_early_$(corner).sdc)"
HANDOFF_VIEWS_hsr_tile = HANDOFF_SEQ_DIR=$(HANDOFF_SEQ_DIR) HANDOFF_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb \
                         HANDOFF_SDC=$(HANDOFF_TILE_SDC) HANDOFF_PARASITICS=$(HANDOFF_TILE_SIGNOFF)/parasitics \
                         HANDOFF_LIBS_SS= HANDOFF_LIBS_TT= HANDOFF_LIBS_FF= HANDOFF_EARLY_SDC=

# Flat SDC of level $(1) in mode $(2)
handoff_sdc = HANDOFF_DESIGN=$(1) HANDOFF_MODE=$(2) HANDOFF_OUTPUT=$(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_VIEWS_$(1)) \
              FLOW_HOME=$(FLOW_HOME) openroad -no_splash -no_init -threads 2 -exit scripts/handoff_views.tcl \
              > $(HANDOFF_DIR)/logs/views_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/views_$(1)_$(2).log; exit 1; }

handoff: $(HANDOFF_SEQ_LIBS)
	@test -f $(HANDOFF_SRAM_LIB) || python3 scripts/zero_power_lib.py --output $(HANDOFF_SRAM_LIB)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/logs

# Layout, netlists and the tile's abstract
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_DIR)/hsr_top.gds
	cp $(HANDOFF_TILE_RESULTS)/6_final.gds $(HANDOFF_DIR)/hsr_tile.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_DIR)/hsr_top.v
	cp $(HANDOFF_TILE_RESULTS)/6_final.v $(HANDOFF_DIR)/hsr_tile.v
	cp $(HANDOFF_TILE_VIEWS)/hsr_tile.lef $(HANDOFF_DIR)/hsr_tile.lef

# Tile Liberty by corner
	cp $(HANDOFF_TILE_TIMING)/hsr_tile_slow.lib $(HANDOFF_DIR)/hsr_tile_SS.lib
	cp $(HANDOFF_TILE_VIEWS)/hsr_tile_typ.lib $(HANDOFF_DIR)/hsr_tile_TT.lib
	cp $(HANDOFF_TILE_TIMING)/hsr_tile_fast.lib $(HANDOFF_DIR)/hsr_tile_FF.lib

# Parasitics of the sign-off runs by corner
	for corner in SS TT FF; do \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/hsr_top_$$corner.spef; \
	  cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF_DIR)/hsr_tile_$$corner.spef; \
	done

# Flat SDC of each mode, and the top's abstract and tile derates from its
# first session
	HANDOFF_LEF=$(HANDOFF_DIR)/hsr_top.lef $(call handoff_sdc,hsr_top,func)
	$(call handoff_sdc,hsr_top,shift)
	$(call handoff_sdc,hsr_top,mbist)
	$(call handoff_sdc,hsr_tile,func)
	$(call handoff_sdc,hsr_tile,shift)
	@grep -h "^handoff_views" $(HANDOFF_DIR)/logs/views_*.log

	$(MAKE) --no-print-directory handoff-check

# ============================================================================
# Hand-off read-back
# ============================================================================
# Every view is read by the tool that would use it. OpenSTA times each level
# from its netlist, parasitics, SDC and Liberty (the top with the tile's
# view), and the worst setup and hold slacks must lie within 1% of the period
# (period_ns) of the sign-off run's figures for that mode and corner. KLayout
# opens both GDS files and OpenROAD reads both abstracts.
HANDOFF_REPORT_hsr_top  = $(HANDOFF_TOP_SIGNOFF)/report.json
HANDOFF_REPORT_hsr_tile = $(HANDOFF_TILE_SIGNOFF)/report.json
HANDOFF_MACROS_hsr_top  = $(HANDOFF_DIR)/hsr_tile_$(1).lib $(HANDOFF_SRAM_LIB)
HANDOFF_MACROS_hsr_tile =
HANDOFF_EARLY_hsr_top   = $(HANDOFF_DIR)/hsr_top_tile_early_$(1).sdc
HANDOFF_EARLY_hsr_tile  =

# Timing of level $(1) in mode $(2) at corner $(3). A session that stops
# early leaves no pass line, which fails handoff-check-timing.
handoff_timing = CHECK_DESIGN=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_NETLIST=$(HANDOFF_DIR)/$(1).v \
                 CHECK_SPEF=$(HANDOFF_DIR)/$(1)_$(3).spef CHECK_SDC=$(HANDOFF_DIR)/$(1)_$(2).sdc \
                 CHECK_EARLY="$(call HANDOFF_EARLY_$(1),$(3))" \
                 CHECK_LIBERTY="$(call HANDOFF_MACROS_$(1),$(3))" CHECK_SEQ_DIR=$(HANDOFF_SEQ_DIR) CHECK_REPORT=$(HANDOFF_REPORT_$(1)) \
                 FLOW_HOME=$(FLOW_HOME) \
                 sta -no_init -no_splash -threads 2 -exit scripts/handoff_timing.tcl \
                 > $(HANDOFF_DIR)/logs/timing_$(1)_$(2)_$(3).log 2>&1 || true

HANDOFF_TIMING_SESSIONS = 9

handoff-check: handoff-check-files handoff-check-timing handoff-check-gds handoff-check-lef
	@echo "handoff-check: every view in $(HANDOFF_DIR) was read back"

handoff-check-files:
	@missing=0; for view in $(HANDOFF_VIEW_FILES); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "HANDOFF CHECK FAULT: no view $$view in $(HANDOFF_DIR)"; missing=1; }; \
	done; exit $$missing

handoff-check-timing: $(HANDOFF_SEQ_LIBS)
	@test -f $(HANDOFF_SRAM_LIB) || python3 scripts/zero_power_lib.py --output $(HANDOFF_SRAM_LIB)
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/logs/timing_*.log
	$(call handoff_timing,hsr_top,func,SS)
	$(call handoff_timing,hsr_top,func,TT)
	$(call handoff_timing,hsr_top,func,FF)
	$(call handoff_timing,hsr_top,shift,SS)
	$(call handoff_timing,hsr_top,mbist,SS)
	$(call handoff_timing,hsr_tile,func,SS)
	$(call handoff_timing,hsr_tile,func,TT)
	$(call handoff_timing,hsr_tile,func,FF)
	$(call handoff_timing,hsr_tile,shift,SS)
	@grep -h "^handoff_timing\|^HANDOFF CHECK FAULT" $(HANDOFF_DIR)/logs/timing_*.log || true
	@test "$$(grep -l '^HANDOFF TIMING PASS$$' $(HANDOFF_DIR)/logs/timing_*.log | wc -l)" = $(HANDOFF_TIMING_SESSIONS) || \
	  { echo "handoff-check-timing: not every session passed"; exit 1; }

handoff-check-gds:
	@mkdir -p $(HANDOFF_DIR)/logs
	python3 scripts/handoff_gds.py --top $(HANDOFF_DIR)/hsr_top.gds --tile $(HANDOFF_DIR)/hsr_tile.gds \
	  --top-report $(HANDOFF_REPORT_hsr_top) --tile-report $(HANDOFF_REPORT_hsr_tile) > $(HANDOFF_DIR)/logs/gds.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/logs/gds.log; exit 1; }
	@cat $(HANDOFF_DIR)/logs/gds.log

handoff-check-lef:
	@mkdir -p $(HANDOFF_DIR)/logs
	CHECK_TECH_LEF=$(HANDOFF_TECH_LEF) CHECK_LEFS="hsr_tile $(HANDOFF_DIR)/hsr_tile.lef hsr_top $(HANDOFF_DIR)/hsr_top.lef" \
	  openroad -no_splash -no_init -threads 1 -exit scripts/handoff_lef.tcl > $(HANDOFF_DIR)/logs/lef.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/logs/lef.log; exit 1; }
	@grep "^handoff_lef" $(HANDOFF_DIR)/logs/lef.log
	@! grep "^\[ERROR\|^\[WARNING" $(HANDOFF_DIR)/logs/lef.log

# A copy of the views in which the top's mbist SDC is its shift SDC, the
# tile's FF Liberty is its SS view, the top's GDS is cut short and the tile's
# FF parasitics are missing must fail, with a fault reported for each.
HANDOFF_BAD_DIR = $(HANDOFF_DIR)_bad

handoff-check-test:
	rm -rf $(HANDOFF_BAD_DIR)
	mkdir -p $(HANDOFF_BAD_DIR)
	for view in $(HANDOFF_VIEW_FILES); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD_DIR)/$$view; done
	ln -sfn $(abspath $(HANDOFF_DIR))/hsr_top_shift.sdc $(HANDOFF_BAD_DIR)/hsr_top_mbist.sdc
	ln -sfn $(abspath $(HANDOFF_DIR))/hsr_tile_SS.lib $(HANDOFF_BAD_DIR)/hsr_tile_FF.lib
	rm $(HANDOFF_BAD_DIR)/hsr_top.gds $(HANDOFF_BAD_DIR)/hsr_tile_FF.spef
	head -c 50000000 $(HANDOFF_DIR)/hsr_top.gds > $(HANDOFF_BAD_DIR)/hsr_top.gds
	@if $(MAKE) -k --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/check.log 2>&1; then \
	  echo "handoff-check-test: the check passed the damaged views"; exit 1; \
	fi
	@for fault in "no view hsr_tile_FF.spef" "hsr_top mbist SS: setup slack .* from the sign-off figure" \
	    "hsr_top func FF: hold slack .* from the sign-off figure" \
	    "hsr_tile func FF: hsr_tile_FF.spef" "hsr_top.gds cannot be read"; do \
	  grep -q "HANDOFF CHECK FAULT: .*$$fault" $(HANDOFF_BAD_DIR)/check.log || \
	    { echo "handoff-check-test: no fault '$$fault' reported"; tail -20 $(HANDOFF_BAD_DIR)/check.log; exit 1; }; \
	done
	@grep "HANDOFF CHECK FAULT" $(HANDOFF_BAD_DIR)/check.log
	@echo "handoff-check-test: the check failed on the damaged views with every planted fault"
