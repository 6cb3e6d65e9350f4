Run 006: first whole sign-off run
=================================

The whole flow was rebuilt in a clean checkout of commit d0ad97f (``make finish
power-sources``, then ``signoff run signoff/plumbago.toml --record`` and the project's own
scripts). Two peak lanes, 38,906 cells after synthesis, 46,802 placed.

Every check passed but ``record``, which failed only because its pending row was still
listed while the record was being written::

  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row plumbago:record: remove the row
  SIGNOFF FAIL plumbago (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The row was removed and the figures committed in ``runs/signoff.csv``. An earlier start of
this run stopped on ``rebuilt`` (no ``build/plumbago/power_sources.toml``), because the run
was started without the make rule that writes the feed points; ``make signoff`` has that
rule.

.. list-table:: Main figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.733 / +2.512 / +3.136 ns
   * - Hold slack, func, slow / typical / fast
     - +0.274 / +0.159 / +0.090 ns
   * - Setup slack, shift, slow
     - +20.381 ns
   * - Clock skew, port-register skew, clock slew (typical)
     - 0.205 ns, 0.072 ns, 54 ps
   * - Utilization, routed
     - 54.3%
   * - Router violations, DRC markers (main deck), LVS faults
     - 0, 0, 0
   * - Power on the workload, static IR drop
     - 39.85 mW, 0.114% (1.37 mV)
   * - Coverage, lines and branches
     - 99.7%, 98.7%
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
   * - Sustained rate, dropped peaks
     - 1000 updates per 1000 cycles, 0

The project's own scripts passed on the same layout (5 of 5): the four-state reset check,
the floorplan check, the per-bank report, the layout metrics and the scan shift through
all nine chains (741 and 742 flops on ``core_clk``, 85 on ``apb_pclk``).

.. list-table:: Per-bank slack, slow corner with 5% OCV, sign-off parasitics (ns)
   :header-rows: 1

   * - Bank
     - Update loop
     - SRAM read
     - Queue head to read address
   * - 0
     - +1.518
     - +1.072
     - +5.938
   * - 1
     - +1.457
     - +1.025
     - +6.482
   * - 2
     - +1.267
     - +1.070
     - +5.960
   * - 3
     - +1.653
     - +1.072
     - +6.436
   * - 4
     - +1.476
     - +0.733
     - +6.293
   * - 5
     - +1.674
     - +0.923
     - +6.768
   * - 6
     - +1.479
     - +0.982
     - +6.338
   * - 7
     - +1.767
     - +0.946
     - +6.646

Not run here: the kit's extra DRC rules (left out as at a release, see run 002) and the
density rules. The rtl check rests on 20,000 random cycles for 176 of 20,624 compare
points (the baselines' registers); the rest is proved.
