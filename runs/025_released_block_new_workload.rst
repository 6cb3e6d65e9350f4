Run 025: the released block with the new workload
=================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit c41294b, the testbench of run 024 with the
released block. The layout is byte for byte that of release 1.1 (run 023), so only the
figures that the workload drives could move. The run took 20 min 53 s and wrote the record.

::

  PASS  bench        16 of 16 items passed, 54 s
  PASS  power        4 of 4 items passed, 366 s
  PASS  ir           2 of 2 items passed, 585 s
  PASS  gatesim      24 of 24 items passed, 618 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, levels, faults, record

The steps of ``make signoff`` passed 11 of 11::

  current density: worst Via1 of VSS at 67.6% of its limit, margin 80%
  trunk coupling: worst clknet_5_4__f_core_clk (clock core_clk) at 4.9% in slow_1p08V_125C, limit 10%

Gate-level simulation ran all twelve runs on the final netlist, the new workload included.
Of the recorded figures only the power moved (commit 3291039).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (one peak every cycle)
     - Run 025 (two peaks every second cycle)
   * - Power at the workload
     - 39.64 mW
     - 41.57 mW
   * - Sequential, clock, combinational, SRAMs
     - 25.94, 10.97, 1.42, 1.31 mW
     - 26.52, 10.97, 2.76, 1.31 mW
   * - Static IR drop, worst rail
     - 0.072% (0.87 mV)
     - 0.076% (0.92 mV)
   * - Worst rail stack cut
     - 64.0% (``VDD``)
     - 67.6% (``VSS``)
   * - Trunk coupling
     - 4.9%
     - 4.9%
   * - Setup, hold, synthesized cells
     - +0.754 ns, +0.062 ns, 38,880
     - the same
   * - Sustained updates per 1000 cycles, dropped
     - 1000, 0
     - 1000, 0

The busy cycles work both lanes, the crossbar's same-cycle compare and two queue
insertions at once, where the old workload worked one. The combinational power nearly
doubles, and the rest is unchanged. Run 022's figures stay those of release 1.1, whose
testbench is the old one.

Not run: the hand-off set and the kit's extra DRC rules, since the layout did not change.
