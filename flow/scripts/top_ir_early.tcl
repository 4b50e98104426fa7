# ----------------------------------------------------------------------------
# top_ir_early.tcl  Early static drop of the top grid at the bumps
# ----------------------------------------------------------------------------
# Run by make top-ir-early on the placed database. Instance powers are the
# plan's peak figures times 1.25, not a simulated workload.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TOP_IR_DB)] 2_floorplan.sdc
set out_dir $::env(TOP_IR_OUT)

# ============================================================================
# Layer resistance
# ============================================================================
# The platform gives M8 and M9 none (PSM-0021). Sign-off takes 10 ohm/um at
# minimum width for both, so the same value is used here.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ============================================================================
# Power at 1.25 times the planned peak
# ============================================================================
set scale          1.25
set tile_peak_mw   25.0
set sram_mw        1.5
set logic_peak_mw  90.0
set supply         0.7

set block [ord::get_db_block]
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [$master getType] eq "CORE"} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
}

set total_mw 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {$name eq "hsr_tile"} {
    set mw [expr {$scale * $tile_peak_mw}]
  } elseif {$name eq "fakeregfile_64x64"} {
    set mw [expr {$scale * $sram_mw}]
  } elseif {[$master getType] eq "CORE"} {
    set mw [expr {$scale * $logic_peak_mw * [$master getWidth] * [$master getHeight] / $logic_area}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set total_mw [expr {$total_mw + $mw}]
}
puts [format "top_ir_early: %.1f mW in all, %.1f mA a rail" $total_mw [expr {$total_mw / $supply}]]

# ============================================================================
# Bump feed points
# ============================================================================
# Bumps stand on a 50 um grid of as many 16 um pads as the die holds,
# centred on the die, VDD where i + j is even. Each pad feeds every M9 strap
# of its rail that lies wholly under it, at points 2 um apart along the
# strap.
set pad         16.0
set bump_pitch  50.0
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set die_height  [ord::dbu_to_microns [$die yMax]]
set columns     [expr {int(($die_width - $pad) / $bump_pitch) + 1}]
set rows        [expr {int(($die_height - $pad) / $bump_pitch) + 1}]
set offset_x    [expr {($die_width - $bump_pitch * ($columns - 1)) / 2}]
set offset_y    [expr {($die_height - $bump_pitch * ($rows - 1)) / 2}]
puts [format "top_ir_early: %d x %d bumps from (%.1f, %.1f) um" $columns $rows $offset_x $offset_y]

proc rail_straps {block net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set width [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]
      lappend centres [list $x $width [ord::dbu_to_microns [$wire yMin]] [ord::dbu_to_microns [$wire yMax]]]
    }
  }
  return [lsort -unique -real -index 0 $centres]
}

# The same points go to a sign-off fragment, as [power] sources
set sources [open $out_dir/power_sources.toml w]
puts $sources "# Bump feed points of hsr_top, written by flow/scripts/top_ir_early.tcl"
puts $sources "# (make -f flow/top.mk top-ir-early); do not edit by hand."
puts $sources "\[power\]"
foreach net_name {VDD VSS} {
  set parity [expr {$net_name eq "VDD" ? 0 : 1}]
  set volts  [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set straps [rail_straps $block $net_name]
  set file   [open $out_dir/bumps_$net_name.loc w]
  set points {}
  set feeds  0
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      if {($i + $j) % 2 != $parity} {
        continue
      }
      set bump_x [expr {$offset_x + $bump_pitch * $i}]
      set bump_y [expr {$offset_y + $bump_pitch * $j}]
      foreach strap $straps {
        lassign $strap x width bottom top
        if {abs($x - $bump_x) > ($pad - $width) / 2} {
          continue
        }
        foreach dy {-6.0 -4.0 -2.0 0.0 2.0 4.0 6.0} {
          # A pad at the die's edge overhangs the straps' ends
          if {$bump_y + $dy < $bottom || $bump_y + $dy > $top} {
            continue
          }
          puts $file [format "%.3f, %.3f, %.3f, %.3f" $x [expr {$bump_y + $dy}] $width $volts]
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$bump_y + $dy}]]
          incr feeds
        }
      }
    }
  }
  close $file
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  puts "top_ir_early: $net_name fed at $feeds points"
}
close $sources

# ============================================================================
# Analysis
# ============================================================================
set limit_pct 1.875
set report [open $out_dir/ir_early.rpt w]
puts $report [format "Static drop at %.2f x peak, %.1f mW, limit %.3f%% of %.2f V" $scale $total_mw $limit_pct $supply]

foreach net_name {VDD VSS} {
  set volts [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $out_dir/bumps_$net_name.loc \
    -voltage_file $out_dir/ir_$net_name.csv -error_file $out_dir/ir_$net_name.err

  # Worst instance terminal of each kind, from the solver's voltages
  set worst [dict create tile {0.0 {}} sram {0.0 {}} cell {0.0 {}}]
  set csv [open $out_dir/ir_$net_name.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
      continue
    }
    switch [[$inst getMaster] getName] {
      hsr_tile          { set kind tile }
      fakeregfile_64x64 { set kind sram }
      default           { set kind cell }
    }
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop "$instance ($x, $y)"]
    }
  }
  close $csv
  dict for {kind figures} $worst {
    lassign $figures drop where
    set percent [expr {100.0 * $drop / $supply}]
    set verdict [expr {$percent <= $limit_pct ? "within" : "over"}]
    set line [format "%-4s %-5s worst %6.2f mV (%.3f%%), %s the limit, at %s" \
      $net_name $kind [expr {1e3 * $drop}] $percent $verdict $where]
    puts "top_ir_early: $line"
    puts $report $line
  }
}
close $report

# ============================================================================
# Maps
# ============================================================================
set map_script [open $out_dir/ir_maps.tcl w]
puts $map_script "gui::set_display_controls * visible false"
puts $map_script "gui::set_display_controls {Instances/*} visible true"
puts $map_script "gui::set_display_controls {Heat Maps/IR Drop} visible true"
puts $map_script "gui::set_heatmap IRDrop ShowLegend 1"
foreach net_name {VDD VSS} {
  foreach layer {M1 M7} {
    puts $map_script "gui::set_heatmap IRDrop Net $net_name"
    puts $map_script "gui::set_heatmap IRDrop Layer $layer"
    puts $map_script "gui::set_heatmap IRDrop rebuild"
    puts $map_script "save_image -width 400 $out_dir/ir_early_${net_name}_$layer.png"
  }
}
close $map_script
gui::show "source $out_dir/ir_maps.tcl" false
