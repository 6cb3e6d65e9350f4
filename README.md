# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks,
which it streams out and clears after a programmed number of shots. It is hardened flat in
IHP SG13G2 at 120 MHz with eight RM_IHPSG13_2P_512x32 SRAMs, in two variants from one
repository: `plumbago`, with two peak lanes (about 36,000 logic cells), and the four-lane
derivative `plumbago_four_lane` (about 42,400 logic cells).

![Plumbago-PSA routed layout](doc/layout.png)

The picture shows the two-lane block's routed layout without its metal fill, and
`doc/layout_plumbago_four_lane.png` the derivative's. `doc/fill.png` shows the fill of
Metal2 and Metal3 over 80 by 40 um of the logic core.

## Release 1.2

Release 1.2 is commit c6c298a, tagged v1.2. It holds both variants, each with its own
sign-off configuration, record rows and hand-off set, and the cell name `plumbago` in both.
Since release 1.1:

- The four-lane derivative joins the release, with its outline fixed and its die area
  among its locked limits (section Four-lane derivative).
- The `scan_en` port buffer is now the top of the `scan_en` tree, so the tree has no root
  stub, and both layouts moved with it (run 033).
- `+test=late_shot_count` tests a `SHOT_COUNT` write over 2^20 cycles into a shot, past
  the time base's stop, as its own step of `make signoff` and CI (run 032).
- Each hand-off set carries `plumbago_set.txt`, which names its variant.

From a clean checkout of the release commit, each variant gave SIGNOFF PASS with
`make signoff SIGNOFF_FLAGS=--release` (31 checks passed, record 24 of 24 against run 033)
and passed 12 of 12 `make signoff` steps, the late `SHOT_COUNT` run among them. `make
handoff` built each set in a folder of its own with 3 of 3 checks, and the kit's extra DRC
rules passed on both filled GDS files (run 034). `.ci/run` passed on a fresh clone of the
release commit with an empty HOME, 8 passed and 0 failed for each variant, in 13 min 34 s.
The testbench of commit aa27455 and `rtl/plumbago.sv` of commit 2b81912 are left as they
are, to join the locked limits after this release. Later commits change documents and run
records only.

Release 1.1 is commit 848b897, tagged v1.1 (run 022), and release 1.0 is commit d9623c2,
tagged v1.0 (run 016). The RTL units have not changed since release 1.0. The top file
takes the lane count from a define, and the two-lane netlist is unchanged by it.

## Targets and results

Every figure is from the run and commit in its row. The sign-off extraction does not see
the metal fill, so the timing figures are without it. The figures marked *est.* add the
change that the fill makes on the router's extraction of the same layout (`make
fill-timing`, run 033 on the layout that run 034 rebuilt) to the sign-off figure.

### `plumbago`, two lanes

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.761 ns; +0.741 ns with fill *(est., run 033)* | 034 | c6c298a |
| Hold, every corner and mode | slack at least 0 | +0.295 ns slow, +0.060 ns fast; +0.075 ns fast with fill *(est., run 033)* | 034 | c6c298a |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 034 | c6c298a |
| Scan shift 25 MHz | 40 ns in mode `shift` | +21.01 ns setup, +0.060 ns hold; 9 chains shift clean | 034 | c6c298a |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | as specified, `sdc` check passes | 034 | c6c298a |
| Port budgets | samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns | as specified, `sdc` check passes | 034 | c6c298a |
| Port-register skew | 3% of the period or 500 ps | 0.098 ns; 0.089 ns with fill *(est., run 033)* | 034 | c6c298a |
| Die area | at most 3,802,800 um2 | 3,802,765 um2 (2899.20 x 1311.66 um) | 034 | c6c298a |
| Outline aspect, width over height | 2.1 to 2.3 | 2.21 | 034 | c6c298a |
| Utilization | about 53% | 53.6% placed, 54.3% routed | 034 | c6c298a |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 free | 034 | c6c298a |
| Static IR drop | at most 1.5% per rail (the block's half of 3%) | 0.076% (0.92 mV) at 41.58 mW | 034 | c6c298a |
| Grid current density | every segment and cut at most 80% of the LEF's limit | 67.7% (a Via1 cut of `VSS`) | 034 | c6c298a |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 4.9% (sign-off extraction); `scan_en` root 0.0% | 034 | c6c298a |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.303 ns worst (bank 0); +1.201 ns with fill *(est., run 033)* | 034 | c6c298a |
| SRAM read slack per bank | positive | +0.761 ns worst (bank 0); +0.741 ns with fill *(est., run 033)* | 034 | c6c298a |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal2 31.2%, highest Metal5 59.5%; TopMetal1 47.3% | 034 | c6c298a |
| Same-bin burst on every lane into every bank | matches the model bit for bit | passes (`+test=same_bin_burst`) | 034 | c6c298a |
| Sustained rate, bins spread evenly | `PEAK_LANES`/2 = 1 peak per cycle, no drop | 1000 per 1000 cycles, 0 dropped | 034 | c6c298a |
| Late `SHOT_COUNT` write | matches the model bit for bit | passes (`make late-shot-count`) | 034 | c6c298a |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 034 | c6c298a |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 034 | c6c298a |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 034 | c6c298a |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS | 034 | c6c298a |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks: replay within 0.05 ps, models within 7.38 ps, LEF exact; +0.613 ns setup and +0.046 ns hold with Liberty 0.1.4 | 034 | c6c298a |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 24 of 24; 12 of 12 `make signoff` steps | 034 | c6c298a |

### `plumbago_four_lane`, four lanes

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.860 ns; +0.815 ns with fill *(est., run 033)* | 034 | c6c298a |
| Hold, every corner and mode | slack at least 0 | +0.349 ns slow, +0.113 ns fast; +0.115 ns fast with fill *(est., run 033)* | 034 | c6c298a |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.95 ns setup, +0.113 ns hold; 9 chains shift clean | 034 | c6c298a |
| Port-register skew | 3% of the period or 500 ps | 0.073 ns; 0.089 ns with fill *(est., run 033)* | 034 | c6c298a |
| Cells | size bar 93,000 (1.5 times 62,000) | 46,407 synthesized, 42,361 logic cells | 034 | c6c298a |
| Die area | at most 3,996,200 um2 | 3,996,152 um2 (2944.80 x 1357.02 um) | 034 | c6c298a |
| Outline aspect, width over height | 2.1 to 2.3 | 2.17 | 034 | c6c298a |
| Utilization | about 53% | 53.4% placed, 54.2% routed | 034 | c6c298a |
| Static IR drop | at most 1.5% per rail | 0.082% (0.98 mV) at 51.05 mW | 034 | c6c298a |
| Grid current density | at most 80% of the LEF's limit | 58.4% (a Via1 cut of `VSS`), four cuts a level | 034 | c6c298a |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 7.8% (sign-off extraction); `scan_en` root 0.0% | 034 | c6c298a |
| Update loop slack per bank | positive in all eight banks | +1.301 ns worst (bank 6); +1.218 ns with fill *(est., run 033)* | 034 | c6c298a |
| SRAM read slack per bank | positive | +0.929 ns worst (bank 4); +0.908 ns with fill *(est., run 033)* | 034 | c6c298a |
| Peak lanes | 4 | 4 (`INFO`) | 034 | c6c298a |
| Sustained rate, bins spread evenly | at least 2000 updates per 1000 cycles, no drop | 2000, 0 dropped, four peaks in every second cycle | 034 | c6c298a |
| Late `SHOT_COUNT` write | matches the model bit for bit | passes (`make late-shot-count`) | 034 | c6c298a |
| Coverage, lines and branches | at least 90% | 99.7%, 98.7% | 034 | c6c298a |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 034 | c6c298a |
| Metal density, kit's window rules | as for the two-lane block | all pass; lowest Metal5 28.8%, highest Metal5 58.6%; TopMetal1 47.3% | 034 | c6c298a |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 034 | c6c298a |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS | 034 | c6c298a |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks: replay within 0.05 ps, models within 7.41 ps, LEF exact; +0.565 ns setup and +0.093 ns hold with Liberty 0.1.4 | 034 | c6c298a |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 24 of 24; 12 of 12 `make signoff` steps | 034 | c6c298a |

## Open items

- Two peak lanes sustain one update per cycle only while no cycle holds more than two
  peaks. The third and fourth peaks of a cycle are dropped and counted (design review,
  R11). The four-lane derivative has no such drop.
- Over the block Activ is at 32.9% against the chip-wide 35% (33.0% in the derivative),
  and TopMetal2 is empty. The chip must make these up (integration notes, Metal fill).
- The timing figures with fill are estimates from the router's extraction, which counts
  the fill as grounded. The sign-off extraction does not read fill, and neither shows
  coupling through the floating fill. The fill keeps the trunks' spacing from them.
- The kit's extra DRC rules are left out of the sign-off run, as the command does at a
  release over 10,000 cells, and run on their own on each filled GDS.
- Trunk coupling is judged on the sign-off extraction, whose rules count lateral coupling
  only at minimum spacing. The router's extraction reads up to 40% on the same nets. A
  lumped glitch estimate from it stays at 17.0% of VDD or less against a bound of 25%
  (run 019), which is an estimate and not a noise sign-off.
- The core reset tree's root net is a stub of 5.8 um (two lanes) and 7.7 um (four lanes)
  from the reset synchronizer's bypass mux to the top tree buffer beside it, since a mux
  cannot drive the tree's second level. It reads 0.0% coupled, but nothing holds its
  neighbours away (run 033).
- The global route leaves gcell edges 1 or 2 tracks over the derated capacity, 1 in the
  two-lane block and 19 in the derivative, 7 of them where bank 3's pin edge meets the
  centre, and detailed routing ends clean. Eight floorplan and placement changes moved
  them but removed none, and the router stops once no edge is short of real tracks
  (run 033).
- Mutant 93 survives at both lane counts: it moves the first word of a pass by one cycle,
  which the interface leaves free. 30 and 104 are proved equal at two lanes and 111 at
  four, but the sign-off command still counts them.
- At four lanes the peak detector's lane-drop branch cannot be reached, since the front
  end never finds more than four peaks in a cycle, so branch coverage is 98.7% there.
- The late `SHOT_COUNT` write is tested at window start 0 and bin shift 0 only, and
  `make late-shot-count` runs outside the sign-off command's bench, so its coverage and
  gate-level runs are not taken (run 032).
- The rtl check rests on 20,000 random cycles for 180 of 20,627 compare points (the
  baselines' registers); the rest is proved.
- Both variants were signed off with the flow platform's cell Liberty, revision 0.1.3.
  The kit's release, 0.1.4, gives less slack and no negative slack (integration notes,
  Hand-off views).
- The SRAM's fast-corner Liberty is characterized at -55 C, not -40 C.

## Four-lane derivative

`plumbago_four_lane` is the released design with four peak lanes, so it sustains two
updates per cycle and loses no peak to the lanes. The RTL differs only in the define
`PLUMBAGO_PEAK_LANES`, set to 4 in its design JSON, and the top module is `plumbago` in
both. It has its own sign-off configuration (`signoff/plumbago_four_lane.toml`), build
folder and record rows, and `make ... VARIANT=plumbago_four_lane` builds it. Its outline
is fixed from its placed area at 53%: a core of 2904.48 by 1311.66 um (200 um channels) in
a die of 2944.80 by 1357.02 um, 3,996,152 um2, 2.17 to 1. Its rail stacks take four cuts a
level, since three gave 84.1% current density (run 023). The derivation is in the
specification (section Four-lane derivative), and its history in runs 023 to 031.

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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode, the set file, with their checks |
| `make fill-check` | the fill held to its keep-outs (trunks, pin access, core, layers) |
| `make fill-density` | the kit's density rules on the filled GDS, with the layer totals |
| `make fill-timing` | per-bank slack, port skew and trunk coupling on the router's extraction without and with fill |
| `make unit-report` | where each unit's cells stand on the placed layout, and its worst placed setup slack |
| `make mutant-proofs` | equivalence proofs of the mutants that no port can show |
| `make late-shot-count` | the late `SHOT_COUNT` run in Verilator and the simulator, outside the sign-off bench |
| `make trunk-glitch` | noise estimate on the clock, reset and scan-enable trunks |
| `make ci` | the CI run |

CI runs `make ci`, which for each variant runs the lock, design, bench, coverage and mutant
checks, the flow through placement, equivalence of the placed netlist with the RTL, the
early sign-off check on the placed layout, the floorplan check, the scan shift simulation,
the mutant proofs and the late `SHOT_COUNT` run.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off
  (`signoff help` lists its checks).
- Synthesis, place and route, simulation and equivalence use the team's tools, described
  with their versions and the step each runs in `tools/README.rst`.
- The open tools are OpenROAD, KLayout, Verilator, Magic and Netgen.
- The kit is IHP SG13G2, read from `$PDK_ROOT`.
