# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master $::env(SRAM_MACRO)   ;# the bank memory, the variant's
set results_dir $::env(RESULTS_DIR)

set_thread_count $::env(LAYOUT_THREADS)

# LIBERTY BY CORNER
define_corners slow fast
read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib

# DESIGN
# A stage goes on from the database of the stage before it; the floorplan starts from the netlist.
if {[info exists previous_stage]} {
  read_db $results_dir/$previous_stage.odb
} else {
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_master.lef
  read_verilog $::env(DESIGN_NETLIST)
  link_design plumbago
}

# WIRES
source $platform_dir/setRC.tcl

# Clock gates without a test enable, the bus holder and the wide reset flop have no scan twin or
# no use here, as in the kit's own flow.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# CONSTRAINTS
# The scan controls stay free in the flow, so that shift paths are timed and get hold repair.
# The floorplan reads the constraints only once the flops are swapped, since exceptions that
# name a flop are lost with the instance it replaces.
proc read_constraints {} {
  set ::scan_controls_free 1
  read_sdc $::env(DESIGN_SDC)
}
if {[info exists previous_stage]} {
  read_constraints
}
