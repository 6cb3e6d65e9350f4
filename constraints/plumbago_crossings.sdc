# BOUND
# One core period, the shorter of the two. The receiving side reads the held words no earlier
# than two of its own edges after its first stage has seen the request or acknowledge. The
# clocks are kept out of clock groups, so a path between them that is not named below is timed
# against the edges and fails.
set crossing_bound $core_period

# RESET PORTS
# Both reset ports have no clock. They assert the reset synchronizers asynchronously and,
# in scan mode, reach every register through the bypass. Their release is synchronized, so
# only the wire to those pins is bounded.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports {core_rst_n apb_presetn}]
# No removal check from an unclocked port: the synchronizers release the reset.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# APB REQUEST INTO THE CORE
# Four-phase request, taken by a two-flop synchronizer on core_clk.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells {u_apb.request*}] -to [get_cells {u_regs.u_request_sync.stage1*}]
# Asynchronous clocks, so no hold relation exists on the synchronizer input.
set_false_path -hold \
  -from [get_cells {u_apb.request*}] -to [get_cells {u_regs.u_request_sync.stage1*}]

# Address, write flag and write data are held from the request until the acknowledge, and the
# core reads them only while its synchronized request is high.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells {u_apb.address* u_apb.write*}] -to [get_clocks core_clk]
# The held words are stable whenever the core reads them, so hold is not checked.
set_false_path -hold \
  -from [get_cells {u_apb.address* u_apb.write*}] -to [get_clocks core_clk]

# CORE ACKNOWLEDGE INTO APB
# Four-phase acknowledge, taken by a two-flop synchronizer on apb_pclk.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells {u_regs.acknowledge*}] -to [get_cells {u_apb.u_acknowledge_sync.stage1*}]
# Asynchronous clocks, so no hold relation exists on the synchronizer input.
set_false_path -hold \
  -from [get_cells {u_regs.acknowledge*}] -to [get_cells {u_apb.u_acknowledge_sync.stage1*}]

# Read data is loaded with the acknowledge and held until the request falls. The APB side
# copies it only once its synchronized acknowledge is high.
set_max_delay -ignore_clock_latency $crossing_bound \
  -from [get_cells {u_regs.read_data*}] -to [get_cells {u_apb.apb_prdata*}]
# The read data is stable whenever the APB side copies it, so hold is not checked.
set_false_path -hold \
  -from [get_cells {u_regs.read_data*}] -to [get_cells {u_apb.apb_prdata*}]
