set faults 0
proc fault {message} {
  global faults lines
  lappend lines "FAIL $message"
  puts "layout_metrics: FAIL $message"
  incr faults
}
proc finish {} {
  global faults lines report_file
  lappend lines [expr {$faults > 0 ? "Result: FAIL, $faults faults" : "Result: PASS, every target met"}]
  if {$report_file != ""} {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $lines \n]
    close $channel
  }
  puts [join $lines \n]
  exit [expr {$faults > 0}]
}
set lines {}

# INPUTS
# The placed DEF (scan flops in, no clock tree), the routed DEF and its parasitics: the flow's
# own extraction for every corner, or the sign-off run's per corner when METRICS_PARASITICS
# names its folder.
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
proc setting {name {default ""}} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set sram_master [setting SRAM_MACRO RM_IHPSG13_2P_512x32_c2_bm_bist]
set placed_def [setting METRICS_PLACED_DEF]
set routed_def [setting METRICS_DEF]
set spef_file [setting METRICS_SPEF]
set parasitics_dir [setting METRICS_PARASITICS]
set sdc_file [setting METRICS_SDC constraints/plumbago_func.sdc]
set report_file [setting METRICS_REPORT]

# corner, its Liberty views and the sign-off run's name for it; the SRAM has no -40 C view
set corners [list \
  slow slow_1p08V_125C [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ typ_1p20V_25C [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast fast_1p32V_m40C [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef $sram_dir/lef/$sram_master.lef]
set inputs [concat $lefs [list $placed_def $routed_def $sdc_file]]
foreach {corner name libs} $corners {
  lappend inputs {*}$libs
  dict set spef_files $corner [expr {$parasitics_dir != "" ? "$parasitics_dir/$name.spef" : $spef_file}]
  lappend inputs [dict get $spef_files $corner]
}
foreach input $inputs {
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

# TARGETS
# Utilization is cell plus macro area over core area, sized to 53% on the placed design.
set target_utilization 53.0
set utilization_tolerance 2.0
# Registers on port paths stay within 2% of the period or 300 ps of their mean, whichever is
# larger; a design with macros is allowed 3% or 500 ps.
set skew_share 0.03
set skew_floor 0.5

# UTILIZATION
# Fill cells and decaps count as free space.
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller] && ![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [list [expr {100.0 * ($cells + $macros) / $core_area}] $cells $macros $core_area]
}

if {[catch {
  set placed_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $placed_db $lef
  }
  odb::read_def [$placed_db getTech] $placed_def
  set placed [utilization [[$placed_db getChip] getBlock]]
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $routed_def
  set routed [utilization [ord::get_db_block]]
} message]} {
  fault "cannot read the layouts: $message"
  finish
}

lappend lines "Layout metrics" "" "Placed layout  $placed_def" "Routed layout  $routed_def" \
  "Constraints    $sdc_file" "Parasitics     [expr {$parasitics_dir != "" ? "$parasitics_dir, by corner" : $spef_file}]" "" \
  "Utilization (cell plus macro area over core area)" \
  [format "  %-8s %6s %14s %14s %14s" Stage "%" "Cells um2" "Macros um2" "Core um2"]
foreach {stage figures} [list placed $placed routed $routed] {
  lappend lines [format "  %-8s %6.1f %14.0f %14.0f %14.0f" $stage {*}$figures]
}
if {abs([lindex $placed 0] - $target_utilization) > $utilization_tolerance} {
  fault [format "placed utilization %.1f%%, target %.0f%% +- %.0f" [lindex $placed 0] $target_utilization $utilization_tolerance]
}

# TIMING BY CORNER
if {[catch {
  define_corners {*}[dict keys $spef_files]
  foreach {corner name libs} $corners {
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  dict for {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
} message]} {
  fault "cannot time the routed layout: $message"
  finish
}

# Latest arrival of a clock's rising edge at a pin, in one corner; empty where it has none.
proc clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r \[-0-9.]+:(\[-0-9.]+)" $text -> arrival]} {
    return ""
  }
  return $arrival
}

proc clock_pins_of {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The clock pin of each register or macro that a path from or to the ports starts or ends at.
# A clock gate's enable ends a port path too, as a gating check with the gate's own, earlier
# clock. The gate is no register, so it is kept apart in ::port_gates.
proc port_register_clock_pins {ports} {
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set pins {}
  if {[llength $inputs] > 0} {
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_property $path_end endpoint]
    }
  }
  if {[llength $outputs] > 0} {
    foreach path_end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      lappend pins [get_property $path_end startpoint]
    }
  }
  set clock_pins {}
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    if {$inst == ""} {
      continue
    }
    if {[string match sg13g2_*lgcp_* [get_property $inst ref_name]]} {
      dict set ::port_gates [get_full_name $inst] $ports
      continue
    }
    foreach clock_pin [clock_pins_of $inst] {
      dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $clock_pins]
}

# PORT REGISTER SKEW
# Each interface's registers against their own mean, and every port register of a clock against
# the mean of all of them, which is where the port budgets count from.
set interfaces {
  core_clk samples {adc_hg_sample* adc_lg_sample* adc_shot_start}
  core_clk spectrum {spec_*}
  core_clk core_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                      scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
  apb_pclk apb {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
  apb_pclk apb_scan {scan_in[8] scan_out[8]}
}
set register_pins {}
set clock_register_pins {}
set ::port_gates {}
foreach {clock interface ports} $interfaces {
  set pins [port_register_clock_pins $ports]
  if {[llength $pins] == 0} {
    fault "interface $interface has no registers on its port paths"
    continue
  }
  dict set register_pins "$clock $interface" $pins
  dict lappend clock_register_pins "$clock all" {*}$pins
}
set register_pins [dict merge $register_pins $clock_register_pins]
set gate_names [lsort [dict keys $::port_gates]]
lappend lines "" "Clock gates on port paths, timed as gating checks and not counted as port registers: [llength $gate_names]"
foreach gate $gate_names {
  lappend lines "  $gate"
}
lappend lines "" "Port register skew in ns (latest clock arrival at the registers on port paths against their mean)" \
  [format "  %-6s %-10s %-10s %10s %8s %8s %8s  %s" Corner Clock Interface Registers Mean Skew Limit "Furthest register"]
foreach {corner name libs} $corners {
  dict for {key pins} $register_pins {
    lassign $key clock interface
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($skew_share * $period, $skew_floor)}]
    set arrivals {}
    foreach pin [lsort -unique $pins] {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival == ""} {
        fault "$clock does not reach [get_full_name $pin] in the $corner corner"
        continue
      }
      dict set arrivals [get_full_name $pin] $arrival
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew 0.0
    set furthest ""
    dict for {pin arrival} $arrivals {
      if {abs($arrival - $mean) >= $skew} {
        set skew [expr {abs($arrival - $mean)}]
        set furthest $pin
      }
    }
    lappend lines [format "  %-6s %-10s %-10s %10d %8.3f %8.3f %8.3f  %s" $corner $clock $interface \
      [dict size $arrivals] $mean $skew $limit $furthest]
    if {$skew > $limit} {
      fault [format "%s %s at the %s corner: %s is %.3f ns from the mean, limit %.3f ns" \
        $clock $interface $corner $furthest $skew $limit]
    }
  }
}

# CLOCK INSERTION DELAY
# Latest arrival at every register and macro clock pin of each clock; the SRAMs' test clocks are
# tied off and count for none.
lappend lines "" "Clock insertion delay in ns (latest arrival at every register and macro clock pin)" \
  [format "  %-6s %-10s %8s %8s %8s %8s" Corner Clock Pins Min Max Mean]
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_clock_pins {*}[clock_pins_of [get_cells [$inst getName]]]
  }
}
foreach {corner name libs} $corners {
  foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    if {$clock == "core_clk"} {
      lappend pins {*}$macro_clock_pins
    }
    if {[llength $pins] == 0} {
      fault "clock $clock reaches no register"
      continue
    }
    set values {}
    foreach pin $pins {
      set arrival [clock_arrival $pin $clock $corner]
      if {$arrival != ""} {
        lappend values $arrival
      } elseif {[get_property $pin is_register_clock] && $pin ni $macro_clock_pins} {
        fault "$clock does not reach [get_full_name $pin] in the $corner corner"
      }
    }
    lappend lines [format "  %-6s %-10s %8d %8.3f %8.3f %8.3f" $corner $clock [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}

finish
