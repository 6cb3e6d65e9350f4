include = ["signoff/plumbago_140mhz_eco1.limits.toml", "signoff/plumbago_140mhz_sources.toml", "signoff/plumbago_common.toml", "signoff/plumbago_macro_512x32.toml"]

# The ECO eco1 on the release 1.4 layout of plumbago_140mhz: BLOCK_ID reads 0x00000130, and spare cells
# (eco/eco1.mk, flow/eco1.tcl). Its design JSON names the ECO copy's RTL and bench, with the
# set's defines; scripts/variant_design.py writes it (make design-json VARIANT=plumbago_140mhz_eco1).
design = "designs/plumbago_140mhz_eco1.json"

# MODES
# The functional constraints take the core period from this variable: 140 MHz.
[[mode]]
name = "func"
sdc = ["constraints/plumbago_func.sdc"]
vars = { PLUMBAGO_CORE_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/plumbago_shift.sdc"]

# The synthesized netlist is the ECO copy's, made with the release settings; the layout is the
# base's routed and repaired database with the ECO, then fill.
[files]
synth = "build/plumbago_140mhz_eco1/synth.v"
def = "build/plumbago_140mhz_eco1/7_fill.def"
gds = "build/plumbago_140mhz_eco1/7_fill.gds"

# THE BASE
# The ECO starts from the base's routed and repaired layout before fill, and keeps its ports,
# placement, clock tree, pins, pin order and outline: no base cell moves or goes.
[frozen]
start = "build/plumbago_140mhz/6_eco.def"
keep = ["ports", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_g*_dff"]
reason = "the spare flops are new flops, which the clock tree check counts as added, but each has its clock pin on a tie-low cell and is no sink of the tree"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# BLOCK_ID as the bench reads it ('FIGURE ident'), held to the set's value here and not to the
# define that sets it: 0x0000_0130 = 304.
[[goal]]
figure = "bench_ident"
min = 304
max = 304

[[rebuilt]]
committed = "designs/plumbago_140mhz_eco1.json"
built = "build/plumbago_140mhz_eco1/design.json"

# IR-DROP FEED POINTS
# Those of the base, whose grid the ECO keeps; they are compared with the base's floorplan.
[[rebuilt]]
committed = "signoff/plumbago_140mhz_sources.toml"
built = "build/plumbago_140mhz/power_sources.toml"
