# THE 140 MHZ SPEED GRADE
# The released two-lane block, RTL, outline, pin order, macros and power grid, closed with the core
# clock at 7.143 ns. Its design JSON is design.json with that period, which
# scripts/variant_design.py writes (make design-json VARIANT=plumbago_140mhz). The SRAM clock pins
# lead their banks' flops by 0.8 ns, since the read alone takes about 7.5 ns at the slow corner.
DESIGN_JSON := designs/plumbago_140mhz.json
DESIGN_CORE_PERIOD := 7.143
FLOORPLAN_CHANNEL_HEIGHT := 180.0
FLOORPLAN_CORE_WIDTH := 2858.88
PDN_RAIL_CUTS := 4
SRAM_CLOCK_LEAD := 0.8
# Its RTL and bench are the released block's, so CI runs the bench, coverage and mutants there.
CI_RTL_OF := plumbago
