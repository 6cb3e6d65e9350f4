# THE FOUR-BANK DERIVATIVE
# Release 1.5's two-lane RTL and bench, the copy with the eco1 patches and then the four_bank
# patches, with four banks of 1024 bins in 1024x32 SRAMs in place of eight of 512, and set 5, so
# BLOCK_ID reads 0x0000_0150. Clocks, modes, constraints, port budgets and pin order are
# plumbago's, at 120 MHz, in a new layout of aspect 2.1 to 2.3.
DESIGN_JSON := designs/plumbago_four_bank.json
DESIGN_COPY := eco1
DESIGN_COPY_PATCHES := four_bank
DESIGN_DEFINES := PLUMBAGO_SET=5 PLUMBAGO_BANKS=4
SRAM_MACRO := RM_IHPSG13_2P_1024x32_c2_bm_bist

# LAYOUT
# One macro pair at each end, each pair's channel opening toward the centre
# (flow/floorplan_four_bank.tcl), pins as the released block's.
FLOORPLAN_SCRIPT := floorplan_four_bank
FLOORPLAN_MACROS := end_pairs
FLOORPLAN_PAIR_POSITION := north
FLOORPLAN_CHANNEL_HEIGHT := 180.0
FLOORPLAN_EDGE_STANDOFF := 0
# The outline, fixed before the first layout from the copy's first synthesized netlist (27,874
# cells) by the released sizing rule, with the spare groups that the end pairs' tiling gives (50
# of 161.5 um2):
#   cells with scan flops 483,608 um2 x 1.03 (placement repair)      498,116 um2
#   four SRAMs of 685.49 x 385.37 um                              1,056,669 um2
#   spare groups                                                      8,075 um2
#   placed area                                                   1,562,861 um2
#   core at 53% placed utilization                                2,948,794 um2
# The core height at which the die, with the 20.16 and 22.68 um ring space, is 2.2 times as wide
# as high, rounded up to a row, is 1145.34 um (303 rows), and the width then rounded up to the
# site is 2574.72 um. The die is 2615.04 by 1190.70 um, 3,113,728 um2, aspect 2.196.
FLOORPLAN_SPARE_AREA := 8075
FLOORPLAN_CORE_WIDTH := 2574.72
FLOORPLAN_CORE_HEIGHT := 1145.34
FLOORPLAN_UTILIZATION_TOLERANCE := 1.0
PDN_RAIL_CUTS := 4
SPARE_CELLS := 1
# The spare groups are fixed once placement has made them legal, so that repair cannot move them.
# Two bank channels, one in each pair.
SPARE_FIXED := 1
SPARE_CHANNELS := 2
# Logic stands only on the centre side of each pair and in its channel, so a reset or scan_en tree
# leaf meets a macro only at a channel mouth's corner, which its wire passes without a detour.
TREE_RULE_ACROSS_MACROS := 0
# The 1024x32 SRAM reads 0.85 ns slower than the 512x32 at the slow corner, so its clock pins lead
# their bank's flops by about 1 ns, paid from the SRAM inputs' setup slack.
SRAM_CLOCK_LEAD := 1.0
LAYOUT_THREADS := 4
