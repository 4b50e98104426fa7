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
.PHONY: check-floorplan check-floorplan-test ci-tile-views xprop xprop-test scan-tile scan-tile-test scan-top scan-top-test ir-maps-tile ir-maps-top ir-maps-test flat-timing flat-timing-test

# ============================================================================
# Continuous integration
# ============================================================================
test: function xprop xprop-test ir-maps-test tile-gpl tile-gpl-check-test check-floorplan check-floorplan-test early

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
# Scan shift simulation
# ============================================================================
# The tile's final netlist shifts a random stream through every chain in
# Icarus, with cell models that Yosys writes from the kit's typical Liberty
# (the clock gate's own model aside, which Yosys cannot read). A netlist with
# one scan input tied low must fail. Outside CI: it needs the routed tile.
NLDM_DIR          = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_WORK         = build/scan
SCAN_TILE_NETLIST = build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
SCAN_TILE_BENCH   = $(SCAN_WORK)/cells.v tb/models/asap7_clock_gate.sv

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

scan-tile-test: $(SCAN_WORK)/cells.v
	sed -e '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_TILE_NETLIST) > $(SCAN_WORK)/tile_cut.v
	iverilog -g2012 -s scan_shift_tile_tb -o $(SCAN_WORK)/tile_cut.vvp $(SCAN_TILE_BENCH) $(SCAN_WORK)/tile_cut.v tb/scan_shift_tile_tb.sv
	vvp -n $(SCAN_WORK)/tile_cut.vvp > $(SCAN_WORK)/tile_cut.log
	@grep -q "^SCAN FAIL" $(SCAN_WORK)/tile_cut.log || { echo "scan-tile-test: a cut chain shifted"; exit 1; }
	@echo "scan-tile-test: the simulation failed on a netlist with a cut chain"

# The top's netlist runs with the tile's netlist below it in Verilator, with
# its C++ built at -O0. A run takes about five minutes, where Icarus takes
# about twenty. The cut netlist ties low the first scan input in the top's
# netlist, which lies on one of the top's own chains. Outside CI: it needs
# the routed top.
SCAN_TOP_WORK          = build/scan_top
SCAN_TOP_NETLIST      ?= build/hsr_top/results/asap7/hsr_top/base/6_final.v
SCAN_TOP_TILE_NETLIST ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.v
SCAN_TOP_BENCH         = $(SCAN_WORK)/cells.v tb/models/asap7_clock_gate.sv tb/models/fakeregfile_64x64.sv $(SCAN_TOP_TILE_NETLIST)
SCAN_TOP_VERILATOR     = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
                         -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module scan_shift_top_tb

scan-top: $(SCAN_WORK)/cells.v
	@mkdir -p $(SCAN_TOP_WORK)
	$(SCAN_TOP_VERILATOR) -Mdir $(SCAN_TOP_WORK)/top $(SCAN_TOP_BENCH) $(SCAN_TOP_NETLIST) tb/scan_shift_top_tb.sv > $(SCAN_TOP_WORK)/top_build.log 2>&1 || { tail -20 $(SCAN_TOP_WORK)/top_build.log; exit 1; }
	timeout 600 $(SCAN_TOP_WORK)/top/Vscan_shift_top_tb > $(SCAN_TOP_WORK)/top.log
	@grep "^chain\|^SCAN" $(SCAN_TOP_WORK)/top.log
	@grep -q "^SCAN PASS" $(SCAN_TOP_WORK)/top.log

scan-top-test: $(SCAN_WORK)/cells.v
	@mkdir -p $(SCAN_TOP_WORK)
	sed -e '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SCAN_TOP_NETLIST) > $(SCAN_TOP_WORK)/top_cut.v
	$(SCAN_TOP_VERILATOR) -Mdir $(SCAN_TOP_WORK)/top_cut $(SCAN_TOP_BENCH) $(SCAN_TOP_WORK)/top_cut.v tb/scan_shift_top_tb.sv > $(SCAN_TOP_WORK)/top_cut_build.log 2>&1 || { tail -20 $(SCAN_TOP_WORK)/top_cut_build.log; exit 1; }
	timeout 600 $(SCAN_TOP_WORK)/top_cut/Vscan_shift_top_tb > $(SCAN_TOP_WORK)/top_cut.log
	@grep "fail$$\|^SCAN" $(SCAN_TOP_WORK)/top_cut.log || true
	@grep -q "^SCAN FAIL" $(SCAN_TOP_WORK)/top_cut.log || { echo "scan-top-test: a cut chain shifted"; exit 1; }
	@echo "scan-top-test: the simulation failed on a netlist with a cut chain"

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
           FLAT_ALLOW_NO_TOP_SPEF=$(FLAT_ALLOW_NO_TOP_SPEF) tclsh scripts/flat_timing_run.tcl

flat-timing:
	@test -f $(FLAT_SRAM_LIB) || python3 scripts/zero_power_lib.py --output $(FLAT_SRAM_LIB)
	FLAT_WORK=$(FLAT_WORK) $(FLAT_RUN)

# One session with gclk at 400 ps and no tile SPEF must fail, naming both.
flat-timing-test: FLAT_TILE_SPEF = $(FLAT_WORK)/bad/missing.spef
flat-timing-test: FLAT_SESSIONS  = func_slow

flat-timing-test:
	@test -f $(FLAT_SRAM_LIB) || python3 scripts/zero_power_lib.py --output $(FLAT_SRAM_LIB)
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
# sign-off command at both levels and the project's own checks.
TOP_FINAL = build/hsr_top/results/asap7/hsr_top/base

signoff:
	$(MAKE) -f flow/tile.mk tile-place tile-cts tile-route tile-final tile-views
	$(SIGNOFF) run signoff/hsr_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/hsr_tile
	$(MAKE) scan-tile scan-tile-test ir-maps-tile
	$(MAKE) -f flow/top.mk top-final top-ir-early
	cmp build/hsr_top/power_sources.toml signoff/hsr_top.bumps.toml
	$(SIGNOFF) run signoff/hsr_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/hsr_top
	$(MAKE) scan-top scan-top-test flat-timing ir-maps-top

# Hand-off views of the routed top
handoff:
	@test -f $(TOP_FINAL)/6_final.gds || { echo "handoff: the top has no routed GDS yet"; exit 1; }
	mkdir -p build/handoff
	cp $(TOP_FINAL)/6_final.gds build/handoff/hsr_top.gds
	cp $(TOP_FINAL)/6_final.v build/handoff/hsr_top.v
	cp $(TOP_FINAL)/6_final.spef build/handoff/hsr_top.spef
	cp constraints/hsr_top.sdc build/handoff/hsr_top.sdc
