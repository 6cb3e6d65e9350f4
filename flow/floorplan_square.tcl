# FLOORPLAN OF THE SQUARE DERIVATIVE
# The two-lane block in a slot close to square, with the front end (sample bus, shot start and
# spectrum link) on the west edge and the control row (APB, clocks, resets, scan) on the east
# edge: the released block's surroundings turned a quarter turn clockwise. The eight banks stand
# in four corner pairs. Each pair is two macros whose pins face a channel of their own, as in the
# released columns, and the channel opens toward the centre column, where the crossbar meets all
# four channel mouths at about the same distance. The front end and the readout fill the west gap
# between the two west pairs, next to their pins; the register file and the APB crossing the east
# gap. Scan swap and power grid are the released ones.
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
if {[dict size $srams] != 8} {
  error "floorplan: [dict size $srams] instances of $sram_master, 8 expected"
}
set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

# OUTLINE
# The released sizing rule: the synthesized cell area with scan flops, times the allowance for the
# buffers of placement repair, plus the macros and the spare groups that the placement adds, at
# 53% utilization. The core is square on the site and row grid. A fixed outline (the variant's
# core width and height, set from this figure before the first layout) is kept, and the figure
# from the area is still reported, so that a netlist that drifts from it shows.
set target_utilization 0.53
set placement_growth 1.03
set spare_area $::env(FLOORPLAN_SPARE_AREA)
set channel_height $::env(FLOORPLAN_CHANNEL_HEIGHT)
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
set macro_area [expr {8 * $sram_width * $sram_height}]
set placed_area [expr {$cell_area * $placement_growth + $macro_area + $spare_area}]
set area_side [expr {sqrt($placed_area / $target_utilization)}]
set area_core_width [snap_up $area_side $site_width]
set area_core_height [snap_up $area_side $row_height]
if {$::env(FLOORPLAN_CORE_WIDTH) != "" && $::env(FLOORPLAN_CORE_HEIGHT) != ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
  set core_height $::env(FLOORPLAN_CORE_HEIGHT)
} else {
  set core_width $area_core_width
  set core_height $area_core_height
}
puts [format "floorplan: cells %.0f um2 with scan, spare groups %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, from the area %.2f x %.2f um" \
  $cell_area $spare_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] \
  $area_core_width $area_core_height]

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
# As in the released block: Metal1 to Metal5 on the cells' grid.
set vertical_pitch [expr {double([[$tech findLayer Metal2] getPitch]) / $dbu}]
set horizontal_pitch [expr {double([[$tech findLayer Metal1] getPitch]) / $dbu}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $vertical_pitch -y_offset 0 -y_pitch $horizontal_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACRO PLACEMENT
# A pair is a macro with its pins up (MX), the channel, and a macro with its pins down (R0) above
# it; both macro bottoms lie on row boundaries. The south pairs stand on the core's south edge and
# the north pairs under its north edge. The west pairs take the even banks and the east pairs the
# odd ones, the released channels' pairs: banks 0 and 2 south-west, 4 and 6 north-west, 1 and 3
# south-east, 5 and 7 north-east, so that each bank has a mirror twin across the centre. With a
# stand-off the west and east pairs keep that far from their core edge, a routing channel
# between them and the pins.
set standoff $::env(FLOORPLAN_EDGE_STANDOFF)
set upper_offset [snap_up [expr {$sram_height + $channel_height}] $row_height]
set pair_height [expr {$upper_offset + $sram_height}]
set south_y $core_y0
set north_y [expr {$core_y0 + [snap_down [expr {$core_height - $pair_height}] $row_height]}]
set west_x [expr {$core_x0 + [snap_up $standoff $site_width]}]
set east_x [expr {$core_x1 - [snap_up $standoff $site_width] - $sram_width}]
foreach {bank side pair_y slot} {
  0 west south 0  2 west south 1
  4 west north 0  6 west north 1
  1 east south 0  3 east south 1
  5 east north 0  7 east north 1
} {
  set inst [dict get $srams $bank]
  set x [expr {$side == "west" ? $west_x : $east_x}]
  set y [expr {($pair_y == "south" ? $south_y : $north_y) + $slot * $upper_offset}]
  foreach value [list $x $y] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      error "floorplan: [$inst getName] would lie off the manufacturing grid at $value"
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$slot ? "R0" : "MX"}] -exact
  $inst setPlacementStatus FIRM
}
set gap_y0 [expr {$south_y + $pair_height}]
set gap_y1 $north_y
puts [format "floorplan: pairs %.2f um tall with a %.2f um channel, west and east gaps %.2f um tall, centre column %.2f um wide, stand-off %.2f um" \
  $pair_height [expr {$upper_offset - $sram_height}] [expr {$gap_y1 - $gap_y0}] \
  [expr {$east_x - $west_x - $sram_width}] [expr {$west_x - $core_x0}]]

# KEEP-OUTS
# The released halos: a few microns on the pin side for pin access, more along the short ends for
# the wires that turn into each channel.
set halo_x 12.0
set halo_y 4.0
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# The front-end row on the west edge and the control row on the east edge, each from north to
# south in the gap between its side's pairs, at an even pitch on the horizontal pin layer's
# tracks, with a wider step between groups.
set pin_layer Metal3
set span_y0 [expr {$gap_y0 + $halo_y}]
set span_y1 [expr {$gap_y1 - $halo_y}]
set group_gap 8

proc place_side_pins {groups x} {
  global pin_layer span_y0 span_y1 horizontal_pitch group_gap
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set steps [expr {$count - 1 + ([llength $groups] - 1) * $group_gap}]
  set pitch [expr {floor(0.9 * ($span_y1 - $span_y0) / $steps / $horizontal_pitch) * $horizontal_pitch}]
  set y [snap_down [expr {($span_y0 + $span_y1 + $steps * $pitch) / 2}] $horizontal_pitch]
  foreach group $groups {
    foreach port $group {
      if {[get_ports $port] == ""} {
        error "pins: no port $port"
      }
      place_pin -pin_name $port -layer $pin_layer -location [list $x $y] -force_to_die_boundary
      set y [expr {$y - $pitch}]
    }
    set y [expr {$y - $group_gap * $pitch}]
  }
  return $pitch
}
set west_pitch [place_side_pins [front_end_pin_groups] 0]
set east_pitch [place_side_pins [control_pin_groups] $die_x1]
puts [format "pins: west pitch %.2f um, east pitch %.2f um on %s, from %.2f to %.2f um" \
  $west_pitch $east_pitch $pin_layer $span_y0 $span_y1]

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
