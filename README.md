# Plumbago-PSA

Plumbago-PSA is the peak-detecting spectrum averager of a time-of-flight mass spectrometer
digitizer. It takes eight samples per cycle from each of two gain channels, finds and
centroids peaks, and sums them into a 4096-bin spectrum in eight two-port SRAM banks,
which it streams out and clears after a programmed number of shots. It is hardened flat in
IHP SG13G2 with eight RM_IHPSG13_2P_512x32 SRAMs, in three sets from one repository and one
RTL: `plumbago`, with two peak lanes (about 33,500 logic cells) at 120 MHz; the four-lane
derivative `plumbago_four_lane` (about 38,600 logic cells) at 120 MHz; and `plumbago_140mhz`,
the two-lane block at 140 MHz in the two-lane outline. Release 1.5 adds to each set the
identification register `BLOCK_ID` and spare cells, as the ECO `eco1` on its release 1.4
layout.

![Plumbago-PSA routed layout](doc/layout.png)

The picture shows the two-lane block's routed layout without its metal fill,
`doc/layout_plumbago_140mhz.png` the speed grade's and `doc/layout_plumbago_four_lane.png`
the derivative's. `doc/layout_eco1.png` shows the two-lane block's ECO: its 18 `BLOCK_ID`
cells ringed in red beside the register file, and the 56 spare groups in blue.
`doc/fill.png` shows the fill of Metal2 and Metal3 over 80 by 40 um of the logic core.

## Release 1.5

Release 1.5 is commit 9e12be0, tagged v1.5. It is the block's first functional change after release, made
as a released layout is changed: as the ECO `eco1` on each set's release 1.4 routed
database, so the outline, pins, pin order, SRAMs, grid, clock tree and every placed cell of
release 1.4 stay where they are. Its three sets are the ECO configurations
`plumbago_eco1`, `plumbago_four_lane_eco1` and `plumbago_140mhz_eco1`. Since release 1.4:

- `BLOCK_ID` at 0x03C reads 0x0000_0110, 0x0000_0120 and 0x0000_0130 in the three sets: the
  set in bits 7:4, the base-layer revision (1) in bits 15:8 and the metal revision (0) in
  bits 3:0, each metal revision bit from a tie cell of its own with the other value's tie
  cell beside it, for a later metal-only change. Chip software tells the sets apart by it
  (interface, section Block identification; integration notes).
- Spare groups of 13 cells (two NAND2, two NOR2, two inverters, AOI21, OAI21, MUX2, a scan
  flop with reset, two tie-lows and a tie-high): 56 in each two-lane set and 70 in the
  four-lane set, about one to each 200 um square of logic, in every bank channel, beside
  the register file and at the front end (`flow/spare_cells.tcl`).
- `rtl/`, `tb/` and `tests/` stay at release 1.4, and make still builds the three release
  1.4 layouts byte for byte; they keep their sign-off as the bases. The RTL, bench, model
  and proof changes are patches in `eco/`, which make applies to a copy. An ECO variant
  rebuilds its base, checks it against run 040, synthesizes the copy with the release
  settings and patches the base's database before fill (`flow/eco1.tcl`): 18 or 19 cells
  for `BLOCK_ID`, no base cell moved or removed, 16 nets with changed pins routed again.
- Each ECO configuration keeps its base under `[frozen]` (ports, placement, clock tree,
  pins, pin order, outline), holds `cells_moved` and `cells_removed` at 0 and `bench_ident`
  at its set's value, and proves the final netlist against the copy's synthesized netlist
  and RTL. Own steps add the base check and a trace of each revision bit to its own tie
  cell, which is also seen to fail on a netlist with a bit cut.
- CI runs the six configurations side by side, the ECO ones with the lock, design and bench
  checks of their copies, so every set's `BLOCK_ID` is simulated on every landing.

Run 041 compared each ECO configuration with its base's release 1.4 record through the
sign-off command's record check: 23 of 23 shared figures within 2% (cell area +1.24 to
+1.39%, power -0.1%, setup and hold within 0.1 ps). IR drop, current density, trunk coupling
and the per-bank slacks are unchanged to the digits reported. Run 042 recorded the ECO
configurations.

From one clean checkout of the release commit (run 043), each ECO configuration gave SIGNOFF
PASS with `make signoff SIGNOFF_FLAGS=--release` (32 checks passed, `frozen` among them,
record 25 of 25 against run 042) and passed 16 of 16 `make signoff` steps; `make handoff`
built each ECO set in a folder of its own with 3 of 3 checks, and its LEF is release 1.4's
byte for byte in `plumbago_eco1` and differs in one pin's antenna areas in the other two.
The kit's extra DRC rules (862) passed on each ECO set's filled GDS. The bases rebuilt byte
for byte as in run 040, and the ECO builds as in run 041. The three bases passed 13 of 13
steps each and gave SIGNOFF PASS with `--release` (31 checks, record 24 of 24 against run
040) on a repeated sign-off run, after their first runs lost a gate-level run to a time-out
on an overloaded machine (open items). `.ci/run` passed on a fresh clone of the release
commit with an empty HOME, the six configurations side by side (9, 9 and 6 steps for the
bases, the lock, design and bench checks for each ECO), in 12 min 51 s while three extra DRC
runs shared the machine. Later commits change documents and run records only.

## Targets and results

Every figure is from the run and commit in its row. The sign-off extraction does not see the
metal fill, so the timing figures are without it; those marked *est.* add the change that the
fill makes on the router's extraction of the same layout (`make fill-timing` on the ECO
layouts of run 041, which run 043 rebuilt byte for byte) to the sign-off figure. The release
1.4 tables of the bases follow under Release 1.4.

### `plumbago_140mhz_eco1`, two lanes at 140 MHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 7.143 ns, slack at least 0 | +0.492 ns; +0.491 ns with fill *(est.)* | 043 | 9e12be0 |
| Hold, every corner and mode | slack at least 0 | +0.372 ns slow, +0.128 ns fast; +0.124 ns fast with fill *(est.)* | 043 | 9e12be0 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 043 | 9e12be0 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +21.34 ns setup, +0.128 ns hold; 9 chains shift clean, spare flops on none | 043 | 9e12be0 |
| Clock uncertainty, port budgets | as specified | as specified, `sdc` check passes | 043 | 9e12be0 |
| Port-register skew | 3% of the period or 500 ps | 0.126 ns; 0.134 ns with fill *(est.)* | 043 | 9e12be0 |
| Power at the workload, typical corner | none set | 26.73 mW | 043 | 9e12be0 |
| Die area, outline aspect | as release 1.4, 2.1 to 2.3 | 3,802,765 um2, 2.21 | 043 | 9e12be0 |
| Utilization | 53 +- 2% | 53.1% placed (base 52.8% and the ECO's 9,224 um2), 54.0% routed | 043 | 9e12be0 |
| Static IR drop | at most 1.5% per rail | 0.095% (1.14 mV) at 26.73 mW | 043 | 9e12be0 |
| Grid current density | at most 80% of the LEF's limit | 66.7% (a Via1 cut of `VDD`) | 043 | 9e12be0 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 3.9% (sign-off extraction) | 043 | 9e12be0 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +0.845 ns worst (bank 2); +0.811 ns with fill *(est.)* | 043 | 9e12be0 |
| SRAM read slack per bank | positive | +0.492 ns worst (bank 4); +0.510 ns with fill *(est.)* | 043 | 9e12be0 |
| SRAM input setup and hold per bank | positive | +1.811 ns setup (bank 6), +0.150 ns hold at the fast corner (bank 5) | 043 | 9e12be0 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal2 29.5%, highest Metal5 59.2%; TopMetal1 47.3% | 043 | 9e12be0 |
| `BLOCK_ID` read by the bench (`bench_ident`) | 304 (0x0000_0130), goal of the configuration | 304 in every run, after each reset and written and read back | 043 | 9e12be0 |
| Base unchanged (`frozen`) | ports, placement, clock tree, pins, pin order, outline; no cell moved or removed | 7 of 7 items; 743 cells added, 0 moved, 0 removed, 0 resized; 327 nets rerouted | 043 | 9e12be0 |
| Base rebuilt | netlist and filled DEF of run 040 | byte for byte (`make base-check`) | 043 | 9e12be0 |
| `BLOCK_ID` patch | ORs a decode of word 0x00F into each changed `read_data` bit; old mux kept | 19 cells; `equiv` and `rtl` pass against the copy's netlist and RTL | 043 | 9e12be0 |
| Revision bits | each traced to its own tie cell, the other of its pair beside it | 4 of 4, pairs 1.9 to 5.3 um apart; the check fails on a copy with bit 2 cut | 043 | 9e12be0 |
| Spare groups | about one per 200 um square of logic, every bank channel, register file, front end | 56 groups of 13 cells, 9,043 um2; 12 in the 4 bank channels | 043 | 9e12be0 |
| Sustained rate, bins spread evenly | no drop | 1000 per 1000 cycles, 0 dropped | 043 | 9e12be0 |
| Late `SHOT_COUNT` write, gate proofs | match the model; gates proved against release 1.2 | pass on the copy (`make late-shot-count`, `make gate-proofs`, word 0x00F's read left out of the register-file miter) | 043 | 9e12be0 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 043 | 9e12be0 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivor of all proved equal | 043 | 9e12be0 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 043 | 9e12be0 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules) | 043 | 9e12be0 |
| Hand-off set | views stand alone and match sign-off; LEF as release 1.4's | 3 of 3 checks: replay within 0.05 ps, models within 7.53 ps; +0.404 ns setup and +0.103 ns hold with Liberty 0.1.4; LEF as release 1.4's but for one pin's antenna areas (open items) | 043 | 9e12be0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 32 checks passed, record 25 of 25; 16 of 16 `make signoff` steps | 043 | 9e12be0 |

### `plumbago_eco1`, two lanes at 120 MHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.913 ns; +0.912 ns with fill *(est.)* | 043 | 9e12be0 |
| Hold, every corner and mode | slack at least 0 | +0.292 ns slow, +0.080 ns fast; +0.102 ns fast with fill *(est.)* | 043 | 9e12be0 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 043 | 9e12be0 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.82 ns setup, +0.080 ns hold; 9 chains shift clean, spare flops on none | 043 | 9e12be0 |
| Clock uncertainty, port budgets | as specified | as specified, `sdc` check passes | 043 | 9e12be0 |
| Port-register skew | 3% of the period or 500 ps | 0.183 ns; 0.173 ns with fill *(est.)* | 043 | 9e12be0 |
| Power at the workload, typical corner | at most 33.26 mW (release 1.3 target) | 23.76 mW | 043 | 9e12be0 |
| Die area, outline aspect | as release 1.4, 2.1 to 2.3 | 3,802,765 um2, 2.21 | 043 | 9e12be0 |
| Utilization | 53 +- 2% | 53.1% placed (base 52.8% and the ECO's 9,215 um2), 54.1% routed | 043 | 9e12be0 |
| Static IR drop | at most 1.5% per rail | 0.060% (0.72 mV) at 23.76 mW | 043 | 9e12be0 |
| Grid current density | at most 80% of the LEF's limit | 50.7% (a Via1 cut of `VSS`) | 043 | 9e12be0 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 7.9% (sign-off extraction) | 043 | 9e12be0 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.298 ns worst (bank 6); +1.226 ns with fill *(est.)* | 043 | 9e12be0 |
| SRAM read slack per bank | positive | +0.913 ns worst (bank 3); +0.912 ns with fill *(est.)* | 043 | 9e12be0 |
| SRAM input setup and hold per bank | positive | +3.851 ns setup (bank 4), +0.080 ns hold at the fast corner (bank 7) | 043 | 9e12be0 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal5 31.6%, highest Metal5 59.4%; TopMetal1 47.3% | 043 | 9e12be0 |
| `BLOCK_ID` read by the bench (`bench_ident`) | 272 (0x0000_0110), goal of the configuration | 272 in every run, after each reset and written and read back | 043 | 9e12be0 |
| Base unchanged (`frozen`) | ports, placement, clock tree, pins, pin order, outline; no cell moved or removed | 7 of 7 items; 742 cells added, 0 moved, 0 removed, 0 resized; 327 nets rerouted | 043 | 9e12be0 |
| Base rebuilt | netlist and filled DEF of run 040 | byte for byte (`make base-check`) | 043 | 9e12be0 |
| `BLOCK_ID` patch | ORs a decode of word 0x00F into each changed `read_data` bit; old mux kept | 18 cells; `equiv` and `rtl` pass against the copy's netlist and RTL | 043 | 9e12be0 |
| Revision bits | each traced to its own tie cell, the other of its pair beside it | 4 of 4, pairs 1.9 to 7.8 um apart; the check fails on a copy with bit 2 cut | 043 | 9e12be0 |
| Spare groups | about one per 200 um square of logic, every bank channel, register file, front end | 56 groups of 13 cells, 9,043 um2; 12 in the 4 bank channels | 043 | 9e12be0 |
| Sustained rate, bins spread evenly | no drop | 1000 per 1000 cycles, 0 dropped | 043 | 9e12be0 |
| Late `SHOT_COUNT` write, gate proofs | match the model; gates proved against release 1.2 | pass on the copy (`make late-shot-count`, `make gate-proofs`, word 0x00F's read left out of the register-file miter) | 043 | 9e12be0 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 043 | 9e12be0 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivor of all proved equal | 043 | 9e12be0 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 043 | 9e12be0 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules) | 043 | 9e12be0 |
| Hand-off set | views stand alone and match sign-off; LEF as release 1.4's | 3 of 3 checks: replay within 0.05 ps, models within 4.82 ps; +0.688 ns setup and +0.064 ns hold with Liberty 0.1.4; LEF equal to release 1.4's byte for byte | 043 | 9e12be0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 32 checks passed, record 25 of 25; 16 of 16 `make signoff` steps | 043 | 9e12be0 |

### `plumbago_four_lane_eco1`, four lanes at 120 MHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.588 ns; +0.509 ns with fill *(est.)* | 043 | 9e12be0 |
| Hold, every corner and mode | slack at least 0 | +0.301 ns slow, +0.092 ns fast; +0.111 ns fast with fill *(est.)* | 043 | 9e12be0 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 043 | 9e12be0 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.76 ns setup, +0.092 ns hold; 9 chains shift clean, spare flops on none | 043 | 9e12be0 |
| Clock uncertainty, port budgets | as specified | as specified, `sdc` check passes | 043 | 9e12be0 |
| Port-register skew | 3% of the period or 500 ps | 0.121 ns; 0.114 ns with fill *(est.)* | 043 | 9e12be0 |
| Power at the workload, typical corner | at most 40.84 mW (release 1.3 target) | 31.36 mW | 043 | 9e12be0 |
| Die area, outline aspect | as release 1.4, 2.1 to 2.3 | 3,996,152 um2, 2.17 | 043 | 9e12be0 |
| Utilization | 53 +- 2% | 52.9% placed (base 52.6% and the ECO's 11,476 um2), 53.6% routed | 043 | 9e12be0 |
| Static IR drop | at most 1.5% per rail | 0.075% (0.90 mV) at 31.36 mW | 043 | 9e12be0 |
| Grid current density | at most 80% of the LEF's limit | 62.8% (a Via1 cut of `VSS`) | 043 | 9e12be0 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 2.6% (sign-off extraction) | 043 | 9e12be0 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.080 ns worst (bank 7); +1.050 ns with fill *(est.)* | 043 | 9e12be0 |
| SRAM read slack per bank | positive | +0.729 ns worst (bank 0); +0.693 ns with fill *(est.)* | 043 | 9e12be0 |
| SRAM input setup and hold per bank | positive | +3.165 ns setup (bank 4), +0.092 ns hold at the fast corner (bank 7) | 043 | 9e12be0 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal5 27.9%, highest Metal5 59.8%; TopMetal1 47.3% | 043 | 9e12be0 |
| `BLOCK_ID` read by the bench (`bench_ident`) | 288 (0x0000_0120), goal of the configuration | 288 in every run, after each reset and written and read back | 043 | 9e12be0 |
| Base unchanged (`frozen`) | ports, placement, clock tree, pins, pin order, outline; no cell moved or removed | 7 of 7 items; 924 cells added, 0 moved, 0 removed, 0 resized; 484 nets rerouted | 043 | 9e12be0 |
| Base rebuilt | netlist and filled DEF of run 040 | byte for byte (`make base-check`) | 043 | 9e12be0 |
| `BLOCK_ID` patch | ORs a decode of word 0x00F into each changed `read_data` bit; old mux kept | 18 cells; `equiv` and `rtl` pass against the copy's netlist and RTL | 043 | 9e12be0 |
| Revision bits | each traced to its own tie cell, the other of its pair beside it | 4 of 4, pairs 4.2 to 7.6 um apart; the check fails on a copy with bit 2 cut | 043 | 9e12be0 |
| Spare groups | about one per 200 um square of logic, every bank channel, register file, front end | 70 groups of 13 cells, 11,304 um2; 12 in the 4 bank channels | 043 | 9e12be0 |
| Sustained rate, bins spread evenly | no drop | 2000 per 1000 cycles, 0 dropped | 043 | 9e12be0 |
| Late `SHOT_COUNT` write, gate proofs | match the model; gates proved against release 1.2 | pass on the copy (`make late-shot-count`, `make gate-proofs`, word 0x00F's read left out of the register-file miter) | 043 | 9e12be0 |
| Coverage, lines and branches | at least 90% | 99.7%, 98.7% | 043 | 9e12be0 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the survivor of all proved equal | 043 | 9e12be0 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 043 | 9e12be0 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules) | 043 | 9e12be0 |
| Hand-off set | views stand alone and match sign-off; LEF as release 1.4's | 3 of 3 checks: replay within 0.05 ps, models within 8.33 ps; +0.277 ns setup and +0.075 ns hold with Liberty 0.1.4; LEF as release 1.4's but for one pin's antenna areas (open items) | 043 | 9e12be0 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 32 checks passed, record 25 of 25; 16 of 16 `make signoff` steps | 043 | 9e12be0 |

## Open items

- No metal-only change has been run. The spare groups and the revision tie pairs are in
  place and the way to use them is written down (integration notes, section Block
  identification, spare cells and metal-only changes), but it is not tried.
- The copy's gate proofs present a read of word 0x00F to both register files as a read of an
  unmapped word, since release 1.2's has no `BLOCK_ID`; the register's read path is covered
  by `equiv`, `rtl`, the bench and the revision-bit check, not by those proofs.
- The ECO has no placed stage of its own, so its placed utilization is the base's placed
  figure plus the ECO's cell area (53.1%, 52.9% and 53.1%); the routed figure is measured
  (54.1%, 53.6% and 54.0%, run 041).
- The router rerouted 327 nets (484 at four lanes) where the ECO took the wires off 16, since
  it also moves neighbours where it repairs spacing. `[frozen]` keeps no wiring; timing,
  antennas, DRC and LVS were checked on the result (run 041).
- The plan's spare group had one tie-low and one tie-high for 24 tied pins, which the kit's
  fanout limit of 8 does not allow; each group holds a second tie-low (design review, T10).
- The hand-off LEFs of `plumbago_four_lane_eco1` and `plumbago_140mhz_eco1` differ from
  release 1.4's in the antenna areas of one output pin each: `spec_data[1]`, Metal3 partial
  area 3.61 to 3.86 um2, and `scan_out[0]`, Metal2 40.12 to 40.51 um2 (side areas
  likewise). The router rerouted these port nets while it repaired spacing around the
  ECO's wires; pins, shapes, size and obstructions are release 1.4's, and `plumbago_eco1`'s
  LEF is equal byte for byte (`make lef-compare`, run 043). A chip's antenna check must read
  the release 1.5 LEF. Holding the other nets' wires as special wires in a scratch session
  would keep them; it was not tried.
- Two peak lanes sustain one update per cycle only while no cycle holds more than two
  peaks. The third and fourth peaks of a cycle are dropped and counted (design review,
  R11). The four-lane derivative has no such drop.
- Over the block Activ is at 32.9% against the chip-wide 35% in all three
  configurations, and TopMetal2 is empty. The chip must make these up (integration notes, Metal fill).
- The timing figures with fill are estimates from the router's extraction, which counts
  the fill as grounded. The sign-off extraction does not read fill, and neither shows
  coupling through the floating fill. The fill keeps the trunks' spacing from them.
- The kit's extra DRC rules are left out of the sign-off run, as the command does at a
  release over 10,000 cells, and run on their own on each filled GDS.
- Trunk coupling is judged on the sign-off extraction, whose rules count lateral coupling
  only at minimum spacing. The router's extraction reads up to 41.1% on the same nets
  (run 036), and 44.1% in the speed grade (run 039's layout). A lumped glitch estimate from it stayed at 17.0% of VDD or less against a
  bound of 25% on release 1.0's layout (run 019). It is an estimate, not a noise sign-off,
  and has not been repeated.
- The global route leaves gcell edges 1 to 4 tracks over the derated capacity, 21 in the
  two-lane block, 38 in the derivative and 26 in the speed grade, and detailed routing ends
  clean. Release 1.2 had 1 and 19. On a scratch layout without the moved root buffers the
  two-lane block had 18, and with three-cut stacks as well 20, all in the logic centre where
  the gated branches' buffers stand, so the gated clock tree brings them (run 036). On the
  speed grade, the trunk rule at three times the spacing gave 11 edges, clocks kept off
  Metal2 20, both 10, and padding around the clock gates 13; none reached zero and none was
  kept, since each also moves the 120 MHz layouts (run 038; specification, section 140 MHz
  speed grade). Bank 3's channel mouth in the derivative is as in run 033.
- The bench runs take 44 s in the two-lane base and 46 s in the four-lane ECO copy by the
  sign-off command's count (run 043), against the 40 s that it advises, because the
  simulator evaluates each gated clock on both edges. Gate simulation took 31 to 36 minutes
  in the ECO configurations (run 043) against 19 in release 1.2 (run 036). In run 043 the
  bases' first sign-off runs lost one gate-level run of `+test=last_shot` each to the
  command's 20-minute limit while two extra-DRC runs overloaded the machine, and passed when
  repeated with the machine otherwise idle (run 043).
- Mutant 93 survives at both lane counts: it moves the first word of a pass by one cycle,
  which the interface leaves free. Mutant 109 (control, four lanes) takes the reset off
  `cycle_end`, whose reset value is 0, the value that the simulator starts every register
  with, so no run can tell. Mutant 24 (25 at four lanes) holds a counter's gate open and is
  proved equal, but the sign-off command still counts it.
- The gate proofs run on Yosys and ABC. The equivalence checker fails the gated register
  file and readout on the edge where the reset ends, which the synchronized reset rules
  out, and gives no answer on the crossbar (run 035). The proofs hold `scan_en` low, and
  leave the gates' timing and glitches to the sign-off timing.
- At four lanes the peak detector's lane-drop branch cannot be reached, since the front
  end never finds more than four peaks in a cycle, so branch coverage is 98.7% there.
- The late `SHOT_COUNT` write is tested at window start 0 and bin shift 0 only, and
  `make late-shot-count` runs outside the sign-off command's bench, so its coverage and
  gate-level runs are not taken (run 032).
- The rtl check rests on 20,000 random cycles for 177 of 20,627 compare points at two lanes
  (the baselines' registers) and 195 of 21,851 at four (the crossbar's merged sums); the
  rest is proved.
- All three configurations were signed off with the flow platform's cell Liberty,
  revision 0.1.3. The kit's release, 0.1.4, gives less slack and no negative slack:
  +0.277 ns setup in the derivative and +0.405 ns in the speed grade (integration notes,
  Hand-off views).
- The SRAM's fast-corner Liberty is characterized at -55 C, not -40 C.
- The sign-off power books 1.35, 2.47 and 1.50 mW for the SRAMs, where their data give
  9.16, 12.76 and 10.39 mW at the workload. The targets are on the sign-off figure. The
  speed grade has no power target.
- At 7.143 ns the timer finds no common period of `core_clk` and `apb_pclk` within its
  search and says so (STA-1010). Every path between the two clocks is bounded by a maximum
  delay in the crossings constraints, and the `constrained` check passes (run 038).
- The speed grade's SRAM clock lead comes out at 0.99 to 1.58 ns for a requested 0.8 ns,
  because the tree's levels are coarse. Its SRAM inputs keep +1.81 ns of setup, and the
  lead is not tuned further.
- Three of the speed grade's 13 own steps (the gate and mutant proofs and the late
  `SHOT_COUNT` run) test the RTL that it shares with `plumbago`. Its CI leaves the
  bench, coverage, mutants and those proofs to `plumbago`'s CI, which runs the same RTL and
  bench at 8.333 ns; the sign-off run runs them at 7.143 ns.


## Release 1.4

Release 1.4 is commit d47ef31, tagged v1.4. It adds `plumbago_140mhz`, a 140 MHz speed grade of
the two-lane block for a 1.12 GS/s converter pair, as a drop-in with the released outline,
pin order, macros and power grid, and keeps both 120 MHz configurations signed off. The
APB clock (50 MHz), the scan shift clock (25 MHz), the uncertainties and the port delays in
nanoseconds are unchanged. Since release 1.3:

- The functional constraints take the core period from the configuration
  (`PLUMBAGO_CORE_PERIOD`, 8.333 ns without it), with the crossing bound and the scan port
  delays following it. Each sign-off configuration sets it, and the hand-off constraints
  state the set's own period.
- `make ... VARIANT=plumbago_140mhz` builds the speed grade, with its own sign-off
  configuration, design JSON, settings, build folder and record rows. Its SRAM clock pins
  lead their banks' flops by a design lead of 0.8 ns asked of the clock tree stage
  (0.99 to 1.58 ns as built), since the read alone needs about 7.5 ns at the slow corner.
- The RTL did not change. `make unit-table` timed every unit of the released RTL at
  7.143 ns after the clock tree, with the clock gates' enables, the SRAM inputs and the
  output ports: every unit had positive slack, the update loop +0.617 ns or more in every
  bank (run 038). The RTL stays frozen at de272f5, and both 120 MHz configurations rebuild
  byte for byte as in release 1.3.
- `make bank-slack` adds the SRAM clock lead and the SRAM input setup at the slow corner,
  and a hold table at the fast corner, each corner timed alone.
- CI runs the three configurations side by side. The speed grade, whose RTL and bench are
  the released block's, runs its flow through placement, early check, equivalence proof,
  floorplan check and scan shift, and leaves the bench, coverage and mutants to `plumbago`.

`plumbago_140mhz` was first signed off and recorded from a clean clone (run 039). From a
clean checkout of the release commit, each of the three configurations gave SIGNOFF PASS with
`make signoff SIGNOFF_FLAGS=--release` (31 checks passed, record 24 of 24 against runs 036
and 039) and passed 13 of 13 `make signoff` steps. `make handoff` built each set in a folder
of its own with 3 of 3 checks, and the kit's extra DRC rules passed on all three filled GDS files (run 040). The netlists and filled layouts are
byte for byte those of run 037 for the 120 MHz configurations and of run 039 for the speed
grade. `.ci/run` passed on a fresh clone of the release commit with an empty HOME: 9, 9 and
6 steps passed for the three configurations, side by side, in 11 min 43 s, while the three
extra DRC runs shared the machine, and again on 2fbadab in 8 min 58 s on an otherwise idle
machine. Later commits change documents and run records only.

### Power at the workload, typical corner

| Configuration | Sign-off power | Target | With the SRAM data *(est.)* | Run |
|---|---|---|---|---|
| `plumbago_140mhz` | 26.76 mW | none set | 35.66 mW | 040 (estimate on run 039) |
| `plumbago` | 23.78 mW | at most 33.26 mW | 31.58 mW | 040 (estimate on run 036) |
| `plumbago_four_lane` | 31.38 mW | at most 40.84 mW | 41.67 mW | 040 (estimate on run 036) |

The last column takes the SRAMs at 36.0 pJ a read and 42.3 pJ a write, from the SRAM data,
at the workload's rates (`make sram-energy`), in place of the 1.35 to 2.47 mW that the
sign-off power books for them, and is an estimate. Release 1.3's split by group is in the
specification (section Power).

### Release 1.4 targets and results, the bases

Every figure is from the run and commit in its row. The sign-off extraction does not see
the metal fill, so the timing figures are without it. The figures marked *est.* add the
change that the fill makes on the router's extraction of the same layout (`make
fill-timing`: run 036 on the 120 MHz layouts that runs 037 and 040 rebuilt, run 039's
layout for the speed grade) to the sign-off figure.

#### `plumbago_140mhz`, two lanes at 140 MHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 7.143 ns, slack at least 0 | +0.492 ns; +0.492 ns with fill *(est.)* | 040 | d47ef31 |
| Hold, every corner and mode | slack at least 0 | +0.372 ns slow, +0.128 ns fast; +0.124 ns fast with fill *(est.)* | 040 | d47ef31 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 040 | d47ef31 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +21.34 ns setup, +0.128 ns hold; 9 chains shift clean | 040 | d47ef31 |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | as specified, `sdc` check passes | 040 | d47ef31 |
| Port budgets | samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns, scan 40% of the period | as specified, `sdc` check passes | 040 | d47ef31 |
| Port-register skew | 3% of the period or 500 ps | 0.126 ns (sign-off), 0.115 ns (own check); 0.134 ns with fill *(est.)* | 040 | d47ef31 |
| Power at the workload, typical corner | none set | 26.76 mW | 040 | d47ef31 |
| Die area | at most 3,802,800 um2 | 3,802,765 um2 (2899.20 x 1311.66 um), the released outline | 040 | d47ef31 |
| Outline aspect, width over height | 2.1 to 2.3 | 2.21 | 040 | d47ef31 |
| Utilization | 53 +- 2% | 52.8% placed, 53.8% routed | 040 | d47ef31 |
| Static IR drop | at most 1.5% per rail | 0.095% (1.14 mV) at 26.76 mW | 040 | d47ef31 |
| Grid current density | at most 80% of the LEF's limit | 66.8% (a Via1 cut of `VDD`), four cuts a level | 040 | d47ef31 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 3.9% (sign-off extraction), roots as ruled trunks | 040 | d47ef31 |
| Update loop slack per bank, slow with OCV | positive in all eight banks; at least 0.27 ns at placement | +0.845 ns worst (bank 2); +0.811 ns with fill *(est.)*; +0.617 ns at placement | 040, 038 | d47ef31 |
| SRAM read slack per bank | positive | +0.492 ns worst (bank 4); +0.510 ns with fill *(est.)*; SRAM clock lead 0.99 to 1.58 ns | 040 | d47ef31 |
| SRAM input setup and hold per bank | positive | +1.811 ns setup (bank 6), +0.150 ns hold at the fast corner (bank 5) | 040 | d47ef31 |
| Peak lanes, sustained rate | 2; 1000 updates per 1000 cycles, no drop | 2; 1000, 0 dropped | 040 | d47ef31 |
| Late `SHOT_COUNT` write | matches the model bit for bit | passes at 7.143 ns (`make late-shot-count`) | 040 | d47ef31 |
| Clock gates | each proved against release 1.2, narrowed enables differ | 11 proofs equal, 7 controls differ | 040 | d47ef31 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 040 | d47ef31 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivor of all proved equal | 040 | d47ef31 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal2 29.6%, highest Metal5 59.2%; TopMetal1 47.3% | 040 | d47ef31 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 040 | d47ef31 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules) | 040 | d47ef31 |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks: replay within 0.05 ps, models within 7.53 ps, LEF exact; +0.405 ns setup and +0.103 ns hold with Liberty 0.1.4 | 040 | d47ef31 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 24 of 24 against run 039; 13 of 13 `make signoff` steps | 040 | d47ef31 |

#### `plumbago`, two lanes at 120 MHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.913 ns; +0.912 ns with fill *(est.)* | 040 | d47ef31 |
| Hold, every corner and mode | slack at least 0 | +0.292 ns slow, +0.080 ns fast; +0.102 ns fast with fill *(est.)* | 040 | d47ef31 |
| APB clock 50 MHz, asynchronous | 20 ns, crossings bounded | all slack checks pass, crossings checked | 040 | d47ef31 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.82 ns setup, +0.080 ns hold; 9 chains shift clean | 040 | d47ef31 |
| Clock uncertainty | setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns | as specified, `sdc` check passes | 040 | d47ef31 |
| Port budgets | samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns | as specified, `sdc` check passes | 040 | d47ef31 |
| Port-register skew | 3% of the period or 500 ps | 0.183 ns; 0.173 ns with fill *(est.)* | 040 | d47ef31 |
| Power at the workload, typical corner | at most 33.26 mW (release target) | 23.78 mW | 040 | d47ef31 |
| Die area | at most 3,802,800 um2 | 3,802,765 um2 (2899.20 x 1311.66 um) | 040 | d47ef31 |
| Outline aspect, width over height | 2.1 to 2.3 | 2.21 | 040 | d47ef31 |
| Utilization | about 53% | 52.8% placed, 53.9% routed | 040 | d47ef31 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, TopMetal2 free | 040 | d47ef31 |
| Static IR drop | at most 1.5% per rail (the block's half of 3%) | 0.060% (0.72 mV) at 23.78 mW | 040 | d47ef31 |
| Grid current density | every segment and cut at most 80% of the LEF's limit | 50.8% (a Via1 cut of `VSS`), four cuts a level | 040 | d47ef31 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 7.9% (sign-off extraction); `scan_en` root 0.0%, core reset root 0.0% (684 um) | 040 | d47ef31 |
| Update loop slack per bank, slow with OCV | positive in all eight banks | +1.298 ns worst (bank 6); +1.227 ns with fill *(est.)* | 040 | d47ef31 |
| SRAM read slack per bank | positive | +0.913 ns worst (bank 3); +0.912 ns with fill *(est.)* | 040 | d47ef31 |
| Metal density, kit's window rules | 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70% | all pass; lowest Metal5 31.6%, highest Metal5 59.4%; TopMetal1 47.3% | 040 | d47ef31 |
| Same-bin burst on every lane into every bank | matches the model bit for bit | passes (`+test=same_bin_burst`) | 040 | d47ef31 |
| Sustained rate, bins spread evenly | `PEAK_LANES`/2 = 1 peak per cycle, no drop | 1000 per 1000 cycles, 0 dropped | 040 | d47ef31 |
| Late `SHOT_COUNT` write | matches the model bit for bit | passes (`make late-shot-count`) | 040 | d47ef31 |
| Clock gates | each proved against release 1.2, narrowed enables differ | 11 proofs equal, 7 controls differ (`make gate-proofs`) | 040 | d47ef31 |
| Coverage, lines and branches | at least 90% | 99.7%, 99.1% | 040 | d47ef31 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the survivor of all proved equal | 040 | d47ef31 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 040 | d47ef31 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules) | 040 | d47ef31 |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks: replay within 5 ps, models within 4.82 ps, LEF exact; +0.688 ns setup and +0.064 ns hold with Liberty 0.1.4 | 040 | d47ef31 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 24 of 24; 13 of 13 `make signoff` steps | 040 | d47ef31 |

#### `plumbago_four_lane`, four lanes at 120 MHz

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock setup, slow corner with 5% OCV | 8.333 ns, slack at least 0 | +0.588 ns; +0.511 ns with fill *(est.)* | 040 | d47ef31 |
| Hold, every corner and mode | slack at least 0 | +0.302 ns slow, +0.092 ns fast; +0.112 ns fast with fill *(est.)* | 040 | d47ef31 |
| Scan shift 25 MHz | 40 ns in mode `shift` | +20.76 ns setup, +0.092 ns hold; 9 chains shift clean | 040 | d47ef31 |
| Port-register skew | 3% of the period or 500 ps | 0.121 ns; 0.114 ns with fill *(est.)* | 040 | d47ef31 |
| Power at the workload, typical corner | at most 40.84 mW (release target) | 31.38 mW | 040 | d47ef31 |
| Cells | size bar 93,000 (1.5 times 62,000) | 42,222 synthesized, 38,602 logic cells | 040 | d47ef31 |
| Die area | at most 3,996,200 um2 | 3,996,152 um2 (2944.80 x 1357.02 um) | 040 | d47ef31 |
| Outline aspect, width over height | 2.1 to 2.3 | 2.17 | 040 | d47ef31 |
| Utilization | about 53% | 52.6% placed, 53.3% routed | 040 | d47ef31 |
| Static IR drop | at most 1.5% per rail | 0.075% (0.90 mV) at 31.38 mW | 040 | d47ef31 |
| Grid current density | at most 80% of the LEF's limit | 62.8% (a Via1 cut of `VSS`), four cuts a level | 040 | d47ef31 |
| Coupling on clock, reset and `scan_en` trunks | at most 10% of a net's capacitance | 2.6% (sign-off extraction); `scan_en` root 0.3%, core reset root 0.0% (494 um) | 040 | d47ef31 |
| Update loop slack per bank | positive in all eight banks | +1.080 ns worst (bank 7); +1.051 ns with fill *(est.)* | 040 | d47ef31 |
| SRAM read slack per bank | positive | +0.729 ns worst (bank 0); +0.693 ns with fill *(est.)* | 040 | d47ef31 |
| Peak lanes | 4 | 4 (`INFO`) | 040 | d47ef31 |
| Sustained rate, bins spread evenly | at least 2000 updates per 1000 cycles, no drop | 2000, 0 dropped, four peaks in every second cycle | 040 | d47ef31 |
| Late `SHOT_COUNT` write | matches the model bit for bit | passes (`make late-shot-count`) | 040 | d47ef31 |
| Clock gates | each proved against release 1.2, narrowed enables differ | 11 proofs equal, 7 controls differ (`make gate-proofs`) | 040 | d47ef31 |
| Coverage, lines and branches | at least 90% | 99.7%, 98.7% | 040 | d47ef31 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 29 of 30, 18 of 20; the survivor of all proved equal | 040 | d47ef31 |
| Metal density, kit's window rules | as for the two-lane block | all pass; lowest Metal5 28.0%, highest Metal5 59.8%; TopMetal1 47.3% | 040 | d47ef31 |
| DRC and LVS | no marker, no fault | 0 and 0 on the filled GDS (main deck) | 040 | d47ef31 |
| DRC, the kit's extra rules | no marker | 0 on the filled GDS (862 rules) | 040 | d47ef31 |
| Hand-off set | views stand alone and match sign-off | 3 of 3 checks: replay within 5 ps, models within 8.33 ps, LEF exact; +0.277 ns setup and +0.076 ns hold with Liberty 0.1.4 | 040 | d47ef31 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` from a clean checkout, 31 checks passed, record 24 of 24; 13 of 13 `make signoff` steps | 040 | d47ef31 |

## Release 1.3

Release 1.3 is commit b21363c, tagged v1.3. It cuts the power of both variants by gating
the clocks of registers that mostly hold, and leaves the function, the ports, the pin order,
the outline and the macros as they were. The RTL changed after its freeze for this reason, given by the power report of run 034,
and is frozen again at commit de272f5. Since release 1.2:

- 107 clock gates at two lanes and 111 at four, each on `sg13g2_slgcp_1` with its test
  enable on `scan_en`, clock the queue entries, the queues' issue registers, the crossbar's
  lane registers, the event counters, the configuration registers, the read data and the
  readout's words only when they load (specification, section Clock gates for power). No
  flop was added, and the chains stay as they were.
- `make gate-proofs` proves every gated unit equal to release 1.2's, with narrowed enables
  that must differ, and `make mutant-proofs` proves the one surviving gate mutant equal.
- The clock tree stage moves each gated branch's root buffer off its gate, and the core
  reset's top buffer off its bypass mux, so neither root net is a stub.
- The two-lane block's rail stacks take four cuts a level, as the derivative's do.
- `make power-groups`, `make power-before-after` and `make sram-energy` split and compare
  the sign-off power.
- The testbench of release 1.2 is among the locked limits, unchanged.

From a clean checkout of the release commit, each variant gave SIGNOFF PASS with
`make signoff SIGNOFF_FLAGS=--release` (31 checks passed, record 24 of 24 against run 036)
and passed 13 of 13 `make signoff` steps. `make handoff` built each set in a folder of its
own with 3 of 3 checks, and the kit's extra DRC rules passed on both filled GDS files
(run 037). The netlists and filled layouts are byte for byte those of run 036. `.ci/run`
passed on a fresh clone of the release commit with an empty HOME, 9 passed and 0 failed
for each variant, in 21 min 27 s. Later commits change documents and run records only.

### Power at the workload, typical corner

The target is at least 20% below release 1.2's sign-off power in each variant. The last
column takes the SRAMs at 36.0 pJ a read and 42.3 pJ a write, from the SRAM data, at the
workload's rates (`make sram-energy`), in place of the 1.3 to 2.5 mW that the sign-off power
books for them, and is an estimate.

| Variant | Release 1.2 (run 034) | Release 1.3 (run 037) | Change | Target | With the SRAM data *(est.)* |
|---|---|---|---|---|---|
| `plumbago` | 41.58 mW | 23.78 mW | -42.8% | at most 33.26 mW | 31.58 mW (49.42 mW before) |
| `plumbago_four_lane` | 51.05 mW | 31.38 mW | -38.5% | at most 40.84 mW | 41.67 mW (61.41 mW before) |

| Group, flops and their leaf buffers | `plumbago`, run 034 and run 036 (mW) | `plumbago_four_lane`, run 034 and run 036 (mW) |
|---|---|---|
| Queue storage (64 gates) | 11.01, 0.43 | 11.22, 0.58 |
| Queue issue registers (8) | 1.38, 0.14 | 1.43, 0.25 |
| Event counters (13) | 2.74, 0.14 | 2.72, 0.14 |
| Configuration registers (12) | 1.12, 0.09 | 1.11, 0.11 |
| Register read data (1) | 0.21, 0.01 | 0.22, 0.01 |
| Readout data registers (5) | 1.08, 0.12 | 1.09, 0.13 |
| Crossbar compare and merged (4 and 8) | 0.87, 0.25 | 1.79, 0.61 |
| Front end, bank pipelines and the rest | 16.65, 17.18 | 21.31, 21.03 |
| Clock tree above the leaf buffers, gates included | 2.44, 1.59 | 2.49, 1.29 |
| Combinational cells | 2.76, 2.48 | 5.28, 4.75 |
| SRAMs | 1.31, 1.35 | 2.40, 2.47 |

The specification (section Power) gives the split by unit and the clock tree's counts.

Release 1.2 is commit c6c298a, tagged v1.2 (run 034), release 1.1 is commit 848b897, tagged
v1.1 (run 022), and release 1.0 is commit d9623c2, tagged v1.0 (run 016).

## Four-lane derivative

`plumbago_four_lane` is the released design with four peak lanes, so it sustains two
updates per cycle and loses no peak to the lanes. The RTL differs only in the define
`PLUMBAGO_PEAK_LANES`, set to 4 in its design JSON, and the top module is `plumbago` in
both. It has its own sign-off configuration (`signoff/plumbago_four_lane.toml`), build
folder and record rows, and `make ... VARIANT=plumbago_four_lane` builds it. Its outline
is fixed from its placed area at 53%: a core of 2904.48 by 1311.66 um (200 um channels) in
a die of 2944.80 by 1357.02 um, 3,996,152 um2, 2.17 to 1. Its rail stacks took four cuts a
level from the start, since three gave 84.1% current density (run 023), and the released
block has taken four too since release 1.3. The derivation is in the
specification (section Four-lane derivative), and its history in runs 023 to 031.

## 140 MHz speed grade

`plumbago_140mhz` is the released two-lane block at a core period of 7.143 ns: the same
RTL, outline, pins, macros, grid and flow, with the core period and an SRAM clock lead of
0.8 ns set in `flow/variants/plumbago_140mhz.mk`. Its design JSON
(`designs/plumbago_140mhz.json`) is `design.json` with that period, so the bench runs at
it, and its sign-off configuration (`signoff/plumbago_140mhz.toml`) sets the period on the
functional mode. The unit table that showed the RTL needs no change, the SRAM clock lead
and the four attempts at its global-route overflow are in the specification (section
140 MHz speed grade), and its history in runs 038 and 039.

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports and registers, the contract for the model and testbench
- `doc/design_review.rst`: the plan review and what covers each finding
- `doc/integration.rst`: notes for chip integration
- `doc/eco1_places.rst`: the places of the ECO's revision tie pairs and spare groups, generated
- `runs/index.rst`: the table of runs, with a record of each run that decided something

## Build and test

The targets write under `build/VARIANT/`, which is never committed. `VARIANT` is
`plumbago` (the two-lane block, the default), `plumbago_four_lane` or `plumbago_140mhz`, the
three release 1.4 layouts, or `plumbago_eco1`, `plumbago_four_lane_eco1` or
`plumbago_140mhz_eco1`, the three sets of release 1.5, each the ECO `eco1` on its base's
layout. Their settings are in `flow/variants/`. `make design-json VARIANT=...` writes a
variant's design JSON from `design.json`.

An ECO variant builds its base in the base's own folder with the unchanged flow, checks it
against run 040 (`make base-check`), applies the patches in `eco/` to a copy of `rtl/`,
`tb/` and `tests/` in `build/VARIANT/copy/` (`make eco-copy`), synthesizes the copy, and
makes its `6_eco` stage from the base's routed and repaired database with `flow/eco1.tcl`;
`make fill` and everything after it are as for the bases. `make signoff` of an ECO variant
adds the base check and the revision-bit steps to the others (16 steps).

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
| `make unit-table` | each unit's worst setup and hold slack after the clock tree, with gate enables, SRAM inputs, outputs, and per-bank lead, read, loop (cells and wire) |
| `make bank-slack` | per bank on the final layout: SRAM clock lead, update loop, read, SRAM input setup (slow) and hold (fast) |
| `make gate-proofs` | equivalence proofs of every clock gate against release 1.2, with narrowed enables that must differ |
| `make mutant-proofs` | equivalence proof of the mutant that no port can show |
| `make power-groups` | power by unit and register group from a sign-off run, with the clock tree's counts |
| `make power-before-after` | the same for two runs side by side (`BEFORE_RUN=...`) |
| `make sram-energy` | the SRAMs' power from their data at the workload's rates, an estimate |
| `make late-shot-count` | the late `SHOT_COUNT` run in Verilator and the simulator, outside the sign-off bench |
| `make trunk-glitch` | noise estimate on the clock, reset and scan-enable trunks |
| `make base-check` | an ECO variant's base rebuilt and compared with run 040's netlist and filled DEF |
| `make eco-copy` | an ECO variant's copy of `rtl/`, `tb/` and `tests/` with the patches in `eco/` |
| `make revision-bits` | each `BLOCK_ID` revision bit traced in the final netlist to its own tie cell, the other of its pair beside it |
| `make revision-bits-fault` | the same check on a copy of the final netlist with bit 2 cut, which must fail |
| `make eco-picture` | the ECO's final layout with its cells and the spare groups ringed (`doc/layout_eco1.png`) |
| `make eco-places` | the places of the revision tie pairs and spare groups of the three ECO builds (`doc/eco1_places.rst`) |
| `make lef-compare` | an ECO set's hand-off LEF against release 1.4's |
| `make ci` | the CI run |

CI runs `make ci`, which runs the six configurations side by side, each into its own log
(`build/ci/`), and prints the logs in order once all have ended. The bases run the frozen
RTL's flow through placement with its proofs; each ECO configuration runs the lock, design
and bench checks of its copy, so every set's `BLOCK_ID` is simulated. Each step covers:

| CI step | Covers | `plumbago` | `plumbago_four_lane` | `plumbago_140mhz` | the three `*_eco1` |
|---|---|---|---|---|---|
| `ci-signoff` | the sign-off command's lock, design, bench, coverage and mutant checks on the RTL | yes | yes | no: `ci-design`, lock and design only, since its RTL and bench are `plumbago`'s | no |
| `ci-place` | synthesis and the flow through placement, with the floorplan's, placement's and trees' own checks | yes | yes | yes | no |
| `ci-equiv` | the placed netlist proved equal to the RTL | yes | yes | yes | no |
| `ci-early` | the sign-off command's early checks on the placed layout (`constrained`, `sdc`, `exceptions`) | yes | yes | yes | no |
| `ci-floorplan` | the floorplan check: macros, keep-outs, utilization 53 +- 2%, pin order, chains | yes | yes | yes | no |
| `ci-scan` | the scan shift simulation of the placed netlist, every chain | yes | yes | yes | no |
| `gate-proofs`, `mutant-proofs` | the clock gates against release 1.2, and the surviving gate mutant | yes | yes | no, `plumbago`'s | no |
| `late-shot-count` | the late `SHOT_COUNT` run in Verilator and the simulator | yes | yes | no, `plumbago`'s | no |
| `ci-eco` | the sign-off command's lock, design and bench checks on the ECO copy, with `FIGURE ident` | no | no | no | yes |

Layout beyond placement, the sign-off run and the other own checks are in `make signoff`,
not in CI.

## Tools

- `signoff`, the installed sign-off command, is the project's sign-off
  (`signoff help` lists its checks).
- Synthesis, place and route, simulation and equivalence use the team's tools, described
  with their versions and the step each runs in `tools/README.rst`.
- The open tools are OpenROAD, KLayout, Verilator, Magic and Netgen.
- The kit is IHP SG13G2, read from `$PDK_ROOT`.
