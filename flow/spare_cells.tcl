# SPARE CELLS
# Groups of spare cells for later metal-only changes, spread over the logic: about one group per
# 200 um square of the core that the macros leave free, so at least one in every channel between
# two macros, and one each beside the register file and the front end. The procedures need a
# database with the cells placed; a new layout calls them after global placement, an ECO before
# its legalization. Every spare cell is named spare_*, which the scan and floorplan checks read.
#
# A group: two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2, a scan flop with reset
# and three tie cells. Its 24 tied pins need three ties, since the kit's fanout limit of 8 binds
# tie cells too: one tie-low holds the flop's clock, data, scan enable, scan input and reset (held
# asserted, so its output is a known 0) and the inverters and the mux select; a second tie-low
# the NOR2, the AOI21 and the mux's first input; the tie-high the NAND2, the OAI21 and the mux's
# second input. Outputs stay open.

set spare_pitch 200.0
# Free spans narrower than this, such as the gaps that a macro pair's pins leave, get no group.
set spare_min_span 100.0

# Cell, master and the pins on each tie, by the cell's name within its group.
set spare_cells {
  nand2_0 sg13g2_nand2_1  {A high B high}
  nand2_1 sg13g2_nand2_1  {A high B high}
  nor2_0  sg13g2_nor2_1   {A low2 B low2}
  nor2_1  sg13g2_nor2_1   {A low2 B low2}
  inv_0   sg13g2_inv_1    {A low}
  inv_1   sg13g2_inv_1    {A low}
  aoi21   sg13g2_a21oi_1  {A1 low2 A2 low2 B1 low2}
  oai21   sg13g2_o21ai_1  {A1 high A2 high B1 high}
  mux2    sg13g2_mux2_1   {A0 low2 A1 high S low}
  dff     sg13g2_sdfrbpq_1 {CLK low D low SCE low SCD low RESET_B low}
  tie_lo  sg13g2_tielo    {}
  tie_lo2 sg13g2_tielo    {}
  tie_hi  sg13g2_tiehi    {}
}
# Each tie net by its driver.
set spare_ties {low {tie_lo L_LO} low2 {tie_lo2 L_LO} high {tie_hi L_HI}}

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# The free rectangles of the core, as {name x0 y0 x1 y1} in um: the spans between columns of
# macros over the core's height, and the channels, gaps and ends that a column's macros leave.
proc spare_regions {} {
  global spare_min_span
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cx0 [spare_um [$core xMin]]
  set cy0 [spare_um [$core yMin]]
  set cx1 [spare_um [$core xMax]]
  set cy1 [spare_um [$core yMax]]
  set columns {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
    dict lappend columns $key [list [spare_um [$box yMin]] [spare_um [$box yMax]] [$inst getOrient]]
  }
  set regions {}
  set x $cx0
  set index 0
  foreach key [lsort -real -index 0 [dict keys $columns]] {
    lassign $key x0 x1
    if {$x0 - $x >= $spare_min_span} {
      lappend regions [list span$index $x $cy0 $x0 $cy1]
      incr index
    }
    set y $cy0
    set gap 0
    set below ""
    foreach span [lsort -real -index 0 [dict get $columns $key]] {
      lassign $span y0 y1 orient
      if {$y0 - $y >= $spare_min_span} {
        # Between a macro with its pins up (MX) and one with its pins down (R0) lies a bank
        # channel, and between two macro backs a gap. A span between the core edge and a
        # macro's back is an end of the column.
        if {$below == ""} {
          set kind [expr {$orient == "R0" ? "channel" : "end"}]
        } else {
          set kind [expr {$below == "MX" && $orient == "R0" ? "channel" : "gap"}]
        }
        lappend regions [list [format "%s x%.0f %d" $kind $x0 $gap] $x0 $y $x1 $y0]
        incr gap
      }
      set y [expr {max($y, $y1)}]
      set below $orient
    }
    if {$cy1 - $y >= $spare_min_span} {
      set kind [expr {$below == "MX" ? "channel" : "end"}]
      lappend regions [list [format "%s x%.0f %d" $kind $x0 $gap] $x0 $y $x1 $cy1]
    }
    set x [expr {max($x, $x1)}]
  }
  if {$cx1 - $x >= $spare_min_span} {
    lappend regions [list span$index $x $cy0 $cx1 $cy1]
  }
  return $regions
}

# The middle of the cells whose names begin with PREFIX, in um.
proc spare_centroid {prefix} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "spare cells: no cell named $prefix*"
  }
  return [list [spare_um [expr {$sx / $count}]] [spare_um [expr {$sy / $count}]]]
}

# The groups' places, as {label x y} in um: each free rectangle cut into near-square tiles of
# about the pitch, a group in the middle of each, then the register file and the front end.
proc spare_places {} {
  global spare_pitch
  set places {}
  foreach region [spare_regions] {
    lassign $region name x0 y0 x1 y1
    set columns [expr {max(1, round(($x1 - $x0) / $spare_pitch))}]
    set rows [expr {max(1, round(($y1 - $y0) / $spare_pitch))}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        lappend places [list "$name" $x $y]
      }
    }
  }
  lappend places [concat {{register file}} [spare_centroid u_regs.]]
  lappend places [concat {{front end}} [spare_centroid u_frontend.]]
  return $places
}

# Creates one group at X, Y (um), its cells placed there for the legalizer to spread, and
# returns its cells.
proc spare_group {index x y} {
  global spare_cells spare_ties
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set prefix [format "spare_g%02d" $index]
  set made {}
  foreach {name master_name pins} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set made $name $inst
  }
  dict for {tie driver} $spare_ties {
    lassign $driver cell pin
    set net [odb::dbNet_create $block ${prefix}_$tie]
    [[dict get $made $cell] findITerm $pin] connect $net
    dict set nets $tie $net
  }
  foreach {name master_name pins} $spare_cells {
    foreach {pin tie} $pins {
      [[dict get $made $name] findITerm $pin] connect [dict get $nets $tie]
    }
  }
  return [dict values $made]
}

# Inserts every group and returns the new cells, left PLACED at their targets for the caller to
# legalize. ::spare_groups keeps each group's index, region and target.
set spare_groups {}
proc insert_spare_groups {} {
  set cells {}
  set ::spare_groups {}
  set index 0
  foreach place [spare_places] {
    lassign $place label x y
    set cells [concat $cells [spare_group $index $x $y]]
    lappend ::spare_groups [list $index $label $x $y]
    incr index
  }
  puts "spare cells: $index groups, [llength $cells] cells"
  return $cells
}

# Writes each group's region, target and the middle of its placed cells (um) to REPORT, and
# returns the largest distance of a cell from its group's target.
proc write_spare_report {report} {
  set block [ord::get_db_block]
  set handle [open $report w]
  puts $handle "# group, region, target x y, placed middle x y, farthest cell from the target (um)"
  set farthest_all 0.0
  foreach group $::spare_groups {
    lassign $group index label tx ty
    set prefix [format "spare_g%02d" $index]
    set sx 0.0
    set sy 0.0
    set count 0
    set farthest 0.0
    foreach inst [$block getInsts] {
      if {[string first ${prefix}_ [$inst getName]] != 0} {
        continue
      }
      set box [$inst getBBox]
      set x [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
      set farthest [expr {max($farthest, hypot($x - $tx, $y - $ty))}]
    }
    puts $handle [format "%s  %-18s %8.1f %8.1f  %8.1f %8.1f  %6.1f" $prefix $label $tx $ty \
      [expr {$sx / $count}] [expr {$sy / $count}] $farthest]
    set farthest_all [expr {max($farthest_all, $farthest)}]
  }
  close $handle
  return $farthest_all
}

# REVISION PAIRS
# Each metal revision bit of BLOCK_ID has a tie-high and a tie-low cell in its wrapper
# (u_regs.g_metal_revision[N].u_bit), of which one drives the bit and the other connects to
# nothing. A new layout's placer leaves that open cell anywhere, so it is moved beside its
# partner, for a metal-only change to reach. Returns {bit used open} for the four bits.
proc place_revision_pairs {} {
  set block [ord::get_db_block]
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.g_metal_revision\\?\[([0-9]+)\\?\]\.u_bit\.u_tie_(lo|hi)$} [$inst getName] -> bit side]} {
      dict set ties $bit $side $inst
    }
  }
  set pairs {}
  foreach bit {0 1 2 3} {
    if {![dict exists $ties $bit lo] || ![dict exists $ties $bit hi]} {
      error "revision pairs: bit $bit has not both tie cells"
    }
    set used {}
    set open {}
    foreach side {lo hi} {
      set inst [dict get $ties $bit $side]
      set net [[$inst findITerm [expr {$side == "lo" ? "L_LO" : "L_HI"}]] getNet]
      if {$net != "NULL" && [llength [$net getITerms]] > 1} {
        lappend used $inst
      } else {
        lappend open $inst
      }
    }
    if {[llength $used] != 1 || [llength $open] != 1} {
      error "revision pairs: bit $bit has [llength $used] driving tie cells, one expected"
    }
    set used [lindex $used 0]
    set open [lindex $open 0]
    lassign [$used getLocation] x y
    $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
    $open setPlacementStatus PLACED
    # Repair would otherwise take the used cell as a tie to be copied to its loads and remove it.
    set_dont_touch [get_cells [list [$used getName] [$open getName]]]
    lappend pairs [list $bit $used $open]
  }
  return $pairs
}

# Fixes both cells of each pair where the legalizer put them, and reports how far apart they are.
proc fix_revision_pairs {pairs} {
  foreach pair $pairs {
    lassign $pair bit used open
    $used setPlacementStatus FIRM
    $open setPlacementStatus FIRM
    lassign [$used getLocation] ux uy
    lassign [$open getLocation] ox oy
    puts [format "revision pairs: bit %d, %s drives it, %s open, %.2f um apart, both fixed" $bit \
      [$used getName] [$open getName] [spare_um [expr {hypot($ux - $ox, $uy - $oy)}]]]
  }
}
