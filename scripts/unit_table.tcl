# UNIT TABLE
# Worst setup slack of each unit at one corner, functional mode, with the clocks propagated
# through the built tree, 5% OCV and the clock uncertainty of the functional constraints. A
# unit's endpoints are its registers' data pins, the enable pins of its clock gates and, for the
# banks, the SRAM input pins. Per bank it also gives the SRAM read, the worst SRAM input, the
# update loop with its cell and wire split, and the SRAM clock lead over the bank's flops. At
# the fast corner the same run gives hold slack instead: per unit, and per bank at the SRAM
# inputs.
#
# Inputs (environment): UNIT_DEF, a layout after the clock tree; UNIT_SPEF, its extraction, or
# empty for the placement estimate; UNIT_CORNER, slow or fast; UNIT_REPORT, the report file;
# SRAM_MACRO and DESIGN_BANKS, the variant's bank memory and bank count, which make exports.
# The core period comes from the functional constraints, and PLUMBAGO_CORE_PERIOD sets it.
# A missing input, an unreadable layout, a unit without endpoints or an untimed endpoint fails
# the run.
set faults 0
proc fault {message} {
  global faults
  puts "unit_table: FAIL $message"
  incr faults
}
proc stop_on_faults {} {
  global faults
  if {$faults > 0} {
    puts "unit_table: $faults faults"
    exit 1
  }
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
proc env_or_empty {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}
set sram_master [env_or_empty SRAM_MACRO]
if {$sram_master == ""} {
  set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
}
set banks [env_or_empty DESIGN_BANKS]
if {$banks == ""} {
  set banks 8
}
if {![string is integer -strict $banks] || $banks < 1} {
  fault "DESIGN_BANKS is '$banks', not a bank count"
  stop_on_faults
}
set def_file [env_or_empty UNIT_DEF]
set spef_file [env_or_empty UNIT_SPEF]
set corner [env_or_empty UNIT_CORNER]
set report_file [env_or_empty UNIT_REPORT]
set sdc_file constraints/plumbago_func.sdc
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists corner_libs($corner)]} {
  fault "UNIT_CORNER is '$corner', not slow or fast"
  stop_on_faults
}
lassign $corner_libs($corner) stdcell_lib sram_lib
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set libs [list $platform_dir/lib/$stdcell_lib.lib $sram_dir/lib/${sram_master}_$sram_lib.lib]
foreach input [concat $lefs $libs [list $def_file $sdc_file] [expr {$spef_file == "" ? {} : [list $spef_file]}]] {
  if {![file readable $input]} {
    fault "input '$input' is missing"
  }
}
if {$report_file == ""} {
  fault "no report file named"
}
stop_on_faults

if {[catch {
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$spef_file == ""} {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    read_spef $spef_file
    set parasitics $spef_file
  }
} message]} {
  fault "cannot read the layout: $message"
  stop_on_faults
}
set setup [expr {$corner == "slow"}]
set delay_type [expr {$setup ? "max" : "min"}]
set check [expr {$setup ? "setup" : "hold"}]

# Worst path to a pin set, as {slack startpoint endpoint cell wire}, or empty; the cell and wire
# split only when asked for, since a path end lasts only until the next search.
proc worst_path {to {from {}} {split 0}} {
  global delay_type
  if {[llength $to] == 0} {
    return {}
  }
  set options [list -to $to -path_delay $delay_type -group_path_count 1 -sort_by_slack]
  if {$from != {}} {
    lappend options -from $from
  }
  set worst {}
  foreach path_end [find_timing_paths {*}$options] {
    set slack [get_property $path_end slack]
    if {$worst == {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
      if {$split} {
        lappend worst {*}[cell_wire_split $path_end]
      }
    }
  }
  return $worst
}

# Cell and wire share of a path's data arrival, from the launching clock pin on, by reading the
# full report: a line that ends on an input pin is the wire into it, an output pin the cell.
proc cell_wire_split {path_end} {
  set from [get_property $path_end startpoint]
  set to [get_property $path_end endpoint]
  # The report goes through a file, since it does not reach with_output_to_variable.
  set scratch $::report_file.path
  report_checks -through $from -to $to -path_delay max -fields {input_pins} -digits 4 > $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  file delete $scratch
  set to [get_full_name $to]
  set cell 0.0
  set wire 0.0
  set started 0
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell_name]} {
      continue
    }
    set pins [get_pins -quiet $pin]
    if {[llength $pins] != 1} {
      continue
    }
    set direction [get_property $pins direction]
    if {!$started} {
      # The launching register's clock pin opens the data path.
      set started 1
      continue
    }
    if {$direction == "input"} {
      set wire [expr {$wire + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
    }
  }
  if {!$started} {
    error "no data path in the report of $to"
  }
  return [list $cell $wire]
}

# The design's registers, macros aside.
# Spare flops (spare_*) belong to no unit: their pins are tied.
set registers [get_cells -quiet -filter "ref_name != $sram_master" [all_registers -cells]]
set registers [lmap cell $registers {expr {[string match spare_* [get_full_name $cell]] ? [continue] : $cell}}]

# UNITS
# Each unit by the instance names of its registers, clock gates and macros; names hold
# brackets, which patterns take as any one character.
set units {
  capture        u_frontend.u_capture.*
  baseline       u_frontend.u_baseline_*
  merge          u_frontend.u_merge.*
  peak_detect    u_frontend.u_peak_detect.*
  peak_figures   u_frontend.u_peak_figures.*
  binning        u_frontend.u_binning.*
  acquire        u_frontend.u_acquire.*
  frontend_gate  u_frontend.u_fe_gate*
  crossbar       u_backend.u_crossbar.*
  bank_queues    u_backend.g_queue*
  bank_pipelines u_backend.g_bank*
  readout        u_backend.u_readout.*
  registers      u_regs.*
  apb            u_apb.*
  reset_sync     u_*_rst_sync.*
}
set sram_inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN B_ADDR* B_DIN* B_BM* B_MEN B_WEN B_REN}
set lines {}
lappend lines [format "%-15s %6s %10s %10s %10s  %s" Unit Flops Registers "Gate EN" "SRAM in" "Worst path"]
set counted 0
foreach {unit pattern} $units {
  set cells [get_cells -quiet $pattern]
  set data_pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
  set enable_pins [get_pins -quiet -of_objects $cells -filter "lib_pin_name == GATE"]
  set macro_pins {}
  foreach macro [get_cells -quiet -filter "ref_name == $sram_master" $pattern] {
    foreach name $sram_inputs {
      lappend macro_pins {*}[get_pins -quiet [get_full_name $macro]/$name]
    }
  }
  if {[llength $data_pins] + [llength $enable_pins] + [llength $macro_pins] == 0} {
    fault "unit $unit ($pattern) has no endpoint"
    continue
  }
  set row [list $unit [llength $data_pins]]
  set worst {}
  foreach pins [list $data_pins $enable_pins $macro_pins] {
    set path [worst_path $pins]
    if {[llength $pins] > 0 && $path == {}} {
      fault "unit $unit has endpoints without a timed path"
    }
    # (expr would turn a formatted figure back into a number, without its sign and zeros)
    if {$path == {}} {
      lappend row -
    } else {
      lappend row [format %+.3f [lindex $path 0]]
    }
    if {$path != {} && ($worst == {} || [lindex $path 0] < [lindex $worst 0])} {
      set worst $path
    }
  }
  lappend row [expr {$worst == {} ? "" : "[lindex $worst 1] -> [lindex $worst 2]"}]
  lappend lines [format "%-15s %6d %10s %10s %10s  %s" {*}$row]
  incr counted [llength $data_pins]
}
# The output ports, each against its output delay.
set outputs [get_ports -quiet -filter "direction == output" *]
set path [worst_path $outputs]
if {$path == {}} {
  fault "no timed path to the output ports"
} else {
  lappend lines [format "%-15s %6s %10s %10s %10s  %s" "output ports" [llength $outputs] [format %+.3f [lindex $path 0]] - - \
    "[lindex $path 1] -> [lindex $path 2]"]
}
set all_data [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
lappend lines "" "Register data pins in the units: $counted of [llength $all_data] in the design"
if {$counted != [llength $all_data]} {
  fault "the units hold $counted register data pins, the design [llength $all_data]"
}

# BANKS
set bank_lines {}
if {$setup} {
  lappend bank_lines [format "%-5s %9s %9s %10s %9s %8s %8s %9s" Bank "SRAM lead" "Read" "SRAM in" "Loop" "Cell" "Wire" "Queue"]
} else {
  lappend bank_lines [format "%-5s %9s %10s %9s" Bank "SRAM lead" "SRAM in" "Loop"]
}
set details {}
set macro_count [llength [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *]]
if {$macro_count != $banks} {
  fault "$macro_count instances of $sram_master, $banks banks expected"
}
for {set bank 0} {$bank < $banks} {incr bank} {
  set prefix "u_backend.g_bank?$bank?.u_bank"
  # The four-bank wrapper picks its macro in a generate block, g_macro.
  set macro [get_cells -quiet [list $prefix.u_sram.u_macro $prefix.u_sram.g_macro.u_macro]]
  set wr_q [get_pins -quiet $prefix.wr_q*/D]
  if {[llength $macro] != 1 || [llength $wr_q] != 32} {
    fault "bank $bank is missing: [llength $macro] SRAMs and [llength $wr_q] wr_q bits found"
    continue
  }
  set macro_name [get_full_name $macro]
  # The lead: the mean arrival at the bank's flops less the arrival at the SRAM's clock pin.
  set bank_registers [lsearch -all -inline -glob [lmap cell $registers {get_full_name $cell}] "$prefix.*"]
  set flop_clocks [lmap name $bank_registers {get_pins $name/CLK}]
  set arrivals [lmap pin $flop_clocks {get_property $pin arrival_max_rise}]
  if {[llength $arrivals] == 0} {
    fault "bank $bank has no clocked flop"
    continue
  }
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property [get_pins $macro_name/A_CLK] arrival_max_rise]}]
  set macro_pins {}
  foreach name $sram_inputs {
    lappend macro_pins {*}[get_pins -quiet $macro_name/$name]
  }
  set loop_from [get_pins -quiet [list $prefix.wr_q*/CLK $prefix.forward_q*/CLK $prefix.rd_q*/CLK $prefix.take_*/CLK]]
  set paths [dict create \
    read [worst_path [get_pins -quiet $prefix.rd_q*/D] $macro] \
    sram_in [worst_path $macro_pins] \
    loop [worst_path $wr_q $loop_from $setup] \
    queue [worst_path [get_pins -quiet $macro_name/A_ADDR*] [get_pins -quiet "u_backend.g_queue?$bank?.u_queue.*/CLK"]]]
  set row [list $bank [format %.3f $lead]]
  dict for {section path} $paths {
    if {!$setup && $section in {read queue}} {
      continue
    }
    if {$path == {}} {
      fault "bank $bank has no $section path"
      lappend row "-"
      if {$setup && $section == "loop"} {
        lappend row "-" "-"
      }
      continue
    }
    lassign $path slack startpoint endpoint cell wire
    lappend row [format %+.3f $slack]
    if {$setup && $section == "loop"} {
      lappend row [format %.3f $cell] [format %.3f $wire]
    }
    lappend details [format "  bank %d %-8s %+.3f ns  %s -> %s" $bank $section $slack $startpoint $endpoint]
  }
  if {$setup} {
    lappend bank_lines [format "%-5s %9s %9s %10s %9s %8s %8s %9s" {*}$row]
  } else {
    lappend bank_lines [format "%-5s %9s %10s %9s" {*}$row]
  }
}

# REPORT
set period [get_property [get_clocks core_clk] period]
set header [list \
  "Worst $check slack per unit in ns, $corner corner, functional mode, core period [format %.3f $period] ns" \
  "Clocks propagated, 5% OCV and the functional constraints' uncertainty" \
  "" \
  "Layout       $def_file" \
  "Parasitics   $parasitics" \
  "Constraints  $sdc_file" \
  ""]
set footer [list "" "Per bank: the SRAM clock lead over the bank's flops (mean arrival), the read from the SRAM clock" \
  "into rd_q, the worst SRAM input pin, the update loop into wr_q with its data path's cell and" \
  "wire delay, and the queue head into the read address." "" {*}$bank_lines "" "Worst path of each bank section" {*}$details]
set channel [open $report_file w]
puts $channel [join [concat $header $lines $footer] \n]
close $channel
puts [join [concat $header $lines $footer] \n]
stop_on_faults
puts "unit_table: written to $report_file"
exit 0
