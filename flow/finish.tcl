set previous_stage 4_route
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# CHECKS
check_placement -verbose
check_antennas -report_file $results_dir/5_final_antenna.rpt
check_power_grid -net VDD -error_file $results_dir/5_final_vdd.rpt
check_power_grid -net VSS -error_file $results_dir/5_final_vss.rpt

# VIEWS
# The netlist leaves out fill cells, which have no function.
write_db $results_dir/5_final.odb
write_def $results_dir/5_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results_dir/5_final.v

# GDS
# The DEF is streamed with the kit's drawn cell and SRAM layouts in place of their LEF views.
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set layouts [list $platform_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds]
exec klayout -zz -rd def=$results_dir/5_final.def -rd gds_out=$results_dir/5_final.gds \
  -rd map=$platform_dir/sg13g2.map -rd lefs=$lefs -rd layouts=$layouts -rd top=plumbago \
  -r scripts/merge_gds.py >@ stdout 2> $results_dir/5_final_gds.log

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $results_dir/5_final.spef
read_spef -corner slow $results_dir/5_final.spef
read_spef -corner fast $results_dir/5_final.spef
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -digits 3 \
  > $results_dir/5_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $results_dir/5_final_hold.rpt
foreach corner {slow fast} {
  puts [format "final: %s corner, worst setup slack %.3f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area

# RESET AND SCAN ENABLE TREES
# The reset from its bypass mux, scan_en from its port, so that the port buffer and any hold
# delay ahead of the tree count in its depth.
source flow/fanout_trees.tcl
set block [ord::get_db_block]
set tree_report [concat \
  [report_fanout_tree core_reset [core_reset_root] [get_cells u_core_rst_sync.stage2*]] \
  [report_fanout_tree scan_enable [[$block findBTerm scan_en] getNet] [get_ports scan_en]]]
puts [join $tree_report \n]
set channel [open $results_dir/5_final_trees.rpt w]
puts $channel [join $tree_report \n]
close $channel
