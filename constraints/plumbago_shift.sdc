# CLOCKS
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

set apb_period 40.0
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode: the reset ports reach the registers directly, past their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]

# CORE PORTS (core_clk)
set core_delay [expr {0.4 * $core_period}]
set core_inputs [get_ports {adc_hg_sample* adc_lg_sample* adc_shot_start spec_ready}]
lappend core_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $core_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {spec_data* spec_valid spec_last}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max $core_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# APB PORTS (apb_pclk)
set apb_delay [expr {0.4 * $apb_period}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set_input_delay {*}$apb_outside -max $apb_delay $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$apb_outside -max $apb_delay $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN CONTROLS (both clocks)
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max $core_delay -add_delay $scan_controls
set_input_delay {*}$core_outside -min 0.0 -add_delay $scan_controls
set_input_delay {*}$apb_outside -max $apb_delay -add_delay $scan_controls
set_input_delay {*}$apb_outside -min 0.0 -add_delay $scan_controls

# CROSSINGS
source [file join [file dirname [info script]] plumbago_crossings.sdc]
