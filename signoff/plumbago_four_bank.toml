include = ["signoff/plumbago_four_bank.limits.toml", "signoff/plumbago_four_bank_sources.toml", "signoff/plumbago_common.toml", "signoff/plumbago_macro_1024x32.toml"]

# The four-bank derivative: release 1.5's two-lane RTL and bench, the copy with the eco1 patches
# and then the four_bank patches, with four banks of 1024 bins in 1024x32 SRAMs and set 5, so
# BLOCK_ID reads 0x0000_0150. Its design JSON names the copy's RTL and bench with the set's
# defines and the 1024x32 macro; scripts/variant_design.py writes it (make design-json
# VARIANT=plumbago_four_bank).
design = "designs/plumbago_four_bank.json"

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
synth = "build/plumbago_four_bank/synth.v"
def = "build/plumbago_four_bank/7_fill.def"
gds = "build/plumbago_four_bank/7_fill.gds"

# CLEAR AFTER RESET
# The clear writes the 1024 addresses of the four banks, one address a cycle in all of them at
# once. The bench counts from the release of core_rst_n to the end of the first STATUS read that
# shows CLEARING low ('FIGURE clear_cycles'), so its figure also holds the reset synchronizer
# and that read. The goal allows 16 cycles for them, as the bench does.
[[goal]]
figure = "bench_clear_cycles"
min = 1024
max = 1040

[[rebuilt]]
committed = "designs/plumbago_four_bank.json"
built = "build/plumbago_four_bank/design.json"

# IR-DROP FEED POINTS
# The chip's TopMetal2 straps are assumed at a pitch of 150 um for each net; they cross the
# TopMetal1 straps at the points listed in the included file, which the floorplan gives.
[[rebuilt]]
committed = "signoff/plumbago_four_bank_sources.toml"
built = "build/plumbago_four_bank/power_sources.toml"
