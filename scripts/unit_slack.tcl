# Worst setup slack into the data pins of each unit's registers, on the placed database at the
# slow corner, with the placement's parasitic estimate.
set previous_stage 2_place
source flow/setup.tcl
estimate_parasitics -placement

set units {
  merge          u_frontend.u_merge*
  peak_detect    u_frontend.u_peak_detect*
  peak_figures   u_frontend.u_peak_figures*
  binning        u_frontend.u_binning*
  crossbar       u_backend.u_crossbar*
  bank_queues    u_backend.g_queue*
  bank_pipelines u_backend.g_bank*
  readout        u_backend.u_readout*
  registers      u_regs*
}
set lines [list "Worst placed setup slack into each unit's register data pins, slow corner" ""]
foreach {unit pattern} $units {
  set pins [get_pins -of_objects [get_cells $pattern] -filter "lib_pin_name == D"]
  if {[llength $pins] == 0} {
    error "unit_slack: no register data pin in $pattern"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1 -sort_by_slack] 0]
  if {$path == ""} {
    error "unit_slack: no timed path into $pattern"
  }
  lappend lines [format "%-15s %+.3f ns  %s -> %s" $unit [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set channel [open $::env(UNIT_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
