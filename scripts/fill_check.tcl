read_db $::env(FILL_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set core [$block getCoreArea]
set die [$block getDieArea]

set fills [$block getFills]
if {[llength $fills] == 0} {
  error "fill_check: no fill in $::env(FILL_CHECK_DB)"
}

# FILL BY BUCKET
set bucket_size [expr {20 * $dbu}]
set by_bucket {}
set faults {}
foreach fill $fills {
  set box [$fill getRect]
  set layer_name [[$fill getTechLayer] getName]
  dict incr count $layer_name
  if {$layer_name ni $allowed} {
    dict lappend faults layer "$layer_name [$box xMin] [$box yMin]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
      || [$box yMax] > [$core yMax]} {
    dict lappend faults outside_core "$layer_name [$box xMin] [$box yMin]"
  }
  for {set x [expr {[$box xMin] / $bucket_size}]} {$x <= [$box xMax] / $bucket_size} {incr x} {
    for {set y [expr {[$box yMin] / $bucket_size}]} {$y <= [$box yMax] / $bucket_size} {incr y} {
      dict lappend by_bucket $layer_name,$x,$y $fill
    }
  }
}

proc fills_in {layer_name x0 y0 x1 y1} {
  set found {}
  set size $::bucket_size
  for {set x [expr {$x0 / $size}]} {$x <= $x1 / $size} {incr x} {
    for {set y [expr {$y0 / $size}]} {$y <= $y1 / $size} {incr y} {
      if {![dict exists $::by_bucket $layer_name,$x,$y]} {
        continue
      }
      foreach fill [dict get $::by_bucket $layer_name,$x,$y] {
        set rect [$fill getRect]
        if {[$rect xMin] < $x1 && [$rect xMax] > $x0 && [$rect yMin] < $y1 && [$rect yMax] > $y0} {
          dict set found $fill 1
        }
      }
    }
  }
  return [dict keys $found]
}

# TRUNKS
# Every wire and via of a net with a non-default rule, grown by the rule's spacing on its layer.
set trunks 0
set trunk_faults {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr trunks
  set spacing {}
  foreach layer_rule [$rule getLayerRules] {
    dict set spacing [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer_name $layers {
      if {![dict exists $spacing $layer_name]} {
        continue
      }
      set space [dict get $spacing $layer_name]
      foreach fill [fills_in $layer_name [expr {[$shape xMin] - $space}] [expr {[$shape yMin] - $space}] \
                      [expr {[$shape xMax] + $space}] [expr {[$shape yMax] + $space}]] {
        dict set trunk_faults $fill "[$net getName] $layer_name"
      }
    }
  }
}
dict for {fill where} $trunk_faults {
  dict lappend faults trunk_spacing $where
}

# PIN ACCESS
# From the die edge to the pin's inner end and its layer's spacing beyond, as wide as the pin
# and that spacing on each side.
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set x0 [expr {[$box xMin] - $space}]
      set y0 [expr {[$box yMin] - $space}]
      set x1 [expr {[$box xMax] + $space}]
      set y1 [expr {[$box yMax] + $space}]
      if {[$box yMin] - [$die yMin] < [$core yMin] - [$die yMin]} {
        set y0 [$die yMin]
      } elseif {[$die yMax] - [$box yMax] < [$die yMax] - [$core yMax]} {
        set y1 [$die yMax]
      } elseif {[$box xMin] - [$die xMin] < [$core xMin] - [$die xMin]} {
        set x0 [$die xMin]
      } else {
        set x1 [$die xMax]
      }
      foreach fill [fills_in [$layer getName] $x0 $y0 $x1 $y1] {
        dict lappend faults pin_access "[$bterm getName] [$layer getName]"
      }
    }
  }
}

# REPORT
set lines [list "Fill of $::env(FILL_CHECK_DB)" ""]
foreach layer_name $allowed {
  lappend lines [format "%-10s %7d shapes" $layer_name [expr {[dict exists $count $layer_name] ? [dict get $count $layer_name] : 0}]]
}
lappend lines "" "$trunks nets with a non-default rule, $pins pin shapes checked"
foreach kind {layer outside_core trunk_spacing pin_access} {
  set found [expr {[dict exists $faults $kind] ? [dict get $faults $kind] : {}}]
  lappend lines [format "%-14s %s" $kind [expr {[llength $found] ? "FAIL [llength $found] shapes, first: [lrange $found 0 4]" : "pass"}]]
}
set verdict [expr {[dict size $faults] ? "FAIL" : "PASS"}]
lappend lines "" "fill check: $verdict"
set channel [open $::env(FILL_CHECK_REPORT) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$verdict ne "PASS"} {
  exit 1
}
