# ----------------------------------------------------------------------------
# hsr_top.sdc  Top-level constraints for func, shift and mbist
# ----------------------------------------------------------------------------
# Units are ps and fF. SIGNOFF_MODE selects the mode (func, shift or mbist).
# The flow reads the mode flow: functional clocking with scan_en and
# scan_mode left free, so that shift paths get hold repair, and with the
# clock slew limit on the trees. scan_en and scan_mode carry no input delay
# there: they are static in every sign-off mode, and a tree across the die
# settles within one 10 ns shift period but not within a functional one.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift mbist flow}} {
  error "hsr_top.sdc: unknown mode $mode"
}

# ============================================================================
# Clocks
# ============================================================================
if {$mode eq "shift"} {
  set gclk_period 10000
} else {
  set gclk_period 943
}
set tck_period 40000

create_clock -name gclk -period $gclk_period [get_ports gclk]
create_clock -name tck  -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================
# Scan enable and scan mode are static in each mode, so that each mode times
# only its own paths.
if {$mode eq "shift"} {
  # Shift: every chain shifts and the clock gates are held open
  set_case_analysis 1 [get_ports scan_en]
  # Shift: clock gates held open by their test enable
  set_case_analysis 1 [get_ports scan_mode]
} elseif {$mode in {func mbist}} {
  # Functional and BIST modes: the chains capture normally
  set_case_analysis 0 [get_ports scan_en]
  # Functional and BIST modes: clock gates follow their enables
  set_case_analysis 0 [get_ports scan_mode]
}

# Sign-off holds clock pins to 60 ps at the typical corner, which the slow
# corner's 50 ps covers with margin.
if {$mode eq "flow"} {
  set_max_transition 50 -clock_path [all_clocks]
}

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports {tag_valid tag_data[*]}]

# ============================================================================
# gclk: primitive link
# ============================================================================
source /opt/signoff/sdc.tcl
set gclk_outside [at_mean_arrival gclk]

set prim_inputs  [get_ports {prim_valid prim_data[*]}]
set prim_outputs [get_ports prim_ready]

set_input_delay  {*}$gclk_outside -max 380 $prim_inputs
set_input_delay  {*}$gclk_outside -min 0   $prim_inputs
set_output_delay {*}$gclk_outside -max 380 $prim_outputs
set_output_delay {*}$gclk_outside -min 0   $prim_outputs

# ============================================================================
# gclk: tag link
# ============================================================================
set tag_inputs  [get_ports tag_ready]
set tag_outputs [get_ports {tag_valid tag_data[*]}]

set_input_delay  {*}$gclk_outside -max 470 $tag_inputs
set_input_delay  {*}$gclk_outside -min 0   $tag_inputs
set_output_delay {*}$gclk_outside -max 470 $tag_outputs
set_output_delay {*}$gclk_outside -min 0   $tag_outputs

# ============================================================================
# gclk: scan chains
# ============================================================================
# The tester takes a fifth of the gclk period on each side. Outside shift the
# chains are quiet, but their ports stay constrained at that period.
set scan_budget  [expr {0.2 * $gclk_period}]
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$gclk_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$gclk_outside -min 0            $scan_inputs
set_output_delay {*}$gclk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$gclk_outside -min 0            $scan_outputs

# ============================================================================
# tck: test access port
# ============================================================================
set tck_outside [at_mean_arrival tck]

set tap_inputs  [get_ports {tms tdi}]
set tap_outputs [get_ports tdo]

set_input_delay  {*}$tck_outside -max 10000 $tap_inputs
set_input_delay  {*}$tck_outside -min 0     $tap_inputs
set_output_delay {*}$tck_outside -max 10000 $tap_outputs
set_output_delay {*}$tck_outside -min 0     $tap_outputs

# ============================================================================
# Resets
# ============================================================================
set_input_delay -clock gclk 0 [get_ports rst_n]
set_input_delay -clock tck  0 [get_ports trst_n]

# rst_n clears the gclk reset synchroniser and, through it, forces
# prim_ready and tag_valid low without a clock edge. Its arrival is
# unrelated to gclk, so every path from it is bounded to one period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP's reset synchroniser asynchronously and is unrelated
# to tck
set_max_delay 943 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ============================================================================
# Crossings between gclk and tck
# ============================================================================
# Each crossing below is bounded to one gclk period, so the wire from the
# launching register stays short, and has no hold check, because the two
# clocks have no phase relation. Every other path between the clocks stays
# timed and would show up as a failure.

# BIST start level, launched on the falling tck edge, to the two-flop
# synchroniser in the BIST sequencer
set start_sync [get_pins -of_objects [get_cells u_mbist.u_start_sync.meta*] -filter "direction == input && name == D"]
set_max_delay 943 -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# BIST done flag and its toggle, gclk to a two-flop synchroniser each in the
# TAP
set done_sync [get_pins -of_objects [get_cells {u_tap.u_done_sync.meta* u_tap.u_toggle_sync.meta*}] -filter "direction == input && name == D"]
set_max_delay 943 -ignore_clock_latency -from [get_clocks gclk] -to $done_sync
set_false_path -hold -from [get_clocks gclk] -to $done_sync

# Sticky error flags, gclk to one two-flop synchroniser each in the TAP
set error_sync [get_pins -of_objects [get_cells u_tap.g_error_sync*.u_sync.meta*] -filter "direction == input && name == D"]
set_max_delay 943 -ignore_clock_latency -from [get_clocks gclk] -to $error_sync
set_false_path -hold -from [get_clocks gclk] -to $error_sync

# The fail map is held by the BIST while done is 1 and is copied into the TAP
# only while the synchronised done is 1, at least two tck cycles after the
# map last changed.
set fail_copy [get_pins -of_objects [get_cells u_tap.fail_copy*] -filter "direction == input && name == D"]
set_max_delay 943 -ignore_clock_latency -from [get_clocks gclk] -to $fail_copy
set_false_path -hold -from [get_clocks gclk] -to $fail_copy
