# RESET AND SCAN ENABLE TREES
# Left to repair, the synchronized core reset and scan_en become repeater chains 20 levels and
# more deep across the core. They are built as balanced trees instead, clustered by location
# from the sinks up with a fanout of eight. Their buffers and nets are then held, so that later
# repairs keep them; hold repair can still delay the source's inputs, which moves every sink
# alike.

set tree_fanout 8
set tree_wire_cap 0.173   ;# fF per um, the signal wire of the kit's RC settings
set tree_spaced_length 400.0   ;# um of half perimeter, from which a tree net is driven hardest
set tree_ruled_length 300.0    ;# um of half perimeter, from which a leaf net is spaced
set tree_root_length 40.0      ;# um at least from a source that is not a buffer to the top buffer

# A tenth of each buffer's Liberty load limit keeps its output slew near 0.2 ns at the slow corner.
set tree_buffers {sg13g2_buf_2 60.0 sg13g2_buf_4 120.0 sg13g2_buf_8 240.0 sg13g2_buf_16 480.0}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Input pins on a net, antenna diodes left out.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] != "sg13g2_antennanp"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_tree_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  set output [$inst findITerm X]
  if {$output == "NULL"} {
    set output [$inst findITerm Y]
  }
  return $output
}

# Source of the synchronized core reset: the output of the scan bypass mux that the core reset
# synchronizer's second stage drives, through any repeaters. That stage also feeds the next
# flop's scan input.
proc core_reset_root {} {
  set block [ord::get_db_block]
  set stage2 ""
  foreach inst [$block getInsts] {
    if {[string match {u_core_rst_sync.stage2*} [$inst getName]]} {
      set stage2 $inst
    }
  }
  if {$stage2 == ""} {
    error "trees: no second stage of the core reset synchronizer"
  }
  set muxes {}
  foreach sink [lindex [tree_sinks [[$stage2 findITerm Q] getNet]] 0] {
    set inst [[lindex $sink 0] getInst]
    if {[string match sg13g2_mux2* [[$inst getMaster] getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "trees: the core reset synchronizer drives [llength $muxes] muxes, its bypass mux alone expected"
  }
  return [[[lindex $muxes 0] findITerm X] getNet]
}

# Source of scan_en: the output of the port's own buffer, which is held, behind any delay cells
# that hold repair put ahead of it.
proc scan_enable_root {} {
  set net [[[ord::get_db_block] findBTerm scan_en] getNet]
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_tree_repeater [[lindex $loads 0] getInst]]} {
      error "trees: scan_en reaches [llength $loads] loads ahead of its port buffer, one repeater expected"
    }
    set inst [[lindex $loads 0] getInst]
    set net [[repeater_output $inst] getNet]
    if {[$inst isDoNotTouch]} {
      return $net
    }
  }
}

# Timing-driven placement can put a pair of inverters between scan_en and its held port buffer.
# They are taken off before the tree is built from the buffer's output, which must not start
# inverted. Hold repair later adds delay cells there, and those stay.
proc remove_scan_enable_port_repeaters {} {
  set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  set net $port_net
  set chain {}
  set inverted 0
  while {1} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || ![is_tree_repeater [[lindex $loads 0] getInst]]} {
      error "trees: scan_en reaches [llength $loads] loads ahead of its port buffer, one repeater expected"
    }
    set inst [[lindex $loads 0] getInst]
    if {[$inst isDoNotTouch]} {
      break
    }
    lappend chain $inst
    set inverted [expr {$inverted ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
    set net [[repeater_output $inst] getNet]
  }
  if {$inverted} {
    error "trees: scan_en reaches its port buffer inverted"
  }
  if {[llength $chain] > 0} {
    set buffer_input [lindex [net_loads $net] 0]
    $inst setDoNotTouch 0
    $buffer_input disconnect
    foreach repeater $chain {
      set output_net [[repeater_output $repeater] getNet]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $output_net
    }
    $buffer_input connect $port_net
    $inst setDoNotTouch 1
    puts "trees: [llength $chain] repeaters between scan_en and its port buffer removed"
  }
}

# An inverter that feeds logic, such as the reset term of a clock gate's enable, is a load of
# the tree and not one of its repeaters.
proc feeds_logic {inst} {
  foreach iterm [net_loads [[repeater_output $inst] getNet]] {
    set load [$iterm getInst]
    if {![is_tree_repeater $load] && [[$load getMaster] findMTerm CLK] == "NULL"} {
      return 1
    }
  }
  return 0
}

# Every pin that a net reaches through buffers, inverters and delay cells, as {pin depth
# inverted}, with the repeaters on the way; depth counts the repeaters before the pin.
proc tree_sinks {net {depth 0} {inverted 0}} {
  set sinks {}
  set repeaters {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set inverter [string match sg13g2_inv* [[$inst getMaster] getName]]
    if {[is_tree_repeater $inst] && !($inverter && [feeds_logic $inst])} {
      set below_inverted [expr {$inverted ^ [string match sg13g2_inv* [[$inst getMaster] getName]]}]
      lassign [tree_sinks [[repeater_output $inst] getNet] [expr {$depth + 1}] $below_inverted] below below_repeaters
      lappend sinks {*}$below
      lappend repeaters $inst {*}$below_repeaters
    } else {
      lappend sinks [list $iterm $depth $inverted]
    }
  }
  return [list $sinks $repeaters]
}

# The point distance um from (x, y) toward (to_x, to_y), or (to_x, to_y) itself where that lies
# further; in database units. A root buffer set there makes the net from its driver a ruled trunk
# rather than a stub that lies within the router's tapered pin accesses.
proc toward {x y to_x to_y distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$distance * $dbu}]
  set length [expr {hypot($to_x - $x, $to_y - $y)}]
  if {$length >= $step} {
    return [list $to_x $to_y]
  }
  if {$length < $dbu} {
    return [list [expr {round($x + $step)}] $y]
  }
  return [list [expr {round($x + ($to_x - $x) * $step / $length)}] [expr {round($y + ($to_y - $y) * $step / $length)}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits nodes {pin x y} into count groups of near-equal size by cutting the longer side of
# their bounding box, again and again.
proc split_by_location {nodes count} {
  if {$count <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set first_count [expr {$count / 2}]
  set cut [expr {int(round(double([llength $nodes]) * $first_count / $count))}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $first_count] \
                 [split_by_location [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Smallest buffer whose load limit covers the pins and the wire of a cluster driven from (x, y);
# a long net gets the strongest, which also holds it best against its neighbours.
proc tree_buffer_for {group x y} {
  global tree_buffers tree_wire_cap tree_spaced_length
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [list $x {*}[lmap node $group {lindex $node 1}]]
  set ys [list $y {*}[lmap node $group {lindex $node 2}]]
  set wire [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  if {$wire > $tree_spaced_length} {
    return [lindex $tree_buffers end-1]
  }
  set load [expr {$wire * $tree_wire_cap}]
  foreach node $group {
    set iterm [lindex $node 0]
    set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    set load [expr {$load + 1000.0 * [get_property $lib_pin capacitance]}]
  }
  foreach {master limit} $tree_buffers {
    if {$load <= $limit} {
      return $master
    }
  }
  return $master
}

# Gives the rule to the root net, every trunk net and every leaf net longer than
# tree_ruled_length, and returns their count. The tree builder moves clock gates, whose test
# enables hang on scan_en's leaves, so this runs again once the clock tree stands.
# With TREE_RULE_ACROSS_MACROS=1 (the square derivative, whose macros stand in the core's
# corners with logic on three sides of them) a leaf net whose pins lie on both sides of a macro,
# so that its pin box overlaps the macro, is ruled too: the router must take it round the
# macro, and its wire can be twice its pin box and pass the trunk check's length (run 046).
proc tree_box_crosses_macro {box} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] &&
        [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      return 1
    }
  }
  return 0
}

proc rule_tree_nets {name root levels} {
  global tree_ruled_length
  set block [ord::get_db_block]
  set across_macros [expr {[info exists ::env(TREE_RULE_ACROSS_MACROS)] && $::env(TREE_RULE_ACROSS_MACROS) == 1}]
  assign_ndr -ndr tree_space -net [$root getName]
  set ruled 1
  set crossing 0
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_tree_(\\d+)_" [$inst getName] match level]} {
      set net [[$inst findITerm X] getNet]
      set box [$net getTermBBox]
      set length [expr {double([$box getDX] + [$box getDY]) / [$block getDbUnitsPerMicron]}]
      if {$level < $levels || $length > $tree_ruled_length} {
        assign_ndr -ndr tree_space -net [$net getName]
        incr ruled
      } elseif {$across_macros && [tree_box_crosses_macro $box]} {
        assign_ndr -ndr tree_space -net [$net getName]
        incr ruled
        incr crossing
      }
    }
  }
  if {$across_macros} {
    puts "trees: $crossing leaf nets of the $name tree ruled for their pins on both sides of a macro"
  }
  return $ruled
}

# Rebuilds the net's fanout as a balanced tree and returns its number of levels.
proc build_fanout_tree {name root} {
  global tree_fanout tree_root_length
  set block [ord::get_db_block]
  set db [ord::get_db]

  # take off what repair or synthesis left on the net
  lassign [tree_sinks $root] sinks repeaters
  set nodes {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    if {[lindex $sink 2]} {
      error "trees: [[$iterm getInst] getName] takes $name inverted"
    }
    $iterm disconnect
    lappend nodes [list $iterm {*}[inst_centre [$iterm getInst]]]
  }
  foreach inst $repeaters {
    set net [[repeater_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set sink_count [llength $nodes]

  set levels 0
  for {set count $sink_count} {$count > 1} {set count [expr {($count + $tree_fanout - 1) / $tree_fanout}]} {
    incr levels
  }
  set levels [expr {max($levels, 1)}]

  # from the sinks up; the top buffer stands tree_root_length from the source, toward its loads
  set source [[net_driver $root] getInst]
  lassign [inst_centre $source] root_x root_y
  set buffers 0
  for {set level $levels} {$level >= 1} {incr level -1} {
    set count [expr {($level == 1) ? 1 : ([llength $nodes] + $tree_fanout - 1) / $tree_fanout}]
    set parents {}
    set index 0
    foreach group [split_by_location $nodes $count] {
      if {[llength $group] > $tree_fanout} {
        error "trees: a cluster of $name holds [llength $group] pins"
      }
      if {$level == 1} {
        set middle_x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
        lassign [toward $root_x $root_y $middle_x $middle_y $tree_root_length] x y
      } else {
        # at the member nearest the cluster's middle, which is sure to lie where cells may stand
        set middle_x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
        set middle_y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
        set nearest [lindex [lsort -integer -index 3 [lmap node $group {
          list {*}$node [expr {abs([lindex $node 1] - $middle_x) + abs([lindex $node 2] - $middle_y)}]
        }]] 0]
        lassign [lrange $nearest 1 2] x y
      }
      # A source that is a buffer itself, the scan_en port buffer, is resized to be the top
      # buffer. A separate one beside it would leave a stub of a few microns as the root net,
      # whose coupling at the tapered pin accesses is a large share of its small capacitance.
      if {$level == 1 && [is_tree_repeater $source]} {
        set held [$source isDoNotTouch]
        $source setDoNotTouch 0
        $source swapMaster [$db findMaster [tree_buffer_for $group $x $y]]
        $source setDoNotTouch $held
        foreach node $group {
          [lindex $node 0] connect $root
        }
        puts "trees: $name takes [$source getName] ([[$source getMaster] getName]) as its top buffer"
        set parents {}
        continue
      }
      # a net never takes the name of a cell, which parasitics files would confuse with its pins
      set buffer [odb::dbInst_create $block [$db findMaster [tree_buffer_for $group $x $y]] "${name}_tree_${level}_$index"]
      set net [odb::dbNet_create $block "${name}_tree_net_${level}_$index"]
      [$buffer findITerm X] connect $net
      foreach node $group {
        [lindex $node 0] connect $net
      }
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend parents [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set nodes $parents
  }
  if {[llength $nodes] > 0} {
    [lindex $nodes 0 0] connect $root
  }

  # The root net, every trunk net and every leaf net longer than tree_ruled_length get double
  # width and four times the spacing. A glitch on the reset reaches every flop behind it at once,
  # and on scan_en it turns capture into shift, so these wires are kept away from their neighbours.
  if {[$block findNonDefaultRule tree_space] == "NULL"} {
    create_ndr -name tree_space -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *4}
  }

  # hold the buffers and their nets
  set held [list [$root getName]]
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_tree_\\d" [$inst getName]]} {
      lappend held_cells [$inst getName]
      lappend held [[[$inst findITerm X] getNet] getName]
    }
  }
  set spaced [rule_tree_nets $name $root $levels]
  set_dont_touch [get_cells $held_cells]
  set_dont_touch [get_nets $held]

  puts [format "trees: %s from %s, %d sinks, %d levels, %d buffers, %d of their nets spaced, %d repeaters removed" \
    $name [$root getName] $sink_count $levels $buffers $spaced [llength $repeaters]]
  return $levels
}

proc worst_slack_to {pins from corner delay} {
  with_output_to_variable paths {
    report_checks -from $from -to $pins -corner $corner -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -format json
  }
  set slacks [lmap {match value} [regexp -all -inline {"slack": ([-+0-9.e]+)} $paths] {expr {$value * 1e9}}]
  if {[llength $slacks] == 0} {
    error "trees: no timed path from $from to the tree's sinks at the $corner corner"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

# Depth in repeaters from the source to each sink, the insertion delay (latest arrival at a sink
# less the latest at the source, and the same for the earliest) and the slack at the sinks of
# the paths from the given startpoints, at each corner.
proc report_fanout_tree {name root from} {
  lassign [tree_sinks $root] sinks repeaters
  set depths [lmap sink $sinks {lindex $sink 1}]
  set driver [net_driver $root]
  if {$driver == ""} {
    set source_pin [get_ports [[lindex [$root getBTerms] 0] getName]]
  } else {
    set source_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  }
  set pins [get_pins [lmap sink $sinks {
    set iterm [lindex $sink 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  set latest 0.0
  set earliest 1e9
  foreach pin $pins {
    set latest [expr {max($latest, [get_property $pin arrival_max] - [get_property $source_pin arrival_max])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min] - [get_property $source_pin arrival_min])}]
  }
  set lines [list [format "trees: %s, %d sinks, depth %d to %d, insertion delay %.3f ns at the latest, %.3f ns at the earliest" \
    $name [llength $sinks] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $latest $earliest]]
  foreach corner {slow fast} {
    lappend lines [format "trees: %s, %s corner, worst setup or recovery slack %.3f ns, worst hold or removal slack %.3f ns" \
      $name $corner [worst_slack_to $pins $from $corner max] [worst_slack_to $pins $from $corner min]]
  }
  return $lines
}
