set previous_stage 6_eco
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# FILL SETTINGS
# Sizes in um, tried in this order, largest first. The strips lie along the layer's routing
# direction, so that they fit the channels between wires.
set fill_shapes {{5 5} {5 2} {3 3} {2 2} {5 1} {2 1} {1 1}}
set top_fill_shapes {{10 10} {5 5}}
set fill_settings {
  Metal1    {fill_space 0.42 wire_space 0.6}
  Metal2    {fill_space 0.42 wire_space 0.6}
  Metal3    {fill_space 0.42 wire_space 0.6}
  Metal4    {fill_space 0.42 wire_space 0.6}
  Metal5    {fill_space 1.2  wire_space 0.6}
  TopMetal1 {fill_space 3.0  wire_space 3.0}
}

# FILL RULES FILE
# Written for density_fill from the settings above. It fills the core, so the strip between the
# die edge and the core, where the pins are, stays free.
set rules_file $results_dir/7_fill_rules.json
set entries {}
dict for {layer_name settings} $fill_settings {
  set layer [$tech findLayer $layer_name]
  if {$layer_name eq "TopMetal1"} {
    set shapes $top_fill_shapes
  } elseif {[$layer getDirection] eq "VERTICAL"} {
    set shapes [lmap shape $fill_shapes {lreverse $shape}]
  } else {
    set shapes $fill_shapes
  }
  set widths [join [lmap shape $shapes {lindex $shape 0}] ", "]
  set heights [join [lmap shape $shapes {lindex $shape 1}] ", "]
  lappend entries [format {    "%s": {"name": "%s", "space_to_outline": 0, "non-opc": {"width": [%s], "height": [%s], "space_to_fill": %s, "space_to_non_fill": %s}}} \
    $layer_name $layer_name $widths $heights [dict get $settings fill_space] [dict get $settings wire_space]]
}
set channel [open $rules_file w]
puts $channel "{\n  \"layers\": {\n[join $entries ",\n"]\n  }\n}"
close $channel

density_fill -rules $rules_file

# KEEP-OUT BY THE TRUNKS
# The clock, reset and scan_en trunks are routed with a spacing rule wider than the fill's
# spacing to wires. Fill inside that spacing is taken out again, so that the trunks keep the
# coupling they were routed for. Each net with a non-default rule is a trunk, and each layer
# keeps the spacing that the rule gives there.
set bucket_size [expr {20 * $dbu}]
set fills_by_bucket {}
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer_name [[$fill getTechLayer] getName]
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
    for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
      dict lappend fills_by_bucket $layer_name,$x,$y $fill
    }
  }
}

proc trunk_boxes {net} {
  set spacing {}
  foreach layer_rule [[$net getNonDefaultRule] getLayerRules] {
    dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
  }
  set boxes {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      set name [$layer getName]
      if {[dict exists $spacing $name] && [dict get $spacing $name] > 0} {
        set space [dict get $spacing $name]
        lappend boxes [list $name [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
          [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]]
      }
    }
  }
  return $boxes
}

set trunks 0
set removed {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr trunks
  foreach box [trunk_boxes $net] {
    lassign $box layer_name x0 y0 x1 y1
    for {set x [expr {$x0 / $bucket_size}]} {$x <= $x1 / $bucket_size} {incr x} {
      for {set y [expr {$y0 / $bucket_size}]} {$y <= $y1 / $bucket_size} {incr y} {
        if {![dict exists $fills_by_bucket $layer_name,$x,$y]} {
          continue
        }
        foreach fill [dict get $fills_by_bucket $layer_name,$x,$y] {
          if {[dict exists $removed $fill]} {
            continue
          }
          set rect [$fill getRect]
          if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
            dict set removed $fill $layer_name
          }
        }
      }
    }
  }
}
dict for {fill layer_name} $removed {
  odb::dbFill_destroy $fill
}
puts "fill: [dict size $removed] shapes taken out beside $trunks trunk nets"

# FILL BY LAYER
# Area by layer, and the Metal5 fill over the SRAMs between the grid straps. Fill outside the
# core, on TopMetal2 or on a layer that the settings do not name is an error.
proc value_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

set core [$block getCoreArea]
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  $inst getBBox
}]
set area {}
set count {}
set over_srams 0.0
set stray 0
foreach fill [$block getFills] {
  set box [$fill getRect]
  set layer_name [[$fill getTechLayer] getName]
  if {![dict exists $fill_settings $layer_name] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr stray
  }
  set shape_area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  dict incr count $layer_name
  dict set area $layer_name [expr {[value_of $area $layer_name] + $shape_area}]
  if {$layer_name eq "Metal5"} {
    foreach sram $srams {
      if {[$box xMin] >= [$sram xMin] && [$box xMax] <= [$sram xMax]
          && [$box yMin] >= [$sram yMin] && [$box yMax] <= [$sram yMax]} {
        set over_srams [expr {$over_srams + $shape_area}]
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict for {layer_name settings} $fill_settings {
  puts [format "fill: %-9s %7d shapes %9.0f um2, %4.1f%% of the core" $layer_name \
    [value_of $count $layer_name] [value_of $area $layer_name] \
    [expr {100 * [value_of $area $layer_name] / $core_area}]]
}
set sram_area [expr {[llength $srams] * double([[lindex $srams 0] dx]) * [[lindex $srams 0] dy] / $dbu / $dbu}]
puts [format "fill: Metal5 over the SRAMs %.0f um2, %.1f%% of their area" $over_srams [expr {100 * $over_srams / $sram_area}]]
if {$stray > 0} {
  error "fill: $stray shapes outside the core or on a layer without settings"
}

# SAVE
write_db $results_dir/7_fill.odb
write_def $results_dir/7_fill.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results_dir/7_fill.v

# GDS
# The fill goes into the design's top cell.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds]
exec klayout -zz -rd def=$results_dir/7_fill.def -rd gds_out=$results_dir/7_fill.gds \
  -rd map=$platform_dir/sg13g2.map -rd lefs=$lefs -rd layouts=$layouts -rd top=plumbago \
  -r scripts/merge_gds.py >@ stdout 2> $results_dir/7_fill_gds.log

# TIMING WITH AND WITHOUT FILL
# Sign-off's extraction does not see fill, but the router's counts it as grounded metal. The
# same timing is reported on the router's extraction without fill (the ECO stage's) and with it,
# and the difference is what the fill costs.
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $results_dir/7_fill.spef
foreach {label spef} [list without $results_dir/6_eco.spef with $results_dir/7_fill.spef] {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  foreach corner {slow fast} {
    puts [format "fill: %s fill, %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $results_dir/7_fill_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $results_dir/7_fill_hold.rpt
