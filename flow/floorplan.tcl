source flow/setup.tcl
source flow/scan.tcl
source flow/pin_order.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] != "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set grid [expr {double([$tech getManufacturingGrid]) / $dbu}]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# MACROS BY QUERY
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} {
    if {![regexp {g_bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
      error "floorplan: no bank number in [$inst getName]"
    }
    dict set srams $bank $inst
  }
}
if {[dict size $srams] != 8} {
  error "floorplan: [dict size $srams] instances of $sram_master, 8 expected"
}
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# OUTLINE
# The core height is the SRAM column: two stacks of a macro with its pins up, a channel for the
# two banks whose pins face it, and a macro with its pins down, parted by a narrow gap between
# their backs. Every macro bottom lies on a row boundary. The width then gives the target
# utilization with scan flops in and an allowance for the buffers of placement repair.
set target_utilization 0.53
set placement_growth 1.03
set channel_height $::env(FLOORPLAN_CHANNEL_HEIGHT)
set back_gap 20.0
set ring_space 20.0

set slot_y [list 0.0]
lappend slot_y [snap_up [expr {$sram_height + $channel_height}] $row_height]
lappend slot_y [snap_up [expr {[lindex $slot_y 1] + $sram_height + $back_gap}] $row_height]
lappend slot_y [expr {[lindex $slot_y 2] + [lindex $slot_y 1]}]
set slot_orient {MX R0 MX R0}
set core_height [snap_up [expr {[lindex $slot_y 3] + $sram_height}] $row_height]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set macro_area [expr {8 * $sram_width * $sram_height}]
set placed_area [expr {$cell_area * $placement_growth + $macro_area}]
set area_core_width [snap_up [expr {$placed_area / $target_utilization / $core_height}] $site_width]

# A variant's outline is fixed from the width that its frozen netlist gave. The width from the
# area is still reported, so that a later netlist that drifts from it shows. Without a fixed
# width the core takes the width from the area.
if {$::env(FLOORPLAN_CORE_WIDTH) != ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
} else {
  set core_width $area_core_width
}

puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, aspect %.2f, width from the area %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] $area_core_width]

# The margin holds the supply ring; the core's corners keep to the site and row grid of the die.
set core_x0 [snap_up $ring_space $site_width]
set core_y0 [snap_up $ring_space $row_height]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 share the cells' grid, the vertical layers' pitch across and the horizontal
# layers' pitch along, so that pins in both directions meet tracks.
set vertical_pitch [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
set horizontal_pitch [expr {double([[$tech findLayer Metal1] getPitch]) / $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO PLACEMENT
# Bank n sits on the west side for even n and on the east for odd n, in slot n/2 from the south,
# so that each bank has a mirror twin across the centre and both fans of the crossbar are alike.
set west_x $core_x0
set east_x [expr {$core_x1 - $sram_width}]
dict for {bank inst} $srams {
  set slot [expr {$bank / 2}]
  set x [expr {$bank % 2 ? $east_x : $west_x}]
  set y [expr {$core_y0 + [lindex $slot_y $slot]}]
  foreach value [list $x $y] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      error "floorplan: [$inst getName] would lie off the manufacturing grid at $value"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $slot_orient $slot] -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# Rows stop short of every macro: a few microns on the pin side leave the pins their access, and
# more towards the centre leaves room for the wires that turn into each channel.
set halo_x 12.0
set halo_y 4.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# The gaps between macro backs take no cells; the rows there would be islands without pins.
set gap_y0 [expr {$core_y0 + [lindex $slot_y 1] + $sram_height}]
set gap_y1 [expr {$core_y0 + [lindex $slot_y 2]}]
create_blockage -region [list $core_x0 $gap_y0 [expr {$west_x + $sram_width + $halo_x}] $gap_y1]
create_blockage -region [list [expr {$east_x - $halo_x}] $gap_y0 $core_x1 $gap_y1]

# PINS
# The south and north pins stay between the SRAM columns. Ports are placed in the written order
# at an even pitch on the vertical pin layer's tracks, with a wider step between groups.
set pin_layer Metal2
set span_x0 [expr {$west_x + $sram_width + $halo_x}]
set span_x1 [expr {$east_x - $halo_x}]
set group_gap 8

proc place_edge_pins {groups y} {
  global pin_layer span_x0 span_x1 vertical_pitch group_gap
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set steps [expr {$count - 1 + ([llength $groups] - 1) * $group_gap}]
  set pitch [expr {floor(0.9 * ($span_x1 - $span_x0) / $steps / $vertical_pitch) * $vertical_pitch}]
  set x [snap_up [expr {($span_x0 + $span_x1 - $steps * $pitch) / 2}] $vertical_pitch]
  foreach group $groups {
    foreach port $group {
      if {[get_ports $port] == ""} {
        error "pins: no port $port"
      }
      place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
      set x [expr {$x + $pitch}]
    }
    set x [expr {$x + $group_gap * $pitch}]
  }
  return $pitch
}

# south: the capture strip's order, the spectrum link to the east; north: the control row
# (flow/pin_order.tcl)
set south_pitch [place_edge_pins [front_end_pin_groups] 0]
set north_pitch [place_edge_pins [control_pin_groups] $die_y1]
puts [format "pins: south pitch %.2f um, north pitch %.2f um on %s" $south_pitch $north_pitch $pin_layer]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

# SCAN FLOPS
# Swapped before the power grid, since the grid's special wires stop instance edits on this kit.
swap_scan_flops
read_constraints

# POWER GRID
source flow/pdn.tcl

# SAVE
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
