# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks,
which it streams out and clears after a programmed number of shots. It is hardened flat in
IHP SG13G2 at 120 MHz, with two peak lanes (about 36,000 logic cells) and eight
RM_IHPSG13_2P_512x32 SRAMs.

![Plumbago-PSA routed layout](doc/layout.png)

## Release 1.0

Release 1.0 is commit d9623c2. A clean checkout of it gave SIGNOFF PASS with
`make signoff SIGNOFF_FLAGS=--release`, passed the project's own checks 9 of 9, and built
the hand-off set with `make handoff`, whose three checks passed (run 016). CI passed on a
fresh clone of the same commit, and again on commit 474584b (7 passed, 0 failed). Later commits add the trunk glitch estimate (run 019)
and the metal fill and density script (run 018), and change documents and run records
only.

The RTL was frozen at commit bebf72b and took one fix since (commit 8b3ee36). The outline
is fixed: core 2858.88 x 1266.30 um at (20.16, 22.68) um in a die of 2899.20 x 1311.66 um.

## Targets and results

Every figure below is from run 016 on commit d9623c2 (records in `runs/`).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.754 ns | 016 | d9623c2 |
| Hold, every corner and mode | slack at least 0 | +0.293 ns slow, +0.062 ns fast | 016 | d9623c2 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 016 | d9623c2 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +21.02 ns setup, +0.062 ns hold; 9 chains shift clean | 016 | d9623c2 |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | as specified, `sdc` check passes | 016 | d9623c2 |
| Port budgets | samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns | as specified, `sdc` check passes | 016 | d9623c2 |
| Port-register skew | 3% of the period or 500 ps | 0.087 ns | 016 | d9623c2 |
| Die area | at most 3,802,800 um2 | 3,802,765 um2 | 016 | d9623c2 |
| Outline aspect, width over height | 2.1 to 2.3 | 2.21 | 016 | d9623c2 |
| Utilization | about 53% | 53.6% placed, 54.3% routed | 016 | d9623c2 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 free | 016 | d9623c2 |
| Static IR drop | at most 1.5% per rail (the block's half of 3%) | 0.072% (0.87 mV) at 39.64 mW | 016 | d9623c2 |
| Grid current density | every segment and cut at most 80% of the LEF's limit | 64.0% (a Via1 cut of `VDD`) | 016 | d9623c2 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 4.9% (sign-off extraction) | 016 | d9623c2 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.226 ns worst (bank 0) | 016 | d9623c2 |
| SRAM read slack per bank | positive | +0.759 ns worst (bank 0) | 016 | d9623c2 |
| Same-bin burst on every lane into every bank | matches the model bit for bit | passes (`+test=same_bin_burst`) | 016 | d9623c2 |
| Sustained rate, bins spread evenly | `PEAK_LANES`/2 = 1 peak per cycle, no drop | 1000 per 1000 cycles, 0 dropped | 016 | d9623c2 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 016 | d9623c2 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 016 | d9623c2 |
| DRC and LVS | no marker, no fault | 0 and 0 (main deck; extra rules in run 017) | 016 | d9623c2 |
| Hand-off set | views stand alone and match sign-off | replay within 0.04 ps, models within 7.15 ps, LEF exact | 016 | d9623c2 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks passed, 3 not applicable | 016 | d9623c2 |

## Closed in this release

- The outline joined the specification's limits, and the IR-drop limit is the block's
  1.5% share (run 013).
- The grid's rail stacks take three cuts a level, which brings every cut under 80% of the
  LEF's current density limit; the project's own check measures it (runs 013 and 014).
- Every clock net above the leaf buffers and every reset and `scan_en` trunk is routed at
  double width and four times the spacing; the project's own check measures their
  coupling (runs 013 and 014).
- Mutant 98 is caught by a shot of 2^21 cycles; 30 and 104 are proved equal to the RTL by
  `make mutant-proofs` (run 015).
- The hand-off views stand alone: SDC with resolved port delays, timing replay, timing
  models against flat timing, LEF check, pin order and clock report (run 016).

## Open items

- Two peak lanes sustain one update per cycle only while no cycle holds more than two
  peaks. The third and fourth peaks of a cycle are dropped and counted (design review,
  R11).
- The kit's extra DRC rules are left out of the sign-off run, as the command does at a
  release over 10,000 cells; they run on their own (run 017).
- The block is handed over unfilled. The kit's density rules fail on it, and on a copy
  filled with the kit's fill too (run 018).
- Trunk coupling is judged on the sign-off extraction, whose rules count lateral coupling
  only at minimum spacing. The router's extraction reads up to 38% on the same nets. A
  lumped glitch estimate from it stays at 17.0% of VDD or less against a bound of 25%
  (run 019), which is an estimate and not a noise sign-off.
- Mutant 93 survives: it moves the first word of a pass by one cycle, which the interface
  leaves free. 30 and 104 are proved equal, but the sign-off command still counts them.
- The rtl check rests on 20,000 random cycles for 180 of 20,627 compare points (the
  baselines' registers); the rest is proved.
- The block was signed off with the flow platform's cell Liberty, revision 0.1.3. With the
  kit's release, 0.1.4, setup falls to +0.453 ns and hold to +0.049 ns (run 016, hand-off
  timing replay).
- The SRAM's fast-corner Liberty is characterized at -55 C, not -40 C.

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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, with their checks |
| `make fill-density` | a filled copy of the GDS and the kit's density rules on both copies |
| `make mutant-proofs` | equivalence proofs of the mutants that no port can show |
| `make trunk-glitch` | noise estimate on the clock, reset and scan-enable trunks |
| `make ci` | the CI run |

CI runs `make ci`: the lock, design, bench, coverage and mutant checks, the flow through
placement, equivalence of the placed netlist with the RTL, the early sign-off check on the
placed layout, the floorplan check, the scan shift simulation and the mutant proofs.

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
- The outline is fixed and can join the specification's limits: die 2899.20 x 1311.66 um,
  core 2858.88 x 1266.30 um at (20.16, 22.68) um, 53.6% placed.
