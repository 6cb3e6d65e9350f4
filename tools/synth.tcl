array set arg {top plumbago parameters {} defines {} threads 1}
array set arg $argv
set_thread_count $arg(threads)

# LIBRARIES
# The standard cells come first and set the units, the SRAM last.
read_liberty $arg(lib)
read_liberty $arg(macro_lib)
read_lef -tech $arg(tech_lef)
read_lef -library {*}$arg(cell_lef)

# Clock gates come only from the RTL's own instances. Scan flops are put in by the layout,
# which swaps each plain flop for its scan twin, so synthesis uses neither.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*}

# DESIGN
set parameters {}
foreach assignment $arg(parameters) {
  lappend parameters -parameter $assignment
}
foreach define $arg(defines) {
  lappend parameters -define $define
}
read_rtl -top $arg(top) {*}$parameters {*}$arg(files)

# Every register of the RTL keeps its name and value, constant and duplicate ones too, so the
# netlist pairs register by register with the RTL in the equivalence and sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The layout's view of the functional constraints, with the scan controls left free.
set scan_controls_free 1
read_sdc -read_dir $arg(sdc_dir) $arg(sdc)

# An always-enabled clock gate would be removed otherwise.
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]

# BUILD
file mkdir $arg(stages) $arg(reports)
synthesize -stages $arg(stages)

# REPORTS
report_results > $arg(reports)/synth_results.txt
report_checks -path_count 20 > $arg(reports)/synth_paths.txt
report_cell_usage -flat > $arg(reports)/synth_cells.txt
report_estimate -path_count 4 > $arg(reports)/synth_estimate.txt

# Standard cells only, as sign-off counts them: logic cells leave out buffers and ties.
set count [dict create cells 0 buffers 0 ties 0 registers 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr count macros
    continue
  }
  dict incr count cells
  if {[get_property $cell is_buffer]} {
    dict incr count buffers
  } elseif {[string match sg13g2_tie* $master]} {
    dict incr count ties
  } elseif {[string match sg13g2_df* $master]} {
    dict incr count registers
  }
}
set summary [open $arg(reports)/synth_count.txt w]
puts $summary "cells [dict get $count cells]"
puts $summary "logic_cells [expr {[dict get $count cells] - [dict get $count buffers] - [dict get $count ties]}]"
puts $summary "buffers [dict get $count buffers]"
puts $summary "ties [dict get $count ties]"
puts $summary "registers [dict get $count registers]"
puts $summary "macros [dict get $count macros]"
close $summary

write_netlist $arg(netlist)
