set previous_stage 2_place
source flow/setup.tcl

set block [ord::get_db_block]

# CLOCK TREE
# The kit's Liberty allows a fanout of 8, clock nets included, so leaf clusters stay at eight.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -max_skew 0.15 -apply_ndr full

# GATED ROOTS
# The tree builder stands each gated branch's root buffer beside its clock gate. The net between
# them is then a stub of a few microns that lies almost all within the router's tapered pin
# accesses, where the trunk rule's spacing does not hold, and a wire passing there couples a
# large share of it. Each such buffer moves to the middle of its loads, and at least 40 um from
# its gate toward them, so that net is a ruled trunk over nearly all its length.
source flow/fanout_trees.tcl
set gate_root_length 40.0
set moved_roots 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
    continue
  }
  set loads [net_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $loads] != 1 || ![is_tree_repeater [[lindex $loads 0] getInst]]} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  set sinks [net_loads [[repeater_output $root] getNet]]
  set xs [lmap iterm $sinks {lindex [inst_centre [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [inst_centre [$iterm getInst]] 1}]
  lassign [inst_centre $gate] gate_x gate_y
  lassign [toward $gate_x $gate_y [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $gate_root_length] x y
  $root setLocation [expr {$x - [[$root getMaster] getWidth] / 2}] [expr {$y - [[$root getMaster] getHeight] / 2}]
  incr moved_roots
}
detailed_placement
puts "cts: $moved_roots gated branches' root buffers moved off their gates"

# TRUNK RULE
# Every clock net above the leaf buffers gets double width and four times the spacing, in place
# of the tree's own rule (double spacing on half the levels). A glitch there clocks every
# register below it.
create_ndr -name clock_space -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *4}
set clock_rule [$block findNonDefaultRule clock_space]
set trunk_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule != "NULL" && [string match CTS_NDR* [$rule getName]]} {
    $net setNonDefaultRule $clock_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets clock nets above the leaf buffers take the trunk rule"

# EARLY SRAM CLOCKS
# Each SRAM takes its clock ahead of its bank's flops, from a buffer of its own at its clock
# pins. The read's clock-to-output sets the loop, each 0.1 ns of clock slew costs about 0.04 ns
# of it, and the SRAM inputs have setup slack to give. The buffer hangs on the nearest net up the
# tree whose arrival leaves that lead. The lead is the variant's: 0.3 ns at 120 MHz, 0.8 ns at
# 140 MHz, where the read alone takes about 7.5 ns at the slow corner, and 1.0 ns for the
# 1024x32 SRAM, which reads 0.85 ns slower. A lead beyond the tree's own insertion delay leaves
# the buffer on the clock port's net.
set sram_lead $::env(SRAM_CLOCK_LEAD)
set buffer_delay 0.12

# A net takes the buffer only if its loads, less the SRAM's own clock pins, stay under the
# Liberty fanout limit of eight.
proc has_room {net pins} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $pins $iterm] < 0} {
      incr loads
    }
  }
  return [expr {$loads < 8}]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] != $sram_master} {
    continue
  }
  regsub {\.u_sram\..*$} [$sram getName] . bank_prefix
  set latencies {}
  foreach inst [$block getInsts] {
    if {[string first $bank_prefix [$inst getName]] == 0 && [$inst findITerm SCD] != "NULL"} {
      lappend latencies [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set bank_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  dict set bank_latencies $sram $bank_latency
  set target [expr {$bank_latency - $sram_lead - $buffer_delay}]

  set clock_pins [list [$sram findITerm A_CLK] [$sram findITerm B_CLK]]
  set net [[lindex $clock_pins 0] getNet]
  while {true} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || [$driver findITerm A] == "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
    if {$arrival <= $target && [has_room $net $clock_pins]} {
      break
    }
  }

  set name [string map {\\ {} [ _ ] _ . _} [string trimright $bank_prefix .]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "${name}_clock_buffer"]
  set local [odb::dbNet_create $block "${name}_clock"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $local
  foreach pin $clock_pins {
    $pin disconnect
    $pin connect $local
  }
  lassign [[lindex $clock_pins 0] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $sram $buffer
}

# The wire from that net comes on top, so a buffer whose SRAM still lies short of the lead moves
# one level further up, for at most three rounds.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set moved 0
  dict for {sram buffer} $sram_buffers {
    set lead [expr {[dict get $bank_latencies $sram] - [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]}]
    if {$lead >= $sram_lead - 0.05} {
      continue
    }
    set input [$buffer findITerm A]
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] != "NULL"} {
        set net [[[$iterm getInst] findITerm A] getNet]
        if {[has_room $net {}]} {
          $input disconnect
          $input connect $net
          incr moved
        }
      }
    }
  }
  if {$moved == 0} {
    break
  }
}
dict for {sram buffer} $sram_buffers {
  puts [format "cts: %s clock %.3f ns ahead of its bank's flops, from %s" [$sram getName] \
    [expr {[dict get $bank_latencies $sram] - [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]}] \
    [[[$buffer findITerm A] getNet] getName]]
}

# The tree's leaves that drove the SRAM clock pins are left without loads. They go, and so does
# each buffer above them that is left without loads in turn.
set removed 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![regexp {^sg13g2_buf} [[$inst getMaster] getName]] || [$output getNet] == "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set found 1
    }
  }
}
puts "cts: $removed buffers without loads removed"
detailed_placement

# Port delays count from the mean arrival at the registers once the tree stands, so the
# constraints are read again; their clocks are then ideal until propagated.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -clocks core_clk -digits 3
report_clock_latency -clocks apb_pclk -digits 3

# TIMING REPAIR
# Hold is repaired with both corners loaded, with 0.15 ns in hand for what extraction takes back
# (about 0.05 ns at the fast corner). The SRAMs' data and address hold times are about
# 1 ns at the slow corner, so their inputs need delay there too, which their setup slack pays.
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose

# TREE RULES
# The tree builder moved the clock gates, whose test enables are leaves of the scan_en tree, so
# the reset and scan_en tree nets are measured again for their rule.
foreach {name root} [list core_reset [core_reset_root] scan_enable [scan_enable_root]] {
  set levels 0
  foreach inst [$block getInsts] {
    if {[regexp "^${name}_tree_(\\d+)_" [$inst getName] match level]} {
      set levels [expr {max($levels, $level)}]
    }
  }
  puts "cts: [rule_tree_nets $name $root $levels] nets of the $name tree spaced"
}

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $results_dir/3_cts_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 3 > $results_dir/3_cts_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $results_dir/3_cts_hold_fast.rpt
foreach corner {slow fast} {
  puts [format "cts: %s corner, worst setup slack %.3f ns, total %.1f ns, worst hold slack %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_design_area

# SAVE
write_db $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
