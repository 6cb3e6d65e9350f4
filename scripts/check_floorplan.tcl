# Holds a placed or routed DEF and the flow's routing settings to the floorplan and scan targets
# of the specification. Prints one line for each fault and exits 1 on any, also when an input is
# missing or cannot be read.

set faults 0
proc fault {message} {
  global faults
  puts "check_floorplan: FAIL $message"
  incr faults
}
proc passed {message} {
  puts "check_floorplan: ok   $message"
}
proc finish {} {
  global faults
  if {$faults > 0} {
    puts "check_floorplan: $faults faults"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

# VARIANT
# The macro arrangement, the pin sides (front-end row, then control row), the edge stand-off, the
# utilization tolerance, the bank memory and the bank count come from the variant, and default to
# the released block's when unset. The channel between a pair's macros is held to
# CHECK_CHANNEL_HEIGHT when that is set, and end pairs stand where CHECK_PAIR_POSITION says.
proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] != ""} {
    return [string trim $::env($name)]
  }
  return $default
}
set arrangement [setting CHECK_MACROS columns]
set pin_sides [join [regexp -all -inline {\S+} [setting CHECK_PIN_SIDES "south north"]]]
set standoff [setting CHECK_EDGE_STANDOFF 0]
set utilization_tolerance [setting CHECK_UTILIZATION_TOLERANCE 2.0]
set channel_height [setting CHECK_CHANNEL_HEIGHT ""]
set sram_master [setting CHECK_SRAM_MACRO RM_IHPSG13_2P_512x32_c2_bm_bist]
set bank_count [setting CHECK_BANKS 8]
set pair_position [setting CHECK_PAIR_POSITION ""]
if {$arrangement ni {columns corner_pairs end_pairs}} {
  fault "CHECK_MACROS is '$arrangement', columns, corner_pairs or end_pairs expected"
}
if {$arrangement == "end_pairs" ? $bank_count != 4 : $bank_count != 8} {
  fault "CHECK_BANKS is '$bank_count', but $arrangement hold [expr {$arrangement == "end_pairs" ? 4 : 8}] banks"
}
if {$arrangement == "end_pairs" && $pair_position ni {north south middle}} {
  fault "CHECK_PAIR_POSITION is '$pair_position', north, south or middle expected for end pairs"
}
if {$pin_sides ni {{south north} {west east}}} {
  fault "CHECK_PIN_SIDES is '$pin_sides', 'south north' or 'west east' expected"
}
foreach {name value} [list CHECK_EDGE_STANDOFF $standoff CHECK_UTILIZATION_TOLERANCE $utilization_tolerance \
    CHECK_CHANNEL_HEIGHT $channel_height] {
  if {$value != "" && (![string is double -strict $value] || $value < 0)} {
    fault "$name is '$value', a length or percentage of 0 or more expected"
  }
}
if {$faults > 0} {
  finish
}
if {$arrangement == "columns" && $standoff != 0} {
  fault "the columns stand flush with the core edges, but the stand-off is $standoff um"
}
lassign $pin_sides front_side control_side

# INPUTS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set route_script [expr {[info exists ::env(CHECK_ROUTE_SCRIPT)] ? $::env(CHECK_ROUTE_SCRIPT) : "flow/route.tcl"}]
set inputs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_master.lef $def_file $route_script]
foreach input $inputs {
  if {$input == "" || ![file readable $input]} {
    fault "input '$input' is missing"
  }
}
if {$faults > 0} {
  finish
}
if {[catch {
  read_lef [lindex $inputs 0]
  read_lef [lindex $inputs 1]
  read_lef [lindex $inputs 2]
  read_def $def_file
} message]} {
  fault "cannot read the layout: $message"
  finish
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] != "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
if {$site == "NULL"} {
  fault "no CoreSite in the cell library"
  finish
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# TARGETS
# Utilization is cell area plus macro area over core area, 53% on the placed design.
set target_utilization 53.0
# Keep-outs: rows stop this far from each macro, across its long edges and at its inner end.
set halo_x 12.0
set halo_y 4.0
set grid 0.005
set highest_signal_layer Metal5

# MACROS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} {
    if {![regexp {g_bank[^0-9]*([0-9]+)} [$inst getName] -> bank]} {
      fault "macro [$inst getName] has no bank number"
      continue
    }
    dict set srams $bank $inst
  }
}
if {[dict size $srams] != $bank_count} {
  fault "[dict size $srams] instances of $sram_master, $bank_count expected"
}

proc check_fixed_on_grid {inst} {
  global grid core_y0 row_height
  set name [$inst getName]
  set box [$inst getBBox]
  foreach value [list [um [$box xMin]] [um [$box yMin]]] {
    if {abs($value / $grid - round($value / $grid)) > 1e-6} {
      fault "$name is off the manufacturing grid"
    }
  }
  set rows [expr {([um [$box yMin]] - $core_y0) / $row_height}]
  if {abs($rows - round($rows)) > 1e-6} {
    fault "$name does not start on a row boundary"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
}

if {$arrangement == "columns"} {
  # Bank n stands in the west column for even n and the east column for odd n, in slot n/2 from
  # the south, and the slots alternate MX (pins up) and R0 (pins down).
  set slot_orient {MX R0 MX R0}
  set column_y {}
  dict for {bank inst} $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set orient [$inst getOrient]
    set slot [expr {$bank / 2}]
    set expected [lindex $slot_orient $slot]
    if {$orient != $expected} {
      fault "$name is $orient, its slot $slot wants $expected"
    }
    if {$orient ni {R0 MX}} {
      fault "$name is rotated or mirrored across its length ($orient)"
    }
    if {$bank % 2 == 0 && abs($x0 - $core_x0) > 1e-6} {
      fault "$name is not flush with the west core edge"
    }
    if {$bank % 2 == 1 && abs($x1 - $core_x1) > 1e-6} {
      fault "$name is not flush with the east core edge"
    }
    check_fixed_on_grid $inst
    dict set column_y [expr {$bank % 2}] $slot $y0
  }
  dict for {column slots} $column_y {
    set previous -1
    foreach slot {0 1 2 3} {
      if {![dict exists $slots $slot]} {
        fault "column $column has no macro in slot $slot"
        continue
      }
      if {[dict get $slots $slot] <= $previous} {
        fault "column $column: slot $slot is not above slot [expr {$slot - 1}]"
      }
      set previous [dict get $slots $slot]
    }
  }
  if {$faults == 0} {
    passed "8 SRAMs in two columns, MX R0 MX R0 from the south, flush, on grid and fixed"
  }
} elseif {$arrangement == "corner_pairs"} {
  # A corner pair is a macro with its pins up (MX) on a row boundary, the channel, and a macro
  # with its pins down (R0) on the next row boundary above it. The south pairs stand on the core's
  # south edge and the north pairs as high as the rows allow under its north edge. Even banks take
  # the west pairs and odd banks the east pairs, each pair the stand-off from its core edge.
  # Without a channel height the south-west pair gives the offset, and the other pairs are held to it.
  if {$channel_height != ""} {
    set upper_offset [snap_up [expr {$sram_height + $channel_height}] $row_height]
  } elseif {[dict exists $srams 0] && [dict exists $srams 2]} {
    set upper_offset [expr {[um [[[dict get $srams 2] getBBox] yMin]] - [um [[[dict get $srams 0] getBBox] yMin]]}]
    if {$upper_offset <= $sram_height} {
      fault [format "the south-west pair's upper macro stands %.2f um above its lower one, less than a macro's height" $upper_offset]
    }
  } else {
    fault "no south-west pair to take the channel from"
    set upper_offset [expr {2 * $sram_height}]
  }
  set pair_height [expr {$upper_offset + $sram_height}]
  set south_y $core_y0
  set north_y [expr {$core_y0 + [snap_down [expr {$core_y1 - $core_y0 - $pair_height}] $row_height]}]
  set edge_gap [expr {max(0.0, [snap_up $standoff $site_width])}]
  set west_x [expr {$core_x0 + $edge_gap}]
  set east_x [expr {$core_x1 - $edge_gap - $sram_width}]
  set pair_places {
    0 {west south 0} 2 {west south 1} 4 {west north 0} 6 {west north 1}
    1 {east south 0} 3 {east south 1} 5 {east north 0} 7 {east north 1}
  }
  dict for {bank inst} $srams {
    set name [$inst getName]
    if {![dict exists $pair_places $bank]} {
      fault "$name is bank $bank, which has no place in the corner pairs"
      continue
    }
    lassign [dict get $pair_places $bank] side pair slot
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set orient [$inst getOrient]
    set expected [expr {$slot ? "R0" : "MX"}]
    if {$orient != $expected} {
      fault "$name is $orient, the [expr {$slot ? "upper" : "lower"}] macro of the $pair-$side pair wants $expected"
    }
    set expected_x [expr {$side == "west" ? $west_x : $east_x}]
    set expected_y [expr {($pair == "south" ? $south_y : $north_y) + $slot * $upper_offset}]
    if {abs($x0 - $expected_x) > 1e-6} {
      fault [format "%s lies at x %.3f, %.3f expected (%s pair, %.2f um from the core edge)" \
        $name $x0 $expected_x $side $edge_gap]
    }
    if {abs($y0 - $expected_y) > 1e-6} {
      fault [format "%s lies at y %.3f, %.3f expected (%s pair)" $name $y0 $expected_y $pair]
    }
    check_fixed_on_grid $inst
  }
  if {$faults == 0} {
    passed [format "8 SRAMs in four corner pairs, MX with R0 %.2f um above (%.2f um channel), %.2f um from the west and east core edges, on grid and fixed" \
      $upper_offset [expr {$upper_offset - $sram_height}] $edge_gap]
  }
} else {
  # An end pair is a macro with its pins up (MX) on a row boundary, the channel, and a macro with
  # its pins down (R0) on the next row boundary above it. Banks 0 and 2 take the west pair and
  # banks 1 and 3 the east pair, each the stand-off from its core edge. Both pairs stand on the
  # core's south edge, as high as the rows allow under its north edge, or in the middle of its
  # height rounded down to a row. Without a channel height the west pair gives the offset.
  if {$channel_height != ""} {
    set upper_offset [snap_up [expr {$sram_height + $channel_height}] $row_height]
  } elseif {[dict exists $srams 0] && [dict exists $srams 2]} {
    set upper_offset [expr {[um [[[dict get $srams 2] getBBox] yMin]] - [um [[[dict get $srams 0] getBBox] yMin]]}]
    if {$upper_offset <= $sram_height} {
      fault [format "the west pair's upper macro stands %.2f um above its lower one, less than a macro's height" $upper_offset]
    }
  } else {
    fault "no west pair to take the channel from"
    set upper_offset [expr {2 * $sram_height}]
  }
  set pair_height [expr {$upper_offset + $sram_height}]
  set free_height [expr {$core_y1 - $core_y0 - $pair_height}]
  switch $pair_position {
    north {set pair_y [expr {$core_y0 + [snap_down $free_height $row_height]}]}
    middle {set pair_y [expr {$core_y0 + [snap_down [expr {$free_height / 2}] $row_height]}]}
    default {set pair_y $core_y0}
  }
  set edge_gap [expr {max(0.0, [snap_up $standoff $site_width])}]
  set west_x [expr {$core_x0 + $edge_gap}]
  set east_x [expr {$core_x1 - $edge_gap - $sram_width}]
  dict for {bank inst} $srams {
    set name [$inst getName]
    if {$bank > 3} {
      fault "$name is bank $bank, which has no place in the end pairs"
      continue
    }
    set side [expr {$bank % 2 ? "east" : "west"}]
    set slot [expr {$bank / 2}]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set orient [$inst getOrient]
    set expected [expr {$slot ? "R0" : "MX"}]
    if {$orient != $expected} {
      fault "$name is $orient, the [expr {$slot ? "upper" : "lower"}] macro of the $side pair wants $expected"
    }
    set expected_x [expr {$side == "west" ? $west_x : $east_x}]
    set expected_y [expr {$pair_y + $slot * $upper_offset}]
    if {abs($x0 - $expected_x) > 1e-6} {
      fault [format "%s lies at x %.3f, %.3f expected (%s pair, %.2f um from the core edge)" \
        $name $x0 $expected_x $side $edge_gap]
    }
    if {abs($y0 - $expected_y) > 1e-6} {
      fault [format "%s lies at y %.3f, %.3f expected (pairs at the %s)" $name $y0 $expected_y $pair_position]
    }
    check_fixed_on_grid $inst
  }
  if {$faults == 0} {
    passed [format "4 SRAMs in two end pairs at the %s, MX with R0 %.2f um above (%.2f um channel), %.2f um from the west and east core edges, on grid and fixed" \
      $pair_position $upper_offset [expr {$upper_offset - $sram_height}] $edge_gap]
  }
}

# UTILIZATION AND KEEP-OUTS
set cell_area 0.0
set macro_area 0.0
set keepout_faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  dict for {bank sram} $srams {
    set mbox [$sram getBBox]
    if {$x1 > [um [$mbox xMin]] - $halo_x && $x0 < [um [$mbox xMax]] + $halo_x
        && $y1 > [um [$mbox yMin]] - $halo_y && $y0 < [um [$mbox yMax]] + $halo_y} {
      if {$keepout_faults < 10} {
        fault "[$inst getName] lies within the keep-out of [$sram getName]"
      }
      incr keepout_faults
    }
  }
}

# The columns' back gaps, between the second and third macro of each column, are blocked from
# the core edge to the halo's end. The corner pairs have no back gaps and take no blockage.
set wanted_blockages {}
if {$arrangement == "columns"} {
  foreach {side lower upper} {west 2 4 east 3 5} {
    if {![dict exists $srams $lower] || ![dict exists $srams $upper]} {
      continue
    }
    set lower_box [[dict get $srams $lower] getBBox]
    set upper_box [[dict get $srams $upper] getBBox]
    if {$side == "west"} {
      set region [list $core_x0 [um [$lower_box yMax]] [expr {[um [$lower_box xMax]] + $halo_x}] [um [$upper_box yMin]]]
    } else {
      set region [list [expr {[um [$lower_box xMin]] - $halo_x}] [um [$lower_box yMax]] $core_x1 [um [$upper_box yMin]]]
    }
    lappend wanted_blockages $side $region
  }
}
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set blockage_faults 0
foreach {side region} $wanted_blockages {
  set found -1
  for {set index 0} {$index < [llength $blockages]} {incr index} {
    set distance 0.0
    foreach wanted $region seen [lindex $blockages $index] {
      set distance [expr {max($distance, abs($wanted - $seen))}]
    }
    if {$distance < 0.002} {
      set found $index
      break
    }
  }
  if {$found < 0} {
    fault [format "no placement blockage over the %s back gap (%.2f %.2f %.2f %.2f)" $side {*}$region]
    incr blockage_faults
  } else {
    set blockages [lreplace $blockages $found $found]
  }
}
foreach region $blockages {
  fault [format "placement blockage (%.2f %.2f %.2f %.2f) is none of the floorplan's" {*}$region]
  incr blockage_faults
}
if {[$block getObstructions] != ""} {
  fault "[llength [$block getObstructions]] routing obstructions, the floorplan makes none"
  incr blockage_faults
}

if {$keepout_faults == 0 && $blockage_faults == 0} {
  if {$arrangement == "columns"} {
    passed "no cell within $halo_x um of a macro's end or $halo_y um of its long edges"
  } else {
    passed "no cell within $halo_x um of a macro's end or $halo_y um of its long edges, and no blockage"
  }
} elseif {$keepout_faults > 10} {
  fault "$keepout_faults cells in all lie within macro keep-outs"
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fault [format "utilization %.1f%%, target %.0f%% +- %g" $utilization $target_utilization $utilization_tolerance]
} else {
  passed [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
    $utilization $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
}

# PINS
# The front-end row is adc_shot_start, the sample bus in the capture strip's order (sub-ADC lanes
# 0 4 1 5 2 6 3 7, each lane's high-gain bits then its low-gain bits, most significant first) and
# then the spectrum link. The control row is scan pairs 0 to 3, the clocks, resets and scan
# controls, APB, and scan pairs 8 4 5 6 7. Every pin is in one of the two rows. A row on the south
# or north edge runs from west to east, on the west or east edge from north to south.
set front_order {adc_shot_start}
foreach lane {0 4 1 5 2 6 3 7} {
  foreach channel {adc_hg_sample adc_lg_sample} {
    for {set bit [expr {12 * $lane + 11}]} {$bit >= 12 * $lane} {incr bit -1} {
      lappend front_order "$channel\[$bit\]"
    }
  }
}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend front_order "spec_data\[$bit\]"
}
lappend front_order spec_valid spec_last spec_ready

proc scan_pairs {chains} {
  set pins {}
  foreach chain $chains {
    lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $pins
}
set control_order [scan_pairs {0 1 2 3}]
lappend control_order core_rst_n core_clk scan_en scan_mode apb_pclk apb_presetn
lappend control_order apb_psel apb_penable apb_pwrite apb_pready apb_pslverr
for {set bit 11} {$bit >= 0} {incr bit -1} {
  lappend control_order "apb_paddr\[$bit\]"
}
for {set bit 31} {$bit >= 0} {incr bit -1} {
  lappend control_order "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
}
lappend control_order {*}[scan_pairs {8 4 5 6 7}]

# South and north pins stay within the centre span between the west and east macros, west and
# east pins within the gap between the south and north pairs, both clear of the halos. The
# columns fill the west and east edges and leave no gap there.
if {$front_side == "south"} {
  set pin_layers {Metal2 Metal3 Metal4 Metal5}
  set along x
  set span_name "the centre span"
  set span_start [expr {$core_x0 + $sram_width + $halo_x}]
  set span_end [expr {$core_x1 - $sram_width - $halo_x}]
  if {$arrangement in {corner_pairs end_pairs}} {
    set span_start [expr {$west_x + $sram_width + $halo_x}]
    set span_end [expr {$east_x - $halo_x}]
  }
} else {
  set pin_layers {Metal3}
  set along y
  set span_name "the gap between the pairs"
  if {$arrangement == "corner_pairs"} {
    set span_start [expr {$south_y + $pair_height + $halo_y}]
    set span_end [expr {$north_y - $halo_y}]
  } else {
    fault "the [string map {_ { }} $arrangement] stand at the west and east edges and leave no room for pins there"
    set span_start $core_y0
    set span_end $core_y1
  }
}
set from_start [dict create south "from the west" north "from the west" west "from the north" east "from the north"]

set front_seen {}
set control_seen {}
set pin_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] == "NONE"} {
    fault "pin $name is not placed"
    incr pin_faults
    continue
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni $pin_layers} {
    fault "pin $name is on $layer"
    incr pin_faults
  }
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {abs([um [$box yMin]] - [um [$die yMin]]) < 1e-6} {
    set side south
  } elseif {abs([um [$box yMax]] - [um [$die yMax]]) < 1e-6} {
    set side north
  } elseif {abs([um [$box xMin]] - [um [$die xMin]]) < 1e-6} {
    set side west
  } elseif {abs([um [$box xMax]] - [um [$die xMax]]) < 1e-6} {
    set side east
  } else {
    set side ""
  }
  set position [expr {$along == "x" ? $x : $y}]
  set wanted [expr {$name in $front_order ? $front_side : $control_side}]
  if {$side == ""} {
    fault "pin $name lies on no edge of the die, $wanted expected"
    incr pin_faults
  } elseif {$side != $wanted} {
    fault "pin $name is on the $side edge, $wanted expected"
    incr pin_faults
  } elseif {$side == $front_side} {
    lappend front_seen [list $name $position]
  } else {
    lappend control_seen [list $name $position]
  }
  if {$position < $span_start || $position > $span_end} {
    fault [format "pin %s at %s %.2f lies outside %s %.2f to %.2f" $name $along $position $span_name $span_start $span_end]
    incr pin_faults
  }
}
foreach side [list $front_side $control_side] seen [list $front_seen $control_seen] \
    order [list $front_order $control_order] {
  set seen [lmap pin [lsort -real -index 1 [expr {$along == "x" ? "-increasing" : "-decreasing"}] $seen] {lindex $pin 0}]
  if {$seen == $order} {
    continue
  }
  for {set index 0} {$index < max([llength $order], [llength $seen])} {incr index} {
    if {[lindex $seen $index] != [lindex $order $index]} {
      fault "$side pin $index [dict get $from_start $side] is '[lindex $seen $index]', '[lindex $order $index]' expected"
      incr pin_faults
      break
    }
  }
}
if {$pin_faults == 0} {
  if {$pin_sides == "south north"} {
    passed "[llength $front_seen] south pins in the capture strip's order, the rest north, all within the centre span"
  } else {
    passed "[llength $front_seen] $front_side pins in the capture strip's order and [llength $control_seen] $control_side pins in the control row's, north to south, all within the gaps between the pairs"
  }
}

# SCAN CHAINS
# Each chain is traced back from scan_out[k] to scan_in[k], from SCD to the Q that drives it,
# through any buffers or inverters that repair put on the way. A net has one driver, so the
# trace back is unambiguous.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == ""} {
      return ""
    }
    set gate [$driver getInst]
    set next [$gate findITerm CLK]
    if {$next == "NULL"} {
      set next [$gate findITerm A]
    }
    if {$next == "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Spare cells, named spare_*, stay out of the chains with their inputs tied: they are skipped
# by name, and a chain that passes one fails as passing no scan flop.
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    if {[$inst findITerm SCD] != "NULL"} {
      incr spare_flops
    }
    continue
  }
  if {[$inst findITerm SCD] != "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}
if {$spare_flops > 0} {
  puts "check_floorplan:      $spare_flops spare flops skipped by name"
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fault "$plain_flops flops were not swapped for scan flops"
}

set core_lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    fault "no port scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set order {}
  set domains {}
  set reached 0
  for {set step 0} {$step < 100000} {incr step} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {"scan_in\[$chain\]" in $ports} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] != "NULL"} {
      set order [linsert $order 0 $inst]
      dict incr domains [clock_source [$inst findITerm CLK]]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net == "NULL"} {
      break
    }
  }
  if {!$reached} {
    fault "chain $chain: scan_out\[$chain\] leads back through [llength $order] flops without reaching scan_in\[$chain\]"
    continue
  }
  foreach inst $order {
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      fault "chain $chain passes $name, which is no scan flop"
    } elseif {[dict get $scan_flops $name] > 0} {
      fault "$name lies on two chains"
    }
    dict incr scan_flops $name
  }
  set wanted [expr {$chain == 8 ? "apb_pclk" : "core_clk"}]
  if {[dict keys $domains] != [list $wanted]} {
    fault "chain $chain mixes or misses its domain: $domains, only $wanted expected"
  }
  set last [[lindex $order end] getName]
  if {[regexp {sync[^.]*\.stage1} $last]} {
    fault "chain $chain ends on the synchronizer stage $last"
  }
  if {$chain < 8} {
    lappend core_lengths [llength $order]
  }
  puts "check_floorplan:      chain $chain on $wanted: [llength $order] flops"
}
set unchained 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  }
}
if {$unchained > 0} {
  fault "$unchained scan flops are on no chain"
}
if {[llength $core_lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  if {$longest - $shortest > 1} {
    fault "core chains range from $shortest to $longest flops"
  } else {
    passed "nine chains, eight on core_clk of $shortest to $longest flops and one on apb_pclk; every scan flop on one"
  }
}

# ROUTING LAYERS
# The flow routes signals and clocks no higher than Metal5, and no signal wire or pin in the
# layout lies above it.
set settings [read [open $route_script]]
set layer_settings [regexp -all -inline {set_routing_layers[^\n]*} $settings]
if {[llength $layer_settings] == 0} {
  fault "$route_script sets no routing layers"
}
foreach line $layer_settings {
  foreach {option range} [lrange $line 1 end] {
    set top [lindex [split $range -] end]
    if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer $highest_signal_layer] getRoutingLevel]} {
      fault "$route_script routes $option up to $top"
    }
  }
}
set top_level [[$tech findLayer $highest_signal_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } else {
      set layer [$decoder getLayer]
    }
    if {$layer != "NULL" && [$layer getType] == "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fault "$high_wires signal nets have wires above $highest_signal_layer"
}
set chip_layer_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [expr {[$wire getTechVia] != "NULL" ? [$wire getTechVia] : [$wire getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$wire getTechLayer]
      }
      if {[$layer getName] == "TopMetal2"} {
        incr chip_layer_shapes
      }
    }
  }
}
if {$chip_layer_shapes > 0} {
  fault "$chip_layer_shapes supply shapes on TopMetal2, which is left to the chip"
}
if {$high_wires == 0 && $chip_layer_shapes == 0 && [llength $layer_settings] > 0} {
  passed "signals routed on Metal5 and below, TopMetal2 left free"
}

finish
