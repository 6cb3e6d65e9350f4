# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks,
which it streams out and clears after a programmed number of shots. It is hardened flat in
IHP SG13G2 at 120 MHz, with two peak lanes (about 36,000 logic cells) and eight
RM_IHPSG13_2P_512x32 SRAMs. A four-lane derivative, `plumbago_four_lane`, is built and
signed off from the same repository (section Four-lane derivative).

![Plumbago-PSA routed layout](doc/layout.png)

The picture shows the routed layout without its metal fill. `doc/fill.png` shows the fill
of Metal2 and Metal3 over 80 by 40 um of the logic core.

## Release 1.1

Release 1.1 is commit 848b897, tagged v1.1. It hands the block over filled: a fill stage
after the ECO stage fills Metal1 to Metal5 and TopMetal1, and every window rule of the
kit's density deck passes on the hand-off GDS. A `SHOT_COUNT` write in Acquiring is now
defined behaviour and tested. The RTL is that of release 1.0. A clean checkout of the
release commit gave SIGNOFF PASS with `make signoff SIGNOFF_FLAGS=--release`, passed the
project's ten own checks, and built the hand-off set with `make handoff`, whose three
checks passed (run 022). CI passed on fresh clones of the same commit and of 9923b1e (7
passed, 0 failed each). Later commits change documents and run records, and a comment in
the fill stage.

Release 1.0 is commit d9623c2, tagged v1.0 (run 016). It is signed off unfilled.

The RTL was frozen at commit bebf72b and took one fix since (commit 8b3ee36). The outline
is fixed: core 2858.88 x 1266.30 um at (20.16, 22.68) um in a die of 2899.20 x 1311.66 um.

## Targets and results

Every figure below is from run 022 on commit 848b897, the release, except the rows that the
workload of run 024 moved, which are from run 025 on commit c41294b with the same layout
(records in `runs/`). The sign-off extraction does not see the metal fill, so the timing
figures are without it. The rows marked *est.* give them with the fill, from the router's
extraction (run 020).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.754 ns; +0.715 ns with fill *(est.)* | 022 | 848b897 |
| Hold, every corner and mode | slack at least 0 | +0.293 ns slow, +0.062 ns fast; +0.362 and +0.078 ns with fill *(est.)* | 022 | 848b897 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 022 | 848b897 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +21.02 ns setup, +0.062 ns hold; 9 chains shift clean | 022 | 848b897 |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | as specified, `sdc` check passes | 022 | 848b897 |
| Port budgets | samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns | as specified, `sdc` check passes | 022 | 848b897 |
| Port-register skew | 3% of the period or 500 ps | 0.087 ns; 0.078 ns with fill *(est.)* | 022 | 848b897 |
| Die area | at most 3,802,800 um2 | 3,802,765 um2 | 022 | 848b897 |
| Outline aspect, width over height | 2.1 to 2.3 | 2.21 | 022 | 848b897 |
| Utilization | about 53% | 53.6% placed, 54.3% routed | 022 | 848b897 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 free | 022 | 848b897 |
| Static IR drop | at most 1.5% per rail (the block's half of 3%) | 0.076% (0.92 mV) at 41.57 mW | 025 | c41294b |
| Grid current density | every segment and cut at most 80% of the LEF's limit | 67.6% (a Via1 cut of `VSS`) | 025 | c41294b |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 4.9% (sign-off extraction); fill kept 0.84 um away | 022 | 848b897 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +0.982 ns worst (bank 5); +0.922 ns with fill *(est.)* | 022 | 848b897 |
| SRAM read slack per bank | positive | +0.759 ns worst (bank 0); +0.738 ns with fill *(est.)* | 022 | 848b897 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal2 31.4%, highest Metal5 59.5%; TopMetal1 47.3% | 022 | 848b897 |
| Same-bin burst on every lane into every bank | matches the model bit for bit | passes (`+test=same_bin_burst`) | 022 | 848b897 |
| Sustained rate, bins spread evenly | `PEAK_LANES`/2 = 1 peak per cycle, no drop | 1000 per 1000 cycles, 0 dropped, two peaks in every second cycle | 025 | c41294b |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 022 | 848b897 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 022 | 848b897 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck; extra rules in run 020) | 022 | 848b897 |
| Hand-off set | views stand alone and match sign-off | replay within 0.04 ps, models within 7.15 ps, LEF exact | 022 | 848b897 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks passed, 3 not applicable; SIGNOFF PASS with the new workload, recorded, 11 of 11 `make signoff` steps; SIGNOFF PASS with `--release` again from a clean checkout, record 24 of 24 | 022, 025, 031 | 848b897, c41294b, 9e79781 |

## Four-lane derivative

`plumbago_four_lane` is the released design with four peak lanes, so it sustains two
updates per cycle and loses no peak to the lanes. The RTL differs only in the define
`PLUMBAGO_PEAK_LANES`, set to 4 in its design JSON; the top module is `plumbago` in both,
and the two-lane netlist is byte for byte unchanged. It has its own sign-off configuration
(`signoff/plumbago_four_lane.toml`), build folder and record rows, and `make ...
VARIANT=plumbago_four_lane` builds it. Its outline is fixed from its placed area at 53%:
a core of 2904.48 by 1311.66 um (200 um channels) in a die of 2944.80 by 1357.02 um,
3,996,152 um2, 2.17 to 1. Its rail stacks take four cuts a level. The derivation is in the
specification (section Four-lane derivative), and `doc/layout_plumbago_four_lane.png` shows
its routed layout (`make readme-picture VARIANT=plumbago_four_lane`).

The first full pass (run 023) passed every sign-off check but the record, which had no
row yet, and missed two own checks, both mended. With the testbench of commit c41294b,
which is to be locked for release 1.2, the derivative gave SIGNOFF PASS with `--record` and
11 of 11 `make signoff` steps. A rehearsal from a clean checkout then showed that a change
to the tree script had taken hold repair's delay cells off `scan_en` in the clock tree
stage (run 028). On the mended flow, whose ECO stage also times the router's extraction at
sign-off's corner scaling, the derivative again gave SIGNOFF PASS with `--record` and 11 of
11 steps (run 029), and its hand-off set passed its three checks (run 030). From a clean
checkout of commit 9e79781 on a new machine, both variants then gave SIGNOFF PASS with
`--release` and 11 of 11 steps, and every recorded figure was repeated (run 031). `.ci/run`
passed with an empty HOME on a fresh clone of commit 0261c85, 7 passed and 0 failed for
each variant, in 11 min 23 s. Release 1.2 is not declared yet: the testbench and the die
area join its locked limits first.

Every figure below is from run 029 on commit e5a99d0, except where a row names another run.
The rows marked *est.* add the change that the fill makes on the router's extraction of the
same layout (`make fill-timing`, run 029) to the sign-off figure.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.869 ns; +0.827 ns with fill *(est.)* | 029 | e5a99d0 |
| Hold, every corner and mode | slack at least 0 | +0.116 ns (fast) | 029 | e5a99d0 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.89 ns setup, +0.116 ns hold; 9 chains shift clean | 029 | e5a99d0 |
| Port-register skew | 3% of the period or 500 ps | 0.137 ns | 029 | e5a99d0 |
| Cells | size bar 93,000 (1.5 times 62,000) | 46,407 synthesized, 42,361 logic cells | 029 | e5a99d0 |
| Outline aspect, width over height | 2.1 to 2.3 | 2.17 (die 2944.80 x 1357.02 um) | 029 | e5a99d0 |
| Utilization | about 53% | 53.4% placed, 54.2% routed | 029 | e5a99d0 |
| Static IR drop | at most 1.5% per rail | 0.073% (0.88 mV) at 50.94 mW | 029 | e5a99d0 |
| Grid current density | at most 80% of the LEF's limit | 65.3% (a Via1 cut of `VDD`); 84.1% with three cuts (run 023) | 029 | e5a99d0 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 7.4% (sign-off extraction) | 029 | e5a99d0 |
| Update loop slack per bank | positive in all eight banks | +1.360 ns worst (bank 6); +1.157 ns with fill *(est.)*, in bank 0 | 029 | e5a99d0 |
| SRAM read slack per bank | positive | +0.946 ns worst (bank 7); +0.938 ns with fill *(est.)* | 029 | e5a99d0 |
| Peak lanes | 4 | 4 (`INFO`) | 029 | e5a99d0 |
| Sustained rate, bins spread evenly | at least 2000 updates per 1000 cycles, no drop | 2000, 0 dropped, four peaks in every second cycle | 029 | e5a99d0 |
| Coverage, lines and branches | at least 90% | 99.7%, 98.7% | 029 | e5a99d0 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20; of the control survivors 93 and 111, 111 is proved equal | 029 | e5a99d0 |
| Metal density, kit's window rules | as for the released block | all pass | 029 | e5a99d0 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck; extra rules in run 030) | 029, 030 | e5a99d0 |
| Hand-off set | views stand alone and match sign-off | replay within 0.05 ps, models within 7.36 ps, LEF exact; +0.511 ns setup and +0.098 ns hold with Liberty 0.1.4 | 030 | e5a99d0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, record written; SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 24 of 24 | 029, 031 | e5a99d0, 9e79781 |

## Closed in release 1.1

- The block is handed over filled, and every window rule of the kit's density deck passes
  on the hand-off GDS from Metal1 to Metal5, with TopMetal1's rules (runs 020 to 022).
- The sign-off command's own density rules fail on the filled layout only on AFil.g and
  TM2.c, which count Activ and TopMetal2 over the whole chip. `decks.density` therefore
  stays unset, with that reason in the configuration, and `make fill-density` judges the
  block's rules in `make signoff` (run 020).
- A `SHOT_COUNT` write in Acquiring is defined in the interface note: written at or below
  `STATUS.SHOTS` it makes the current shot the last. The open item that only the core
  reset ends an acquisition whose shot starts stop is closed. The bench checks it in
  `+test=stop` (design review, E1 and E2).

## Open items

- Two peak lanes sustain one update per cycle only while no cycle holds more than two
  peaks. The third and fourth peaks of a cycle are dropped and counted (design review,
  R11).
- Over the block Activ is at 32.9% against the chip-wide 35% (33.0% in the derivative), and
  TopMetal2 is empty. The chip must make these up (integration notes, Metal fill).
- The timing figures with fill are estimates from the router's extraction, which counts the
  fill as grounded. The sign-off extraction does not read fill.
- Neither extraction shows coupling through the floating fill. The fill keeps the trunks'
  spacing from them, and the glitch estimate below was made without fill.
- The shot-count cases write `SHOT_COUNT` within a few hundred cycles after the last window
  has passed. A write long after, once the time base has stopped, is not simulated: the
  case needs over 2^20 cycles and took the four-lane runs to 47 s against the sign-off
  command's 40 s (run 024). A scratch RTL mutant that ignores the window end once the time
  base has stopped passes the committed testbench.
- The kit's extra DRC rules are left out of the sign-off run, as the command does at a
  release over 10,000 cells; they run on their own (run 020, and run 030 for the
  derivative).
- Trunk coupling is judged on the sign-off extraction, whose rules count lateral coupling
  only at minimum spacing. The router's extraction reads up to 38% on the same nets. A
  lumped glitch estimate from it stays at 17.0% of VDD or less against a bound of 25%
  (run 019), which is an estimate and not a noise sign-off.
- Mutant 93 survives: it moves the first word of a pass by one cycle, which the interface
  leaves free. 30 and 104 are proved equal, but the sign-off command still counts them. At
  four lanes the draw differs: 93 survives there too, and 111 is proved equal (runs 024
  and 029).
- At four lanes the peak detector's lane-drop branch cannot be reached, since the front
  end never finds more than four peaks in a cycle, so branch coverage is 98.7% there.
- The derivative's `scan_en` root net is a 3.2 um stub from the port buffer to the top tree
  buffer. In run 023 a neighbouring wire at a tapered pin access coupled 16.3% of its wire
  capacitance (pin capacitance left out); in the layouts of runs 026 and 029 it passes.
  Nothing in the flow holds that stub's neighbours away.
- The rtl check rests on 20,000 random cycles for 180 of 20,627 compare points (the
  baselines' registers); the rest is proved.
- The block was signed off with the flow platform's cell Liberty, revision 0.1.3. With the
  kit's release, 0.1.4, setup falls to +0.453 ns and hold to +0.049 ns (run 022, hand-off
  timing replay), and in the derivative to +0.511 ns and +0.098 ns (run 030).
- The derivative's global route leaves 16 gcells one or two tracks over capacity after the
  repairs, most at the mouth of bank 3's channel, which detailed routing clears (run 023).
- The SRAM's fast-corner Liberty is characterized at -55 C, not -40 C.

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, the contract for the model and testbench
- `doc/design_review.rst`: the plan review and what covers each finding
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the table of runs, with a record of each run that decided something

## Build and test

The targets write under `build/VARIANT/`, which is never committed. `VARIANT` is
`plumbago` (the released block, the default) or `plumbago_four_lane`, whose settings are in
`flow/variants/`. `make design-json VARIANT=plumbago_four_lane` writes the derivative's
design JSON from `design.json`.

| Target | Does |
|---|---|
| `make synth` | synthesis of the RTL |
| `make floorplan` | outline, macros, pins, scan flops and power grid |
| `make place` | placement, scan stitching, reset and scan-enable trees |
| `make cts` | clock tree and repair at both corners |
| `make route` | routing, antenna repair and fill cells |
| `make finish` | final database, netlist, SPEF and GDS |
| `make eco` | repair of what still fails on the routed layout |
| `make fill` | metal fill of the ECO stage's layout, the database and GDS that sign-off reads |
| `make signoff` | full rebuild, the sign-off run and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, with their checks |
| `make fill-check` | the fill held to its keep-outs (trunks, pin access, core, layers) |
| `make fill-density` | the kit's density rules on the filled GDS, with the layer totals |
| `make fill-timing` | per-bank slack, port skew and trunk coupling on the router's extraction without and with fill |
| `make unit-report` | where each unit's cells stand on the placed layout, and its worst placed setup slack |
| `make mutant-proofs` | equivalence proofs of the mutants that no port can show |
| `make trunk-glitch` | noise estimate on the clock, reset and scan-enable trunks |
| `make ci` | the CI run |

CI runs `make ci`, which for each variant runs the lock, design, bench, coverage and mutant
checks, the flow through placement, equivalence of the placed netlist with the RTL, the
early sign-off check on the placed layout, the floorplan check, the scan shift simulation
and the mutant proofs.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off
  (`signoff help` lists its checks).
- Synthesis, place and route, simulation and equivalence use the team's tools, described
  with their versions and the step each runs in `tools/README.rst`.
- The open tools are OpenROAD, KLayout, Verilator, Magic and Netgen.
- The kit is IHP SG13G2, read from `$PDK_ROOT`.
