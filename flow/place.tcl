set previous_stage 1_floorplan
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]

# FIRST PLACEMENT
# Cells cluster where their nets pull them and leave the rest of the core empty, instead of
# spreading over all of it.
set place_density 0.60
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
