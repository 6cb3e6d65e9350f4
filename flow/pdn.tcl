# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The block's supply pins are its TopMetal1 straps, which the chip's TopMetal2 straps cross.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 2.0

# Metal1 rails reach TopMetal1 through via stacks at every strap. The variant sets the cuts a
# via, four in both variants: with three, the derivative's busier banks and the clock buffers
# that meet at the released block's centre once its registers are gated took a cut over 80% of
# the LEF's current limit. The straps sit 0.24 um off the quarter pitch so that a stack is
# centred on Metal2 and Metal4 tracks. Over the cells Metal5 carries no straps: it runs parallel to the rails, and straps
# there cut off the rails' stacks next to them, so it is left to signals.
set tm1_width 2.2
set tm1_pitch 72.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset [expr {$tm1_pitch / 4 + 0.24}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $::env(PDN_RAIL_CUTS)
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# Metal5 straps cross the upright Metal4 supply pins of every SRAM, VDD! along the pin edge and
# VDDARRAY! over the array, and join TopMetal1 above.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $results_dir/pdn_failed_vias.rpt

