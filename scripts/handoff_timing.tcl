proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "handoff_timing: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# INPUTS
# The hand-off folder alone, with the kit's Liberty of one corner. The hand-off constraints
# take the corner from plumbago_corner.
set handoff [setting TIMING_HANDOFF]
set mode [setting TIMING_MODE]
set corner [setting TIMING_CORNER]
set stdcell_dir [setting TIMING_STDCELL_LIB_DIR]
set out_file [setting TIMING_OUT]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master [setting TIMING_SRAM]

# The SRAM has no view at -40 C; its -55 C view stands in at the fast corner.
set sram_corner [string map {m40C m55C} $corner]
set libs [list $stdcell_dir/sg13g2_stdcell_$corner.lib $sram_dir/lib/${sram_master}_$sram_corner.lib]
set netlist $handoff/plumbago.v
set spef_file $handoff/spef/plumbago_$corner.spef
set sdc_file $handoff/sdc/plumbago_$mode.sdc
foreach input [concat $libs [list $netlist $spef_file $sdc_file]] {
  if {![file readable $input]} {
    puts "handoff_timing: FAIL input '$input' is missing"
    exit 1
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design plumbago

set plumbago_corner $corner
source $sdc_file
read_spef $spef_file

# ANALYSIS
# On-chip variation, with recovery, removal and clock gating checks, as the block was signed off.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# ANNOTATION
# Outputs without loads, such as the SRAMs' unused write port data, have no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
  }
}

# WORST SLACK AND EVERY ENDPOINT
set out [open $out_file w]
foreach side {max min} {
  set slack [sta::worst_slack_cmd $side]
  puts $out [join [list worst $mode $corner $side [format %.6f [expr {$slack * 1e9}]]] \t]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000] {
    puts $out [join [list end $side [$end check_role] [format %.6f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]]] \t]
  }
}
puts $out [join [list unannotated $mode $corner $unannotated] \t]
close $out
puts "handoff_timing: $mode $corner done"
