# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in two-port SRAM banks, which it
streams out and clears after a programmed number of shots. It is hardened flat in IHP SG13G2.
The repository holds eight configurations from one RTL:

- the release 1.4 layouts `plumbago` (two peak lanes, 120 MHz), `plumbago_four_lane` (four
  lanes) and `plumbago_140mhz` (two lanes at 140 MHz), with eight RM_IHPSG13_2P_512x32 SRAMs;
- the release 1.5 sets `plumbago_eco1`, `plumbago_four_lane_eco1` and `plumbago_140mhz_eco1`,
  each the ECO `eco1` (the identification register `BLOCK_ID` and spare cells) on its
  release 1.4 layout;
- `plumbago_square` (release 1.6), release 1.5's two-lane design in a square outline with its
  front end on the west edge;
- new for release 1.7, `plumbago_four_bank`: release 1.5's two-lane design with four banks of
  1024 bins in RM_IHPSG13_2P_1024x32 SRAMs in place of eight of 512, in an outline of
  2615.04 by 1190.70 um, 18% smaller than the eight-bank block's.

The release notes give what each release changed.

<img src="doc/layout_plumbago_four_bank.png" alt="plumbago_four_bank routed layout" width="500">

The four-bank derivative's routed layout without its metal fill, from run 049: a pair of
1024x32 SRAMs at each end, flush with the north edge, each pair's channel opening toward the
logic in the centre. `doc/` also pictures the other layouts (`doc/layout.png` for the
two-lane block, and one for each derivative and the ECO).

## Release 1.7, in progress

Release 1.6 (commit e623fa6, tag v1.6) is the current release. Release 1.7 adds
`plumbago_four_bank` (specification, section Release 1.7: four-bank derivative). The
derivative is signed off and recorded in run 049 at commit 3215d14, and signed off again with
the carry test in run 050 at commit f457e2d. Its release run, all eight configurations from
one clean checkout of the tagged release commit with `--release`, has not been made yet. The seven released configurations' builds
stay byte for byte those of runs 040, 043 and 047 (`make released-check`). `.ci/run` passed
on a fresh clone of a1e307c with an empty HOME, the eight configurations side by side, in
17 min 45 s (run 050's record).

### `plumbago_four_bank`, two lanes at 120 MHz with four 1024x32 banks

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.721 ns | 049 | 3215d14 |
| Hold, every corner and mode | slack at least 0 | +0.407 ns slow, +0.124 ns fast | 049 | 3215d14 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 049 | 3215d14 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.97 ns setup, +0.124 ns hold; 9 chains (8 of 494 to 495 flops, 1 of 86) shift clean, spare flops on none | 049 | 3215d14 |
| Clock uncertainty, port budgets | as `plumbago` | as specified, `sdc` check passes | 049 | 3215d14 |
| Port-register skew | 3% of the period or 500 ps | 0.216 ns (sign-off), 0.175 ns (own check) | 049 | 3215d14 |
| Clock latency and skew, slow corner | reported | `core_clk` latency 1.984 ns and skew 0.311 ns (sign-off); insertion delay 0.800 to 2.182 ns, mean 2.078 ns (own check); `apb_pclk` mean 0.664 ns | 049 | 3215d14 |
| Power at the workload, typical corner | at most 33.26 mW (two-lane target) | 22.11 mW; 31.03 mW with the SRAMs from their data *(est.)* | 049 | 3215d14 |
| Die area, outline aspect | at most 3,350,000 um2, 2.1 to 2.3 | 3,113,728 um2 (2615.04 x 1190.70 um), 2.196 | 049 | 3215d14 |
| Cells | at most 56,000 planned (size bar 84,000) | 27,874 synthesized, 26,348 logic cells | 049 | 3215d14 |
| Utilization | 53 +- 1% placed | 53.4% placed, 54.2% routed | 049 | 3215d14 |
| Static IR drop | at most 1.5% per rail | 0.055% (0.66 mV) at 22.11 mW | 049 | 3215d14 |
| Grid current density | at most 80% of the LEF's limit | 47.6% (a Via1 cut of `VSS`) | 049 | 3215d14 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 3.1% (sign-off extraction), 374 nets | 049 | 3215d14 |
| Update loop slack per bank, slow with OCV | positive in all four banks | +1.237 ns worst (bank 3) | 049 | 3215d14 |
| SRAM read slack per bank | positive | +0.948 ns worst (bank 1) | 049 | 3215d14 |
| SRAM input setup and hold per bank, `rd_q` hold | positive | +3.161 ns setup (bank 2), +0.240 ns hold at the fast corner (bank 1), `rd_q` hold +2.063 ns (bank 2); SRAM clock lead 1.23 to 1.27 ns slow, 0.48 to 0.50 ns fast (1.0 ns asked) | 049 | 3215d14, f5a4d4c for `rd_q` |
| Global-route overflow (aim, not a gate) | none | 4 gcell edges, 6 tracks (the released sets 21 to 44); detailed routing clean (open items) | 049 | 3215d14 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal3 31.4%, highest Metal5 59.6%; TopMetal1 47.0% | 049 | 3215d14 |
| `BLOCK_ID` read by the bench (`bench_ident`) | 336 (0x0000_0150) | 336 in every run | 049 | 3215d14 |
| Clear after reset (`bench_clear_cycles`) | 1024 cycles, measured at most 1040 (goal of the configuration) | 1034 cycles from the reset pin to the first `STATUS` read that shows it ended | 049 | 3215d14 |
| Readout (`bench_readout_cycles`) | 4096 cycles | 4096 | 049 | 3215d14 |
| Revision bits | each traced to its own tie cell, the other of its pair beside it | 4 of 4, pairs 1.9 to 6.1 um apart; the check fails with bit 2's tie cut | 049 | 3215d14 |
| Spare groups | about one per 200 um square of logic, every bank channel, register file, front end | 50 groups of 13 cells, fixed once placed; 6 in the 2 bank channels, 36 in the centre, 6 at the pairs' ends; farthest cell 9.7 um from its target; the check fails with a group moved | 049 | 3215d14 |
| Sustained rate, bins spread evenly | no drop | 1000 per 1000 cycles, 0 dropped | 049 | 3215d14 |
| Same-bin burst, late `SHOT_COUNT` write | match the model bit for bit | pass (`+test=same_bin_burst` into all four banks, with a carry into the high bits in four bins of every bank; `make late-shot-count`) | 050 | f457e2d |
| Gate and mutant proofs | gates proved at eight banks against release 1.2 and at four against the same units at four banks | pass (`make gate-proofs`, `make mutant-proofs`, `make reset-mutant-proof`); the slot-clock proof of mutant 12 equal in 68 s | 050; 3154336 for mutant 12 | f457e2d |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 049 | 3215d14 |
| Mutants caught, all and control | 26 of 30, 14 of 20 (as `plumbago_eco1`) | 29 of 30, 18 of 20, with the carry test (28 of 30 in run 049); the survivor of all and one control survivor proved equal by own proofs (open items) | 050 | f457e2d |
| DRC, LVS, antenna | no marker, no fault | 0, 0 and 0 on the filled GDS (main deck) | 049 | 3215d14 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules, 2615 s), run on its own after run 049's sign-off run | 049 | 3215d14 |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks in a folder of its own: replay within 0.05 ps, models within 7.36 ps, LEF matches its 228 south and 105 north pins; +0.447 ns setup and +0.096 ns hold with Liberty 0.1.4 | 049 | 3215d14 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record`, 30 checks (run 049); SIGNOFF PASS, 31 checks, record 26 of 26 against run 049 (run 050); 22 of 22 `make signoff` steps in each | 049, 050 | 3215d14, f457e2d |

## Every configuration

The sign-off verdict and the main figures of each configuration, from the run and commit in its
row. Setup is at the slow corner with 5% OCV, hold at the slow and the fast corner, power at the
workload at the typical corner. The loop and read columns give the worst bank's update loop and
SRAM read slack at the slow corner with OCV. The release notes give the released
configurations' full tables of targets (section Release 1.6 targets and results).

| Configuration | Sign-off | Setup | Hold, slow and fast | Power | Die, aspect | Worst loop | Worst read | Run | Commit |
|---|---|---|---|---|---|---|---|---|---|
| `plumbago` | SIGNOFF PASS, `--release` | +0.913 ns | +0.292, +0.080 ns | 23.78 mW | 3,802,765 um2, 2.21 | +1.298 ns (bank 6) | +0.913 ns (bank 3) | 047 | e623fa6 |
| `plumbago_four_lane` | SIGNOFF PASS, `--release` | +0.588 ns | +0.302, +0.092 ns | 31.38 mW | 3,996,152 um2, 2.17 | +1.080 ns (bank 7) | +0.729 ns (bank 0) | 047 | e623fa6 |
| `plumbago_140mhz` | SIGNOFF PASS, `--release` | +0.492 ns at 7.143 ns | +0.372, +0.128 ns | 26.76 mW | 3,802,765 um2, 2.21 | +0.845 ns (bank 2) | +0.492 ns (bank 4) | 047 | e623fa6 |
| `plumbago_eco1` | SIGNOFF PASS, `--release` | +0.913 ns | +0.292, +0.080 ns | 23.76 mW | 3,802,765 um2, 2.21 | +1.298 ns (bank 6) | +0.913 ns (bank 3) | 047 | e623fa6 |
| `plumbago_four_lane_eco1` | SIGNOFF PASS, `--release` | +0.588 ns | +0.301, +0.092 ns | 31.36 mW | 3,996,152 um2, 2.17 | +1.080 ns (bank 7) | +0.729 ns (bank 0) | 047 | e623fa6 |
| `plumbago_140mhz_eco1` | SIGNOFF PASS, `--release` | +0.492 ns at 7.143 ns | +0.372, +0.128 ns | 26.73 mW | 3,802,765 um2, 2.21 | +0.845 ns (bank 2) | +0.492 ns (bank 4) | 047 | e623fa6 |
| `plumbago_square` | SIGNOFF PASS, `--release` | +0.557 ns | +0.360, +0.080 ns | 23.58 mW | 3,749,211 um2, 0.997 | +1.164 ns (bank 4) | +1.004 ns (bank 1) | 047 | e623fa6 |
| `plumbago_four_bank` | SIGNOFF PASS (not yet `--release`) | +0.721 ns | +0.407, +0.124 ns | 22.11 mW | 3,113,728 um2, 2.196 | +1.237 ns (bank 3) | +0.948 ns (bank 1) | 050 | f457e2d |

## Open items

Release 1.7 is open: its release run, from one clean checkout of the tagged release commit,
has not been made, and the figures of `plumbago_four_bank` are from runs 049 and 050. These
stay open:

- `plumbago_four_bank`: the global route leaves 4 gcell edges (6 tracks) over the derated
  capacity, where the aim was none; detailed routing ends clean. The kept floorplan (pairs at
  the north edge) gave the least of five (run 048); a lower placement density, the pairs in
  the middle of each end and padding round the clock gates each gave more (5, 6 and 10
  edges). What limits it are single edges in the logic centre, the two worst under TopMetal1
  strap columns, whose via stacks from Metal1 take Metal2 and Metal4 tracks where the gated
  branches' root trunks and the reset and scan_en trunks cross.
- `plumbago_four_bank`: the bank queues settled 374 to 517 um from their channels' mouths,
  north of the crossbar in the centre, as in release 1.6. Every bank keeps its loop and read
  slack with them there.
- `plumbago_four_bank`: mutants 29 of 30 and 18 of 20 control are caught (run 050). Of
  the survivors, 12 inverts the clock at one queue slot's gate cell, which no run at the ports
  can tell; it is proved equal by the project's own proof in `make mutant-proofs`, with
  `scan_en` low and zero delays (the half-cycle timing of such a slot is not covered). 105 is
  the lost reset of `cycle_end` below. Mutant 28 of run 049, a lost carry in bank 3 that the
  bench's clear value near the top hid under saturation, is caught by a carry test added to
  the same-bin burst run.
- `plumbago_four_bank`: the bench's `clear_cycles` (1034) is measured by polling `STATUS`
  over APB, so it holds the reset synchronizer and a read's resolution of about 15 cycles on
  top of the 1024 cycles of the clear. The goal bounds it at 1040.
- `plumbago_four_bank`: the twelve bench runs take 35 to 41 s by the sign-off command's count
  (40.9 s in run 050, `+test=last_shot` most of it), against the 40 s that it advises.
- `plumbago_four_bank`: at four banks each bank's clock gate stays open for the whole readout
  pass, since a bank's pipeline spans five cycles and a bank now comes round every fourth. It
  costs power during the readout only.
- `plumbago_four_bank`: the RTL does not refuse a bank count other than 8 or 4 (it has no
  system task to do so); any other count would take the 512x32 macro. The variants set only
  these two.
- `plumbago_four_bank`: the hand-off set's `plumbago_set.txt` names the set but not its macro
  or bank count; the LEF and the netlist give both.
- The bench never sets `ACQ_EN` during the clear after a core reset, which the interface
  defines (the block enters Armed within 16 cycles after the clear ends, section Readout and
  clear); the RTL was seen to do so in a scratch run of the reset X-check only.
- The bench does not check these rules of the interface: the length of an APB transfer (it
  waits for `apb_pready` without counting cycles), `apb_pclk` stopped between transfers (it
  never stops it), the third cycle before the transfer of bin 4095 as the first whose shot
  starts and peaks meet Armed or Idle, the 9 cycles before a transfer's setup phase ends as
  the bound for samples that come before it, and a `CTRL` write in Armed that clears `ACQ_EN`
  and sets `READ_START`.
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
  the interface leaves free. Mutant 107 of the two-lane control draw (109 at four lanes, 105
  in the four-bank derivative) takes the reset off `cycle_end`. It is equal at every port:
  while the reset is held, `acquiring` is reset and the first clock edge loads 0 into
  `cycle_end`, and its only reader `acq_end` is held in reset meanwhile. The sign-off command's
  own proof settles it in 0.2 s in the ECO sets and the square derivative, and ran out of its
  CPU time without a verdict in the bases of run 047 (same draw, same text; the design models
  differ in the register file), so the bases caught 18 of 20 control mutants. The project's own
  proof (`make reset-mutant-proof`, a step of every configuration) proves the change equal on
  each variant's RTL, with two controls that must differ, except for a scan-mode reset pulse
  that ends between clock edges. Mutant 24 (25 at four lanes) holds a counter's gate open and
  is proved equal the same way. The sign-off command still counts both.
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
`plumbago_eco1`, `plumbago_four_lane_eco1` or `plumbago_140mhz_eco1`, the release 1.5 sets,
`plumbago_square`, the release 1.6 derivative, or `plumbago_four_bank`, the release 1.7
derivative. Their settings are in `flow/variants/`, and
`make design-json VARIANT=...` writes a variant's design JSON from `design.json`.

A variant with `DESIGN_COPY` (the ECO variants and the derivatives) builds a copy of `rtl/`,
`tb/` and `tests/` with the patches in `eco/` applied, in `build/VARIANT/copy/` (`make
eco-copy`, rules in `eco/copy.mk`), and synthesizes the copy. `plumbago_four_bank` applies a
second patch set, `four_bank` (RTL, bench, tests and proofs), after `eco1`'s, and takes the
bank count (`PLUMBAGO_BANKS=4`) and the 1024x32 macro (`SRAM_MACRO`) from its settings. The
derivatives run the normal layout flow with their own floorplan scripts
(`flow/floorplan_square.tcl`, `flow/floorplan_four_bank.tcl`), the spare groups and revision
tie pairs put in at placement.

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
| `make signoff` | full rebuild, the sign-off run and the project's own checks: 16 steps in a base (the build check, the 13 of release 1.4, the overflow report and the reset-mutant proof), 18 in an ECO variant (the build and base checks, the two revision-bit steps, the 13 and the reset-mutant proof), 21 in `plumbago_square` (the build check, the revision-bit, spare-group and final floorplan steps, the 13, the overflow report and the reset-mutant proof), 22 in `plumbago_four_bank` (as the square's without the build check, and the SRAM energy and hand-off set); `SIGNOFF_FLAGS=--release` for a release |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode and the set file, with their checks, in `build/handoff/VARIANT/` |
| `make fill-check`, `fill-density`, `fill-timing` | the fill against its keep-outs, the kit's density rules, timing without and with fill |
| `make unit-report`, `unit-table`, `unit-cells`, `bank-slack` | slack, placement and synthesized cells by unit, and per-bank lead, loop, read and SRAM input slack |
| `make gate-proofs`, `mutant-proofs`, `reset-mutant-proof`, `late-shot-count`, `trunk-glitch` | clock gates against release 1.2 (and at four banks against the same units at four banks), the mutants that no port can show, the late `SHOT_COUNT` run, trunk noise |
| `make power-groups`, `power-before-after`, `sram-energy` | power by unit and group, two runs side by side (`BEFORE_RUN=...`), the SRAMs from their data |
| `make base-check`, `eco-copy`, `revision-bits`, `revision-bits-fault`, `lef-compare` | the ECO's base against run 040, its copy, the revision bits and the cut copy that must fail, its LEF against release 1.4's |
| `make eco-picture`, `eco-places` | `doc/layout_eco1.png` and `doc/eco1_places.rst` (the ECO sets and the square derivative) |
| `make released-check`, `build-check` | the seven released configurations' netlists and filled DEFs against runs 040, 043 and 047, byte for byte |
| `make spare-groups`, `spare-groups-fault`, `floorplan-final`, `overflow-report` | a derivative's spare groups on its final layout and the case that must fail, its floorplan check on the final DEF, the global route's overflow |
| `make extra-drc`, `readme-picture`, `pin-order` | the kit's extra DRC rules on the filled GDS, `doc/layout*.png`, `doc/pin_order.rst` from the hand-off sets |

`make ci` runs the eight configurations side by side, each into its own log in `build/ci/`, and
prints the logs once all have ended. `plumbago` and `plumbago_four_lane` run the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through placement with its
own checks, the placed netlist's equivalence, the early checks, the floorplan check, the scan
shift of every chain, the gate, mutant and reset-mutant proofs and the late `SHOT_COUNT` run.
`plumbago_140mhz` runs the same flow steps with the lock and design checks only, and leaves the
rest to `plumbago`, whose RTL and bench it has. Each ECO configuration runs the lock, design and
bench checks of its copy, so every set's `BLOCK_ID` is simulated on every landing.
`plumbago_square` and `plumbago_four_bank` run the lock, design and bench checks of their
copies, and their flows through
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
