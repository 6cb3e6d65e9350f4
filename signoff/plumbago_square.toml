include = ["signoff/plumbago_square.limits.toml", "signoff/plumbago_square_sources.toml", "signoff/plumbago_common.toml", "signoff/plumbago_macro_512x32.toml"]

# The square derivative: release 1.5's two-lane RTL and bench, the copy with the eco1 patches and
# set 4, so BLOCK_ID reads 0x0000_0140, laid out anew in a square outline (flow/floorplan_square.tcl).
# Its design JSON names the copy's RTL and bench with the set's define; scripts/variant_design.py
# writes it (make design-json VARIANT=plumbago_square).
design = "designs/plumbago_square.json"

# MODES
# The functional constraints take the core period from this variable: 120 MHz.
[[mode]]
name = "func"
sdc = ["constraints/plumbago_func.sdc"]
vars = { PLUMBAGO_CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/plumbago_shift.sdc"]

# The synthesized netlist is the copy's, made with the release settings.
[files]
synth = "build/plumbago_square/synth.v"
def = "build/plumbago_square/7_fill.def"
gds = "build/plumbago_square/7_fill.gds"

[[rebuilt]]
committed = "designs/plumbago_square.json"
built = "build/plumbago_square/design.json"

# IR-DROP FEED POINTS
# The chip's TopMetal2 straps are assumed at a pitch of 150 um for each net; they cross the
# TopMetal1 straps at the points listed in the included file, which the floorplan gives.
[[rebuilt]]
committed = "signoff/plumbago_square_sources.toml"
built = "build/plumbago_square/power_sources.toml"
