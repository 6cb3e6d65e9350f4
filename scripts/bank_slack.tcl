set faults 0
proc fault {message} {
  global faults
  puts "bank_slack: FAIL $message"
  incr faults
}
proc finish {} {
  global faults
  if {$faults > 0} {
    puts "bank_slack: $faults faults"
    exit 1
  }
  puts "bank_slack: every bank's paths have positive slack"
  exit 0
}

# INPUTS
# The routed DEF, its parasitics (the sign-off run's extraction of the corner or the flow's own)
# and the functional constraints, at one corner: setup at the slow corner (BANK_CORNER=slow, the
# default), hold at the fast one (BANK_CORNER=fast). The bank memory and the bank count are the
# variant's, which make exports (SRAM_MACRO, DESIGN_BANKS).
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master [expr {[info exists ::env(SRAM_MACRO)] ? $::env(SRAM_MACRO) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set banks [expr {[info exists ::env(DESIGN_BANKS)] ? $::env(DESIGN_BANKS) : 8}]
if {![string is integer -strict $banks] || $banks < 1} {
  fault "DESIGN_BANKS is '$banks', not a bank count"
  finish
}
set def_file [expr {[info exists ::env(BANK_DEF)] ? $::env(BANK_DEF) : ""}]
set spef_file [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(BANK_SDC)] ? $::env(BANK_SDC) : "constraints/plumbago_func.sdc"}]
set report_file [expr {[info exists ::env(BANK_REPORT)] ? $::env(BANK_REPORT) : ""}]
set corner [expr {[info exists ::env(BANK_CORNER)] ? $::env(BANK_CORNER) : "slow"}]
array set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C "slow corner (1.08 V, 125 C)"}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C "fast corner (1.32 V, -40 C; SRAM at -55 C)"}
}
if {![info exists corner_libs($corner)]} {
  fault "BANK_CORNER is '$corner', not slow or fast"
  finish
}
lassign $corner_libs($corner) stdcell_lib sram_lib corner_text
set setup [expr {$corner == "slow"}]
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set libs [list $platform_dir/lib/$stdcell_lib.lib $sram_dir/lib/${sram_master}_$sram_lib.lib]
foreach input [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
  if {$input == "" || ![file readable $input]} {
    fault "input '$input' is missing"
  }
}
if {$report_file == ""} {
  fault "no report file named"
}
if {$faults > 0} {
  finish
}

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
  read_spef $spef_file
} message]} {
  fault "cannot read the layout: $message"
  finish
}

# Every driver with loads must have its wires from the parasitics file. Outputs without loads,
# such as the SRAMs' unused write port data, have none.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name == "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net != "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    if {$unannotated < 5} {
      fault "$name drives a net without parasitics"
    }
    incr unannotated
  }
}
if {$unannotated > 5} {
  fault "$unannotated driven nets have no parasitics in all"
}

# Worst setup (slow) or hold (fast) path between two pin sets, as {slack startpoint endpoint},
# or empty; with no start pins, from anywhere.
proc worst_path {from to} {
  global setup
  if {[llength $to] == 0} {
    return {}
  }
  set options [list -to $to -path_delay [expr {$setup ? "max" : "min"}] -group_path_count 1]
  if {$from != "any"} {
    if {[llength $from] == 0} {
      return {}
    }
    lappend options -from $from
  }
  set worst {}
  foreach path_end [find_timing_paths {*}$options] {
    set slack [get_property $path_end slack]
    if {$worst == {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $worst
}

# BANKS
# Names hold brackets, which patterns take as any one character.
# update loop: wr_q, the forwarded sum and its selects, and rd_q into wr_q
# SRAM read: the macro's clock through its read data into rd_q
# SRAM inputs: every input pin of the macro but its clocks, from any register
# address: the bank queue's registers into the macro's read address (setup only)
# The SRAM clock lead is the mean clock arrival at the bank's registers less the arrival at the
# SRAM's clock pin, at this corner with OCV (late arrivals).
set sram_inputs {A_ADDR* A_DIN* A_BM* A_MEN A_WEN A_REN B_ADDR* B_DIN* B_BM* B_MEN B_WEN B_REN}
if {$setup} {
  set sections {loop "update loop" read "SRAM read" inputs "SRAM inputs" address "queue head to read address"}
} else {
  set sections {loop "update loop" read "SRAM read" inputs "SRAM inputs"}
}
set macro_count [llength [get_cells -quiet -hierarchical -filter "ref_name == $sram_master" *]]
if {$macro_count != $banks} {
  fault "$macro_count instances of $sram_master, $banks banks expected"
}
set registers [get_cells -quiet -filter "ref_name != $sram_master" [all_registers -cells]]
set register_names [lmap cell $registers {get_full_name $cell}]
set rows {}
set details {}
set worst [dict create]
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
  set arrivals [lmap name [lsearch -all -inline -glob $register_names "$prefix.*"] {
    get_property [get_pins $name/CLK] arrival_max_rise
  }]
  if {[llength $arrivals] == 0} {
    fault "bank $bank has no clocked register"
    continue
  }
  set lead [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] \
    - [get_property [get_pins $macro_name/A_CLK] arrival_max_rise]}]
  set input_pins {}
  foreach name $sram_inputs {
    lappend input_pins {*}[get_pins -quiet $macro_name/$name]
  }
  set loop_from [get_pins -quiet [list $prefix.wr_q*/CLK $prefix.forward_q*/CLK $prefix.rd_q*/CLK $prefix.take_*/CLK]]
  set paths [dict create loop [worst_path $loop_from $wr_q]]
  dict set paths read [worst_path $macro [get_pins -quiet $prefix.rd_q*/D]]
  dict set paths inputs [worst_path any $input_pins]
  if {$setup} {
    dict set paths address [worst_path [get_pins -quiet "u_backend.g_queue?$bank?.u_queue.*/CLK"] \
      [get_pins -quiet $macro_name/A_ADDR*]]
  }
  set row [list $bank [format %.3f $lead]]
  dict for {section path} $paths {
    if {$path == {}} {
      fault "bank $bank has no [dict get $sections $section] path"
      lappend row "-"
      continue
    }
    lassign $path slack startpoint endpoint
    lappend row [format %+.3f $slack]
    lappend details [format "  bank %d %-27s %+.3f ns  %s -> %s" $bank [dict get $sections $section] \
      $slack $startpoint $endpoint]
    if {$slack < 0 && $section != "address"} {
      fault [format "bank %d %s slack %+.3f ns" $bank [dict get $sections $section] $slack]
    }
    if {![dict exists $worst $section] || $slack < [lindex [dict get $worst $section] 0]} {
      dict set worst $section [list $slack $bank]
    }
  }
  lappend rows $row
}

# REPORT
set period [get_property [get_clocks core_clk] period]
if {$setup} {
  set row_format "%-6s %10s %12s %10s %12s %28s"
  set heading [format $row_format Bank "SRAM lead" "Update loop" "SRAM read" "SRAM inputs" "Queue head to read address"]
} else {
  set row_format "%-6s %10s %12s %10s %12s"
  set heading [format $row_format Bank "SRAM lead" "Update loop" "SRAM read" "SRAM inputs"]
}
set lines [list \
  "Worst [expr {$setup ? "setup" : "hold"}] slack per bank in ns, $corner_text with 5% OCV, functional mode," \
  "core period [format %.3f $period] ns. The SRAM lead is how far its clock pin leads the mean arrival at the" \
  "bank's registers, in ns at this corner." \
  "" \
  "Layout       $def_file" \
  "Parasitics   $spef_file" \
  "Constraints  $sdc_file" \
  "" \
  $heading]
foreach row $rows {
  lappend lines [format $row_format {*}$row]
}
lappend lines "" "Worst path of each section" {*}$details ""
dict for {section entry} $worst {
  lappend lines [format "Worst %s %+.3f ns in bank %d." [dict get $sections $section] {*}$entry]
}
lappend lines [expr {$faults > 0 ? "Result: FAIL, $faults faults" : "Result: PASS, every bank's update loop, SRAM read and SRAM inputs have positive slack"}]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

finish
