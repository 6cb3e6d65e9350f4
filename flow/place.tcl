set previous_stage 1_floorplan
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]

# FIRST PLACEMENT
# Cells cluster where their nets pull them and leave the rest of the core empty, instead of
# spreading over all of it. A variant can set its own target (PLACE_DENSITY).
set place_density [expr {[info exists ::env(PLACE_DENSITY)] && $::env(PLACE_DENSITY) != "" ? $::env(PLACE_DENSITY) : 0.60}]
global_placement -density $place_density

# SCAN CHAINS
stitch_scan_chains

# PORT BUFFERS
# Every switching port gets a buffer of its own at its pin, scan ports included.
buffer_ports -inputs -outputs

# The scan_en port buffer is the root of its tree below. Held, it is not replaced by the
# inverter pairs of timing-driven placement, which would leave the tree's root inverted.
set scan_enable_loads [[[$block findBTerm scan_en] getNet] getITerms]
if {[llength $scan_enable_loads] != 1} {
  error "place: scan_en has [llength $scan_enable_loads] loads after buffer_ports, its port buffer alone expected"
}
set_dont_touch [get_cells [[[lindex $scan_enable_loads 0] getInst] getName]]

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density

# SPARE CELLS AND REVISION PAIRS
# A new layout of release 1.5's RTL (SPARE_CELLS 1) takes its spare groups here, after the
# timing-driven placement, which would spread them, since they connect only to their own ties,
# and after the chains are stitched, which skip them by name. The legalization of repair below
# places them. The open cell of each revision pair, which connects to nothing, stands beside its
# partner, and both are fixed once legal.
set spare_cells {}
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) == 1} {
  source flow/spare_cells.tcl
  set spare_cells [insert_spare_groups]
  # Repair leaves the groups alone. The spare flops stay free, since a held flop stops the tree
  # builder.
  set held {}
  foreach inst $spare_cells {
    if {[$inst findITerm SCD] == "NULL"} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch [get_cells $held]
  set revision_pairs [place_revision_pairs]
}

# RESET AND SCAN ENABLE TREES
source flow/fanout_trees.tcl
build_fanout_tree core_reset [core_reset_root]
remove_scan_enable_port_repeaters
build_fanout_tree scan_enable [scan_enable_root]

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
if {[llength $spare_cells] > 0} {
  fix_revision_pairs $revision_pairs
  # With SPARE_FIXED 1 the groups are fixed where this legalization put them, since the later
  # legalizations of repair would move them further from their targets.
  if {[info exists ::env(SPARE_FIXED)] && $::env(SPARE_FIXED) == 1} {
    foreach inst $spare_cells {
      $inst setPlacementStatus FIRM
    }
    puts "place: [llength $spare_cells] spare cells fixed"
  }
  set farthest [write_spare_report $results_dir/2_place_spare_groups.txt]
  puts [format "place: spare groups legal, the farthest cell %.1f um from its group's target" $farthest]
}

# CHECKS
# Macros stay where the floorplan put them; each supply net reaches every pin.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "place: macro [$inst getName] is [$inst getPlacementStatus]"
  }
}
check_power_grid -net VDD -error_file $results_dir/2_place_vdd.rpt
check_power_grid -net VSS -error_file $results_dir/2_place_vss.rpt

with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[string trim $unconstrained] != ""} {
  puts $unconstrained
  error "place: unconstrained endpoints"
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $results_dir/2_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $results_dir/2_place_hold.rpt
foreach corner {slow fast} {
  puts [format "place: %s corner, worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# SAVE
write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def
write_verilog $results_dir/2_place.v
