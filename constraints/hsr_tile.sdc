# ----------------------------------------------------------------------------
# hsr_tile.sdc  Tile constraints for functional and scan shift modes
# ----------------------------------------------------------------------------
# Times in ps, capacitance in fF.

# ============================================================================
# Mode
# ============================================================================
# The flow reads this file with SIGNOFF_MODE = flow: functional clocking with
# scan_en and scan_mode left free, so that shift paths get hold repair too.
# The mode views is func without driving cells, for the timing views that the
# top reads. write_timing_model would add a driver's delay to every arc of its
# pin, and the top times its own drivers.
if {[info exists ::SIGNOFF_MODE]} {
  set ::hsr_tile_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set ::hsr_tile_mode $::env(SIGNOFF_MODE)
} else {
  set ::hsr_tile_mode func
}
if {$::hsr_tile_mode ni {func shift flow views}} {
  error "hsr_tile.sdc: unknown SIGNOFF_MODE $::hsr_tile_mode"
}

# ============================================================================
# Clock gclk
# ============================================================================
if {$::hsr_tile_mode eq "shift"} {
  set ::hsr_tile_period 10000
} else {
  set ::hsr_tile_period 943
}

create_clock -name gclk -period $::hsr_tile_period [get_ports gclk]
set_clock_uncertainty -setup 30 [get_clocks gclk]
set_clock_uncertainty -hold 8 [get_clocks gclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Test mode pins
# ============================================================================
# Scan enable and scan mode are static in each sign-off mode. In func they are
# held low, in shift high, so that each mode times only its own paths.
if {$::hsr_tile_mode in {func views}} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}
if {$::hsr_tile_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# ============================================================================
# Drivers and loads
# ============================================================================
if {$::hsr_tile_mode ne "views"} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival gclk]

# ============================================================================
# Broadcast and reset inputs
# ============================================================================
# A spine stage copy sits in the channel between the two rows that it feeds,
# up to about 160 um from the tile's port registers: 100 clock to output at
# SS, 230 of repeated wire at the 1.45 ps/um measured on the routed top (run
# S5) and 30 of top skew, rounded up to 400. The nearest tile may see the
# same register with no wire at the fast corner.
set spine_inputs [get_ports {bc_valid bc_data[*] bc_tile_id[*] rst_n}]
set_input_delay {*}$outside -max 400 $spine_inputs
set_input_delay {*}$outside -min 0   $spine_inputs

# ============================================================================
# Credit and event outputs
# ============================================================================
# The decoder and tracker sit at the south end, up to 700 um away:
# 420 of repeated wire, 25 setup, 30 of top skew.
set south_outputs [get_ports {bc_credit ev_drained ev_slot[*] ev_busy}]
set_output_delay {*}$outside -max 475 $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs

# ============================================================================
# Bank macro outputs
# ============================================================================
# The macros are clocked 50 to 90 ps ahead of the tile at the fast corner, and
# up to about twice that at the slow corner, where the lead is made of the same
# buffers. Setup at a macro pin: 55 setup with its 10% derate, 180 advance, 40
# through the BIST mux in the bank and 15 across the channel, rounded up to
# 300. Hold: the 55 ps hold less the 50 ps least advance is covered by the mux
# and channel, so the least delay is 0.
set bank_outputs [get_ports {bk_rd_en bk_rd_addr[*] bk_wr_*}]
set_output_delay {*}$outside -max 300 $bank_outputs
set_output_delay {*}$outside -min 0   $bank_outputs

# ============================================================================
# Bank macro inputs
# ============================================================================
# Read data leaves the macro 218 ps after its clock (240 late and 196 early
# with the derate). Latest: 240 - 50 advance + 15 channel. Earliest:
# 196 - 90 advance, rounded down.
set_input_delay {*}$outside -max 210 [get_ports {bk_rd_depth[*]}]
set_input_delay {*}$outside -min 100 [get_ports {bk_rd_depth[*]}]

# The block-map bit comes from a bank register on the top's own clock tap:
# 60 clock to output, 40 of wire, 30 of top skew.
set_input_delay {*}$outside -max 130 [get_ports bk_rd_valid]
set_input_delay {*}$outside -min 0   [get_ports bk_rd_valid]

# ============================================================================
# Scan ports
# ============================================================================
# Chains hop between tiles through the top, so 35% of the period is left
# outside the tile at each end. scan_en and scan_mode fan out from the top's
# pins like the broadcast.
set scan_budget [expr {round(0.35 * $::hsr_tile_period)}]
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 300 [get_ports {scan_en scan_mode}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_mode}]
