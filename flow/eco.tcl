set previous_stage 5_final
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# PARASITICS
# The sign-off run's extraction of this layout by corner when ECO_PARASITICS names its folder,
# else the final stage's own. Sign-off takes the rules' capacitance times 1.12 at the slow
# corner and 0.88 at the fast one, and a load that is within its limit at the nominal
# capacitance can then break it, so the final stage's extraction is scaled alike.
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) != ""} {
  set slow_spef $::env(ECO_PARASITICS)/slow_1p08V_125C.spef
  set fast_spef $::env(ECO_PARASITICS)/fast_1p32V_m40C.spef
} else {
  set slow_spef $results_dir/6_eco_in_slow.spef
  set fast_spef $results_dir/6_eco_in_fast.spef
  exec python3 scripts/scale_spef.py $results_dir/5_final.spef $slow_spef --factor 1.12 >@ stdout
  exec python3 scripts/scale_spef.py $results_dir/5_final.spef $fast_spef --factor 0.88 >@ stdout
}
read_spef -corner slow $slow_spef
read_spef -corner fast $fast_spef

# FAULTS
# Setup is judged at the slow corner, hold at both, the electrical limits at every corner.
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
set faults [eco_faults]
puts "eco: faults before [expr {[dict size $faults] ? $faults : {none}}]"

# Each net is known by its pins, their cells and places, so that the nets whose pins changed or
# moved lose their wires and are routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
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
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr destroyed
  }
  return $destroyed
}

# Cells already in place are locked, so that only new and resized cells move when legalized.
proc place_changed_cells {masters} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] == "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# TIMING AND LIMITS
# Only what fails is repaired, with a little in hand for the difference between this extraction
# and sign-off's.
set timing_faults [dict filter $faults key setup hold_* slew capacitance fanout]
if {[dict size $timing_faults] > 0} {
  remove_fillers
  set signatures [net_signatures]
  set masters [cell_masters]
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
  place_changed_cells $masters
  puts "eco: [destroy_changed_wires $signatures] nets routed again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1
}

# ANTENNAS
# Nets routed again can break the rules anew, so each round repairs and routes once more.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  remove_fillers
  set signatures [net_signatures]
  set masters [cell_masters]
  global_route -start_incremental
  repair_antennas sg13g2_antennanp -ratio_margin 30
  place_changed_cells $masters
  puts "eco: antenna round $round, [destroy_changed_wires $signatures] nets routed again"
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc $results_dir/6_eco_drc.rpt -verbose 1
}
check_placement -verbose

# SAVE
# The database is written before extraction, which drops the router's patches. With nothing to
# repair these are the final views again, under the ECO's names.
check_antennas -report_file $results_dir/6_eco_antenna.rpt
write_db $results_dir/6_eco.odb
write_def $results_dir/6_eco.def
write_verilog -remove_cells $fill_cells $results_dir/6_eco.v

# GDS
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds]
exec klayout -zz -rd def=$results_dir/6_eco.def -rd gds_out=$results_dir/6_eco.gds \
  -rd map=$platform_dir/sg13g2.map -rd lefs=$lefs -rd layouts=$layouts -rd top=plumbago \
  -r scripts/merge_gds.py >@ stdout 2> $results_dir/6_eco_gds.log

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $results_dir/6_eco.spef
exec python3 scripts/scale_spef.py $results_dir/6_eco.spef $results_dir/6_eco_slow.spef --factor 1.12 >@ stdout
exec python3 scripts/scale_spef.py $results_dir/6_eco.spef $results_dir/6_eco_fast.spef --factor 0.88 >@ stdout
read_spef -corner slow $results_dir/6_eco_slow.spef
read_spef -corner fast $results_dir/6_eco_fast.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $results_dir/6_eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $results_dir/6_eco_hold.rpt
set left [eco_faults]
puts "eco: faults after [expr {[dict size $left] ? $left : {none}}]"
foreach corner {slow fast} {
  puts [format "eco: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
if {[dict size $left] > 0} {
  error "eco: what still fails after the repair: $left"
}
