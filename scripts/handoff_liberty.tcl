proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "handoff_liberty: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# INPUTS
# One corner, timed either flat (netlist and parasitics) or through the block's timing model
# in a shell, both from the hand-off folder and with the functional constraints as the model
# was written with them: no input drivers.
set handoff [setting LIBERTY_HANDOFF]
set corner [setting LIBERTY_CORNER]
set view [setting LIBERTY_VIEW]
set stdcell_dir [setting LIBERTY_STDCELL_LIB_DIR]
set out_file [setting LIBERTY_OUT]
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master [setting LIBERTY_SRAM]
set sram_corner [string map {m40C m55C} $corner]
set model $handoff/liberty/plumbago_$corner.lib
set pin_table $handoff/plumbago_pins.tsv
set sdc_file $handoff/sdc/plumbago_func.sdc

if {$view eq "flat"} {
  set inputs [list $stdcell_dir/sg13g2_stdcell_$corner.lib $sram_dir/lib/${sram_master}_$sram_corner.lib \
    $handoff/plumbago.v $handoff/spef/plumbago_$corner.spef $sdc_file]
} else {
  set inputs [list $model $pin_table $sdc_file]
}
foreach input $inputs {
  if {![file readable $input]} {
    puts "handoff_liberty: FAIL input '$input' is missing"
    exit 1
  }
}

# FLAT
if {$view eq "flat"} {
  read_liberty $stdcell_dir/sg13g2_stdcell_$corner.lib
  read_liberty $sram_dir/lib/${sram_master}_$sram_corner.lib
  read_verilog $handoff/plumbago.v
  link_design plumbago
}

# MODEL IN A SHELL
# The shell's ports are those of the pin table, with buses declared as ranges.
if {$view eq "model"} {
  read_liberty $model
  set channel [open $pin_table]
  gets $channel
  set ports {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend ports [list $base $direction] $bit
    } else {
      dict set ports [list $name $direction] {}
    }
  }
  close $channel
  set declarations {}
  set connections {}
  dict for {key bits} $ports {
    lassign $key name direction
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set shell [file join [file dirname $out_file] plumbago_shell_$corner.v]
  set channel [open $shell w]
  puts $channel "module plumbago_shell ([join [lmap key [dict keys $ports] {lindex $key 0}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  plumbago u_model (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $shell
  link_design plumbago_shell

  # The model's delays carry no derates, so the shell keeps the constraints' own, as the chip
  # applies its own to the block. The path exceptions name cells inside the block, which the
  # shell does not have, and are left out.
  foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    rename $command {}
    proc $command {args} {}
  }
}

set plumbago_corner $corner
set views_without_drivers 1
source $sdc_file
if {$view eq "flat"} {
  read_spef $handoff/spef/plumbago_$corner.spef
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT SLACK
# Worst setup and hold slack of the paths from each input and to each output.
proc worst {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set out [open $out_file w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if {$direction eq "input"} {
      set slack [worst $side -from $port]
    } else {
      set slack [worst $side -to $port]
    }
    if {$slack ne "" && $slack < 1e6} {
      puts $out [join [list slack $name $direction $side [format %.6f $slack]] \t]
    }
  }
}
puts $out end
close $out
puts "handoff_liberty: $view $corner done"
