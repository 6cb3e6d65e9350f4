include = ["signoff/plumbago.limits.toml", "signoff/plumbago_sources.toml", "signoff/plumbago_common.toml", "signoff/plumbago_macro_512x32.toml"]
design = "design.json"

# MODES
# The functional constraints take the core period from this variable: 120 MHz.
[[mode]]
name = "func"
sdc = ["constraints/plumbago_func.sdc"]
vars = { PLUMBAGO_CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/plumbago_shift.sdc"]

[files]
synth = "build/plumbago/synth.v"
def = "build/plumbago/7_fill.def"
gds = "build/plumbago/7_fill.gds"

# IR-DROP FEED POINTS
# The chip's TopMetal2 straps are assumed at a pitch of 150 um for each net; they cross the
# TopMetal1 straps at the points listed in the included file, which the floorplan gives.
[[rebuilt]]
committed = "signoff/plumbago_sources.toml"
built = "build/plumbago/power_sources.toml"
