# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks,
which it streams out and clears after a programmed number of shots. It is hardened flat in
IHP SG13G2 at 120 MHz.

![Plumbago-PSA layout](doc/layout.png)

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with OCV | 120 MHz (8.333 ns), slack at least 0 | not yet measured | | |
| Hold, slow and fast corners | slack at least 0 | not yet measured | | |
| APB clock | 50 MHz (20 ns), slack at least 0 | not yet measured | | |
| Scan shift | 25 MHz (40 ns) in mode `shift` | not yet measured | | |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | not yet measured | | |
| Port budgets | samples 2.9 ns in, spectrum link 3.8 ns, APB 9 ns | not yet measured | | |
| Outline | about 2.2 to 1 at 53% utilization | not yet measured | | |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, TopMetal2 free | not yet measured | | |
| Static IR drop | at most 3% per rail | not yet measured | | |
| Update loop slack per bank, slow with OCV | positive in all eight banks | not yet measured | | |
| Same-bin burst test | matches the model bit for bit | not yet measured | | |
| Sustained rate | `PEAK_LANES`/2 peaks per cycle, zero drops | not yet measured | | |
| Sign-off | SIGNOFF PASS | not yet measured | | |

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, the contract for the model and testbench
- `doc/design_review.rst`: the plan review and what covers each finding
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something

## Build and test

The targets write under `build/`, which is never committed.

| Target | Does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make floorplan` | outline, macros, pins, scan flops and power grid |
| `make place` | placement |
| `make cts` | clock tree |
| `make route` | routing |
| `make finish` | GDS and final database |
| `make signoff` | full rebuild and the sign-off run with the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make ci` | the CI run: lock, design and bench checks, flow through global placement, equivalence, early check |

CI runs `make ci`.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off
  (`signoff help` lists its checks).
- Synthesis, place and route, simulation and equivalence use the team's tools, described
  with their versions and the step each runs in `tools/README.rst`.
- The open tools are OpenROAD, KLayout, Verilator, Magic and Netgen.
- The kit is IHP SG13G2, read from `$PDK_ROOT`.

## Open items

- Not signed off.
- The RTL is not frozen, and the outline is not fixed yet.
- No run has been made, so every figure above is still to come, and so is the layout
  picture.
