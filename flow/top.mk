# ----------------------------------------------------------------------------
# top.mk  Make targets of the top-level flow
# ----------------------------------------------------------------------------
# Included by the root Makefile, or run alone: make -f flow/top.mk top-place

FLOW_HOME       ?= /opt/orfs/flow
TOP_CONFIG      := flow/hsr_top/config.mk
TOP_WORK        := build/hsr_top
TOP_RESULTS     := $(TOP_WORK)/results/asap7/hsr_top/base
TOP_STAMPS      := $(TOP_WORK)/stamps
# 12 threads: the top's detailed route from P21's global route took 38.9 min
# at 12 threads against 47.1 at 8, peaked at 33.7 GB against 32.5 GB, and
# wrote the same database byte for byte (run X47)
TOP_THREADS     ?= 12
TOP_SRAM_LIB    := build/views/fakeregfile_64x64_zero_power.lib
TILE_VIEWS      ?= build/hsr_tile/views
TILE_GDS_FILE   ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.gds

# The platform sets DONT_USE_CELLS after the design's config, so the scan-less
# DFFHQx4 is barred here.
TOP_DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS         = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
                   NUM_CORES=$(TOP_THREADS) TILE_VIEWS=$(TILE_VIEWS) TILE_GDS=$(TILE_GDS_FILE) DONT_USE_CELLS="$(TOP_DONT_USE)" $(TOP_ORFS_ARGS)

# The ECO stage may swap cells to SLVT, so it and every stage after it load
# all three threshold flavours (LEF, Liberty and GDS).
TOP_ORFS_ECO     = $(TOP_ORFS) ASAP7_USE_VT="RVT LVT SLVT"

# ============================================================================
# Stage inputs
# ============================================================================
TOP_RTL         := rtl/hsr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SYNTH_IN    := $(TOP_RTL) constraints/hsr_top.sdc $(TOP_CONFIG) $(TOP_SRAM_LIB) $(TILE_VIEWS)/hsr_tile_slow.lib
TOP_FLOOR_IN    := flow/scripts/top_floorplan.tcl flow/scripts/top_pins.tcl flow/scripts/top_pdn.tcl flow/scripts/scan_swap.tcl $(TOP_CONFIG) $(TILE_VIEWS)/hsr_tile.lef
TOP_CTS_IN      := $(TILE_VIEWS)/hsr_tile_clock_fast.tcl flow/scripts/top_tree_procs.tcl flow/scripts/top_clock_detach.tcl flow/scripts/top_clock_trunk.tcl flow/scripts/top_link_tree.tcl flow/scripts/top_post_cts.tcl $(TOP_CONFIG)
TOP_GRT_IN      := flow/scripts/top_layer_rc.tcl $(TOP_CONFIG)
TOP_PLACE_IN    := flow/scripts/top_layer_rc.tcl flow/scripts/top_pre_place.tcl flow/scripts/top_tree_procs.tcl flow/scripts/scan_stitch.tcl flow/scripts/top_post_place.tcl flow/scripts/top_post_cts.tcl flow/scripts/top_report.tcl $(TOP_CONFIG)
TOP_ROUTE_IN    := $(TOP_CONFIG)
TOP_TILE_EARLY  := $(TILE_VIEWS)/hsr_tile_early_slow.sdc $(TILE_VIEWS)/hsr_tile_early_fast.sdc
TOP_ECO_IN      := $(TOP_TILE_EARLY) flow/scripts/top_eco.tcl flow/scripts/top_eco_apply.tcl flow/scripts/top_eco_clock.tcl \
                   flow/scripts/top_eco_extract.tcl flow/scripts/top_eco_route.tcl flow/scripts/top_eco_hold.tcl flow/scripts/top_eco_mend_procs.tcl flow/scripts/top_eco_procs.tcl \
                   flow/scripts/top_link_procs.tcl flow/scripts/top_tree_procs.tcl flow/scripts/top_layer_rc.tcl $(TOP_CONFIG)
TOP_FINAL_IN    := flow/scripts/top_pre_final.tcl $(TOP_CONFIG) $(TILE_GDS_FILE)

include flow/stamp.mk

TOP_STAMP_SETTINGS = $(TOP_ORFS_ARGS) $(VERILOG_FILES) $(TILE_VIEWS)

$(eval $(call stage_stamp,$(TOP_STAMPS)/synth.hash,$(TOP_SYNTH_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/1_1_yosys_canonicalize.rtlil))
$(eval $(call stage_stamp,$(TOP_STAMPS)/floorplan.hash,$(TOP_FLOOR_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/2_1_floorplan.odb))
$(eval $(call stage_stamp,$(TOP_STAMPS)/place.hash,$(TOP_PLACE_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/3_1_place_gp_skip_io.odb))
$(eval $(call stage_stamp,$(TOP_STAMPS)/cts.hash,$(TOP_CTS_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/4_1_cts.odb))
$(eval $(call stage_stamp,$(TOP_STAMPS)/grt.hash,$(TOP_GRT_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/5_1_grt.odb))
$(eval $(call stage_stamp,$(TOP_STAMPS)/route.hash,$(TOP_ROUTE_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/5_2_route.odb))
$(eval $(call stage_stamp,$(TOP_STAMPS)/eco.hash,$(TOP_ECO_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/5_4_eco.odb))
$(eval $(call stage_stamp,$(TOP_STAMPS)/final.hash,$(TOP_FINAL_IN),$(TOP_STAMP_SETTINGS),$(TOP_RESULTS)/6_1_fill.odb))

# The zero-power macro view is made by date, so it is made before the
# results take their common date.
.PHONY: top-dates
top-dates: $(TOP_SRAM_LIB)
	@$(call stage_dates,$(TOP_RESULTS))

# ============================================================================
# Views
# ============================================================================
$(TOP_SRAM_LIB): scripts/zero_power_lib.py
	python3 scripts/zero_power_lib.py --output $@

# ============================================================================
# Stages
# ============================================================================
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-ir-early top-tile-slews top-clean

top-synth: top-dates $(TOP_SRAM_LIB) $(TOP_STAMPS)/synth.hash
	$(TOP_ORFS) synth

top-floorplan: top-synth $(TOP_STAMPS)/floorplan.hash
	$(TOP_ORFS) floorplan

top-place: top-floorplan $(TOP_STAMPS)/place.hash
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_report.tcl RUN_LOG_NAME_STEM=3_8_report \
	  TOP_REPORT=$(TOP_WORK)/place_report.txt

# TOP_CTS_FROM= starts the tree from the placement already in TOP_WORK
TOP_CTS_FROM    ?= top-place

top-cts: $(TOP_CTS_FROM) $(TOP_STAMPS)/cts.hash
	$(TOP_ORFS) cts
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=4_2_clock_report \
	  TOP_REPORT_DB=4_cts.odb TOP_REPORT=$(TOP_WORK)/cts_report.txt

top-grt: top-cts $(TOP_STAMPS)/grt.hash
	$(TOP_ORFS) grt
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_clock_report.tcl RUN_LOG_NAME_STEM=5_2_clock_report \
	  TOP_REPORT_DB=5_1_grt.odb TOP_REPORT=$(TOP_WORK)/grt_report.txt

top-route: top-grt $(TOP_STAMPS)/route.hash
	$(TOP_ORFS) route

# The ECO stage runs in steps, each redone when its input is newer than its
# result (a change of the stage's inputs removes the first result):
#   1. top_eco.tcl swaps the cells on the paths that the extracted router
#      result misses at SS to faster threshold flavours of the same
#      footprint, and top_eco_apply.tcl applies the list (5_4_eco).
#   2. top_eco_clock.tcl pads the link subtree's leaves and gives a far
#      register its own leaf, timed on step 1's extraction, and routes
#      (5_5_eco_clock); top_eco_extract.tcl extracts the result.
#   3. top_eco_route.tcl mends slew and inserts hold cells on that
#      extraction, and routes (5_6_eco_route).
#   4. top_eco.tcl and top_eco_apply.tcl again (5_7_eco).
#   5. top_eco_hold.tcl on step 4's result and extraction: clock-pin slew by
#      driver clones, the loads of wide nets near the slew limit split behind
#      buffers, pads ahead of early port registers' leaves and early tile
#      clock pins (top_eco_mend_procs.tcl), slew and hold, rerouting only the
#      nets that it touches (5_8_eco_hold). Step 3 routes every net again,
#      which moved long nets' loads and clock arrivals (S28 on step 4's
#      result).
#   6. top_eco.tcl and top_eco_apply.tcl a third time (5_9_eco).
#   7. top_eco_hold.tcl again, on step 6's extraction (5_10_eco_hold): step 5
#      repairs hold before its new clock nets are extracted, and step 6 found
#      a shift path 7.4 ps short of hold at FF behind a split leaf (P21d).
#      With nothing to mend it writes its input again without a route.
#   8. top_eco.tcl and top_eco_apply.tcl a fourth time (5_11_eco).
#   9. top_eco_hold.tcl a third time, on step 8's extraction (5_12_eco_hold):
#      step 7's hold repair estimated +8.0 ps at SS before its route, and
#      step 8's extraction of the routed result read -0.6 ps (P24).
#  10. top_eco.tcl and top_eco_apply.tcl a fifth time (5_13_eco), which
#      replaces 5_route.odb for the finish stage.
# P22 ran the load splits and pads as a ninth step of their own, with three
# more steps after it, on P21d's result, whose steps 5 and 7 had none.
# Each step times the tile views with the early derate that tile_views.tcl
# writes beside them.
TOP_ECO_RUN = $(TOP_ORFS_ECO) run RUN_SCRIPT=flow/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(2) TOP_ECO_REPORT=$(TOP_WORK)/$(2)_report.txt \
              TOP_TILE_EARLY_SDC="$(TOP_TILE_EARLY)"

# $(call TOP_ECO_SWAPS,INPUT,OUTPUT): top_eco.tcl finds the flavour swaps on
# INPUT.odb and top_eco_apply.tcl applies them to it as OUTPUT (steps 1, 4, 6, 8, 10)
TOP_ECO_SWAPS = $(call TOP_ECO_RUN,top_eco,$(2)) TOP_ECO_IN=$(1).odb TOP_ECO_OUT=$(2) || exit 1; \
                $(call TOP_ECO_RUN,top_eco_apply,$(2)_apply) TOP_ECO_IN=$(1).odb TOP_ECO_OUT=$(2) || exit 1

# $(call TOP_ECO_HOLD,INPUT,OUTPUT): top_eco_hold.tcl on INPUT.odb and the
# extraction that the swap step wrote beside it (steps 5, 7 and 9)
TOP_ECO_HOLD  = $(call TOP_ECO_RUN,top_eco_hold,$(2)) TOP_ECO_IN=$(1).odb TOP_ECO_SPEF=$(TOP_RESULTS)/$(1).spef \
                TOP_ECO_OUT=$(2) || exit 1

# $(call TOP_ECO_STEP,INPUT,RESULT,COMMANDS): COMMANDS when RESULT is missing
# or older than INPUT, after removing the finish stage's input
TOP_ECO_STEP  = @if [ ! -f $(TOP_RESULTS)/$(2) ] || [ $(TOP_RESULTS)/$(1) -nt $(TOP_RESULTS)/$(2) ]; then \
                  rm -f $(TOP_RESULTS)/6_1_fill.odb; \
                  $(3); \
                fi

top-eco: top-route $(TOP_STAMPS)/eco.hash
	$(call TOP_ECO_STEP,5_3_fillcell.odb,5_4_eco.odb,$(call TOP_ECO_SWAPS,5_3_fillcell,5_4_eco))
	$(call TOP_ECO_STEP,5_4_eco.odb,5_5_eco_clock.spef,$(call TOP_ECO_RUN,top_eco_clock,5_5_eco_clock) TOP_ECO_IN=5_4_eco.odb \
	  TOP_ECO_SPEF=$(TOP_RESULTS)/5_4_eco.spef TOP_ECO_OUT=5_5_eco_clock || exit 1; \
	  $(call TOP_ECO_RUN,top_eco_extract,5_5_eco_extract) TOP_ECO_IN=5_5_eco_clock.odb || exit 1)
	$(call TOP_ECO_STEP,5_5_eco_clock.spef,5_6_eco_route.odb,$(call TOP_ECO_RUN,top_eco_route,5_6_eco_route) TOP_ECO_IN=5_5_eco_clock.odb \
	  TOP_ECO_SPEF=$(TOP_RESULTS)/5_5_eco_clock.spef TOP_ECO_OUT=5_6_eco_route || exit 1)
	$(call TOP_ECO_STEP,5_6_eco_route.odb,5_7_eco.odb,$(call TOP_ECO_SWAPS,5_6_eco_route,5_7_eco))
	$(call TOP_ECO_STEP,5_7_eco.odb,5_8_eco_hold.odb,$(call TOP_ECO_HOLD,5_7_eco,5_8_eco_hold))
	$(call TOP_ECO_STEP,5_8_eco_hold.odb,5_9_eco.odb,$(call TOP_ECO_SWAPS,5_8_eco_hold,5_9_eco))
	$(call TOP_ECO_STEP,5_9_eco.odb,5_10_eco_hold.odb,$(call TOP_ECO_HOLD,5_9_eco,5_10_eco_hold))
	$(call TOP_ECO_STEP,5_10_eco_hold.odb,5_11_eco.odb,$(call TOP_ECO_SWAPS,5_10_eco_hold,5_11_eco))
	$(call TOP_ECO_STEP,5_11_eco.odb,5_12_eco_hold.odb,$(call TOP_ECO_HOLD,5_11_eco,5_12_eco_hold))
	$(call TOP_ECO_STEP,5_12_eco_hold.odb,5_13_eco.odb,$(call TOP_ECO_SWAPS,5_12_eco_hold,5_13_eco); \
	  cp $(TOP_RESULTS)/5_13_eco.odb $(TOP_RESULTS)/5_route.odb)

top-final: top-eco $(TOP_STAMPS)/final.hash
	$(TOP_ORFS_ECO) finish

# Input transitions at the tile pins, for the tile's sign-off views
top-tile-slews: top-final
	for corner in slow fast; do \
	  $(TOP_ORFS_ECO) run RUN_SCRIPT=flow/scripts/tile_slews.tcl CORNERS=$$corner \
	    TILE_SLEWS_DIR=$(TOP_WORK)/tile_slews RUN_LOG_NAME_STEM=6_tile_slews_$$corner || exit 1; \
	done

# Static drop at 1.25 times the planned peak, fed at the bumps
top-ir-early: top-place
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_ir_early.tcl RUN_LOG_NAME_STEM=3_9_ir_early \
	  TOP_IR_DB=$(TOP_RESULTS)/3_place.odb TOP_IR_OUT=$(TOP_WORK)

top-clean:
	rm -rf $(TOP_WORK)
