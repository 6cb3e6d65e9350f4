# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks,
which it streams out and clears after a programmed number of shots. It is hardened flat in
IHP SG13G2 at 120 MHz, with two peak lanes (about 36,000 logic cells) and eight
RM_IHPSG13_2P_512x32 SRAMs.

![Plumbago-PSA routed layout](doc/layout.png)

## Targets and results

The block is signed off: `make signoff` on a clean checkout of commit 6b73b6f (run 011)
gave SIGNOFF PASS and passed the project's own checks. That commit holds the one RTL fix
made after the freeze (the APB load enable, design review R16) and the bench runs for the
second plan review. Later commits change documents and run records only. Figures come from
run 011 (records in `runs/`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.736 ns | 011 | 6b73b6f |
| Hold, every corner and mode | slack at least 0 | +0.258 ns slow, +0.066 ns fast | 011 | 6b73b6f |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 011 | 6b73b6f |
| Scan shift 25 MHz | 40 ns in mode `shift` | +21.01 ns setup, +0.066 ns hold; 9 chains shift clean | 011 | 6b73b6f |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | as specified, `sdc` check passes | 011 | 6b73b6f |
| Port budgets | samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns | as specified, `sdc` check passes | 011 | 6b73b6f |
| Port-register skew | 3% of the period or 500 ps | 0.103 ns | 011 | 6b73b6f |
| Outline | about 2.2:1 at 53% | die 2899.20 x 1311.66 um (2.21:1), 53.6% placed, 54.4% routed | 011 | 6b73b6f |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 free | 011 | 6b73b6f |
| Static IR drop | at most 3% per rail | 0.114% (1.36 mV) at 39.7 mW | 011 | 6b73b6f |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.079 ns worst (bank 4) | 011 | 6b73b6f |
| SRAM read slack per bank | positive | +0.967 ns worst (bank 1) | 011 | 6b73b6f |
| Same-bin burst on every lane into every bank | matches the model bit for bit | passes (`+test=same_bin_burst`) | 011 | 6b73b6f |
| Sustained rate, bins spread evenly | `PEAK_LANES`/2 = 1 peak per cycle, no drop | 1000 per 1000 cycles, 0 dropped | 011 | 6b73b6f |
| DRC and LVS | no marker, no fault | 0 and 0 (main deck; extra rules in run 012) | 011 | 6b73b6f |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks passed, 3 not applicable | 011 | 6b73b6f |

The RTL was frozen at commit bebf72b and took one fix since (commit 8b3ee36), which left
the ports and the outline as they were. The outline is fixed from the frozen netlist:
core 2858.88 x 1266.30 um at (20.16, 22.68) um in a die of 2899.20 x 1311.66 um.

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, the contract for the model and testbench
- `doc/design_review.rst`: the plan review and what covers each finding
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs, with a record of each run that decided something

## Build and test

The targets write under `build/`, which is never committed.

| Target | Does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make floorplan` | outline, macros, pins, scan flops and power grid |
| `make place` | placement, scan stitching, reset and scan-enable trees |
| `make cts` | clock tree and repair at both corners |
| `make route` | routing, antenna repair and fill |
| `make finish` | final database, netlist, SPEF and GDS |
| `make eco` | repair of what still fails on the routed layout |
| `make signoff` | full rebuild, the sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode |
| `make ci` | the CI run |

CI runs `make ci`: the lock, design, bench, coverage and mutant checks, the flow through
placement, equivalence of the placed netlist with the RTL, the early sign-off check on the
placed layout, the floorplan check and the scan shift simulation.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off
  (`signoff help` lists its checks).
- Synthesis, place and route, simulation and equivalence use the team's tools, described
  with their versions and the step each runs in `tools/README.rst`.
- The open tools are OpenROAD, KLayout, Verilator, Magic and Netgen.
- The kit is IHP SG13G2, read from `$PDK_ROOT`.

## Open items

- The kit's extra DRC rules are left out of the sign-off run, as the command does at a
  release over 10,000 cells. Run on their own, they pass on the signed-off layouts of
  run 007 (run 008) and run 011 (run 012). The density rules and metal fill are not run.
- The top net of the core reset tree is exposed to coupling from its neighbours (run 004).
  Noise is not judged by the sign-off command.
- Four mutant survivors stay (29 of 30 and 17 of 20 caught), each explained in run 007
  and renumbered in run 010; the bars are met.
- An acquisition whose shot starts stop before `SHOT_COUNT` of them have come stays in
  Acquiring, and clearing `ACQ_EN` does not end it; only the core reset does (interface
  note, Shots and acquisitions).
- The outline is fixed and can join the specification's limits: die 2899.20 x 1311.66 um,
  core 2858.88 x 1266.30 um at (20.16, 22.68) um, 53.6% placed.
