Plumbago-PSA release notes
==========================

Plumbago-PSA, the peak-detecting spectrum averager, is released as tagged commits of this
repository. Each release was built from a clean checkout of its commit in a release run,
which gave SIGNOFF PASS with ``--release`` in every configuration of the release. The
README holds the current release's targets and results and the open items.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit and tag
     - Release run
     - Configurations
     - Change
   * - 1.6
     - e623fa6, ``v1.6``
     - 047
     - the six of releases 1.4 and 1.5, and ``plumbago_square``
     - the square derivative ``plumbago_square``
   * - 1.5
     - 9e12be0, ``v1.5``
     - 043
     - ``plumbago_eco1``, ``plumbago_four_lane_eco1``, ``plumbago_140mhz_eco1``
     - ``BLOCK_ID`` and spare cells, as the ECO ``eco1`` on the release 1.4 layouts
   * - 1.4
     - d47ef31, ``v1.4``
     - 040
     - ``plumbago``, ``plumbago_four_lane``, ``plumbago_140mhz``
     - the 140 MHz speed grade
   * - 1.3
     - b21363c, ``v1.3``
     - 037
     - ``plumbago``, ``plumbago_four_lane``
     - clock gates for power
   * - 1.2
     - c6c298a, ``v1.2``
     - 034
     - ``plumbago``, ``plumbago_four_lane``
     - the four-lane derivative
   * - 1.1
     - 848b897, ``v1.1``
     - 022
     - ``plumbago``
     - metal fill, and a defined ``SHOT_COUNT`` write in Acquiring
   * - 1.0
     - d9623c2, ``v1.0``
     - 016
     - ``plumbago``
     - first release, signed off unfilled

Release 1.6
-----------

Release 1.6 is commit e623fa6, tagged ``v1.6``. It adds ``plumbago_square``, release 1.5's
two-lane design as a new layout in a square outline for a chip whose front end is on the
block's west side and whose control bus, clocks and scan are on its east side (block
specification, section Release 1.6: square derivative). Since release 1.5:

- ``plumbago_square`` builds the copy of release 1.5's RTL and bench with set 4, so
  ``BLOCK_ID`` reads 0x0000_0140, and runs the normal layout flow with its own floorplan
  script. The copy's make rules moved into ``eco/copy.mk``, which the ECO variants and the
  derivative share. ``rtl/``, ``tb/`` and ``tests/`` did not change.
- Outline 1933.44 by 1939.14 um, sized by the released rule with the spare groups' area; the
  banks in four corner pairs with 220 um channels opening toward the centre; the front-end
  pins on the west edge and the control pins on the east, on Metal3, each in its released
  edge's order running north to south. Four floorplans were judged at placement and global
  route (run 044).
- The spare groups (59) and revision tie pairs go in at placement, after the timing-driven
  global placement and before repair. The scan chains are ordered from the east edge. Tree
  leaves with pins on both sides of a macro take the tree spacing rule.
- The floorplan check, the hand-off pin-order writer and the places report take the pin
  sides and macro arrangement from the variant. ``make released-check`` and each released
  configuration's ``build-check`` step hold the six released builds to runs 040 and 043 byte
  for byte. ``make overflow-report`` gives the global route's overflow in every layout
  variant, and ``make extra-drc`` runs the kit's extra DRC rules.
- ``patience = 2`` in the common sign-off configuration: the gate-level runs take up to two
  thirds of the command's per-run limit on an idle machine, and one per base ran out of it
  in run 043 on an overloaded machine.
- CI adds the derivative: lock, design and bench on its copy, the flow through placement,
  the placed netlist's equivalence, the early checks, the floorplan check and scan shift.

From one clean checkout of the release commit (run 047), all seven configurations gave
SIGNOFF PASS with ``make signoff SIGNOFF_FLAGS=--release`` and passed every ``make signoff``
step (15 in each base, 17 in each ECO set, 19 in the derivative). The six released builds
were byte for byte those of runs 040 and 043. The derivative gave +0.557 ns setup, +0.080 ns
hold, 23.58 mW at the workload, 0.073% IR drop, ``bench_ident`` 320 and 44 gcell edges of
global-route overflow (37 in run 044's floorplan before six scan_en leaves took the spacing
rule); its hand-off set passed 3 of 3 checks, and the kit's extra DRC rules (862) passed on its filled GDS. ``.ci/run`` passed on a fresh clone
of the release commit with an empty HOME, the seven configurations side by side, in 17 min 44 s
while the derivative's extra DRC run shared the machine.

Release 1.6 targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of release 1.6's release run 047, one table a layout, as the README gave them
while release 1.6 was current. The sign-off extraction does not see the metal fill, so the
timing figures are without it. Those marked *est.* add to the sign-off figure the change that
the fill makes on the router's extraction of the same layout (``make fill-timing``), on the
ECO layouts of run 041 for the release 1.5 sets, on run 036's 120 MHz layouts for the bases and
on run 039's layout for the speed grade. An empty cell is a figure that the configuration's
table did not list.

``plumbago_square``, two lanes at 120 MHz in a square outline
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns, slack at least 0
     - \+0.557 ns; the fill stage's router extraction gives +0.574 ns without fill and +0.506 ns with it
     - 047
     - e623fa6
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.360 ns slow, +0.080 ns fast
     - 047
     - e623fa6
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - 047
     - e623fa6
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.79 ns setup, +0.080 ns hold; 9 chains (8 of 741 to 742 flops, 1 of 86) ordered from the east edge shift clean, spare flops on none
     - 047
     - e623fa6
   * - Clock uncertainty, port budgets
     - as ``plumbago``
     - as specified, ``sdc`` check passes
     - 047
     - e623fa6
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.130 ns (sign-off), 0.105 ns (own check)
     - 047
     - e623fa6
   * - Clock latency and skew, slow corner
     - reported
     - ``core_clk`` latency 1.827 ns and skew 0.228 ns (sign-off); insertion delay 1.289 to 2.021 ns, mean 1.916 ns (own check); ``apb_pclk`` mean 0.483 ns
     - 047
     - e623fa6
   * - Power at the workload, typical corner
     - at most 33.26 mW (two-lane target)
     - 23.58 mW
     - 047
     - e623fa6
   * - Die area, outline aspect
     - at most 3,890,000 um2, 0.9 to 1.1
     - 3,749,211 um2 (1933.44 x 1939.14 um), 0.997
     - 047
     - e623fa6
   * - Utilization
     - 53 +- 1% placed
     - 53.7% placed, 54.6% routed
     - 047
     - e623fa6
   * - Static IR drop
     - at most 1.5% per rail
     - 0.073% (0.87 mV) at 23.58 mW
     - 047
     - e623fa6
   * - Grid current density
     - at most 80% of the LEF's limit
     - 61.9% (a Via1 cut of ``VSS``)
     - 047
     - e623fa6
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 3.2% (sign-off extraction), 539 nets
     - 047
     - e623fa6
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks
     - \+1.164 ns worst (bank 4)
     - 047
     - e623fa6
   * - SRAM read slack per bank
     - positive
     - \+1.004 ns worst (bank 1)
     - 047
     - e623fa6
   * - SRAM input setup and hold per bank
     - positive
     - \+2.074 ns setup (bank 2), +0.080 ns hold at the fast corner (bank 7); SRAM clock lead 0.28 to 0.65 ns
     - 047
     - e623fa6
   * - Global-route overflow (aim, not a gate)
     - none
     - 44 gcell edges, 58 tracks (the released sets 21 to 38); detailed routing clean (open items)
     - 047
     - e623fa6
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal2 31.7%, highest Metal5 52.9%; TopMetal1 47.7%
     - 047
     - e623fa6
   * - ``BLOCK_ID`` read by the bench (``bench_ident``)
     - 320 (0x0000_0140), goal of the configuration
     - 320 in every run
     - 047
     - e623fa6
   * - Revision bits
     - each traced to its own tie cell, the other of its pair beside it
     - 4 of 4, pairs 1.9 to 3.8 um apart; the check fails with bit 2's tie cut
     - 047
     - e623fa6
   * - Spare groups
     - about one per 200 um square of logic, every bank channel, register file, front end
     - 59 groups of 13 cells; 12 in the 4 bank channels, 18 in the gaps, 27 in the centre; the check fails with a group moved
     - 047
     - e623fa6
   * - Sustained rate, bins spread evenly
     - no drop
     - 1000 per 1000 cycles, 0 dropped
     - 047
     - e623fa6
   * - Same-bin burst, late ``SHOT_COUNT`` write
     - match the model bit for bit
     - pass (``+test=same_bin_burst`` in the bench, ``make late-shot-count``)
     - 047
     - e623fa6
   * - Gate and mutant proofs
     - gates proved against release 1.2
     - pass on the copy (``make gate-proofs``, ``make mutant-proofs``)
     - 047
     - e623fa6
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 047
     - e623fa6
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20 (as ``plumbago_eco1``)
     - 29 of 30, 19 of 20
     - 047
     - e623fa6
   * - DRC, LVS, antenna
     - no marker, no fault
     - 0, 0 and 0 on the filled GDS (main deck)
     - 047
     - e623fa6
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules), run on its own after the sign-off runs
     - 047
     - e623fa6
   * - Hand-off set
     - views stand alone and match sign-off
     - 3 of 3 checks in a folder of its own: replay within 0.05 ps, models within 5.57 ps, LEF matches its 228 west and 105 east pins; +0.224 ns setup and +0.062 ns hold with Liberty 0.1.4
     - 047
     - e623fa6
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 25 of 25; 19 of 19 ``make signoff`` steps
     - 047
     - e623fa6

Release 1.5 sets
^^^^^^^^^^^^^^^^

Run 047 signed off each set again, on builds byte for byte those of run 043. The kit's extra
DRC rules and the hand-off sets stand from run 043.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``plumbago_eco1``
     - ``plumbago_four_lane_eco1``
     - ``plumbago_140mhz_eco1``
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns (7.143 ns at 140 MHz), slack at least 0
     - \+0.913 ns; +0.912 ns with fill *(est.)*
     - \+0.588 ns; +0.509 ns with fill *(est.)*
     - \+0.492 ns; +0.491 ns with fill *(est.)*
     - 047
     - e623fa6
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.292 ns slow, +0.080 ns fast; +0.102 ns fast with fill *(est.)*
     - \+0.301 ns slow, +0.092 ns fast; +0.111 ns fast with fill *(est.)*
     - \+0.372 ns slow, +0.128 ns fast; +0.124 ns fast with fill *(est.)*
     - 047
     - e623fa6
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - all slack checks pass, crossings checked
     - all slack checks pass, crossings checked
     - 047
     - e623fa6
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.82 ns setup, +0.080 ns hold; 9 chains shift clean, spare flops on none
     - \+20.76 ns setup, +0.092 ns hold; 9 chains shift clean, spare flops on none
     - \+21.34 ns setup, +0.128 ns hold; 9 chains shift clean, spare flops on none
     - 047
     - e623fa6
   * - Clock uncertainty, port budgets
     - as specified
     - as specified, ``sdc`` check passes
     - as specified, ``sdc`` check passes
     - as specified, ``sdc`` check passes
     - 047
     - e623fa6
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.183 ns; 0.173 ns with fill *(est.)*
     - 0.121 ns; 0.114 ns with fill *(est.)*
     - 0.126 ns; 0.134 ns with fill *(est.)*
     - 047
     - e623fa6
   * - Power at the workload, typical corner
     - at most 33.26 mW at two lanes and 40.84 mW at four (release 1.3 targets), none at 140 MHz
     - 23.76 mW
     - 31.36 mW
     - 26.73 mW
     - 047
     - e623fa6
   * - Die area, outline aspect
     - as release 1.4, 2.1 to 2.3
     - 3,802,765 um2, 2.21
     - 3,996,152 um2, 2.17
     - 3,802,765 um2, 2.21
     - 047
     - e623fa6
   * - Utilization
     - 53 +- 2%
     - 53.1% placed (base 52.8% and the ECO's 9,215 um2), 54.1% routed
     - 52.9% placed (base 52.6% and the ECO's 11,476 um2), 53.6% routed
     - 53.1% placed (base 52.8% and the ECO's 9,224 um2), 54.0% routed
     - 047
     - e623fa6
   * - Static IR drop
     - at most 1.5% per rail
     - 0.060% (0.72 mV) at 23.76 mW
     - 0.075% (0.90 mV) at 31.36 mW
     - 0.095% (1.14 mV) at 26.73 mW
     - 047
     - e623fa6
   * - Grid current density
     - at most 80% of the LEF's limit
     - 50.7% (a Via1 cut of ``VSS``)
     - 62.8% (a Via1 cut of ``VSS``)
     - 66.7% (a Via1 cut of ``VDD``)
     - 047
     - e623fa6
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 7.9% (sign-off extraction)
     - 2.6% (sign-off extraction)
     - 3.9% (sign-off extraction)
     - 047
     - e623fa6
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks
     - \+1.298 ns worst (bank 6); +1.226 ns with fill *(est.)*
     - \+1.080 ns worst (bank 7); +1.050 ns with fill *(est.)*
     - \+0.845 ns worst (bank 2); +0.811 ns with fill *(est.)*
     - 047
     - e623fa6
   * - SRAM read slack per bank
     - positive
     - \+0.913 ns worst (bank 3); +0.912 ns with fill *(est.)*
     - \+0.729 ns worst (bank 0); +0.693 ns with fill *(est.)*
     - \+0.492 ns worst (bank 4); +0.510 ns with fill *(est.)*
     - 047
     - e623fa6
   * - SRAM input setup and hold per bank
     - positive
     - \+3.851 ns setup (bank 4), +0.080 ns hold at the fast corner (bank 7)
     - \+3.165 ns setup (bank 4), +0.092 ns hold at the fast corner (bank 7)
     - \+1.811 ns setup (bank 6), +0.150 ns hold at the fast corner (bank 5)
     - 047
     - e623fa6
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal5 31.6%, highest Metal5 59.4%; TopMetal1 47.3%
     - all pass; lowest Metal5 27.9%, highest Metal5 59.8%; TopMetal1 47.3%
     - all pass; lowest Metal2 29.5%, highest Metal5 59.2%; TopMetal1 47.3%
     - 047
     - e623fa6
   * - ``BLOCK_ID`` read by the bench (``bench_ident``)
     - 272, 288 and 304 (0x0000_0110, 0x0000_0120 and 0x0000_0130), the configuration's goal
     - 272 in every run, after each reset and written and read back
     - 288 in every run, after each reset and written and read back
     - 304 in every run, after each reset and written and read back
     - 047
     - e623fa6
   * - Base unchanged (``frozen``)
     - ports, placement, clock tree, pins, pin order, outline; no cell moved or removed
     - 7 of 7 items; 742 cells added, 0 moved, 0 removed, 0 resized; 327 nets rerouted
     - 7 of 7 items; 924 cells added, 0 moved, 0 removed, 0 resized; 484 nets rerouted
     - 7 of 7 items; 743 cells added, 0 moved, 0 removed, 0 resized; 327 nets rerouted
     - 047
     - e623fa6
   * - Base rebuilt
     - netlist and filled DEF of run 040
     - byte for byte (``make base-check``)
     - byte for byte (``make base-check``)
     - byte for byte (``make base-check``)
     - 047
     - e623fa6
   * - ``BLOCK_ID`` patch
     - ORs a decode of word 0x00F into each changed ``read_data`` bit; old mux kept
     - 18 cells; ``equiv`` and ``rtl`` pass against the copy's netlist and RTL
     - 18 cells; ``equiv`` and ``rtl`` pass against the copy's netlist and RTL
     - 19 cells; ``equiv`` and ``rtl`` pass against the copy's netlist and RTL
     - 047
     - e623fa6
   * - Revision bits
     - each traced to its own tie cell, the other of its pair beside it
     - 4 of 4, pairs 1.9 to 7.8 um apart; the check fails on a copy with bit 2 cut
     - 4 of 4, pairs 4.2 to 7.6 um apart; the check fails on a copy with bit 2 cut
     - 4 of 4, pairs 1.9 to 5.3 um apart; the check fails on a copy with bit 2 cut
     - 047
     - e623fa6
   * - Spare groups
     - about one per 200 um square of logic, every bank channel, register file, front end
     - 56 groups of 13 cells, 9,043 um2; 12 in the 4 bank channels
     - 70 groups of 13 cells, 11,304 um2; 12 in the 4 bank channels
     - 56 groups of 13 cells, 9,043 um2; 12 in the 4 bank channels
     - 047
     - e623fa6
   * - Sustained rate, bins spread evenly
     - no drop
     - 1000 per 1000 cycles, 0 dropped
     - 2000 per 1000 cycles, 0 dropped
     - 1000 per 1000 cycles, 0 dropped
     - 047
     - e623fa6
   * - Late ``SHOT_COUNT`` write, gate proofs
     - match the model; gates proved against release 1.2
     - pass on the copy (``make late-shot-count``, ``make gate-proofs``, word 0x00F's read left out of the register-file miter)
     - pass on the copy (``make late-shot-count``, ``make gate-proofs``, word 0x00F's read left out of the register-file miter)
     - pass on the copy (``make late-shot-count``, ``make gate-proofs``, word 0x00F's read left out of the register-file miter)
     - 047
     - e623fa6
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 99.7%, 98.7%
     - 99.7%, 99.1%
     - 047
     - e623fa6
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; the survivor of all proved equal
     - 29 of 30, 18 of 20; the survivor of all proved equal
     - 29 of 30, 19 of 20; the survivor of all proved equal
     - 047
     - e623fa6
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 0 and 0 on the filled GDS (main deck)
     - 0 and 0 on the filled GDS (main deck)
     - 047
     - e623fa6
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 0 on the filled GDS (862 rules)
     - 0 on the filled GDS (862 rules)
     - 043
     - 9e12be0
   * - Hand-off set
     - views stand alone and match sign-off; LEF as release 1.4's
     - 3 of 3 checks: replay within 0.05 ps, models within 4.82 ps; +0.688 ns setup and +0.064 ns hold with Liberty 0.1.4; LEF equal to release 1.4's byte for byte
     - 3 of 3 checks: replay within 0.05 ps, models within 8.33 ps; +0.277 ns setup and +0.075 ns hold with Liberty 0.1.4; LEF as release 1.4's but for one pin's antenna areas (open items)
     - 3 of 3 checks: replay within 0.05 ps, models within 7.53 ps; +0.404 ns setup and +0.103 ns hold with Liberty 0.1.4; LEF as release 1.4's but for one pin's antenna areas (open items)
     - 043
     - 9e12be0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 32 checks passed, record 25 of 25; 17 of 17 ``make signoff`` steps (the build check added)
     - SIGNOFF PASS with ``--release`` from a clean checkout, 32 checks passed, record 25 of 25; 17 of 17 ``make signoff`` steps (the build check added)
     - SIGNOFF PASS with ``--release`` from a clean checkout, 32 checks passed, record 25 of 25; 17 of 17 ``make signoff`` steps (the build check added)
     - 047
     - e623fa6

Release 1.4 bases
^^^^^^^^^^^^^^^^^

Run 047 rebuilt the bases byte for byte as in run 040 and signed them off again. The kit's
extra DRC rules and the hand-off sets stand from run 040.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``plumbago``
     - ``plumbago_four_lane``
     - ``plumbago_140mhz``
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns (7.143 ns at 140 MHz), slack at least 0
     - \+0.913 ns; +0.912 ns with fill *(est.)*
     - \+0.588 ns; +0.511 ns with fill *(est.)*
     - \+0.492 ns; +0.492 ns with fill *(est.)*
     - 047
     - e623fa6
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.292 ns slow, +0.080 ns fast; +0.102 ns fast with fill *(est.)*
     - \+0.302 ns slow, +0.092 ns fast; +0.112 ns fast with fill *(est.)*
     - \+0.372 ns slow, +0.128 ns fast; +0.124 ns fast with fill *(est.)*
     - 047
     - e623fa6
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     -
     - all slack checks pass, crossings checked
     - 047
     - e623fa6
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.82 ns setup, +0.080 ns hold; 9 chains shift clean
     - \+20.76 ns setup, +0.092 ns hold; 9 chains shift clean
     - \+21.34 ns setup, +0.128 ns hold; 9 chains shift clean
     - 047
     - e623fa6
   * - Clock uncertainty
     - setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns
     - as specified, ``sdc`` check passes
     -
     - as specified, ``sdc`` check passes
     - 047
     - e623fa6
   * - Port budgets
     - samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns, scan 40% of the period
     - as specified, ``sdc`` check passes
     -
     - as specified, ``sdc`` check passes
     - 047
     - e623fa6
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.183 ns; 0.173 ns with fill *(est.)*
     - 0.121 ns; 0.114 ns with fill *(est.)*
     - 0.126 ns (sign-off), 0.115 ns (own check); 0.134 ns with fill *(est.)*
     - 047
     - e623fa6
   * - Power at the workload, typical corner
     - at most 33.26 mW at two lanes and 40.84 mW at four (release targets), none at 140 MHz
     - 23.78 mW
     - 31.38 mW
     - 26.76 mW
     - 047
     - e623fa6
   * - Cells
     - size bar 93,000 at four lanes (1.5 times 62,000)
     -
     - 42,222 synthesized, 38,602 logic cells
     -
     - 047
     - e623fa6
   * - Die area
     - at most 3,802,800 um2 (3,996,200 um2 at four lanes)
     - 3,802,765 um2 (2899.20 x 1311.66 um)
     - 3,996,152 um2 (2944.80 x 1357.02 um)
     - 3,802,765 um2 (2899.20 x 1311.66 um), the released outline
     - 047
     - e623fa6
   * - Outline aspect, width over height
     - 2.1 to 2.3
     - 2.21
     - 2.17
     - 2.21
     - 047
     - e623fa6
   * - Utilization
     - 53 +- 2%
     - 52.8% placed, 53.9% routed
     - 52.6% placed, 53.3% routed
     - 52.8% placed, 53.8% routed
     - 047
     - e623fa6
   * - Routing layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - as specified, TopMetal2 free
     -
     -
     - 047
     - e623fa6
   * - Static IR drop
     - at most 1.5% per rail (the block's half of 3%)
     - 0.060% (0.72 mV) at 23.78 mW
     - 0.075% (0.90 mV) at 31.38 mW
     - 0.095% (1.14 mV) at 26.76 mW
     - 047
     - e623fa6
   * - Grid current density
     - every segment and cut at most 80% of the LEF's limit
     - 50.8% (a Via1 cut of ``VSS``), four cuts a level
     - 62.8% (a Via1 cut of ``VSS``), four cuts a level
     - 66.8% (a Via1 cut of ``VDD``), four cuts a level
     - 047
     - e623fa6
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 7.9% (sign-off extraction); ``scan_en`` root 0.0%, core reset root 0.0% (684 um)
     - 2.6% (sign-off extraction); ``scan_en`` root 0.3%, core reset root 0.0% (494 um)
     - 3.9% (sign-off extraction), roots as ruled trunks
     - 047
     - e623fa6
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks, and at 140 MHz at least 0.27 ns at placement
     - \+1.298 ns worst (bank 6); +1.227 ns with fill *(est.)*
     - \+1.080 ns worst (bank 7); +1.051 ns with fill *(est.)*
     - \+0.845 ns worst (bank 2); +0.811 ns with fill *(est.)*; +0.617 ns at placement
     - 047; 038 for the placement figure
     - e623fa6
   * - SRAM read slack per bank
     - positive
     - \+0.913 ns worst (bank 3); +0.912 ns with fill *(est.)*
     - \+0.729 ns worst (bank 0); +0.693 ns with fill *(est.)*
     - \+0.492 ns worst (bank 4); +0.510 ns with fill *(est.)*; SRAM clock lead 0.99 to 1.58 ns
     - 047
     - e623fa6
   * - SRAM input setup and hold per bank
     - positive
     -
     -
     - \+1.811 ns setup (bank 6), +0.150 ns hold at the fast corner (bank 5)
     - 047
     - e623fa6
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal5 31.6%, highest Metal5 59.4%; TopMetal1 47.3%
     - all pass; lowest Metal5 28.0%, highest Metal5 59.8%; TopMetal1 47.3%
     - all pass; lowest Metal2 29.6%, highest Metal5 59.2%; TopMetal1 47.3%
     - 047
     - e623fa6
   * - Same-bin burst on every lane into every bank
     - matches the model bit for bit
     - passes (``+test=same_bin_burst``)
     -
     -
     - 047
     - e623fa6
   * - Peak lanes
     - 2 (4 in ``plumbago_four_lane``)
     -
     - 4 (``INFO``)
     - 2
     - 047
     - e623fa6
   * - Sustained rate, bins spread evenly
     - ``PEAK_LANES``/2 updates per cycle with no drop (1000 per 1000 cycles at two lanes, at least 2000 at four)
     - 1000 per 1000 cycles, 0 dropped
     - 2000, 0 dropped, four peaks in every second cycle
     - 1000, 0 dropped
     - 047
     - e623fa6
   * - Late ``SHOT_COUNT`` write
     - matches the model bit for bit
     - passes (``make late-shot-count``)
     - passes (``make late-shot-count``)
     - passes at 7.143 ns (``make late-shot-count``)
     - 047
     - e623fa6
   * - Clock gates
     - each proved against release 1.2, narrowed enables differ
     - 11 proofs equal, 7 controls differ (``make gate-proofs``)
     - 11 proofs equal, 7 controls differ (``make gate-proofs``)
     - 11 proofs equal, 7 controls differ
     - 047
     - e623fa6
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 99.7%, 98.7%
     - 99.7%, 99.1%
     - 047
     - e623fa6
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20; the survivor of all proved equal
     - 29 of 30, 18 of 20; the survivor of all proved equal
     - 29 of 30, 18 of 20; the survivor of all proved equal
     - 047
     - e623fa6
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 0 and 0 on the filled GDS (main deck)
     - 0 and 0 on the filled GDS (main deck)
     - 047
     - e623fa6
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 0 on the filled GDS (862 rules)
     - 0 on the filled GDS (862 rules)
     - 040
     - d47ef31
   * - Hand-off set
     - views stand alone and match sign-off
     - 3 of 3 checks: replay within 5 ps, models within 4.82 ps, LEF exact; +0.688 ns setup and +0.064 ns hold with Liberty 0.1.4
     - 3 of 3 checks: replay within 5 ps, models within 8.33 ps, LEF exact; +0.277 ns setup and +0.076 ns hold with Liberty 0.1.4
     - 3 of 3 checks: replay within 0.05 ps, models within 7.53 ps, LEF exact; +0.405 ns setup and +0.103 ns hold with Liberty 0.1.4
     - 040
     - d47ef31
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 24 of 24; 15 of 15 ``make signoff`` steps (the build check and the overflow report added)
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 24 of 24; 15 of 15 ``make signoff`` steps (the build check and the overflow report added)
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 24 of 24; 15 of 15 ``make signoff`` steps
     - 047
     - e623fa6


Release 1.5
-----------

Release 1.5 is commit 9e12be0, tagged ``v1.5``. It is the block's first functional change
after release, made the way a released layout is changed, as the ECO ``eco1`` on each set's
release 1.4 routed database. The outline, pins, pin order, SRAMs, grid, clock tree and every
placed cell of release 1.4 stay where they are. Its three sets are the ECO configurations
``plumbago_eco1``, ``plumbago_four_lane_eco1`` and ``plumbago_140mhz_eco1``. Since release
1.4:

- ``BLOCK_ID`` at 0x03C reads 0x0000_0110, 0x0000_0120 and 0x0000_0130 in the three sets.
  Bits 15:8 hold the base-layer revision (1), bits 7:4 the set and bits 3:0 the metal
  revision (0). Each metal revision bit comes from a tie cell of its own with the other
  value's tie cell beside it, for a later metal-only change. Chip software tells the sets
  apart by it (interface, section Block identification, and the integration notes).
- Spare groups of 13 cells (two NAND2, two NOR2, two inverters, AOI21, OAI21, MUX2, a scan
  flop with reset, two tie-lows and a tie-high) stand about one to each 200 um square of
  logic, in every bank channel, beside the register file and at the front end
  (``flow/spare_cells.tcl``). There are 56 in each two-lane set and 70 in the four-lane set.
- ``rtl/`` and ``tb/`` are as release 1.4. In ``tests/`` only the make includes
  ``tests/gates/gates.mk`` and ``tests/mutants/mutants.mk`` changed, and no test changed.
  The proof script became the variable ``GATE_SCRIPT``, so that an ECO variant runs its
  copy's script (``git diff v1.4 --stat -- rtl tb tests`` lists those two files only).
- Make still builds the three release 1.4 layouts byte for byte, and they keep their
  sign-off as the bases. The RTL, bench, model and proof changes are patches in ``eco/``,
  which make applies to a copy. An ECO variant rebuilds its base, checks it against run 040,
  synthesizes the copy with the release settings and patches the base's database before
  fill (``flow/eco1.tcl``). The patch adds 18 or 19 cells for ``BLOCK_ID``, moves or removes
  no base cell, and routes again the 16 nets whose pins changed.
- Each ECO configuration keeps its base under ``[frozen]`` (ports, placement, clock tree,
  pins, pin order, outline), holds ``cells_moved`` and ``cells_removed`` at 0 and
  ``bench_ident`` at its set's value, and proves the final netlist against the copy's
  synthesized netlist and RTL. Own steps add the base check and a trace of each revision bit
  to its own tie cell, which is also seen to fail on a netlist with a bit cut.
- CI runs the six configurations side by side, the ECO ones with the lock, design and bench
  checks of their copies, so every set's ``BLOCK_ID`` is simulated on every landing.

Run 041 compared each ECO configuration with its base's release 1.4 record through the
sign-off command's record check. Of the shared figures 23 of 23 were within 2% (cell area
+1.24 to +1.39%, power -0.1%, setup and hold within 0.1 ps). IR drop, current density, trunk
coupling and the per-bank slacks are unchanged to the digits reported. Run 042 recorded the
ECO configurations.

From one clean checkout of the release commit (run 043), each ECO configuration gave SIGNOFF
PASS with ``make signoff SIGNOFF_FLAGS=--release`` (32 checks passed, ``frozen`` among them,
record 25 of 25 against run 042) and passed 16 of 16 ``make signoff`` steps. ``make
handoff`` built each ECO set in a folder of its own with 3 of 3 checks. Its LEF is release
1.4's byte for byte in ``plumbago_eco1`` and differs in one pin's antenna areas in the other
two (open items of the README). The kit's extra DRC rules (862) passed on each ECO set's
filled GDS. The bases rebuilt byte for byte as in run 040, and the ECO builds as in run 041.
The three bases passed 13 of 13 steps each and gave SIGNOFF PASS with ``--release`` (31
checks, record 24 of 24 against run 040) on a repeated sign-off run. Their first runs had each
lost a gate-level run to a time-out on an overloaded machine (open items of the README).
``.ci/run`` passed on a fresh clone of the release commit with an empty HOME, the six
configurations side by side (9, 9 and 6 steps for the bases, the lock, design and bench
checks for each ECO), in 12 min 51 s while three extra DRC runs shared the machine. The
commits after it change documents and run records only, up to the start of release 1.6.

Release 1.5 targets and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the run and commit in its row. The sign-off extraction does not see the
metal fill, so the timing figures are without it. Those marked *est.* add to the sign-off
figure the change that the fill makes on the router's extraction of the same layout (``make
fill-timing`` on the ECO layouts of run 041, which run 043 rebuilt byte for byte).

``plumbago_140mhz_eco1``, two lanes at 140 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 7.143 ns, slack at least 0
     - \+0.492 ns; +0.491 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.372 ns slow, +0.128 ns fast; +0.124 ns fast with fill *(est.)*
     - 043
     - 9e12be0
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - 043
     - 9e12be0
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+21.34 ns setup, +0.128 ns hold; 9 chains shift clean, spare flops on none
     - 043
     - 9e12be0
   * - Clock uncertainty, port budgets
     - as specified
     - as specified, ``sdc`` check passes
     - 043
     - 9e12be0
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.126 ns; 0.134 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - Power at the workload, typical corner
     - none set
     - 26.73 mW
     - 043
     - 9e12be0
   * - Die area, outline aspect
     - as release 1.4, 2.1 to 2.3
     - 3,802,765 um2, 2.21
     - 043
     - 9e12be0
   * - Utilization
     - 53 +- 2%
     - 53.1% placed (base 52.8% and the ECO's 9,224 um2), 54.0% routed
     - 043
     - 9e12be0
   * - Static IR drop
     - at most 1.5% per rail
     - 0.095% (1.14 mV) at 26.73 mW
     - 043
     - 9e12be0
   * - Grid current density
     - at most 80% of the LEF's limit
     - 66.7% (a Via1 cut of ``VDD``)
     - 043
     - 9e12be0
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 3.9% (sign-off extraction)
     - 043
     - 9e12be0
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks
     - \+0.845 ns worst (bank 2); +0.811 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - SRAM read slack per bank
     - positive
     - \+0.492 ns worst (bank 4); +0.510 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - SRAM input setup and hold per bank
     - positive
     - \+1.811 ns setup (bank 6), +0.150 ns hold at the fast corner (bank 5)
     - 043
     - 9e12be0
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal2 29.5%, highest Metal5 59.2%; TopMetal1 47.3%
     - 043
     - 9e12be0
   * - ``BLOCK_ID`` read by the bench (``bench_ident``)
     - 304 (0x0000_0130), goal of the configuration
     - 304 in every run, after each reset and written and read back
     - 043
     - 9e12be0
   * - Base unchanged (``frozen``)
     - ports, placement, clock tree, pins, pin order, outline; no cell moved or removed
     - 7 of 7 items; 743 cells added, 0 moved, 0 removed, 0 resized; 327 nets rerouted
     - 043
     - 9e12be0
   * - Base rebuilt
     - netlist and filled DEF of run 040
     - byte for byte (``make base-check``)
     - 043
     - 9e12be0
   * - ``BLOCK_ID`` patch
     - ORs a decode of word 0x00F into each changed ``read_data`` bit; old mux kept
     - 19 cells; ``equiv`` and ``rtl`` pass against the copy's netlist and RTL
     - 043
     - 9e12be0
   * - Revision bits
     - each traced to its own tie cell, the other of its pair beside it
     - 4 of 4, pairs 1.9 to 5.3 um apart; the check fails on a copy with bit 2 cut
     - 043
     - 9e12be0
   * - Spare groups
     - about one per 200 um square of logic, every bank channel, register file, front end
     - 56 groups of 13 cells, 9,043 um2; 12 in the 4 bank channels
     - 043
     - 9e12be0
   * - Sustained rate, bins spread evenly
     - no drop
     - 1000 per 1000 cycles, 0 dropped
     - 043
     - 9e12be0
   * - Late ``SHOT_COUNT`` write, gate proofs
     - match the model; gates proved against release 1.2
     - pass on the copy (``make late-shot-count``, ``make gate-proofs``, word 0x00F's read left out of the register-file miter)
     - 043
     - 9e12be0
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 043
     - 9e12be0
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; the survivor of all proved equal
     - 043
     - 9e12be0
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 043
     - 9e12be0
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 043
     - 9e12be0
   * - Hand-off set
     - views stand alone and match sign-off; LEF as release 1.4's
     - 3 of 3 checks: replay within 0.05 ps, models within 7.53 ps; +0.404 ns setup and +0.103 ns hold with Liberty 0.1.4; LEF as release 1.4's but for one pin's antenna areas (open items of the README)
     - 043
     - 9e12be0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 32 checks passed, record 25 of 25; 16 of 16 ``make signoff`` steps
     - 043
     - 9e12be0

``plumbago_eco1``, two lanes at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns, slack at least 0
     - \+0.913 ns; +0.912 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.292 ns slow, +0.080 ns fast; +0.102 ns fast with fill *(est.)*
     - 043
     - 9e12be0
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - 043
     - 9e12be0
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.82 ns setup, +0.080 ns hold; 9 chains shift clean, spare flops on none
     - 043
     - 9e12be0
   * - Clock uncertainty, port budgets
     - as specified
     - as specified, ``sdc`` check passes
     - 043
     - 9e12be0
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.183 ns; 0.173 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - Power at the workload, typical corner
     - at most 33.26 mW (release 1.3 target)
     - 23.76 mW
     - 043
     - 9e12be0
   * - Die area, outline aspect
     - as release 1.4, 2.1 to 2.3
     - 3,802,765 um2, 2.21
     - 043
     - 9e12be0
   * - Utilization
     - 53 +- 2%
     - 53.1% placed (base 52.8% and the ECO's 9,215 um2), 54.1% routed
     - 043
     - 9e12be0
   * - Static IR drop
     - at most 1.5% per rail
     - 0.060% (0.72 mV) at 23.76 mW
     - 043
     - 9e12be0
   * - Grid current density
     - at most 80% of the LEF's limit
     - 50.7% (a Via1 cut of ``VSS``)
     - 043
     - 9e12be0
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 7.9% (sign-off extraction)
     - 043
     - 9e12be0
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks
     - \+1.298 ns worst (bank 6); +1.226 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - SRAM read slack per bank
     - positive
     - \+0.913 ns worst (bank 3); +0.912 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - SRAM input setup and hold per bank
     - positive
     - \+3.851 ns setup (bank 4), +0.080 ns hold at the fast corner (bank 7)
     - 043
     - 9e12be0
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal5 31.6%, highest Metal5 59.4%; TopMetal1 47.3%
     - 043
     - 9e12be0
   * - ``BLOCK_ID`` read by the bench (``bench_ident``)
     - 272 (0x0000_0110), goal of the configuration
     - 272 in every run, after each reset and written and read back
     - 043
     - 9e12be0
   * - Base unchanged (``frozen``)
     - ports, placement, clock tree, pins, pin order, outline; no cell moved or removed
     - 7 of 7 items; 742 cells added, 0 moved, 0 removed, 0 resized; 327 nets rerouted
     - 043
     - 9e12be0
   * - Base rebuilt
     - netlist and filled DEF of run 040
     - byte for byte (``make base-check``)
     - 043
     - 9e12be0
   * - ``BLOCK_ID`` patch
     - ORs a decode of word 0x00F into each changed ``read_data`` bit; old mux kept
     - 18 cells; ``equiv`` and ``rtl`` pass against the copy's netlist and RTL
     - 043
     - 9e12be0
   * - Revision bits
     - each traced to its own tie cell, the other of its pair beside it
     - 4 of 4, pairs 1.9 to 7.8 um apart; the check fails on a copy with bit 2 cut
     - 043
     - 9e12be0
   * - Spare groups
     - about one per 200 um square of logic, every bank channel, register file, front end
     - 56 groups of 13 cells, 9,043 um2; 12 in the 4 bank channels
     - 043
     - 9e12be0
   * - Sustained rate, bins spread evenly
     - no drop
     - 1000 per 1000 cycles, 0 dropped
     - 043
     - 9e12be0
   * - Late ``SHOT_COUNT`` write, gate proofs
     - match the model; gates proved against release 1.2
     - pass on the copy (``make late-shot-count``, ``make gate-proofs``, word 0x00F's read left out of the register-file miter)
     - 043
     - 9e12be0
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 043
     - 9e12be0
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; the survivor of all proved equal
     - 043
     - 9e12be0
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 043
     - 9e12be0
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 043
     - 9e12be0
   * - Hand-off set
     - views stand alone and match sign-off; LEF as release 1.4's
     - 3 of 3 checks: replay within 0.05 ps, models within 4.82 ps; +0.688 ns setup and +0.064 ns hold with Liberty 0.1.4; LEF equal to release 1.4's byte for byte
     - 043
     - 9e12be0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 32 checks passed, record 25 of 25; 16 of 16 ``make signoff`` steps
     - 043
     - 9e12be0

``plumbago_four_lane_eco1``, four lanes at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns, slack at least 0
     - \+0.588 ns; +0.509 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.301 ns slow, +0.092 ns fast; +0.111 ns fast with fill *(est.)*
     - 043
     - 9e12be0
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - 043
     - 9e12be0
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.76 ns setup, +0.092 ns hold; 9 chains shift clean, spare flops on none
     - 043
     - 9e12be0
   * - Clock uncertainty, port budgets
     - as specified
     - as specified, ``sdc`` check passes
     - 043
     - 9e12be0
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.121 ns; 0.114 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - Power at the workload, typical corner
     - at most 40.84 mW (release 1.3 target)
     - 31.36 mW
     - 043
     - 9e12be0
   * - Die area, outline aspect
     - as release 1.4, 2.1 to 2.3
     - 3,996,152 um2, 2.17
     - 043
     - 9e12be0
   * - Utilization
     - 53 +- 2%
     - 52.9% placed (base 52.6% and the ECO's 11,476 um2), 53.6% routed
     - 043
     - 9e12be0
   * - Static IR drop
     - at most 1.5% per rail
     - 0.075% (0.90 mV) at 31.36 mW
     - 043
     - 9e12be0
   * - Grid current density
     - at most 80% of the LEF's limit
     - 62.8% (a Via1 cut of ``VSS``)
     - 043
     - 9e12be0
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 2.6% (sign-off extraction)
     - 043
     - 9e12be0
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks
     - \+1.080 ns worst (bank 7); +1.050 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - SRAM read slack per bank
     - positive
     - \+0.729 ns worst (bank 0); +0.693 ns with fill *(est.)*
     - 043
     - 9e12be0
   * - SRAM input setup and hold per bank
     - positive
     - \+3.165 ns setup (bank 4), +0.092 ns hold at the fast corner (bank 7)
     - 043
     - 9e12be0
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal5 27.9%, highest Metal5 59.8%; TopMetal1 47.3%
     - 043
     - 9e12be0
   * - ``BLOCK_ID`` read by the bench (``bench_ident``)
     - 288 (0x0000_0120), goal of the configuration
     - 288 in every run, after each reset and written and read back
     - 043
     - 9e12be0
   * - Base unchanged (``frozen``)
     - ports, placement, clock tree, pins, pin order, outline; no cell moved or removed
     - 7 of 7 items; 924 cells added, 0 moved, 0 removed, 0 resized; 484 nets rerouted
     - 043
     - 9e12be0
   * - Base rebuilt
     - netlist and filled DEF of run 040
     - byte for byte (``make base-check``)
     - 043
     - 9e12be0
   * - ``BLOCK_ID`` patch
     - ORs a decode of word 0x00F into each changed ``read_data`` bit; old mux kept
     - 18 cells; ``equiv`` and ``rtl`` pass against the copy's netlist and RTL
     - 043
     - 9e12be0
   * - Revision bits
     - each traced to its own tie cell, the other of its pair beside it
     - 4 of 4, pairs 4.2 to 7.6 um apart; the check fails on a copy with bit 2 cut
     - 043
     - 9e12be0
   * - Spare groups
     - about one per 200 um square of logic, every bank channel, register file, front end
     - 70 groups of 13 cells, 11,304 um2; 12 in the 4 bank channels
     - 043
     - 9e12be0
   * - Sustained rate, bins spread evenly
     - no drop
     - 2000 per 1000 cycles, 0 dropped
     - 043
     - 9e12be0
   * - Late ``SHOT_COUNT`` write, gate proofs
     - match the model; gates proved against release 1.2
     - pass on the copy (``make late-shot-count``, ``make gate-proofs``, word 0x00F's read left out of the register-file miter)
     - 043
     - 9e12be0
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 98.7%
     - 043
     - 9e12be0
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20; the survivor of all proved equal
     - 043
     - 9e12be0
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 043
     - 9e12be0
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 043
     - 9e12be0
   * - Hand-off set
     - views stand alone and match sign-off; LEF as release 1.4's
     - 3 of 3 checks: replay within 0.05 ps, models within 8.33 ps; +0.277 ns setup and +0.075 ns hold with Liberty 0.1.4; LEF as release 1.4's but for one pin's antenna areas (open items of the README)
     - 043
     - 9e12be0
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 32 checks passed, record 25 of 25; 16 of 16 ``make signoff`` steps
     - 043
     - 9e12be0

Release 1.4
-----------

Release 1.4 is commit d47ef31, tagged ``v1.4``. It adds ``plumbago_140mhz``, a 140 MHz speed
grade of the two-lane block for a 1.12 GS/s converter pair, as a drop-in with the released
outline, pin order, macros and power grid, and keeps both 120 MHz configurations signed off.
The APB clock (50 MHz), the scan shift clock (25 MHz), the uncertainties and the port delays
in nanoseconds are unchanged. Since release 1.3:

- The functional constraints take the core period from the configuration
  (``PLUMBAGO_CORE_PERIOD``, 8.333 ns without it), with the crossing bound and the scan port
  delays following it. Each sign-off configuration sets it, and the hand-off constraints
  state the set's own period.
- ``make ... VARIANT=plumbago_140mhz`` builds the speed grade, with its own sign-off
  configuration, design JSON, settings, build folder and record rows. Its SRAM clock pins
  lead their banks' flops by a design lead of 0.8 ns asked of the clock tree stage (0.99 to
  1.58 ns as built), since the read alone needs about 7.5 ns at the slow corner.
- The RTL did not change. ``make unit-table`` timed every unit of the released RTL at
  7.143 ns after the clock tree, with the clock gates' enables, the SRAM inputs and the
  output ports. Every unit had positive slack, the update loop +0.617 ns or more in every
  bank (run 038). The RTL stays frozen at de272f5, and both 120 MHz configurations rebuild
  byte for byte as in release 1.3.
- ``make bank-slack`` adds the SRAM clock lead and the SRAM input setup at the slow corner,
  and a hold table at the fast corner, each corner timed alone.
- CI runs the three configurations side by side. The speed grade, whose RTL and bench are
  the released block's, runs its flow through placement, early check, equivalence proof,
  floorplan check and scan shift, and leaves the bench, coverage and mutants to
  ``plumbago``.

The speed grade is the released two-lane block at a core period of 7.143 ns. It has the
same RTL, outline, pins, macros, grid and flow, with the core period and an SRAM clock lead
of 0.8 ns set in ``flow/variants/plumbago_140mhz.mk``. Its design JSON
(``designs/plumbago_140mhz.json``) is ``design.json`` with that period, so the bench runs at
it, and its sign-off configuration (``signoff/plumbago_140mhz.toml``) sets the period on the
functional mode. The unit table that showed the RTL needs no change, the SRAM clock lead and
the four attempts at its global-route overflow are in the specification (section 140 MHz
speed grade), and its history is in runs 038 and 039.

``plumbago_140mhz`` was first signed off and recorded from a clean clone (run 039). From a
clean checkout of the release commit, each of the three configurations gave SIGNOFF PASS
with ``make signoff SIGNOFF_FLAGS=--release`` (31 checks passed, record 24 of 24 against runs
036 and 039) and passed 13 of 13 ``make signoff`` steps. ``make handoff`` built each set in a
folder of its own with 3 of 3 checks, and the kit's extra DRC rules passed on all three
filled GDS files (run 040). The netlists and filled layouts are byte for byte those of run
037 for the 120 MHz configurations and of run 039 for the speed grade. ``.ci/run`` passed on
a fresh clone of the release commit with an empty HOME, 9, 9 and 6 steps for the three
configurations side by side, in 11 min 43 s while the three extra DRC runs shared the
machine, and again on 2fbadab in 8 min 58 s on an otherwise idle machine. Later commits of
release 1.4 change documents and run records only.

Release 1.4 power at the workload, typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last column takes the SRAMs at 36.0 pJ a read and 42.3 pJ a write, from the SRAM data,
at the workload's rates (``make sram-energy``), in place of the 1.35 to 2.47 mW that the
sign-off power books for them, and is an estimate. Release 1.3's split by group is in the
specification (section Power).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off power
     - Target
     - With the SRAM data *(est.)*
     - Run
   * - ``plumbago_140mhz``
     - 26.76 mW
     - none set
     - 35.66 mW
     - 040 (estimate on run 039)
   * - ``plumbago``
     - 23.78 mW
     - at most 33.26 mW
     - 31.58 mW
     - 040 (estimate on run 036)
   * - ``plumbago_four_lane``
     - 31.38 mW
     - at most 40.84 mW
     - 41.67 mW
     - 040 (estimate on run 036)

Release 1.4 targets and results, the bases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from the run and commit in its row. The sign-off extraction does not see the
metal fill, so the timing figures are without it. The figures marked *est.* add the change
that the fill makes on the router's extraction of the same layout (``make fill-timing``, run
036 on the 120 MHz layouts that runs 037 and 040 rebuilt, run 039's layout for the speed
grade) to the sign-off figure.

``plumbago_140mhz``, two lanes at 140 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 7.143 ns, slack at least 0
     - \+0.492 ns; +0.492 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.372 ns slow, +0.128 ns fast; +0.124 ns fast with fill *(est.)*
     - 040
     - d47ef31
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - 040
     - d47ef31
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+21.34 ns setup, +0.128 ns hold; 9 chains shift clean
     - 040
     - d47ef31
   * - Clock uncertainty
     - setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns
     - as specified, ``sdc`` check passes
     - 040
     - d47ef31
   * - Port budgets
     - samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns, scan 40% of the period
     - as specified, ``sdc`` check passes
     - 040
     - d47ef31
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.126 ns (sign-off), 0.115 ns (own check); 0.134 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Power at the workload, typical corner
     - none set
     - 26.76 mW
     - 040
     - d47ef31
   * - Die area
     - at most 3,802,800 um2
     - 3,802,765 um2 (2899.20 x 1311.66 um), the released outline
     - 040
     - d47ef31
   * - Outline aspect, width over height
     - 2.1 to 2.3
     - 2.21
     - 040
     - d47ef31
   * - Utilization
     - 53 +- 2%
     - 52.8% placed, 53.8% routed
     - 040
     - d47ef31
   * - Static IR drop
     - at most 1.5% per rail
     - 0.095% (1.14 mV) at 26.76 mW
     - 040
     - d47ef31
   * - Grid current density
     - at most 80% of the LEF's limit
     - 66.8% (a Via1 cut of ``VDD``), four cuts a level
     - 040
     - d47ef31
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 3.9% (sign-off extraction), roots as ruled trunks
     - 040
     - d47ef31
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks; at least 0.27 ns at placement
     - \+0.845 ns worst (bank 2); +0.811 ns with fill *(est.)*; +0.617 ns at placement
     - 040, 038
     - d47ef31
   * - SRAM read slack per bank
     - positive
     - \+0.492 ns worst (bank 4); +0.510 ns with fill *(est.)*; SRAM clock lead 0.99 to 1.58 ns
     - 040
     - d47ef31
   * - SRAM input setup and hold per bank
     - positive
     - \+1.811 ns setup (bank 6), +0.150 ns hold at the fast corner (bank 5)
     - 040
     - d47ef31
   * - Peak lanes, sustained rate
     - 2; 1000 updates per 1000 cycles, no drop
     - 2; 1000, 0 dropped
     - 040
     - d47ef31
   * - Late ``SHOT_COUNT`` write
     - matches the model bit for bit
     - passes at 7.143 ns (``make late-shot-count``)
     - 040
     - d47ef31
   * - Clock gates
     - each proved against release 1.2, narrowed enables differ
     - 11 proofs equal, 7 controls differ
     - 040
     - d47ef31
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 040
     - d47ef31
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; the survivor of all proved equal
     - 040
     - d47ef31
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal2 29.6%, highest Metal5 59.2%; TopMetal1 47.3%
     - 040
     - d47ef31
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 040
     - d47ef31
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 040
     - d47ef31
   * - Hand-off set
     - views stand alone and match sign-off
     - 3 of 3 checks: replay within 0.05 ps, models within 7.53 ps, LEF exact; +0.405 ns setup and +0.103 ns hold with Liberty 0.1.4
     - 040
     - d47ef31
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 24 of 24 against run 039; 13 of 13 ``make signoff`` steps
     - 040
     - d47ef31

``plumbago``, two lanes at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns, slack at least 0
     - \+0.913 ns; +0.912 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.292 ns slow, +0.080 ns fast; +0.102 ns fast with fill *(est.)*
     - 040
     - d47ef31
   * - APB clock 50 MHz, asynchronous
     - 20 ns, crossings bounded
     - all slack checks pass, crossings checked
     - 040
     - d47ef31
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.82 ns setup, +0.080 ns hold; 9 chains shift clean
     - 040
     - d47ef31
   * - Clock uncertainty
     - setup 0.25 ns core, 0.60 ns APB, hold 0.05 ns
     - as specified, ``sdc`` check passes
     - 040
     - d47ef31
   * - Port budgets
     - samples 2.9 ns, spectrum link 3.8 ns, APB 9 ns
     - as specified, ``sdc`` check passes
     - 040
     - d47ef31
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.183 ns; 0.173 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Power at the workload, typical corner
     - at most 33.26 mW (release target)
     - 23.78 mW
     - 040
     - d47ef31
   * - Die area
     - at most 3,802,800 um2
     - 3,802,765 um2 (2899.20 x 1311.66 um)
     - 040
     - d47ef31
   * - Outline aspect, width over height
     - 2.1 to 2.3
     - 2.21
     - 040
     - d47ef31
   * - Utilization
     - about 53%
     - 52.8% placed, 53.9% routed
     - 040
     - d47ef31
   * - Routing layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - as specified, TopMetal2 free
     - 040
     - d47ef31
   * - Static IR drop
     - at most 1.5% per rail (the block's half of 3%)
     - 0.060% (0.72 mV) at 23.78 mW
     - 040
     - d47ef31
   * - Grid current density
     - every segment and cut at most 80% of the LEF's limit
     - 50.8% (a Via1 cut of ``VSS``), four cuts a level
     - 040
     - d47ef31
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 7.9% (sign-off extraction); ``scan_en`` root 0.0%, core reset root 0.0% (684 um)
     - 040
     - d47ef31
   * - Update loop slack per bank, slow with OCV
     - positive in all eight banks
     - \+1.298 ns worst (bank 6); +1.227 ns with fill *(est.)*
     - 040
     - d47ef31
   * - SRAM read slack per bank
     - positive
     - \+0.913 ns worst (bank 3); +0.912 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Metal density, kit's window rules
     - 25 to 75% in every 800 um window, Metal1 to Metal5; TopMetal1 25 to 70%
     - all pass; lowest Metal5 31.6%, highest Metal5 59.4%; TopMetal1 47.3%
     - 040
     - d47ef31
   * - Same-bin burst on every lane into every bank
     - matches the model bit for bit
     - passes (``+test=same_bin_burst``)
     - 040
     - d47ef31
   * - Sustained rate, bins spread evenly
     - ``PEAK_LANES``/2 = 1 peak per cycle, no drop
     - 1000 per 1000 cycles, 0 dropped
     - 040
     - d47ef31
   * - Late ``SHOT_COUNT`` write
     - matches the model bit for bit
     - passes (``make late-shot-count``)
     - 040
     - d47ef31
   * - Clock gates
     - each proved against release 1.2, narrowed enables differ
     - 11 proofs equal, 7 controls differ (``make gate-proofs``)
     - 040
     - d47ef31
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 99.1%
     - 040
     - d47ef31
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 19 of 20; the survivor of all proved equal
     - 040
     - d47ef31
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 040
     - d47ef31
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 040
     - d47ef31
   * - Hand-off set
     - views stand alone and match sign-off
     - 3 of 3 checks: replay within 5 ps, models within 4.82 ps, LEF exact; +0.688 ns setup and +0.064 ns hold with Liberty 0.1.4
     - 040
     - d47ef31
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 24 of 24; 13 of 13 ``make signoff`` steps
     - 040
     - d47ef31

``plumbago_four_lane``, four lanes at 120 MHz
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
     - Commit
   * - Core clock setup, slow corner with 5% OCV
     - 8.333 ns, slack at least 0
     - \+0.588 ns; +0.511 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Hold, every corner and mode
     - slack at least 0
     - \+0.302 ns slow, +0.092 ns fast; +0.112 ns fast with fill *(est.)*
     - 040
     - d47ef31
   * - Scan shift 25 MHz
     - 40 ns in mode ``shift``
     - \+20.76 ns setup, +0.092 ns hold; 9 chains shift clean
     - 040
     - d47ef31
   * - Port-register skew
     - 3% of the period or 500 ps
     - 0.121 ns; 0.114 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Power at the workload, typical corner
     - at most 40.84 mW (release target)
     - 31.38 mW
     - 040
     - d47ef31
   * - Cells
     - size bar 93,000 (1.5 times 62,000)
     - 42,222 synthesized, 38,602 logic cells
     - 040
     - d47ef31
   * - Die area
     - at most 3,996,200 um2
     - 3,996,152 um2 (2944.80 x 1357.02 um)
     - 040
     - d47ef31
   * - Outline aspect, width over height
     - 2.1 to 2.3
     - 2.17
     - 040
     - d47ef31
   * - Utilization
     - about 53%
     - 52.6% placed, 53.3% routed
     - 040
     - d47ef31
   * - Static IR drop
     - at most 1.5% per rail
     - 0.075% (0.90 mV) at 31.38 mW
     - 040
     - d47ef31
   * - Grid current density
     - at most 80% of the LEF's limit
     - 62.8% (a Via1 cut of ``VSS``), four cuts a level
     - 040
     - d47ef31
   * - Coupling on clock, reset and ``scan_en`` trunks
     - at most 10% of a net's capacitance
     - 2.6% (sign-off extraction); ``scan_en`` root 0.3%, core reset root 0.0% (494 um)
     - 040
     - d47ef31
   * - Update loop slack per bank
     - positive in all eight banks
     - \+1.080 ns worst (bank 7); +1.051 ns with fill *(est.)*
     - 040
     - d47ef31
   * - SRAM read slack per bank
     - positive
     - \+0.729 ns worst (bank 0); +0.693 ns with fill *(est.)*
     - 040
     - d47ef31
   * - Peak lanes
     - 4
     - 4 (``INFO``)
     - 040
     - d47ef31
   * - Sustained rate, bins spread evenly
     - at least 2000 updates per 1000 cycles, no drop
     - 2000, 0 dropped, four peaks in every second cycle
     - 040
     - d47ef31
   * - Late ``SHOT_COUNT`` write
     - matches the model bit for bit
     - passes (``make late-shot-count``)
     - 040
     - d47ef31
   * - Clock gates
     - each proved against release 1.2, narrowed enables differ
     - 11 proofs equal, 7 controls differ (``make gate-proofs``)
     - 040
     - d47ef31
   * - Coverage, lines and branches
     - at least 90%
     - 99.7%, 98.7%
     - 040
     - d47ef31
   * - Mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30, 18 of 20; the survivor of all proved equal
     - 040
     - d47ef31
   * - Metal density, kit's window rules
     - as for the two-lane block
     - all pass; lowest Metal5 28.0%, highest Metal5 59.8%; TopMetal1 47.3%
     - 040
     - d47ef31
   * - DRC and LVS
     - no marker, no fault
     - 0 and 0 on the filled GDS (main deck)
     - 040
     - d47ef31
   * - DRC, the kit's extra rules
     - no marker
     - 0 on the filled GDS (862 rules)
     - 040
     - d47ef31
   * - Hand-off set
     - views stand alone and match sign-off
     - 3 of 3 checks: replay within 5 ps, models within 8.33 ps, LEF exact; +0.277 ns setup and +0.076 ns hold with Liberty 0.1.4
     - 040
     - d47ef31
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release`` from a clean checkout, 31 checks passed, record 24 of 24; 13 of 13 ``make signoff`` steps
     - 040
     - d47ef31

Release 1.3
-----------

Release 1.3 is commit b21363c, tagged ``v1.3``. It cuts the power of both variants by gating
the clocks of registers that mostly hold, and leaves the function, the ports, the pin order,
the outline and the macros as they were. The RTL changed after its freeze for this reason,
given by the power report of run 034, and is frozen again at commit de272f5. Since release
1.2:

- 107 clock gates at two lanes and 111 at four, each on ``sg13g2_slgcp_1`` with its test
  enable on ``scan_en``, clock the queue entries, the queues' issue registers, the crossbar's
  lane registers, the event counters, the configuration registers, the read data and the
  readout's words only when they load (specification, section Clock gates for power). No
  flop was added, and the chains stay as they were.
- ``make gate-proofs`` proves every gated unit equal to release 1.2's, with narrowed enables
  that must differ, and ``make mutant-proofs`` proves the one surviving gate mutant equal.
- The clock tree stage moves each gated branch's root buffer off its gate, and the core
  reset's top buffer off its bypass mux, so neither root net is a stub.
- The two-lane block's rail stacks take four cuts a level, as the derivative's do.
- ``make power-groups``, ``make power-before-after`` and ``make sram-energy`` split and
  compare the sign-off power.
- The testbench of release 1.2 is among the locked limits, unchanged.

From a clean checkout of the release commit, each variant gave SIGNOFF PASS with ``make
signoff SIGNOFF_FLAGS=--release`` (31 checks passed, record 24 of 24 against run 036) and
passed 13 of 13 ``make signoff`` steps. ``make handoff`` built each set in a folder of its own
with 3 of 3 checks, and the kit's extra DRC rules passed on both filled GDS files (run 037).
The netlists and filled layouts are byte for byte those of run 036. ``.ci/run`` passed on a
fresh clone of the release commit with an empty HOME, 9 passed and 0 failed for each variant,
in 21 min 27 s. Later commits of release 1.3 change documents and run records only.

Release 1.3 power at the workload, typical corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target is at least 20% below release 1.2's sign-off power in each variant. The last
column takes the SRAMs at 36.0 pJ a read and 42.3 pJ a write, from the SRAM data, at the
workload's rates (``make sram-energy``), in place of the 1.3 to 2.5 mW that the sign-off
power books for them, and is an estimate.

.. list-table::
   :header-rows: 1

   * - Variant
     - Release 1.2 (run 034)
     - Release 1.3 (run 037)
     - Change
     - Target
     - With the SRAM data *(est.)*
   * - ``plumbago``
     - 41.58 mW
     - 23.78 mW
     - \-42.8%
     - at most 33.26 mW
     - 31.58 mW (49.42 mW before)
   * - ``plumbago_four_lane``
     - 51.05 mW
     - 31.38 mW
     - \-38.5%
     - at most 40.84 mW
     - 41.67 mW (61.41 mW before)

.. list-table::
   :header-rows: 1

   * - Group, flops and their leaf buffers
     - ``plumbago``, run 034 and run 036 (mW)
     - ``plumbago_four_lane``, run 034 and run 036 (mW)
   * - Queue storage (64 gates)
     - 11.01, 0.43
     - 11.22, 0.58
   * - Queue issue registers (8)
     - 1.38, 0.14
     - 1.43, 0.25
   * - Event counters (13)
     - 2.74, 0.14
     - 2.72, 0.14
   * - Configuration registers (12)
     - 1.12, 0.09
     - 1.11, 0.11
   * - Register read data (1)
     - 0.21, 0.01
     - 0.22, 0.01
   * - Readout data registers (5)
     - 1.08, 0.12
     - 1.09, 0.13
   * - Crossbar compare and merged (4 and 8)
     - 0.87, 0.25
     - 1.79, 0.61
   * - Front end, bank pipelines and the rest
     - 16.65, 17.18
     - 21.31, 21.03
   * - Clock tree above the leaf buffers, gates included
     - 2.44, 1.59
     - 2.49, 1.29
   * - Combinational cells
     - 2.76, 2.48
     - 5.28, 4.75
   * - SRAMs
     - 1.31, 1.35
     - 2.40, 2.47

The specification (section Power) gives the split by unit and the clock tree's counts.

Release 1.2
-----------

Release 1.2 is commit c6c298a, tagged ``v1.2`` (run 034). It adds the four-lane derivative
``plumbago_four_lane`` beside the released two-lane block, and makes the ``scan_en`` port
buffer the top of the ``scan_en`` tree, so that the tree has no root stub (run 033).

``plumbago_four_lane`` is the released design with four peak lanes, so it sustains two
updates per cycle and loses no peak to the lanes. The RTL differs only in the define
``PLUMBAGO_PEAK_LANES``, set to 4 in its design JSON, and the top module is ``plumbago`` in
both. It has its own sign-off configuration (``signoff/plumbago_four_lane.toml``), build
folder and record rows, and ``make ... VARIANT=plumbago_four_lane`` builds it. Its outline is
fixed from its placed area at 53%: a core of 2904.48 by 1311.66 um (200 um channels) in a
die of 2944.80 by 1357.02 um, 3,996,152 um2, 2.17 to 1. Its rail stacks took four cuts a
level from the start, since three gave 84.1% current density (run 023), and the released
block has taken four too since release 1.3. The derivation is in the specification (section
Four-lane derivative), and its history in runs 023 to 031.

From a clean checkout of the release commit both variants gave SIGNOFF PASS with
``--release`` (record 24 of 24) and passed 12 of 12 ``make signoff`` steps, both hand-off sets
were built with 3 of 3 checks, the kit's extra DRC rules passed on both filled GDS files, and
CI passed (run 034).

Release 1.1
-----------

Release 1.1 is commit 848b897, tagged ``v1.1``. It adds the metal fill and makes a
``SHOT_COUNT`` write in Acquiring defined and tested, with the RTL of release 1.0. From a
clean checkout of the release commit it gave SIGNOFF PASS with ``--release`` on the filled
layout, passed 11 of 11 ``make signoff`` steps and built the hand-off set with 3 of 3 checks
(run 022).

Release 1.0
-----------

Release 1.0 is commit d9623c2, tagged ``v1.0``, and is signed off unfilled. The RTL was
frozen at commit bebf72b and took one fix after the freeze (design review, R16, commit
8b3ee36). The outline is a die of 2899.20 by 1311.66 um with a core of 2858.88 by 1266.30 um
at (20.16, 22.68) um. From a clean checkout of the release commit it gave SIGNOFF PASS with
``--release``, passed 9 of 9 ``make signoff`` steps and built the hand-off set with 3 of 3
checks (run 016).
