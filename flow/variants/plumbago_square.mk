# THE SQUARE DERIVATIVE
# Release 1.5's two-lane RTL and bench, the copy with the eco1 patches (eco/copy.mk) and set 4,
# metal revision 0, so BLOCK_ID reads 0x0000_0140, as a new layout in a square outline with the
# front end on the west edge and the control row on the east edge (flow/floorplan_square.tcl).
# Clocks, modes, constraints and port budgets are plumbago's, at 120 MHz. The spare groups and
# revision pairs go in at placement, the scan chains are ordered from the east edge. Its design
# JSON is design.json with the copy's files and the set's define, which scripts/variant_design.py
# writes (make design-json VARIANT=plumbago_square).
DESIGN_JSON := designs/plumbago_square.json
DESIGN_COPY := eco1
DESIGN_DEFINES := PLUMBAGO_SET=4
FLOORPLAN_SCRIPT := floorplan_square
# Channels of 220 um, not the released 180, and a placement density of 0.50, not 0.60: both
# judged at global route against the plan's first floorplan in run 044.
FLOORPLAN_CHANNEL_HEIGHT := 220.0
PLACE_DENSITY := 0.50
# The outline, fixed before the first layout from the copy's synthesized netlist by the released
# sizing rule with the spare groups' area added (56 groups of 161.5 um2, as release 1.5 put into
# the two-lane block): 53% placed utilization in a square core.
FLOORPLAN_SPARE_AREA := 9000
FLOORPLAN_CORE_WIDTH := 1893.12
FLOORPLAN_CORE_HEIGHT := 1893.78
FLOORPLAN_EDGE_STANDOFF := 0
PDN_RAIL_CUTS := 4
SCAN_EDGE := east
SPARE_CELLS := 1
FLOORPLAN_MACROS := corner_pairs
PIN_SIDES := west east
FLOORPLAN_UTILIZATION_TOLERANCE := 1.0
# Its macros stand in the core's corners with logic on three sides, so a reset or scan_en tree
# leaf with pins on both sides of a macro is routed round it, to twice its pin box; such leaves
# take the tree's spacing rule (flow/fanout_trees.tcl). Run 046's scan_en leaf went round the
# north-east pair's lower macro and coupled 36.5% of its capacitance.
TREE_RULE_ACROSS_MACROS := 1
