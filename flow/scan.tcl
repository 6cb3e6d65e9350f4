# SCAN TWINS
set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_port_count 9
set scan_apb_chain 8

proc scan_enable_net {} {
  return [[[ord::get_db_block] findBTerm scan_en] getNet]
}

# Each flop is rebuilt on its scan twin under its own name, with its pins on the same nets. The
# twin's extra pins differ, so the master cannot simply be swapped. SCE goes to scan_en at once;
# SCD stays open until the chains are stitched.
proc swap_scan_flops {} {
  global scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twin $master_name]]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to their scan twins"
  return $swapped
}

# Follows a clock pin back through buffers, inverters and clock gates to its port.
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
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

# First stages of the two-flop synchronizers; a chain must never end on one.
proc is_synchronizer_first_stage {name} {
  return [regexp {sync[^.]*\.stage1} $name]
}

# Orders flops along a U: down the west half of their strip and up the east half, in bands of
# rows that alternate direction, so each chain starts and ends at the north edge.
proc order_strip {flops} {
  set band 30.24
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set down {}
  set up {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend down [list $inst [expr {-$row}] [expr {-$along}]]
    } else {
      lappend up [list $inst $row $along]
    }
  }
  set order {}
  foreach half [list $down $up] {
    foreach flop [lsort -integer -index 1 [lsort -real -index 2 $half]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Takes the port of a scan output off the constant that the netlist gives it. A buffer or tie that
# serves only this port goes, and so does a tie left without loads; loads that share the constant
# keep it on a net of their own.
proc free_scan_output {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} {
    set kept [odb::dbNet_create $block "${port}_constant"]
    foreach iterm [concat $drivers $loads] {
      $iterm disconnect
      $iterm connect $kept
    }
    return $net
  }
  foreach iterm $drivers {
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] != "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling_tie $input
    }
  }
  return $net
}

proc remove_dangling_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# Chains 0 to 7 take the core flops in strips from west to east, chain 8 the APB flops, when the
# scan pins are on the north edge. With the scan pins on the east edge (SCAN_EDGE east, the square
# derivative) the same ordering runs on the layout turned a quarter turn counter-clockwise, so that
# the strips run from north to south and each chain starts and ends at the east edge. Spare cells,
# named spare_*, stay out of the chains: their clock pins are on tie cells.
proc stitch_scan_chains {} {
  global scan_port_count scan_apb_chain
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set edge [expr {[info exists ::env(SCAN_EDGE)] && $::env(SCAN_EDGE) != "" ? $::env(SCAN_EDGE) : "north"}]
  if {$edge ni {north east}} {
    error "scan: SCAN_EDGE is '$edge', north or east expected"
  }
  set core_flops {}
  set apb_flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] == "NULL"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    if {$edge == "north"} {
      set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
      set flop [list $inst [expr {-double($y) / $dbu}] [expr {double($x) / $dbu}]]
    }
    switch $source {
      core_clk {lappend core_flops $flop}
      apb_pclk {lappend apb_flops $flop}
      default {error "scan: [$inst getName] is clocked from '$source', not from a clock port"}
    }
  }

  set core_chains [expr {$scan_port_count - 1}]
  set strips {}
  set by_x [lsort -real -index 1 $core_flops]
  set count [llength $by_x]
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend strips [order_strip [lrange $by_x $first $last]]
  }
  lappend strips [order_strip $apb_flops]

  for {set chain 0} {$chain < $scan_port_count} {incr chain} {
    set order [lindex $strips $chain]
    set length [llength $order]
    if {$length < 2} {
      error "scan: chain $chain has $length flops"
    }
    # a synchronizer's first stage moves back from the end of the chain
    set end [expr {$length - 1}]
    while {$end > 0 && [is_synchronizer_first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] $end-1 [lindex $order end]]
      incr end -1
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [output_net $inst]
    }
    # the last flop reaches its port through a buffer of its own, so that its functional net stays apart
    set out [free_scan_output "scan_out\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    set domain [expr {$chain == $scan_apb_chain ? "apb_pclk" : "core_clk"}]
    puts "scan: chain $chain on $domain, $length flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  if {$spares > 0} {
    puts "scan: $spares spare flops left out by name"
  }
}
