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
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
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
if {[lsort -integer [dict keys $srams]] != {0 1 2 3}} {
  error "floorplan: banks [lsort -integer [dict keys $srams]] of $sram_master, banks 0 to 3 expected"
}
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# OUTLINE
# The released sizing rule: the synthesized cell area with scan flops, times the allowance for the
# buffers of placement repair, plus the macros and the spare groups, at 53% utilization. The core
# height is the one at which the die, with the ring space around the core, is 2.2 times as wide
# as it is high. A fixed outline (the variant's core width and height) is kept, and the figure
# from the area is still reported, so that a netlist that drifts from it shows.
set target_utilization 0.53
set placement_growth 1.03
set die_aspect 2.2
set spare_area $::env(FLOORPLAN_SPARE_AREA)
set ring_space 20.0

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
set macro_area [expr {[dict size $srams] * $sram_width * $sram_height}]
set placed_area [expr {$cell_area * $placement_growth + $macro_area + $spare_area}]
set core_area [expr {$placed_area / $target_utilization}]

set core_x0 [snap_up $ring_space $site_width]
set core_y0 [snap_up $ring_space $row_height]
# (A / h + 2 x0) = aspect (h + 2 y0), solved for the core height h
set b [expr {2 * $die_aspect * $core_y0 - 2 * $core_x0}]
set area_core_height [snap_up [expr {(-$b + sqrt($b * $b + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}] $row_height]
set area_core_width [snap_up [expr {$core_area / $area_core_height}] $site_width]
if {$::env(FLOORPLAN_CORE_WIDTH) != "" && $::env(FLOORPLAN_CORE_HEIGHT) != ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
  set core_height $::env(FLOORPLAN_CORE_HEIGHT)
} else {
  set core_width $area_core_width
  set core_height $area_core_height
}
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_x0}]
set die_y1 [expr {$core_y1 + $core_y0}]
puts [format "floorplan: cells %.0f um2 with scan, spare groups %.0f um2, macros %.0f um2, placed %.0f um2, core %.0f um2 from the area" \
  $cell_area $spare_area $macro_area $placed_area $core_area]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2, aspect %.3f), from the area %.2f x %.2f um" \
  $core_width $core_height $die_x1 $die_y1 [expr {$die_x1 * $die_y1}] [expr {$die_x1 / $die_y1}] \
  $area_core_width $area_core_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# As in the released block: Metal1 to Metal5 on the cells' grid.
set vertical_pitch [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
set horizontal_pitch [expr {double([[$tech findLayer Metal1] getPitch]) / $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO PLACEMENT
# One pair at each end: a macro with its pins up (MX), the channel, and a macro with its pins
# down (R0) above it, both bottoms on row boundaries, so that the channel holds the two banks'
# pipelines and opens toward the centre. The west pair takes banks 0 and 2, the east pair banks
# 1 and 3, each bank the mirror twin of its neighbour across the centre. The pair stands at the
# north or south edge of the core or in the middle of its end (FLOORPLAN_PAIR_POSITION), and a
# stand-off keeps both pairs that far from their core edges.
set channel_height $::env(FLOORPLAN_CHANNEL_HEIGHT)
set position $::env(FLOORPLAN_PAIR_POSITION)
set standoff $::env(FLOORPLAN_EDGE_STANDOFF)
set upper_offset [snap_up [expr {$sram_height + $channel_height}] $row_height]
set pair_height [expr {$upper_offset + $sram_height}]
set free_height [expr {$core_height - $pair_height}]
if {$free_height < 0} {
  error [format "floorplan: a pair is %.2f um tall, the core %.2f um" $pair_height $core_height]
}
switch $position {
  north {set pair_y [expr {$core_y0 + [snap_down $free_height $row_height]}]}
  south {set pair_y $core_y0}
  middle {set pair_y [expr {$core_y0 + [snap_down [expr {$free_height / 2}] $row_height]}]}
  default {error "floorplan: FLOORPLAN_PAIR_POSITION is '$position', north, south or middle expected"}
}
set west_x [expr {$core_x0 + [snap_up $standoff $site_width]}]
set east_x [expr {$core_x1 - [snap_up $standoff $site_width] - $sram_width}]
dict for {bank inst} $srams {
  set slot [expr {$bank / 2}]
  set x [expr {$bank % 2 ? $east_x : $west_x}]
  set y [expr {$pair_y + $slot * $upper_offset}]
  foreach value [list $x $y] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      error "floorplan: [$inst getName] would lie off the manufacturing grid at $value"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$slot ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
}
puts [format "floorplan: pairs at the %s, %.2f um tall with a %.2f um channel, %.2f um of the ends free below and %.2f um above, centre %.2f um wide" \
  $position $pair_height [expr {$upper_offset - $sram_height}] [expr {$pair_y - $core_y0}] \
  [expr {$core_y1 - $pair_y - $pair_height}] [expr {$east_x - $west_x - $sram_width}]]

# KEEP-OUTS
# The released halos: a few microns on the long sides for pin access, more at the centre-side
# ends for the wires that turn into each channel.
set halo_x 12.0
set halo_y 4.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# The south and north pins stay between the pairs, as in the released block. Ports are placed in
# the written order at an even pitch on the vertical pin layer's tracks, with a wider step
# between groups.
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
set south_pitch [place_edge_pins [front_end_pin_groups] 0]
set north_pitch [place_edge_pins [control_pin_groups] $die_y1]
puts [format "pins: south pitch %.2f um, north pitch %.2f um on %s, from x %.2f to %.2f um" \
  $south_pitch $north_pitch $pin_layer $span_x0 $span_x1]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

# SCAN FLOPS
swap_scan_flops
read_constraints

# POWER GRID
source flow/pdn.tcl

# SAVE
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
