proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    puts "trunk_glitch_slews: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# INPUTS
set libs [setting GLITCH_LIBS]
set netlist [setting GLITCH_NETLIST]
set spef_file [setting GLITCH_SPEF]
set sdc_file [setting GLITCH_SDC]
set nets_file [setting GLITCH_NETS]
set out_file [setting GLITCH_OUT]
foreach input [concat $libs [list $netlist $spef_file $sdc_file $nets_file]] {
  if {![file readable $input]} {
    puts "trunk_glitch_slews: FAIL input '$input' is missing"
    exit 1
  }
}

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design plumbago

set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# FASTEST SLEW AT EACH DRIVER
# Input ports take the slew of the constraints' driving cell. A net held by case analysis
# keeps its computed slews, so every aggressor gets a figure in either mode.
set names [open $nets_file]
set out [open $out_file w]
set found 0
set lost 0
while {[gets $names name] >= 0} {
  if {$name == ""} {
    continue
  }
  set net [get_nets -quiet [list $name]]
  if {$net == ""} {
    puts $out [join [list missing $name "no such net in the netlist"] \t]
    incr lost
    continue
  }
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers $pin [get_property [get_cells -of_objects $pin] ref_name]
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    lappend drivers $port port
  }
  if {[llength $drivers] == 0} {
    puts $out [join [list missing $name "no driver"] \t]
    incr lost
    continue
  }
  foreach {driver cell} $drivers {
    set slews {}
    foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
      if {![catch {get_property $driver $property} value] && [string is double -strict $value]} {
        lappend slews $value
      }
    }
    if {[llength $slews] == 0} {
      puts $out [join [list missing $name "no slew at [get_full_name $driver]"] \t]
      incr lost
      continue
    }
    puts $out [join [list slew $name [get_full_name $driver] $cell [tcl::mathfunc::min {*}$slews]] \t]
    incr found
  }
}
close $names
close $out
puts "trunk_glitch_slews: $found driver slews, $lost nets without one"
