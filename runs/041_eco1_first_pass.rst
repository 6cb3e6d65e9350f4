Run 041: the ECO eco1 on the three release 1.4 layouts, first sign-off
=====================================================================

Commits 5fe4042 to dc0911a (working tree of dc0911a with the base check's print fix of
5bcb3bd), in the main checkout. The three bases were first rebuilt from empty build folders
(``make clean`` and ``make fill`` for ``plumbago``, ``plumbago_four_lane`` and
``plumbago_140mhz``), then each ECO variant was built and signed off, the three side by
side::

  make signoff VARIANT=plumbago_eco1 SIGNOFF_FLAGS="-j 5"
  make signoff VARIANT=plumbago_four_lane_eco1 SIGNOFF_FLAGS="-j 5"
  make signoff VARIANT=plumbago_140mhz_eco1 SIGNOFF_FLAGS="-j 5"

For this run only, ``runs/signoff.csv`` held each ECO configuration's rows as copies of its
base's release 1.4 rows, so that the sign-off command's ``record`` check compared the ECO's
figures with release 1.4's.

Bases
-----

The rebuilt synthesized netlists and filled DEFs of all three bases are byte for byte those
of run 040 (``make base-check``: ``plumbago`` e38e3591... and 85284c3c...,
``plumbago_four_lane`` 3b36b660... and 9e8ed4e9..., ``plumbago_140mhz`` 8d2cdf9b... and
ab3614d9...). With one hash of ``plumbago``'s filled DEF changed in a copy of the list,
``make base-check VARIANT=plumbago_eco1 BASE_SUMS=...`` failed on that file.

The ECO stage
-------------

The stage takes about 30 s for each set. Its log and ``reports/eco1_cells.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``plumbago_eco1``
     - ``plumbago_four_lane_eco1``
     - ``plumbago_140mhz_eco1``
   * - ``BLOCK_ID``
     - 0x0000_0110
     - 0x0000_0120
     - 0x0000_0130
   * - Changed ``read_data`` bits
     - 0 to 3, 4, 8
     - 0 to 3, 5, 8
     - 0 to 3, 4, 5, 8
   * - Patch cells
     - 18 (AND4, NOR4, NOR2, AND3, 2 OR2, 4 A21O, 4 tie pairs)
     - 18
     - 19 (3 OR2)
   * - Spare groups, cells
     - 56, 728
     - 70, 910
     - 56, 728
   * - Added area
     - 9,215 um2
     - 11,476 um2
     - 9,224 um2
   * - Farthest spare cell from its group's target
     - 32.3 um
     - 49.0 um
     - 43.9 um
   * - Nets with changed pins, routed again
     - 16
     - 16
     - 16
   * - Faults after the patch (router's extraction)
     - none
     - none
     - none

The first ECO stage named the revision tie cells without the database's bracket escapes;
the sign-off ``parasitics`` check then found their four nets without parasitics, since the
extraction's names did not match the netlist's (fixed in 0e739bb before this run). The
first build of the four-lane and speed-grade ECOs stopped when removing the fill also
removed decap cells that the base had placed as filler (``FILLER_ANT_*``); the stage now
removes only the fill cells and keeps every other cell of the base.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Result
     - ``plumbago_eco1``
     - ``plumbago_four_lane_eco1``
     - ``plumbago_140mhz_eco1``
   * - Sign-off run
     - 31 checks passed; ``record`` 23 of 24
     - 31 checks passed; ``record`` 23 of 24
     - 31 checks passed; ``record`` 23 of 24
   * - ``make signoff`` steps
     - 15 of 16, ``signoff-run`` failed on ``record``
     - 15 of 16, the same
     - 15 of 16, the same
   * - ``frozen``
     - passed: 742 cells added, 0 moved, removed or resized, 327 nets rerouted; the 56 spare
       flops allowed under ``except`` for the clock tree
     - passed: 924 added, 484 rerouted
     - passed: 743 added, 327 rerouted
   * - ``equiv``, ``rtl``
     - both passed (``rtl``: 176 of 20,627 points on random cycles)
     - both passed
     - both passed
   * - ``bench_ident``
     - 272
     - 288
     - 304
   * - Setup, hold
     - +0.913 ns, +0.080 ns
     - +0.588 ns, +0.092 ns
     - +0.492 ns, +0.128 ns
   * - Power
     - 23.76 mW
     - 31.36 mW
     - 26.73 mW
   * - IR drop
     - 0.060%
     - 0.075%
     - 0.095%
   * - Current density, trunk coupling
     - 50.7%, 7.9%
     - 62.8%, 2.6%
     - 66.7%, 3.9%
   * - Worst update loop, SRAM read, SRAM inputs
     - +1.298, +0.913, +3.851 ns
     - +1.080, +0.729, +3.165 ns
     - +0.845, +0.492, +1.811 ns
   * - Utilization, placed (base) and routed
     - 52.8%, 54.1%
     - 52.6%, 53.6%
     - 52.8%, 54.0%
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 98.7%
     - 99.7%, 99.1%
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - DRC, LVS
     - 0, 0
     - 0, 0
     - 0, 0

The ``record`` check compared 23 figures with release 1.4's rows and found all within 2%;
the 24th, ``bench_ident``, has no release 1.4 row, which is the one failing item. The largest
moves are the cell area (+1.24%, +1.39% and +1.24%) and the wire length (+0.23%, +0.43% and
+0.27%); power moved by -0.06%, -0.05% and -0.11%, and setup and hold by 0.1 ps or less. The own reports give
the other figures of the release 1.4 record within 2% as well: IR drop, current density and
trunk coupling are unchanged to the digits shown, and so are the per-bank slacks.
``cells_added`` counts 742 where the stage added 746 cells: the four open tie cells of the
revision pairs have no pin connected, and the sign-off command's netlist does not count them.
The router routed 327 nets again although the stage took the wires off 16: it also reroutes
neighbours where it repairs spacing.

Every own step passed in each set: the base check, the revision-bit check and its failing
copy, the reset X check on the copy, the floorplan and chain check on the ECO's final DEF
(56 or 70 spare flops skipped by name, nine chains as before), the per-bank report, the
layout metrics, the scan shift of all nine chains, current density, trunk coupling, fill
check and density, the copy's gate and mutant proofs, and the late ``SHOT_COUNT`` run on the
copy in both engines.

Mutant 90 of the speed grade (``u_apb.load_open`` stuck at 1) survived, where release 1.4's
bench caught it. The copy's bench now reads ``BLOCK_ID`` first after each APB reset, and in
this run every select-held cut fell after the core had taken the write, so the moved bus
never reached the core. Commit 47f9a44 makes the test better: eight more cuts, 6.5 to 17 ns
before the first edge, and the write bit, address and data left on the bus after the select
falls. On a scratch copy with the mutant, ``+test=apb_reset`` then fails in Verilator and
the simulator at 7.143 and 8.333 ns, and the bench passes on the three copies. The release
run (043) repeats the mutant check. The other survivors are release 1.4's: 24 (25 at four
lanes), 93, and 109 at four lanes.
