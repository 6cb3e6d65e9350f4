set previous_stage 3_cts
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# LAYERS
# Signals and clocks stay on Metal5 and below; TopMetal1 carries the grid and TopMetal2 is the
# chip's. Metal2 is held back most, since crowding it slows detailed routing on this kit.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $results_dir/4_route_congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route: global routes, worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns (slow) and %.3f ns (fast)" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] [worst_slack -min -corner slow] \
  [worst_slack -min -corner fast]]

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental

# FILL
# Fill cells only: the decap cells break Metal1 rules next to routed wires on this kit.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $results_dir/4_route_drc.rpt -verbose 1
check_antennas -report_file $results_dir/4_route_antenna.rpt

# SAVE
# The database is written before extraction, which drops the router's patches.
write_db $results_dir/4_route.odb
write_def $results_dir/4_route.def

# REPORTS
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $results_dir/4_route.spef
read_spef -corner slow $results_dir/4_route.spef
read_spef -corner fast $results_dir/4_route.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $results_dir/4_route_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 3 > $results_dir/4_route_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $results_dir/4_route_hold_fast.rpt
foreach corner {slow fast} {
  puts [format "route: %s corner, worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area
