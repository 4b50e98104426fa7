# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the top level hsr_top
# ----------------------------------------------------------------------------
# Paths count from the project root, which is make's working directory.

export DESIGN_NAME     = hsr_top
export DESIGN_NICKNAME = hsr_top
export PLATFORM        = asap7
export NUM_CORES      ?= 8

# ============================================================================
# Views of the tile and the SRAM
# ============================================================================
TILE_VIEWS     ?= build/hsr_tile/views
TILE_GDS       ?= build/hsr_tile/results/asap7/hsr_tile/base/6_final.gds
TILE_LEF       ?= $(TILE_VIEWS)/hsr_tile.lef
TILE_SLOW_LIB  ?= $(TILE_VIEWS)/hsr_tile_slow.lib
TILE_FAST_LIB  ?= $(TILE_VIEWS)/hsr_tile_fast.lib
SRAM_LEF        = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIB        = build/views/fakeregfile_64x64_zero_power.lib

export ADDITIONAL_LEFS = $(TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB) $(SRAM_LIB)
export ADDITIONAL_GDS  = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Corners
# ============================================================================
# Synthesis maps at the slow corner; the later stages repair both.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB) $(SRAM_LIB)

# ============================================================================
# Synthesis
# ============================================================================
export VERILOG_FILES         ?= rtl/hsr_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/top/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = constraints/hsr_top.sdc

# The flow mode leaves scan_en and scan_mode free and limits clock slew
export SIGNOFF_MODE           = flow
export ABC_CLOCK_PERIOD_IN_PS = 943
export ABC_AREA               = 1
export ADDER_MAP_FILE         =
export ASAP7_USE_VT           = RVT LVT

# ============================================================================
# Floorplan
# ============================================================================
# Die and core in um. The height holds four tile rows of 132.84 um and three
# 10.8 um channels (563.8 um) above a south band of about 62 um for the
# decoder, tracker and resolve. The width holds two 67.5 um tile columns, two
# bank columns a side and a spine of about 39 um. The core is symmetric about
# the die's centre line, so east copies mirror west ones exactly.
export DIE_AREA            = 0 0 244.8 628.4
export CORE_AREA           = 2.177 2.16 242.623 626.24
export MACRO_PLACEMENT_TCL = flow/scripts/top_floorplan.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export PDN_TCL             = flow/scripts/top_pdn.tcl

# ============================================================================
# Scan
# ============================================================================
# The top's own flops form chains 64 to 71; chains 0 to 63 run through the
# tiles. The TAP's flops and every synchroniser's first stage stay plain.
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export SCAN_KEEP_PLAIN     = u_tap.* *.meta*
export SCAN_FIRST_CHAIN    = 64
export SCAN_CHAINS         = 8
export SCAN_PORT_BUFFERS   = 1

# ============================================================================
# Placement
# ============================================================================
# The placer's congestion estimate counts the tiles' blocked layers as
# overflow wherever a net crosses a tile row, so its routability loop only
# inflates cells and never settles. Congestion is judged at global route.
export PRE_GLOBAL_PLACE_TCL   = flow/scripts/top_pre_place.tcl
export PLACE_DENSITY          = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL  = flow/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = flow/scripts/top_post_place.tcl
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# ============================================================================
# Clock tree and repair
# ============================================================================
# The tree builder grows the register tree from the port. The tiles and the
# bank macros hang on the spine trunk, built after it (top_clock_trunk.tcl).
export PRE_CTS_TCL            = flow/scripts/top_clock_detach.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/top_post_cts.tcl
export TOP_CLOCK_TRUNK_TCL    = flow/scripts/top_clock_trunk.tcl
export HOLD_SLACK_MARGIN      = 15

# Repair keeps slew a fifth under Liberty's 320 ps: the routed top read up to
# 402 ps at SS on nets that met the limit on the global route (run S11).
export SLEW_MARGIN            = 20
export SETUP_SLACK_MARGIN     = 0
export TOP_SDC                = constraints/hsr_top.sdc

# Timing is repaired again on the global route's parasitics, which add about
# 50 ps to the tag macros' write data over the placement estimate.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/top_layer_rc.tcl

# ============================================================================
# Route and finish
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL    = flow/scripts/top_pre_final.tcl
