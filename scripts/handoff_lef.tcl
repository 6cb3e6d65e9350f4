set faults 0
set lines {}
proc fault {message} {
  global faults
  note "FAIL $message"
  incr faults
}
proc note {line} {
  global lines
  lappend lines $line
}
proc finish {} {
  global faults lines
  note [expr {$faults > 0 ? "Result: FAIL, $faults faults" : "Result: PASS, the abstract matches the pin table and the supply straps"}]
  set channel [open $::env(LEF_REPORT) w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  exit [expr {$faults > 0}]
}

# INPUTS
# The abstract is read into a fresh session with the kit's technology LEF alone. The pin
# table and the strap table were written from the final database with it.
set tech_lef $::env(LEF_TECH)
set block_lef $::env(LEF_FILE)
set pin_table $::env(LEF_PINS)
set strap_table $::env(LEF_STRAPS)
note "Abstract LEF against the pin table and the final layout"
note ""
note "Abstract      $block_lef"
note "Technology    $tech_lef"
note "Pin table     $pin_table"
note "Straps        $strap_table"
note ""
foreach input [list $tech_lef $block_lef $pin_table $strap_table] {
  if {![file readable $input]} {
    fault "input '$input' is missing"
  }
}
if {$faults > 0} {
  finish
}

read_lef $tech_lef
if {[catch {read_lef $block_lef} message]} {
  fault "the abstract does not read: $message"
  finish
}
set db [ord::get_db]
set master [$db findMaster plumbago]
if {$master eq "NULL"} {
  fault "the abstract has no macro plumbago"
  finish
}
if {[$master getType] ne "BLOCK"} {
  fault "the macro's class is [$master getType], not BLOCK"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
note [format "Macro plumbago, class %s, %.3f by %.3f um" [$master getType] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# PIN SHAPES
# Each signal pin as a pin table row, with the side taken from the edge its shape touches.
proc side {box width height} {
  if {[$box yMin] <= 0} {
    return south
  } elseif {[$box yMax] >= $height} {
    return north
  } elseif {[$box xMin] <= 0} {
    return west
  } elseif {[$box xMax] >= $width} {
    return east
  }
  return inside
}
set abstract_rows {}
set supply_shapes {}
set layers_used {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      dict incr layers_used $layer
      if {$type in {POWER GROUND}} {
        dict lappend supply_shapes $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend abstract_rows [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name [string tolower [$mterm getIoType]] \
        [side $box $width $height] $layer $x $y]
    }
  }
}

# OBSTRUCTIONS
set obstruction_layers {}
foreach box [$master getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
note "Obstructions on [join [dict keys $obstruction_layers] {, }]"

# TOPMETAL2
if {[dict exists $layers_used TopMetal2] || [dict exists $obstruction_layers TopMetal2]} {
  fault "the abstract draws on TopMetal2, which is left to the chip"
} else {
  note "TopMetal2 holds no pin and no obstruction"
}

# LAYOUT
set straps {}
set channel [open $strap_table]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    die {
      lassign [lrange $fields 1 end] die_x die_y die_right die_top
    }
    strap {
      lassign [lrange $fields 1 end] net layer x0 y0 x1 y1
      dict lappend straps $net [list $layer [expr {$x0 - $die_x}] [expr {$y0 - $die_y}] \
        [expr {$x1 - $die_x}] [expr {$y1 - $die_y}]]
    }
  }
}
close $channel
if {![info exists die_x]} {
  fault "the strap table gives no die"
  finish
}
if {$die_right - $die_x != $width || $die_top - $die_y != $height} {
  fault [format "the macro is %.3f by %.3f um, the die %.3f by %.3f um" [expr {double($width) / $dbu}] \
    [expr {double($height) / $dbu}] [expr {double($die_right - $die_x) / $dbu}] [expr {double($die_top - $die_y) / $dbu}]]
}

# PINS AGAINST THE PIN TABLE
# The table holds die coordinates, the abstract coordinates from the die's lower left corner.
set table_rows {}
set channel [open $pin_table]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] name direction side layer x y
  lappend table_rows [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $name $direction $side $layer \
    [expr {$x - double($die_x) / $dbu}] [expr {$y - double($die_y) / $dbu}]]
}
close $channel
set missing [lmap row $table_rows {expr {$row in $abstract_rows ? [continue] : $row}}]
set extra [lmap row $abstract_rows {expr {$row in $table_rows ? [continue] : $row}}]
foreach row [lrange $missing 0 9] {
  fault "pin table row not in the abstract: [string map {\t { }} $row]"
}
foreach row [lrange $extra 0 9] {
  fault "abstract pin not in the pin table: [string map {\t { }} $row]"
}
if {[llength $missing] + [llength $extra] > 20} {
  fault "[llength $missing] table rows and [llength $extra] abstract pins differ in all"
}
set sides {}
foreach row $abstract_rows {
  lassign [split $row \t] name direction side layer
  dict incr sides "$side $layer"
}
note "Signal pins: [llength $abstract_rows] in the abstract, [llength $table_rows] in the pin table"
dict for {key count} $sides {
  note "  $key: $count"
}

# SUPPLY PINS AGAINST THE STRAPS
# The supply pins must be exactly the TopMetal1 shapes of the layout's VDD and VSS wires.
foreach net {VDD VSS} {
  set layout_straps [expr {[dict exists $straps $net] ? [lsort -unique [dict get $straps $net]] : {}}]
  set pins [expr {[dict exists $supply_shapes $net] ? [dict get $supply_shapes $net] : {}}]
  set other [lsearch -all -inline -not -index 0 $pins TopMetal1]
  if {[llength $other] > 0} {
    fault "$net has [llength $other] pin shapes off TopMetal1"
  }
  if {[llength $layout_straps] == 0} {
    fault "the layout has no TopMetal1 wire on $net"
  }
  if {[lsort -unique $pins] ne $layout_straps || [llength $pins] != [llength $layout_straps]} {
    fault "$net pin shapes ([llength $pins]) are not the layout's TopMetal1 straps ([llength $layout_straps])"
  } else {
    note "$net: [llength $pins] pin shapes, each a TopMetal1 strap of the layout"
  }
}
if {[llength [dict keys $supply_shapes]] != 2} {
  fault "supply pins are [dict keys $supply_shapes], not VDD and VSS"
}

note ""
finish
