# THE FOUR-LANE DERIVATIVE
# The released design with PEAK_LANES set to 4 by its design JSON, which scripts/variant_design.py
# writes from design.json (make design-json VARIANT=plumbago_four_lane). The channels go back to
# 200 um, which keeps the outline's aspect within 2.1 to 2.3 at the larger core. An empty core
# width takes the width from the placed area at the target utilization.
DESIGN_JSON := designs/plumbago_four_lane.json
DESIGN_DEFINES := PLUMBAGO_PEAK_LANES=4
FLOORPLAN_CHANNEL_HEIGHT := 200.0
FLOORPLAN_CORE_WIDTH := 2904.48
PDN_RAIL_CUTS := 4
