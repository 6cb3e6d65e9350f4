# CLOCKS
# The core period is the configuration's: PLUMBAGO_CORE_PERIOD gives it in ns (7.143 for the
# 140 MHz speed grade), and the released blocks' 8.333 ns stands without it. The crossing bound
# and the scan port delays follow it.
if {[info exists ::env(PLUMBAGO_CORE_PERIOD)]} {
  set core_period $::env(PLUMBAGO_CORE_PERIOD)
} else {
  set core_period 8.333
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set apb_period 20.0
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional operation holds both scan controls low. The layout flow sets
# scan_controls_free to leave them unset, so that shift paths get their hold repair there too.
if {![info exists ::scan_controls_free] || !$::scan_controls_free} {
  # scan_en is low in functional operation: the scan muxes and clock gate test pins are idle
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode is low in functional operation: the reset synchronizers drive the registers
  set_case_analysis 0 [get_ports scan_mode]
}

# BOUNDARY
# The hand-off timing models are written without input drivers, since a driver here would be
# counted into every arc of the model and the chip's own drivers take its place.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# SAMPLE BUS AND SHOT START (core_clk)
set samples [get_ports {adc_hg_sample* adc_lg_sample* adc_shot_start}]
set_input_delay {*}$core_outside -max 2.9 $samples
set_input_delay {*}$core_outside -min 0.0 $samples

# SPECTRUM LINK (core_clk)
set_input_delay {*}$core_outside -max 3.8 [get_ports spec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports spec_ready]
set spectrum [get_ports {spec_data* spec_valid spec_last}]
set_output_delay {*}$core_outside -max 3.8 $spectrum
set_output_delay {*}$core_outside -min 0.0 $spectrum

# CORE SCAN CHAINS (core_clk)
set core_scan_delay [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# APB (apb_pclk)
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# APB SCAN CHAIN (apb_pclk)
set apb_scan_delay [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max $apb_scan_delay [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# SCAN CONTROLS (both clocks)
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_scan_delay -add_delay $scan_controls
set_input_delay {*}$core_outside -min 0.0 -add_delay $scan_controls
set_input_delay {*}$apb_outside -max $apb_scan_delay -add_delay $scan_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_controls
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
  # Flow only: each scan control is timed against the clock of the registers it reaches, not
  # across to the other domain, where the two input delays meet at arbitrary edges.
  set_false_path -from [get_clocks core_clk] -through $scan_controls -to [get_clocks apb_pclk]
  # Flow only: as above, the other way round.
  set_false_path -from [get_clocks apb_pclk] -through $scan_controls -to [get_clocks core_clk]
}

# CROSSINGS
source [file join [file dirname [info script]] plumbago_crossings.sdc]
