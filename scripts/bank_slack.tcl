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
  puts "bank_slack: every bank's update loop has positive slack"
  exit 0
}

# INPUTS
# The routed DEF, its parasitics (the sign-off run's slow-corner extraction or the flow's own)
# and the functional constraints, at the slow corner alone.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set def_file [expr {[info exists ::env(BANK_DEF)] ? $::env(BANK_DEF) : ""}]
set spef_file [expr {[info exists ::env(BANK_SPEF)] ? $::env(BANK_SPEF) : ""}]
set sdc_file [expr {[info exists ::env(BANK_SDC)] ? $::env(BANK_SDC) : "constraints/plumbago_func.sdc"}]
set report_file [expr {[info exists ::env(BANK_REPORT)] ? $::env(BANK_REPORT) : ""}]
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]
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

# Worst setup path between two pin sets, as {slack startpoint endpoint}, or empty.
proc worst_path {from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    return {}
  }
  set worst {}
  foreach path_end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1] {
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
# address: the bank queue's registers into the macro's read address
set sections {loop "update loop" read "SRAM read" address "queue head to read address"}
set rows {}
set details {}
set worst_loop {}
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "u_backend.g_bank?$bank?.u_bank"
  set macro [get_cells -quiet $prefix.u_sram.u_macro]
  set wr_q [get_pins -quiet $prefix.wr_q*/D]
  if {[llength $macro] != 1 || [llength $wr_q] != 32} {
    fault "bank $bank is missing: [llength $macro] SRAMs and [llength $wr_q] wr_q bits found"
    continue
  }
  set loop_from [get_pins -quiet [list $prefix.wr_q*/CLK $prefix.forward_q*/CLK $prefix.rd_q*/CLK $prefix.take_*/CLK]]
  set paths [dict create \
    loop [worst_path $loop_from $wr_q] \
    read [worst_path $macro [get_pins -quiet $prefix.rd_q*/D]] \
    address [worst_path [get_pins -quiet "u_backend.g_queue?$bank?.u_queue.*/CLK"] \
      [get_pins -quiet [get_full_name $macro]/A_ADDR*]]]
  set row [list $bank]
  dict for {section path} $paths {
    if {$path == {}} {
      fault "bank $bank has no $section path"
      lappend row "-"
      continue
    }
    lassign $path slack startpoint endpoint
    lappend row [format %+.3f $slack]
    lappend details [format "  bank %d %-27s %+.3f ns  %s -> %s" $bank [dict get $sections $section] \
      $slack $startpoint $endpoint]
  }
  lappend rows $row
  set loop_slack [lindex [dict get $paths loop] 0]
  if {$loop_slack != "" && $loop_slack < 0} {
    fault [format "bank %d update loop slack %+.3f ns" $bank $loop_slack]
  }
  if {$loop_slack != "" && ($worst_loop == {} || $loop_slack < [lindex $worst_loop 0])} {
    set worst_loop [list $loop_slack $bank]
  }
}

# REPORT
set lines [list \
  "Worst setup slack per bank in ns, slow corner (1.08 V, 125 C) with 5% OCV, functional mode" \
  "" \
  "Layout       $def_file" \
  "Parasitics   $spef_file" \
  "Constraints  $sdc_file" \
  "" \
  [format "%-6s %14s %14s %28s" Bank "Update loop" "SRAM read" "Queue head to read address"]]
foreach row $rows {
  lappend lines [format "%-6s %14s %14s %28s" {*}$row]
}
lappend lines "" "Worst path of each section" {*}$details ""
if {$worst_loop != {}} {
  lappend lines [format "Worst update loop %+.3f ns in bank %d." {*}$worst_loop]
}
lappend lines [expr {$faults > 0 ? "Result: FAIL, $faults faults" : "Result: PASS, every bank's update loop has positive slack"}]
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

finish
