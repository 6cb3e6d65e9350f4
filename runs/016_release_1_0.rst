Run 016: release 1.0
====================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean checkout of
commit d9623c2, in a new worktree with an empty build folder. The whole run, from
synthesis to the hand-off checks, took 22 min 35 s on 15 cores, with a CI run and a DRC run
beside it.

::

  PASS  slack        39 of 39 items passed, 194 s
  PASS  mutants      2 of 2 items passed, 603 s
  PASS  ir           2 of 2 items passed, 736 s
  PASS  lvs          10 of 10 items passed, 835 s
  PASS  drc          3 of 3 items passed, 836 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  gatesim      24 of 24 items passed, 842 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The steps of ``make signoff`` passed 9 of 9, the sign-off run and eight own checks: the
four-state reset check, the floorplan check, the per-bank report, the layout metrics, the
scan shift through all nine chains, the grid current density, the trunk coupling, and
the mutant proofs. ``make handoff`` then built every view and passed its three checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016
   * - Setup slack, slow with 5% OCV
     - \+0.754 ns
   * - Hold slack, slow / fast
     - \+0.293 / +0.062 ns
   * - Scan shift setup, slow
     - \+21.02 ns
   * - Worst update loop / SRAM read, per bank
     - \+0.982 ns (bank 5) / +0.759 ns (bank 0)
   * - Port-register skew (sign-off)
     - 0.087 ns
   * - Power at the workload, IR drop
     - 39.64 mW, 0.072% (0.87 mV) of the 1.5% limit
   * - Worst grid cut, worst trunk coupling
     - 64.0% of the LEF limit, 4.9%
   * - Die, aspect, routed utilization
     - 3,802,765 um2, 2.21, 54.3%
   * - Cells (synthesis), cell area
     - 38,880, 761,618 um2
   * - Coverage, lines and branches
     - 99.7% (684 of 686), 99.1% (225 of 227)
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
   * - Hand-off timing replay, largest difference
     - 0.04 ps
   * - Timing models against flat, largest difference
     - 7.15 ps (limit 10 ps)

The layout, the netlists and every sign-off figure are those of run 014, which ran on the
same flow. The first version of this record and the README gave bank 0's update loop,
+1.226 ns, as the worst. The per-bank report's last line names bank 5 at +0.982 ns.

Not run here: the kit's extra DRC rules (run 017), the density rules and metal fill (run
018), and a glitch analysis of the trunks.

CI (``.ci/run``) passed on a fresh clone of the same commit with an empty ``HOME``: 7
passed, 0 failed, in 8 min 55 s.
