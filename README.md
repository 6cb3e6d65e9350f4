# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks, which it
streams out and clears after a programmed number of shots. It is hardened flat in IHP SG13G2
with eight RM_IHPSG13_2P_512x32 SRAMs. Release 1.6 holds seven configurations from one
repository and one RTL:

- the release 1.5 sets, each the ECO `eco1` (the identification register `BLOCK_ID` and spare
  cells) on its release 1.4 layout: `plumbago_eco1` with two peak lanes (about 33,500 logic
  cells) at 120 MHz, the four-lane `plumbago_four_lane_eco1` (about 38,600) at 120 MHz, and
  `plumbago_140mhz_eco1`, the two-lane block at 140 MHz;
- their bases, the release 1.4 layouts `plumbago`, `plumbago_four_lane` and `plumbago_140mhz`,
  unchanged byte for byte;
- new in release 1.6, `plumbago_square`: release 1.5's two-lane design (`BLOCK_ID`
  0x0000_0140) as a new layout in a square outline, 1933.44 by 1939.14 um, with its front end
  on the west edge and its control bus, clocks and scan on the east edge.

The release notes give what each release changed.

<img src="doc/layout.png" alt="Plumbago-PSA routed layout" width="400">

The two-lane block's routed layout without its metal fill, from run 036, which runs 037, 040,
043 and 047 rebuilt byte for byte. `doc/` also pictures the other layouts: the square
derivative (`doc/layout_plumbago_square.png`, the layout of run 047), the four-lane and
140 MHz sets, the two-lane ECO (`doc/layout_eco1.png`, its 18 `BLOCK_ID` cells in red and its
56 spare groups in blue) and the fill of Metal2 and Metal3 over 80 by 40 um of logic core.

## Release 1.6

Release 1.6 is commit e623fa6, tagged v1.6. It adds the square derivative `plumbago_square`,
a new layout of release 1.5's two-lane RTL in a square outline with its front end on the west
edge (specification, section Release 1.6: square derivative). In the release run 047, from one
clean checkout of the tag, all seven configurations gave SIGNOFF PASS with `make signoff
SIGNOFF_FLAGS=--release` and passed every `make signoff` step (15 in each base, 17 in each ECO
set, 19 in the derivative), and the six released builds were byte for byte those of runs 040
and 043. The derivative's hand-off set passed 3 of 3 checks, and the kit's extra DRC rules
(862) found nothing on its filled GDS. `.ci/run` passed on a fresh clone of the tag with an
empty HOME, the seven configurations side by side, in 17 min 44 s while the derivative's extra
DRC run shared the machine.

### `plumbago_square`, two lanes at 120 MHz in a square outline

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.557 ns; the fill stage's router extraction gives +0.574 ns without fill and +0.506 ns with it | 047 | e623fa6 |
| Hold, every corner and mode | slack at least 0 | +0.360 ns slow, +0.080 ns fast | 047 | e623fa6 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 047 | e623fa6 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.79 ns setup, +0.080 ns hold; 9 chains (8 of 741 to 742 flops, 1 of 86) ordered from the east edge shift clean, spare flops on none | 047 | e623fa6 |
| Clock uncertainty, port budgets | as `plumbago` | as specified, `sdc` check passes | 047 | e623fa6 |
| Port-register skew | 3% of the period or 500 ps | 0.130 ns (sign-off), 0.105 ns (own check) | 047 | e623fa6 |
| Clock latency and skew, slow corner | reported | `core_clk` latency 1.827 ns and skew 0.228 ns (sign-off); insertion delay 1.289 to 2.021 ns, mean 1.916 ns (own check); `apb_pclk` mean 0.483 ns | 047 | e623fa6 |
| Power at the workload, typical corner | at most 33.26 mW (two-lane target) | 23.58 mW | 047 | e623fa6 |
| Die area, outline aspect | at most 3,890,000 um2, 0.9 to 1.1 | 3,749,211 um2 (1933.44 x 1939.14 um), 0.997 | 047 | e623fa6 |
| Utilization | 53 +- 1% placed | 53.7% placed, 54.6% routed | 047 | e623fa6 |
| Static IR drop | at most 1.5% per rail | 0.073% (0.87 mV) at 23.58 mW | 047 | e623fa6 |
| Grid current density | at most 80% of the LEF's limit | 61.9% (a Via1 cut of `VSS`) | 047 | e623fa6 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 3.2% (sign-off extraction), 539 nets | 047 | e623fa6 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.164 ns worst (bank 4) | 047 | e623fa6 |
| SRAM read slack per bank | positive | +1.004 ns worst (bank 1) | 047 | e623fa6 |
| SRAM input setup and hold per bank | positive | +2.074 ns setup (bank 2), +0.080 ns hold at the fast corner (bank 7); SRAM clock lead 0.28 to 0.65 ns | 047 | e623fa6 |
| Global-route overflow (aim, not a gate) | none | 44 gcell edges, 58 tracks (the released sets 21 to 38); detailed routing clean (open items) | 047 | e623fa6 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal2 31.7%, highest Metal5 52.9%; TopMetal1 47.7% | 047 | e623fa6 |
| `BLOCK_ID` read by the bench (`bench_ident`) | 320 (0x0000_0140), goal of the configuration | 320 in every run | 047 | e623fa6 |
| Revision bits | each traced to its own tie cell, the other of its pair beside it | 4 of 4, pairs 1.9 to 3.8 um apart; the check fails with bit 2's tie cut | 047 | e623fa6 |
| Spare groups | about one per 200 um square of logic, every bank channel, register file, front end | 59 groups of 13 cells; 12 in the 4 bank channels, 18 in the gaps, 27 in the centre; the check fails with a group moved | 047 | e623fa6 |
| Sustained rate, bins spread evenly | no drop | 1000 per 1000 cycles, 0 dropped | 047 | e623fa6 |
| Same-bin burst, late `SHOT_COUNT` write | match the model bit for bit | pass (`+test=same_bin_burst` in the bench, `make late-shot-count`) | 047 | e623fa6 |
| Gate and mutant proofs | gates proved against release 1.2 | pass on the copy (`make gate-proofs`, `make mutant-proofs`) | 047 | e623fa6 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 047 | e623fa6 |
| Mutants caught, all and control | 26 of 30, 14 of 20 (as `plumbago_eco1`) | 29 of 30, 19 of 20 | 047 | e623fa6 |
| DRC, LVS, antenna | no marker, no fault | 0, 0 and 0 on the filled GDS (main deck) | 047 | e623fa6 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules), run on its own after the sign-off runs | 047 | e623fa6 |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks in a folder of its own: replay within 0.05 ps, models within 5.57 ps, LEF matches its 228 west and 105 east pins; +0.224 ns setup and +0.062 ns hold with Liberty 0.1.4 | 047 | e623fa6 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 25 of 25; 19 of 19 `make signoff` steps | 047 | e623fa6 |

## Every configuration

The sign-off verdict and the main figures of each configuration, from the run and commit in its
row. Setup is at the slow corner with 5% OCV, hold at the slow and the fast corner, power at the
workload at the typical corner. The loop and read columns give the worst bank's update loop and
SRAM read slack at the slow corner with OCV. The release notes give every configuration's full
table of targets (section Release 1.6 targets and results).

| Configuration | Sign-off | Setup | Hold, slow and fast | Power | Die, aspect | Worst loop | Worst read | Run | Commit |
|---|---|---|---|---|---|---|---|---|---|
| `plumbago` | SIGNOFF PASS, `--release` | +0.913 ns | +0.292, +0.080 ns | 23.78 mW | 3,802,765 um2, 2.21 | +1.298 ns (bank 6) | +0.913 ns (bank 3) | 047 | e623fa6 |
| `plumbago_four_lane` | SIGNOFF PASS, `--release` | +0.588 ns | +0.302, +0.092 ns | 31.38 mW | 3,996,152 um2, 2.17 | +1.080 ns (bank 7) | +0.729 ns (bank 0) | 047 | e623fa6 |
| `plumbago_140mhz` | SIGNOFF PASS, `--release` | +0.492 ns at 7.143 ns | +0.372, +0.128 ns | 26.76 mW | 3,802,765 um2, 2.21 | +0.845 ns (bank 2) | +0.492 ns (bank 4) | 047 | e623fa6 |
| `plumbago_eco1` | SIGNOFF PASS, `--release` | +0.913 ns | +0.292, +0.080 ns | 23.76 mW | 3,802,765 um2, 2.21 | +1.298 ns (bank 6) | +0.913 ns (bank 3) | 047 | e623fa6 |
| `plumbago_four_lane_eco1` | SIGNOFF PASS, `--release` | +0.588 ns | +0.301, +0.092 ns | 31.36 mW | 3,996,152 um2, 2.17 | +1.080 ns (bank 7) | +0.729 ns (bank 0) | 047 | e623fa6 |
| `plumbago_140mhz_eco1` | SIGNOFF PASS, `--release` | +0.492 ns at 7.143 ns | +0.372, +0.128 ns | 26.73 mW | 3,802,765 um2, 2.21 | +0.845 ns (bank 2) | +0.492 ns (bank 4) | 047 | e623fa6 |
| `plumbago_square` | SIGNOFF PASS, `--release` | +0.557 ns | +0.360, +0.080 ns | 23.58 mW | 3,749,211 um2, 0.997 | +1.164 ns (bank 4) | +1.004 ns (bank 1) | 047 | e623fa6 |

## Open items

These stay open in release 1.6:

- `plumbago_square`: the global route leaves 44 gcell edges (58 tracks) over the derated
  capacity, where the aim was none; detailed routing ends clean. Three floorplans were tried
  beside the plan's first (run 044): lower placement density, the west and east pairs off
  their edges, and wider channels. The best, kept, gave 37 edges. Six scan_en tree leaves that
  straddle a macro took the tree's spacing rule after run 046 and brought it to 44. What limits
  it is the corners where the east gap meets the east pairs: every wire between the centre's
  east half and the north-east and south-east channels passes them on Metal2 and Metal4, which
  the macros block (specification, section Release 1.6: square derivative).
- `plumbago_square`: the reset and scan_en trees are clustered by location without regard to
  the macros, so six scan_en leaves have pins on both sides of a macro and are routed round it.
  They take the spacing rule (trunk coupling 3.2% at worst) instead of being clustered again.
- `plumbago_square`: the bank queues settled in the east half of the centre column and the
  east gap rather than at their channels' mouths, where the plan drew them (run 044). Timing
  holds in every bank.
- `plumbago_square`: repair moves some spare cells after the groups are placed; the farthest
  cell ends 28.9 um from its group's target (`make spare-groups`).

- No metal-only change has been run. The spare groups and revision tie pairs are in place, and
  the way to use them is written down (integration notes, section Block identification, spare
  cells and metal-only changes) but not tried.
- The copy's gate proofs take a read of word 0x00F as a read of an unmapped word, since release
  1.2's register file has no `BLOCK_ID`. That read path is covered by `equiv`, `rtl`, the bench
  and the revision-bit check instead.
- The ECO has no placed stage, so its placed utilization is the base's plus the ECO's cell area
  (53.1%, 52.9% and 53.1%). The routed figure is measured (54.1%, 53.6% and 54.0%, run 041).
- The router rerouted 327 nets (484 at four lanes) where the ECO took the wires off 16, because
  it also moves neighbours where it repairs spacing. `[frozen]` keeps no wiring. Timing,
  antennas, DRC and LVS were checked on the result (run 041).
- Each spare group holds a second tie-low, since the plan's one tie-low and one tie-high for 24
  tied pins break the kit's fanout limit of 8 (design review, T10).
- The hand-off LEFs of `plumbago_four_lane_eco1` and `plumbago_140mhz_eco1` differ from release
  1.4's in the antenna areas of one output pin each, `spec_data[1]` (Metal3 partial area 3.61 to 3.86
  um2) and `scan_out[0]` (Metal2, 40.12 to 40.51 um2), side areas likewise, because the router
  rerouted these port nets while it repaired spacing around the ECO's wires. Pins, shapes, size
  and obstructions are release 1.4's, and `plumbago_eco1`'s LEF is equal byte for byte (`make
  lef-compare`, run 043). A chip's antenna check must read the release 1.5 LEF. Holding the
  other nets' wires as special wires in a scratch session would keep them, and was not tried.
- Two peak lanes sustain one update per cycle only while no cycle holds more than two peaks.
  The third and fourth are dropped and counted (design review, R11). The four-lane derivative
  has no such drop.
- Activ is at 32.9% over the block against the chip-wide 35% in all three configurations, and
  TopMetal2 is empty. The chip must make these up (integration notes, section Metal fill).
- The timing figures with fill are estimates from the router's extraction, which counts the fill
  as grounded. The sign-off extraction does not read fill, and neither shows coupling through
  the floating fill. The fill keeps the trunks' spacing from them.
- The kit's extra DRC rules are left out of the sign-off run, as the command does at a release
  over 10,000 cells, and run on their own on each filled GDS.
- Trunk coupling is judged on the sign-off extraction, whose rules count lateral coupling only
  at minimum spacing. The router's extraction reads up to 41.1% on the same nets (run 036) and
  44.1% in the speed grade (run 039's layout). A lumped glitch estimate from it stayed at 17.0%
  of VDD or less against a bound of 25% on release 1.0's layout (run 019). It is an estimate,
  not a noise sign-off, and has not been repeated.
- The global route leaves 21 gcell edges 1 to 4 tracks over the derated capacity in the
  two-lane block, 38 in the derivative and 26 in the speed grade, and detailed routing ends
  clean. Release 1.2 had 1 and 19. A scratch two-lane layout had 18 without the moved root
  buffers and 20 with three-cut stacks as well, all in the logic centre where the gated
  branches' buffers stand, so the gated clock tree brings them (run 036). On the speed grade
  the trunk rule at three times the spacing gave 11, clocks kept off Metal2 20, both 10, and
  padding around the clock gates 13. None reached zero and none was kept, since each also moves
  the 120 MHz layouts (run 038; specification, section 140 MHz speed grade). Bank 3's channel
  mouth in the derivative is as in run 033.
- The bench runs take 44 s in the two-lane base and 46 s in the four-lane ECO copy by the
  sign-off command's count (run 043), against the 40 s that it advises, because the simulator
  evaluates each gated clock on both edges. Gate simulation took 31 to 36 minutes in the ECO
  configurations (run 043) against 19 in release 1.2 (run 036). In run 043 the bases' first
  sign-off runs each lost one gate-level run of `+test=last_shot` to the command's 20-minute
  limit while two extra-DRC runs overloaded the machine, and passed when repeated on an
  otherwise idle machine.
- Mutant 93 survives at both lane counts. It moves the first word of a pass by one cycle, which
  the interface leaves free. Mutant 109 (control, four lanes) takes the reset off `cycle_end`,
  whose reset value is 0, the value that the simulator starts every register with, so no run
  can tell. In run 047 the control draw of the two-lane bases (`plumbago`, `plumbago_140mhz`)
  holds the same change as mutant 107, which survives for the same reason, so they catch 18 of
  20 control mutants where the README of release 1.4 gave 19 (run 040 is not on this machine to
  compare the draws); the two-lane ECO sets and `plumbago_square` catch 19 of 20. Mutant 24 (25 at four lanes) holds a counter's gate open and is proved equal, but
  the sign-off command still counts it.
- The gate proofs run on Yosys and ABC. The equivalence checker fails the gated register file
  and readout on the edge where the reset ends, which the synchronized reset rules out, and
  gives no answer on the crossbar (run 035). The proofs hold `scan_en` low, and leave the
  gates' timing and glitches to the sign-off timing.
- At four lanes the peak detector's lane-drop branch cannot be reached, since the front end
  never finds more than four peaks in a cycle, so branch coverage is 98.7% there.
- The late `SHOT_COUNT` write is tested at window start 0 and bin shift 0 only, and `make
  late-shot-count` runs outside the sign-off command's bench, so its coverage and gate-level
  runs are not taken (run 032).
- The rtl check rests on 20,000 random cycles for 177 of 20,627 compare points at two lanes
  (the baselines' registers) and 195 of 21,851 at four (the crossbar's merged sums). The rest
  is proved.
- All six configurations were signed off with the flow platform's cell Liberty, revision 0.1.3.
  The kit's release, 0.1.4, gives less slack and no negative slack, +0.277 ns setup in the
  derivative and +0.405 ns in the speed grade (integration notes, section Hand-off views).
- The SRAM's fast-corner Liberty is characterized at -55 C, not -40 C.
- `plumbago_square` keeps +0.224 ns setup and +0.062 ns hold with the kit's Liberty 0.1.4
  (its hand-off replay, run 047), against +0.557 and +0.080 ns at sign-off with 0.1.3.
- The sign-off power books 1.35, 2.47 and 1.50 mW for the SRAMs, where their data give 9.16,
  12.76 and 10.39 mW at the workload. The targets are on the sign-off figure. The speed grade
  has no power target.
- At 7.143 ns the timer finds no common period of `core_clk` and `apb_pclk` within its search,
  and warns. Every path between the two clocks is bounded by a maximum delay in the crossings
  constraints, and the `constrained` check passes (run 038).
- The speed grade's SRAM clock lead comes out at 0.99 to 1.58 ns for a requested 0.8 ns,
  because the tree's levels are coarse. Its SRAM inputs keep +1.81 ns of setup, and the lead
  is not tuned further.
- Three of the speed grade's 13 own steps (the gate and mutant proofs and the late `SHOT_COUNT`
  run) test the RTL that it shares with `plumbago`. Its CI leaves the bench, coverage, mutants
  and those proofs to `plumbago`'s CI, which runs the same RTL and bench at 8.333 ns. The
  sign-off run runs them at 7.143 ns.

## Documents

- [Plumbago-PSA block specification](doc/specification.rst), with floorplan, clocking and budgets
- [Plumbago-PSA interface](doc/interface.rst), ports and registers, the contract for the model and testbench
- [Plumbago-PSA design review](doc/design_review.rst), the plan reviews and what covers each finding
- [Plumbago-PSA integration notes](doc/integration.rst), for chip integration
- [Plumbago-PSA release notes](doc/release_notes.rst), each release's changes and results, newest first
- [Runs](runs/index.rst), the table of runs and a record of each run that decided something

## Build and test

The targets write under `build/VARIANT/`, which is never committed. `VARIANT` is `plumbago`
(the default), `plumbago_four_lane` or `plumbago_140mhz`, the release 1.4 layouts,
`plumbago_eco1`, `plumbago_four_lane_eco1` or `plumbago_140mhz_eco1`, the release 1.5 sets, or
`plumbago_square`, the release 1.6 derivative. Their settings are in `flow/variants/`, and
`make design-json VARIANT=...` writes a variant's design JSON from `design.json`.

A variant with `DESIGN_COPY` (the ECO variants and `plumbago_square`) builds a copy of `rtl/`,
`tb/` and `tests/` with the patches in `eco/` applied, in `build/VARIANT/copy/` (`make
eco-copy`, rules in `eco/copy.mk`), and synthesizes the copy. `plumbago_square` then runs the
normal layout flow with its own floorplan script (`flow/floorplan_square.tcl`), the spare
groups and revision tie pairs put in at placement.

An ECO variant builds its base in the base's folder with the unchanged flow, checks it against
run 040 (`make base-check`), applies the patches in `eco/` to a copy of `rtl/`, `tb/` and
`tests/` in `build/VARIANT/copy/` (`make eco-copy`), synthesizes the copy, and makes its `6_eco`
stage from the base's routed and repaired database with `flow/eco1.tcl`. `make fill` and what
follows are as for the bases. `rtl/` and `tb/` are as release 1.4. In `tests/` only the make
includes `tests/gates/gates.mk` and `tests/mutants/mutants.mk` changed, so that an ECO variant
runs its copy's proof script, and no test changed.

| Target | Does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow's stages, from synthesis to the final database, netlist, SPEF and GDS |
| `make eco`, `make fill` | repair of what still fails on the routed layout, then the metal fill that sign-off reads |
| `make ci` | the CI run, which `.ci/run` calls |
| `make signoff` | full rebuild, the sign-off run and the project's own checks: 15 steps in a base (the build check, the 13 of release 1.4 and the overflow report), 17 in an ECO variant (the build and base checks, the two revision-bit steps and the 13), 19 in `plumbago_square` (the revision-bit, spare-group and final floorplan steps, the 13 and the overflow report); `SIGNOFF_FLAGS=--release` for a release |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and the set file, with their checks, in `build/handoff/VARIANT/` |
| `make fill-check`, `fill-density`, `fill-timing` | the fill against its keep-outs, the kit's density rules, timing without and with fill |
| `make unit-report`, `unit-table`, `bank-slack` | slack and placement by unit, and per-bank lead, loop, read and SRAM input slack |
| `make gate-proofs`, `mutant-proofs`, `late-shot-count`, `trunk-glitch` | clock gates against release 1.2, the mutant that no port can show, the late `SHOT_COUNT` run, trunk noise |
| `make power-groups`, `power-before-after`, `sram-energy` | power by unit and group, two runs side by side (`BEFORE_RUN=...`), the SRAMs from their data |
| `make base-check`, `eco-copy`, `revision-bits`, `revision-bits-fault`, `lef-compare` | the ECO's base against run 040, its copy, the revision bits and the cut copy that must fail, its LEF against release 1.4's |
| `make eco-picture`, `eco-places` | `doc/layout_eco1.png` and `doc/eco1_places.rst` (the ECO sets and the square derivative) |
| `make released-check`, `build-check` | the six released configurations' netlists and filled DEFs against runs 040 and 043, byte for byte |
| `make spare-groups`, `spare-groups-fault`, `floorplan-final`, `overflow-report` | the square derivative's spare groups on its final layout and the case that must fail, its floorplan check on the final DEF, the global route's overflow |
| `make extra-drc`, `readme-picture`, `pin-order` | the kit's extra DRC rules on the filled GDS, `doc/layout*.png`, `doc/pin_order.rst` from the hand-off sets |

`make ci` runs the seven configurations side by side, each into its own log in `build/ci/`, and
prints the logs once all have ended. `plumbago` and `plumbago_four_lane` run the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through placement with its
own checks, the placed netlist's equivalence, the early checks, the floorplan check, the scan
shift of every chain, the gate and mutant proofs and the late `SHOT_COUNT` run.
`plumbago_140mhz` runs the same flow steps with the lock and design checks only, and leaves the
rest to `plumbago`, whose RTL and bench it has. Each ECO configuration runs the lock, design and
bench checks of its copy, so every set's `BLOCK_ID` is simulated on every landing.
`plumbago_square` runs the lock, design and bench checks of its copy, and its flow through
placement with the placed netlist's equivalence, the early checks, the floorplan check and the
scan shift. Layout
beyond placement, the sign-off run and the other own checks are in `make signoff`.

## Tools

- The machine's `signoff` command is the sign-off, and the project needs it installed
  (`signoff help` lists its checks). A configuration is signed off only on SIGNOFF PASS.
- Synthesis, place and route, simulation and equivalence run on the team's tools.
  `tools/README.rst` gives their versions and the step that each runs.
- Open tools do the rest: OpenROAD, KLayout, Verilator, Yosys with ABC, Magic and Netgen.
- The kit is IHP SG13G2, read from `$PDK_ROOT`.
- CI installs `make`, `tcl`, `python3`, `coreutils` and `patch` from the distribution. The
  kit, the sign-off command and the team's tools come with the machine.
