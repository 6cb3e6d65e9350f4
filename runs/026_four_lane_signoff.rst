Run 026: the four-lane derivative signed off and recorded
=========================================================

This run is superseded by run 029. Its layout came from a flow whose clock tree stage took
hold repair's delay cells off ``scan_en`` (run 028), so the derivative's layout changed from
the clock tree on once that was mended.

``make signoff VARIANT=plumbago_four_lane SIGNOFF_FLAGS=--record`` on commit 0e9d0b6: the
testbench of run 024, the four-cut rail stacks of run 023 and the mutant proofs at four
lanes. It rebuilt the layout from the RTL, ran the sign-off command and then the own
checks, in 20 min 40 s, and wrote the derivative's first rows into ``runs/signoff.csv``
(commit b453a77).

::

  PASS  bench        16 of 16 items passed, 54 s
  PASS  coverage     3 of 3 items passed, 136 s
  PASS  mutants      2 of 2 items passed, 501 s
  PASS  gatesim      24 of 24 items passed, 532 s
  PASS  ir           2 of 2 items passed, 597 s
  PASS  lvs          10 of 10 items passed, 730 s
  PASS  drc          3 of 3 items passed, 763 s
  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS plumbago_four_lane: 30 passed; not applicable: frozen, levels, faults, record

The steps of ``make signoff`` passed 11 of 11::

  current density: worst Via1 of VDD at 65.4% of its limit, margin 80%
  trunk coupling: worst _000554_ (clock core_clk) at 7.5% in slow_1p08V_125C, limit 10%
  mutant proof slot_running queue      bank 6  PASS  equal (expected equal), 4 s
  SCAN 0 mismatches in 9 chains, 144.5 us shifted

The goals hold: four lanes, 2000 updates per 1000 cycles with none dropped, and the outline
at 2.17 to 1. Every density window rule of the block passes on the filled GDS, with the
lowest window Metal5 at 28.2% and the highest Metal5 at 58.5%. Over the block Activ is at
33.0%, 2.0 points short of the chip-wide 35%, and TopMetal2 is empty, as for the released
block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023 (first pass)
     - Run 026
     - Released block, run 025
   * - Setup, slow with OCV
     - \+0.929 ns
     - \+0.854 ns
     - \+0.754 ns
   * - Hold, fast
     - \+0.112 ns
     - \+0.106 ns
     - \+0.062 ns
   * - Worst update loop
     - \+1.264 ns (bank 0)
     - \+1.213 ns (bank 2)
     - \+0.982 ns (bank 5)
   * - Worst SRAM read
     - \+0.951 ns (bank 7)
     - \+0.944 ns (bank 7)
     - \+0.759 ns (bank 0)
   * - Port-register skew
     - 0.127 ns
     - 0.140 ns
     - 0.087 ns
   * - Power at the workload
     - 50.94 mW (old workload)
     - 50.96 mW
     - 41.57 mW
   * - IR drop
     - 0.091%
     - 0.073%
     - 0.076%
   * - Worst rail stack cut
     - 84.1%
     - 65.4%
     - 67.6%
   * - Trunk coupling
     - 16.3%
     - 7.5%
     - 4.9%
   * - Cells placed, area routed
     - 54,647, 858,703 um2
     - 54,650, 858,866 um2
     - 761,618 um2
   * - Wire, vias
     - 3,683,347 um, 454,052
     - 3,686,469 um, 455,313
     - 2,929,364 um

The power is the same with either workload at four lanes: two peaks every cycle and four
every second cycle load the banks alike, and only the share of the lanes moves.

Timing with fill
----------------

``make fill-timing VARIANT=plumbago_four_lane`` on the same layout, on the router's
extraction without fill (the ECO stage's) and with it:

.. list-table::
   :header-rows: 1

   * - Figure, router's extraction
     - Without fill
     - With fill
   * - Setup, slow (fill stage's report)
     - \+0.955 ns
     - \+0.890 ns
   * - Worst update loop
     - \+1.326 ns (bank 2)
     - \+1.188 ns (bank 0)
   * - Worst SRAM read
     - \+0.960 ns (bank 7)
     - \+0.952 ns (bank 7)
   * - Port-register skew, core clock
     - 0.163 ns
     - 0.169 ns
   * - Mean core clock insertion, slow
     - 1.716 ns
     - 1.773 ns

Added bank by bank to the sign-off figures, the fill leaves the worst update loop at
+1.109 ns (bank 0), the worst SRAM read at +0.936 ns and setup at +0.789 ns *(est.)*. The
router's extraction reads up to 38.1% trunk coupling without fill and 35.5% with it, as it
did on the released block, since it counts coupling at wider spacing.

Not run in this record: the hand-off set and the kit's extra DRC rules, which run 027 adds.
