# ----------------------------------------------------------------------------
# top_floorplan.tcl  Tile and bank macro placement of hsr_top
# ----------------------------------------------------------------------------
# Every size below comes from the masters and the core, so the script follows
# the tile abstract as it changes.

set block [ord::get_db_block]
set db    [ord::get_db]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Snap to a grid in um, down or up
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ============================================================================
# Masters and outline
# ============================================================================
set tile_master [$db findMaster hsr_tile]
set ram_master  [$db findMaster fakeregfile_64x64]
if {$tile_master eq "NULL" || $ram_master eq "NULL"} {
  error "top_floorplan: hsr_tile or fakeregfile_64x64 is not loaded"
}
set tile_width  [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set ram_width   [um [$ram_master getWidth]]
set ram_height  [um [$ram_master getHeight]]

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_width  [um [$die xMax]]
set core_left  [um [$core xMin]]
set core_top   [um [$core yMax]]

# ============================================================================
# Spacing
# ============================================================================
# Pins on M4 (0.048 um pitch) and M6 (0.064 um) stay on the top's tracks when
# a tile or macro starts on a multiple of 0.192 um in y; x uses 0.432 um.
set grid_y          0.192
set grid_x          0.432
set tile_channel    10.8
set bank_channel    8.0
set pin_gap         8.0

# ============================================================================
# Tile rows
# ============================================================================
# Row r holds tile 2r on the west (R0) and tile 2r+1 on the east (MY), so
# every port edge faces the spine. The stack is pushed against the core top
# and leaves the south band free for the decoder, tracker and resolve.
set row_pitch   [expr {$tile_height + $tile_channel}]
set stack_base  [snap [expr {$core_top - 4 * $tile_height - 3 * $tile_channel}] $grid_y]
set west_x      [snap_up $core_left $grid_x]
set east_x      [expr {$die_width - $west_x - $tile_width}]
if {$tile_channel > 12.0 || $stack_base < 40.0} {
  error "top_floorplan: channel $tile_channel um or south band $stack_base um out of range, resize the die"
}

# Bank columns: depth macros face the tile, tag macros stand behind them
set west_depth_x [snap [expr {$west_x + $tile_width + $bank_channel}] $grid_x]
set west_tag_x   [snap [expr {$west_depth_x + $ram_width + $pin_gap}] $grid_x]
set east_depth_x [expr {$die_width - $west_depth_x - $ram_width}]
set east_tag_x   [expr {$die_width - $west_tag_x - $ram_width}]
set spine_width  [expr {$east_tag_x - $west_tag_x - $ram_width}]
if {$spine_width < 20.0} {
  error "top_floorplan: spine of $spine_width um is too narrow, widen the die"
}

# Macro rows within a tile band come from the tile's own pins: every bank
# macro stands where the tile's bus bit 0 faces the macro's bit 0. The depth
# column then has the tile's two broadcast corridors beside depth macro 1,
# and the tag macros stand behind depth macros 0 and 2.
proc pin_centre_y {master pin_name} {
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "top_floorplan: [$master getName] has no pin $pin_name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

set read_offset  [pin_centre_y $ram_master "rdata_out\[0\]"]
set write_offset [pin_centre_y $ram_master "wdata_in\[0\]"]
set depth_y {}
foreach macro {0 1 2} {
  set pin_y [pin_centre_y $tile_master "bk_rd_depth\[[expr {64 * $macro}]\]"]
  lappend depth_y [expr {round(($pin_y - $read_offset) / $grid_y) * $grid_y}]
}
set tag_y {}
foreach macro {0 1} {
  set pin_y [pin_centre_y $tile_master "bk_wr_tag\[[expr {64 * $macro}]\]"]
  lappend tag_y [expr {round(($pin_y - $write_offset) / $grid_y) * $grid_y}]
}
foreach rows [list $depth_y $tag_y] {
  foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
    if {$upper - $lower < $ram_height} {
      error "top_floorplan: bank macros at +$lower and +$upper overlap"
    }
  }
}
if {[lindex $depth_y 0] < 0 || [lindex $depth_y end] + $ram_height > $tile_height + $tile_channel} {
  error "top_floorplan: bank rows $depth_y leave the tile band"
}

# ============================================================================
# Placement
# ============================================================================
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set placed 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]

  if {$master eq "hsr_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} $name -> tile]} {
      error "top_floorplan: no tile index in $name"
    }
    set row [expr {$tile / 2}]
    set y   [expr {$stack_base + $row * $row_pitch}]
    if {$tile % 2 == 0} {
      place_fixed $inst $west_x $y R0
    } else {
      place_fixed $inst $east_x $y MY
    }
    incr placed
  } elseif {$master eq "fakeregfile_64x64"} {
    if {![regexp {g_bank\\?\[(\d+)\\?\].*u_(depth|tag)(\d)} $name -> tile kind index]} {
      error "top_floorplan: no bank position in $name"
    }
    set row  [expr {$tile / 2}]
    set base [expr {$stack_base + $row * $row_pitch}]
    if {$kind eq "depth"} {
      set y [expr {$base + [lindex $depth_y $index]}]
      set x [expr {$tile % 2 == 0 ? $west_depth_x : $east_depth_x}]
    } else {
      set y [expr {$base + [lindex $tag_y $index]}]
      set x [expr {$tile % 2 == 0 ? $west_tag_x : $east_tag_x}]
    }
    place_fixed $inst $x $y [expr {$tile % 2 == 0 ? "R0" : "MY"}]
    incr placed
  }
}
if {$placed != 48} {
  error "top_floorplan: placed $placed tiles and macros, expected 48"
}

# ============================================================================
# Spine stage fences
# ============================================================================
# Each copy of the broadcast's spine stage is held in the spine at the channel
# between the two tile rows that it feeds, so that its longest wire spans one
# row. Left to itself, the placer pulls the stage south to the launch register.
set stage_width  32.0
set stage_height 40.5
set spine_x      [expr {$die_width / 2}]
set dbu_per_um   [$block getDbUnitsPerMicron]
set core_bottom  [um [$core yMin]]
set site_width   0.054
set row_height   0.27

# Fence edges on the site and row grid
proc on_grid {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

foreach group {0 1} {
  set centre_y [expr {$stack_base + (2 * $group + 1) * $row_pitch - $tile_channel / 2}]
  set box [list \
    [on_grid [expr {$spine_x - $stage_width / 2}] $core_left $site_width] \
    [on_grid [expr {$centre_y - $stage_height / 2}] $core_bottom $row_height] \
    [on_grid [expr {$spine_x + $stage_width / 2}] $core_left $site_width] \
    [on_grid [expr {$centre_y + $stage_height / 2}] $core_bottom $row_height]]
  set region [odb::dbRegion_create $block bc_stage_$group]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu_per_um)}}]
  set fence [odb::dbGroup_create $region bc_stage_$group]

  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_broadcast\\.g_group\\\\?\\\[$group\\\\?\\\]\\." [$inst getName]]} {
      $fence addInst $inst
      incr members
    }
  }
  if {$members < 300} {
    error "top_floorplan: spine stage $group has $members cells, expected at least 300"
  }
  puts [format "top_floorplan: spine stage %d, %d cells in %.1f %.1f %.1f %.1f" $group $members {*}$box]
}

# ============================================================================
# Report
# ============================================================================
puts [format "top_floorplan: tile %.3f x %.3f um, SRAM %.3f x %.3f um" \
  $tile_width $tile_height $ram_width $ram_height]
puts [format "top_floorplan: rows at y = %.2f + r * %.2f um, channel %.2f um, south band %.2f um" \
  $stack_base $row_pitch $tile_channel $stack_base]
puts [format "top_floorplan: tiles x = %.3f (R0) and %.3f (MY), spine %.3f um between the tag columns" \
  $west_x $east_x $spine_width]
puts [format "top_floorplan: depth columns x = %.3f and %.3f, tag columns x = %.3f and %.3f" \
  $west_depth_x $east_depth_x $west_tag_x $east_tag_x]
puts [format "top_floorplan: depth rows +%.3f +%.3f +%.3f, tag rows +%.3f +%.3f from the tile's lower edge" \
  {*}$depth_y {*}$tag_y]
puts [format "top_floorplan: corridors +%.3f to +%.3f and +%.3f to +%.3f" \
  [expr {[lindex $depth_y 0] + $ram_height}] [lindex $depth_y 1] \
  [expr {[lindex $depth_y 1] + $ram_height}] [lindex $depth_y 2]]

# ============================================================================
# Pins
# ============================================================================
source [file join [file dirname [info script]] top_pins.tcl]
