# THE RELEASED BLOCK
# Two peak lanes. The outline was fixed at the RTL freeze of release 1.0.
DESIGN_JSON := design.json
FLOORPLAN_CHANNEL_HEIGHT := 180.0
FLOORPLAN_CORE_WIDTH := 2858.88
PDN_RAIL_CUTS := 4
