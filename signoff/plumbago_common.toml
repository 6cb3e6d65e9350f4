# TIME-OUTS
# The gate-level bench runs take up to about two thirds of the command's own time-out on an idle
# machine, and in run 043 one per base hit it while the kit's extra DRC rules ran beside them.
# Twice the time-outs keep a loaded machine from failing a run that would pass.
patience = 2

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in scan mode the reset ports bypass their synchronizers, so the tester drives every register's reset directly"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-flop synchronizer in the domain it resets; the core reset also has one on apb_pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase APB request, two flops on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "four-phase core acknowledge, two flops on apb_pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.write_data"]
reason = "held from the request until the acknowledge; the core reads them only behind its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "loaded with the acknowledge and held until the request falls; the APB side copies it only behind its synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the registers are words, so the byte address bits are ignored, and the slave takes each access from its setup phase without the enable"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan; scan_en low is functional operation"

# DECKS
# Over 10,000 cells the kit's extra DRC rules are left out, as at a release. They run on
# their own on each released layout (runs/002_first_routed_decks.rst and later records).
# The density rules stay unset. On the filled layout they fail only on AFil.g, Activ over the
# whole chip, and TM2.c, TopMetal2 over the whole chip, both left to the chip, which fills
# Activ and TopMetal2 (runs/020_metal_fill.rst). make fill-density judges the block's own
# density rules in make signoff.
[decks]
extra_rules = false
