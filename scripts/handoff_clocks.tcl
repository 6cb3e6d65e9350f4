proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "handoff_clocks: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# INPUTS
# The final layout as DEF, one corner's Liberty and sign-off parasitics, and one mode's
# committed constraints, read from the repository root as sign-off reads them.
set mode [setting CLOCKS_MODE]
set corner [setting CLOCKS_CORNER]
set def_file [setting CLOCKS_DEF]
set spef_file [setting CLOCKS_SPEF]
set sdc_file [setting CLOCKS_SDC]
set out_file [setting CLOCKS_OUT]
set stdcell_dir [setting CLOCKS_STDCELL_LIB_DIR]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master [setting CLOCKS_SRAM]

# The SRAM has no view at -40 C; its -55 C view stands in at the fast corner.
set sram_corner [string map {m40C m55C} $corner]
set libs [list $stdcell_dir/sg13g2_stdcell_$corner.lib $sram_dir/lib/${sram_master}_$sram_corner.lib]
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
foreach input [concat $lefs $libs [list $def_file $spef_file $sdc_file]] {
  if {![file readable $input]} {
    puts "handoff_clocks: FAIL input '$input' is missing"
    exit 1
  }
}

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file

# PORT DELAYS AS READ
# Every port delay that the constraints set is recorded with the place it was set, so that
# the hand-off constraints can replace the reference pin by its arrival at this corner.
set records {}
foreach command {set_input_delay set_output_delay} {
  set origin [namespace origin $command]
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command ORIGIN $origin] {
    set frame [info frame -1]
    if {[dict get $frame type] eq "source"} {
      lappend ::records [list COMMAND [dict get $frame file] [dict get $frame line] [dict get $frame cmd] $args]
    } else {
      lappend ::records [list COMMAND "" 0 "" $args]
    }
    uplevel 1 [list ORIGIN {*}$args]
  }]
}

set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# The arrivals were asked for while the constraints were read, and a load set after that is
# timed wrongly until the parasitics are read again.
read_spef $spef_file

set out [open $out_file w]
proc emit {args} {
  puts $::out [join [lmap word $args {string map [list \\ \\\\ \t \\t \n \\n] $word}] \t]
}
emit session $mode $corner [file normalize $sdc_file]

foreach record $records {
  lassign $record command file line text arguments
  set clock ""
  set reference ""
  set sides {}
  set value ""
  set ports {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [get_name [get_clocks [lindex $arguments [incr index]]]]
      }
      -reference_pin {
        set reference [lindex [get_pins [lindex $arguments [incr index]]] 0]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -rise - -fall - -add_delay - -clock_fall - -network_latency_included - -source_latency_included {
      }
      default {
        if {$value eq ""} {
          set value $word
        } else {
          set ports [lmap port [get_ports $word] {get_full_name $port}]
        }
      }
    }
  }
  if {$sides eq {}} {
    set sides {max min}
  }

  # A port delay with a reference pin counts from the pin's clock arrival, the late one for
  # the -max delay and the early one for the -min delay, at inputs and outputs alike.
  foreach side $sides {
    if {$reference eq ""} {
      set arrival 0.0
      set reference_name ""
    } else {
      set arrival [get_property $reference arrival_${side}_rise]
      set reference_name [get_full_name $reference]
    }
    set resolved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    emit delay $command $file $line $text $side $clock $value $reference_name [format %.6f $arrival] \
      [format %.6f $resolved] [llength $sides] [join $ports " "]
  }
}

# CLOCK ARRIVALS
# Early and late arrival of the rising edge at every register and SRAM clock pin. The clock
# gates are no sinks of the tree and are left out, and the SRAMs are listed apart.
set registers {}
set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set cell [get_cells -of_objects $pin]
  set skip [expr {[get_property $cell ref_name] eq $sram_master}]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set skip 1
    }
  }
  if {[llength $clocks] != 1 || $skip} {
    continue
  }
  emit sink [get_name [lindex $clocks 0]] register [get_full_name $pin] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  dict set registers [get_full_name $cell] [get_full_name $pin]
}
foreach pin [get_pins -of_objects $srams -filter "name == A_CLK || name == B_CLK"] {
  foreach clock [get_property $pin clocks] {
    emit sink [get_name $clock] sram [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
  }
}

# Registers on port paths: those that an input reaches, or that reach an output, through
# logic alone. Ports held by case analysis and the clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set ports [[sta::top_instance] pin_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::pin_direction $port]
  if {$direction ni {input output} || [dict exists $clock_ports [get_full_name $port]]
      || [sta::pin_sim_logic_value $port] in {0 1}} {
    continue
  }
  if {$direction eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $ends {
    if {[$pin is_top_level_port] || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $cell]} {
      emit port_register [get_full_name $port] [dict get $registers $cell]
    }
  }
}
$ports finish

emit end
close $out
puts "handoff_clocks: $mode $corner, [llength $records] port delays, [dict size $registers] clocked cells"
