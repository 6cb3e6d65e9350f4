Run 031: both variants from a clean checkout at the release bars, on the mended flow
====================================================================================

A rehearsal, not a release. Commit 9e79781 was cloned fresh into a separate checkout for
each variant, each with an empty build folder, on a machine that had none of the earlier
builds. There ``make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS="--release -j 7"``
and ``make signoff SIGNOFF_FLAGS="--release -j 7"`` ran side by side. Both rebuilt
everything from the RTL: synthesis, floorplan, placement, clock tree, routing, ECO and fill.
The flow stages ran at their pinned four threads.

An earlier attempt at this run, on commit d552c78, was cut off when its machine was shut
down, and gave no result.

::

  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago_four_lane: 31 passed; not applicable: frozen, levels, faults
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The record item at the release bars compares each figure with the variant's row in
``runs/signoff.csv``. It passed 24 of 24 for both, against run 029 for the derivative and
run 025 for the released block. The steps of ``make signoff`` passed 11 of 11 for each
variant. The derivative took 33 min 58 s and the released block 31 min 28 s, side by side.

The released block's synthesized netlist has sha256 b41d002c..., that of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released block
     - Derivative
   * - Setup, slow with OCV
     - \+0.754 ns
     - \+0.869 ns
   * - Hold, worst corner (fast)
     - \+0.062 ns
     - \+0.116 ns
   * - Port-register skew
     - 0.087 ns
     - 0.137 ns
   * - Power, workload
     - 41.57 mW
     - 50.94 mW
   * - IR drop
     - 0.076%
     - 0.073%
   * - Grid current density
     - 67.6% (Via1 of ``VSS``)
     - 65.3% (Via1 of ``VDD``)
   * - Trunk coupling
     - 4.9%
     - 7.4%
   * - Worst update loop
     - \+0.982 ns (bank 5)
     - \+1.360 ns (bank 6)
   * - Worst SRAM read
     - \+0.759 ns (bank 0)
     - \+0.946 ns (bank 7)
   * - Cells, logic and placed
     - 36,059 and 46,682
     - 42,361 and 54,657
   * - Die area
     - 3,802,765 um2
     - 3,996,152 um2

Every figure equals that of run 025 or run 029. Both builds are on a new machine, so the
DEF and GDS files were not compared byte for byte with those runs. The recorded figures
were compared.

The hand-off set and the kit's extra DRC rules were not rerun here. Their last runs on
these layouts are run 022 for the released block and run 030 for the derivative.
