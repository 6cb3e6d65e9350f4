# THE ECO eco1: BLOCK_ID AND SPARE CELLS ON A RELEASED LAYOUT
# Reads a set's release 1.4 database after routing and repair, before fill (ECO_BASE_DB), and
# makes on it the change that the ECO copy's RTL makes:
# - BLOCK_ID at word 0x00F. The read_data registers that BLOCK_ID can set are changed: the set
#   and base-revision bits that are 1, and the four metal revision bits, whatever a functional
#   comparison says. Into each one's D input goes the old value ORed with a decode of word 0x00F
#   and the bit's value, and the old read mux stays, since its address decodes are shared with
#   the write enables. Each revision bit's value comes from a tie cell of its own, with the tie
#   cell of the other value placed beside it and left open. These cells take the names that
#   synthesis gives the revision wrappers' cells in the copy's netlist (ECO_NETLIST).
# - Spare groups (flow/spare_cells.tcl).
# No base cell moves or goes: the base cells are locked while the new ones are legalized into
# free sites next to their loads, the nets whose pins changed are routed again, and timing repair
# may touch only new cells. Writes 6_eco.odb, .def, .v, .gds and .spef, which the fill stage
# reads, and reports/eco1_cells.txt and reports/spare_groups.txt.
set base_db $::env(ECO_BASE_DB)
set previous_stage [file join .. [file tail [file dirname $base_db]] [file rootname [file tail $base_db]]]
set ::clock_tree_built 1
source flow/setup.tcl
source flow/spare_cells.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
file mkdir $results_dir/reports

# THE VALUE
# Bits 3:0 the metal revision, 7:4 the set, 15:8 the base-layer revision, 31:16 zero.
set base_revision 1
set set_value $::env(ECO_SET)
set metal_revision $::env(ECO_METAL_REVISION)
if {![string is integer -strict $set_value] || $set_value < 1 || $set_value > 15
    || ![string is integer -strict $metal_revision] || $metal_revision < 0 || $metal_revision > 15} {
  error "eco1: set '$set_value' or metal revision '$metal_revision' is out of range"
}
set block_id [expr {($base_revision << 8) | ($set_value << 4) | $metal_revision}]
set revision_bits {0 1 2 3}
set changed_bits $revision_bits
for {set bit 4} {$bit < 32} {incr bit} {
  if {($block_id >> $bit) & 1} {
    lappend changed_bits $bit
  }
}
puts [format "eco1: BLOCK_ID 0x%08X, changed read_data bits %s" $block_id $changed_bits]

# THE BASE
# Each base cell's master, place, orientation and status, fill aside.
proc is_fill {inst} {
  return [expr {[lsearch -exact $::fill_cells [[$inst getMaster] getName]] >= 0}]
}
set base_cells {}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
}
puts "eco1: [dict size $base_cells] base cells"

# Fill cells make way for the new ones and are placed again after them. Only the fill cells of
# the list go: other cells that the flow placed as filler, such as the decaps beside antenna
# diodes, are base cells and stay.
proc remove_fill_cells {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Each net is known by its pins, their cells and places, so that the nets whose pins changed or
# moved lose their wires and are routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc destroy_changed_wires {before} {
  set block [ord::get_db_block]
  set destroyed 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] == $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  return $destroyed
}

# Base cells are locked while the new ones are legalized, then given back their status.
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

# Every base cell is still there, with its master, place and orientation.
proc base_cells_kept {} {
  set block [ord::get_db_block]
  set faults 0
  dict for {name record} $::base_cells {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      puts "eco1: base cell $name is gone"
      incr faults
    } elseif {[list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] != [lrange $record 0 2]} {
      puts "eco1: base cell $name changed: [lrange $record 0 2] to\
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]"
      incr faults
    }
  }
  return $faults
}

# NEW CELLS
# A cell of MASTER named NAME, placed at X, Y (dbu) for the legalizer.
proc new_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "eco1: no master $master_name"
  }
  if {[[ord::get_db_block] findInst $name] != "NULL"} {
    error "eco1: a cell $name is there already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net == "NULL"} {
    error "eco1: cannot make net $name"
  }
  return $net
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm == "NULL"} {
    error "eco1: [$inst getName] has no pin $name"
  }
  return $iterm
}

# The register that drives the net NAME, found by its output pin.
proc register_of {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net == "NULL"} {
    error "eco1: no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm D] != "NULL"} {
      return [$iterm getInst]
    }
  }
  error "eco1: no register drives $net_name"
}

proc middle {insts} {
  set sx 0.0
  set sy 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# THE REVISION CELLS OF THE SYNTHESIZED NETLIST
# The copy's netlist names each revision bit's two tie cells; the patch gives its cells the same
# names, so that the layout's tie pair of each bit is the one of the RTL's wrapper.
set netlist_text [read [open $::env(ECO_NETLIST)]]
set tie_names {}
foreach {all master name bit side} [regexp -all -inline \
    {(sg13g2_tie(?:lo|hi))\s+\\(u_regs\.g_metal_revision\[(\d+)\]\.u_bit\.u_tie_(lo|hi))\s} $netlist_text] {
  # The database escapes the brackets of hierarchical names, as in the base's own cells.
  dict set tie_names $bit $side [list $master [string map {[ \\[ ] \\]} $name]]
}
foreach bit $revision_bits {
  foreach side {lo hi} {
    if {![dict exists $tie_names $bit $side]} {
      error "eco1: the synthesized netlist has no tie_$side cell for revision bit $bit"
    }
  }
}
unset netlist_text

# PATCH
set ::new_cells {}
set signatures [net_signatures]
puts "eco1: [remove_fill_cells] fill cells removed"
global_route -start_incremental

# The decode of word 0x00F from the held APB address, next to the changed registers.
set registers {}
foreach bit $changed_bits {
  dict set registers $bit [register_of "u_regs.read_data\[$bit\]"]
}
lassign [middle [dict values $registers]] dx dy
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  set net [$block findNet "u_apb.address\[$bit\]"]
  if {$net == "NULL"} {
    error "eco1: no net u_apb.address\[$bit\]"
  }
  lappend address $net
}
set low_ones [new_cell sg13g2_and4_1 eco1_decode_3_0 $dx $dy]
set middle_zeros [new_cell sg13g2_nor4_1 eco1_decode_7_4 $dx $dy]
set high_zeros [new_cell sg13g2_nor2_1 eco1_decode_9_8 $dx $dy]
set decode [new_cell sg13g2_and3_1 eco1_decode $dx $dy]
foreach {inst pins bits} [list $low_ones {A B C D} {0 1 2 3} $middle_zeros {A B C D} {4 5 6 7} \
                              $high_zeros {A B} {8 9}] {
  foreach pin_name $pins bit $bits {
    [pin $inst $pin_name] connect [lindex $address $bit]
  }
}
foreach inst [list $low_ones $middle_zeros $high_zeros] pin_name {A B C} {
  set net [new_net "[$inst getName]_out"]
  [pin $inst [expr {[$inst getName] eq "eco1_decode_3_0" ? "X" : "Y"}]] connect $net
  [pin $decode $pin_name] connect $net
}
set block_id_read [new_net eco1_block_id_read]
[pin $decode X] connect $block_id_read

# Each changed register: the old D net and the decode into a new gate that drives D. A revision
# bit's gate also takes its tie cell, and the pair stands next to it.
set patched {}
foreach bit $changed_bits {
  set register [dict get $registers $bit]
  lassign [$register getLocation] rx ry
  set d [pin $register D]
  set old_net [$d getNet]
  if {$old_net == "NULL"} {
    error "eco1: [$register getName] has no D net"
  }
  set new_d [new_net "eco1_read_data_${bit}_d"]
  $d disconnect
  $d connect $new_d
  if {$bit in $revision_bits} {
    set gate [new_cell sg13g2_a21o_1 "eco1_read_data_$bit" $rx $ry]
    set value [expr {($metal_revision >> $bit) & 1}]
    set used [expr {$value ? "hi" : "lo"}]
    set open [expr {$value ? "lo" : "hi"}]
    lassign [dict get $tie_names $bit $used] used_master used_name
    lassign [dict get $tie_names $bit $open] open_master open_name
    set tie [new_cell $used_master $used_name $rx $ry]
    new_cell $open_master $open_name $rx $ry
    set tie_net [new_net "eco1_revision_$bit"]
    [pin $tie [expr {$value ? "L_HI" : "L_LO"}]] connect $tie_net
    [pin $gate A1] connect $block_id_read
    [pin $gate A2] connect $tie_net
    [pin $gate B1] connect $old_net
    lappend patched "bit $bit: [$register getName] D = old | (word 0x00F & $used_name), $open_name open"
  } else {
    set gate [new_cell sg13g2_or2_1 "eco1_read_data_$bit" $rx $ry]
    [pin $gate A] connect $old_net
    [pin $gate B] connect $block_id_read
    lappend patched "bit $bit: [$register getName] D = old | word 0x00F"
  }
  [pin $gate X] connect $new_d
}
set patch_cells $::new_cells
foreach line $patched {
  puts "eco1: $line"
}

# SPARE GROUPS
set spare_cells [insert_spare_groups]
set ::new_cells [concat $::new_cells $spare_cells]

# PLACEMENT
# Every new cell starts on its target and is legalized into free sites with the base locked.
place_new_cells
set moved [base_cells_kept]
if {$moved > 0} {
  error "eco1: $moved base cells moved or changed in legalization"
}
set farthest [write_spare_report $results_dir/reports/spare_groups.txt]
puts [format "eco1: spare groups placed, the farthest cell %.1f um from its group's target" $farthest]

# ROUTING
puts "eco1: [destroy_changed_wires $signatures] nets with changed pins to route"
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1

# TIMING AND LIMITS
# Timed on the router's extraction, scaled as sign-off scales the rules' capacitance (1.12 at the
# slow corner, 0.88 at the fast one).
proc read_extraction {} {
  global results_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $results_dir/6_eco.spef
  exec python3 scripts/scale_spef.py $results_dir/6_eco.spef $results_dir/6_eco_slow.spef --factor 1.12 >@ stdout
  exec python3 scripts/scale_spef.py $results_dir/6_eco.spef $results_dir/6_eco_fast.spef --factor 0.88 >@ stdout
  read_spef -corner slow $results_dir/6_eco_slow.spef
  read_spef -corner fast $results_dir/6_eco_fast.spef
}

proc eco_faults {} {
  set faults {}
  if {[worst_slack -max -corner slow] < 0} {
    dict set faults setup [format %.3f [worst_slack -max -corner slow]]
  }
  foreach corner {slow fast} {
    if {[worst_slack -min -corner $corner] < 0} {
      dict set faults hold_$corner [format %.3f [worst_slack -min -corner $corner]]
    }
  }
  foreach {limit count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                              fanout [sta::max_fanout_violation_count] antenna [check_antennas]] {
    if {$count > 0} {
      dict set faults $limit $count
    }
  }
  return $faults
}

# A repair round touches only new cells: every base cell is held by dont_touch, then the changed
# nets are routed again.
proc repair_new_cells {faults} {
  set base {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]]} {
      lappend base [$inst getName]
    }
  }
  set_dont_touch [get_cells $base]
  remove_fill_cells
  set signatures [net_signatures]
  global_route -start_incremental
  if {[dict exists $faults slew] || [dict exists $faults capacitance] || [dict exists $faults fanout]} {
    repair_design
  }
  if {[dict exists $faults setup]} {
    repair_timing -setup -setup_margin 0.05
  }
  if {[dict exists $faults hold_slow] || [dict exists $faults hold_fast]} {
    repair_timing -hold -hold_margin 0.1
  }
  if {[dict exists $faults antenna]} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
  }
  place_new_cells
  puts "eco1: repair round, [destroy_changed_wires $signatures] nets routed again"
  global_route -end_incremental
  filler_placement $::fill_cells
  global_connect
  detailed_route -output_drc $::results_dir/6_eco_drc.rpt -verbose 1
  unset_dont_touch [get_cells $base]
}

read_extraction
set faults [eco_faults]
puts "eco1: faults after the patch [expr {[dict size $faults] ? $faults : {none}}]"
for {set round 0} {$round < 3 && [dict size $faults] > 0} {incr round} {
  repair_new_cells $faults
  read_extraction
  set faults [eco_faults]
  puts "eco1: faults after repair round $round [expr {[dict size $faults] ? $faults : {none}}]"
}
set moved [base_cells_kept]
check_placement -verbose

# SAVE
# The database is written after extraction has been read back; extraction drops the router's
# patches only in the database it leaves, so the layout is written from the routed state.
check_antennas -report_file $results_dir/6_eco_antenna.rpt
write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def
write_verilog -remove_cells $fill_cells $results_dir/6_eco.v

set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds]
exec klayout -zz -rd def=$results_dir/6_eco.def -rd gds_out=$results_dir/6_eco.gds \
  -rd map=$platform_dir/sg13g2.map -rd lefs=$lefs -rd layouts=$layouts -rd top=plumbago \
  -r scripts/merge_gds.py >@ stdout 2> $results_dir/6_eco_gds.log

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $results_dir/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $results_dir/6_eco_hold.rpt
report_checks -path_delay max -corner slow -through [get_pins eco1_read_data_*/X] -digits 3 \
  > $results_dir/6_eco_block_id_paths.rpt

# The added cells by kind, and the utilization before and after (cell plus macro area over core
# area, fill aside, as the layout metrics count it).
proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set kinds {}
set added_area 0.0
set base_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  set area [area_of $inst]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[dict exists $base_cells [$inst getName]]} {
    set base_area [expr {$base_area + $area}]
  } else {
    set name [$inst getName]
    set group [expr {[string match spare_* $name] ? "spare" : ([string match eco1_* $name] || [string match u_regs.g_metal_revision* $name] ? "patch" : "repair")}]
    dict incr kinds "$group [[$inst getMaster] getName]"
    set added_area [expr {$added_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set handle [open $results_dir/reports/eco1_cells.txt w]
puts $handle [format "# cells that the ECO added, by kind (BLOCK_ID 0x%08X)" $block_id]
foreach kind [lsort [dict keys $kinds]] {
  puts $handle [format "%-8s %-20s %4d" {*}$kind [dict get $kinds $kind]]
}
puts $handle [format "added %d cells, %.1f um2" [tcl::mathop::+ {*}[dict values $kinds]] $added_area]
puts $handle [format "utilization: base %.2f%%, with the ECO %.2f%% (cell plus macro area over core area)" \
  [expr {100.0 * ($base_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($base_area + $added_area + $macro_area) / $core_area}]]
foreach line $patched {
  puts $handle $line
}
close $handle
puts "eco1: [join [split [string trim [read [open $results_dir/reports/eco1_cells.txt]]] \n] "\neco1: "]"

foreach corner {slow fast} {
  puts [format "eco1: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
if {$moved > 0} {
  error "eco1: $moved base cells moved or changed"
}
if {[dict size $faults] > 0} {
  error "eco1: what still fails after repair: $faults"
}
