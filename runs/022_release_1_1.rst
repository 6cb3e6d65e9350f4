Run 022: release 1.1
====================

``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a clean checkout of
commit 848b897, in a new worktree with an empty build folder. The whole run, from synthesis
to the hand-off checks, took 25 min 28 s on 15 cores, with a CI run beside it.

::

  PASS  routing      6 of 6 items passed, 478 s
  PASS  ir           2 of 2 items passed, 593 s
  PASS  gatesim      24 of 24 items passed, 610 s
  PASS  lvs          10 of 10 items passed, 722 s
  PASS  drc          3 of 3 items passed, 756 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The command read the filled DEF and GDS, so DRC with the main deck and LVS passed with the
fill, and its routing check traced the fill without a short. The steps of ``make signoff``
then passed 11 of 11, the sign-off run and ten own checks, among them:

::

  fill check: PASS
  M2Fil.h    Metal2     800 um windows     >= 25%  block     pass
  M5Fil.h    Metal5     800 um windows     >= 25%  block     pass
  TM1.c      TopMetal1  block              >= 25%  block     pass 47.3%
  AFil.g     Activ      block              >= 35%  chip      FAIL 32.9%
  TM2.c      TopMetal2  block              >= 25%  chip      FAIL 0.0%
  fill density: PASS

``make handoff`` built the views from the filled database and passed its three checks:
the timing replay from the hand-off set alone within 0.04 ps of sign-off, the timing models
within 7.15 ps of flat timing at every port (tolerance 10 ps), and the LEF against the pin
table and supply straps. With the kit's cell Liberty release 0.1.4 the replay gives +0.453
ns setup and +0.049 ns hold.

The DEF of this run is byte for byte the one of runs 020 and 021, and KLayout's layout
comparison finds the GDS equal to the one on which the extra rules passed in run 020.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022 (sign-off, without fill)
     - With fill *(est.)*
   * - Setup slack, slow with 5% OCV
     - \+0.754 ns
     - \+0.715 ns
   * - Hold slack, slow / fast
     - \+0.293 / +0.062 ns
     - \+0.362 / +0.078 ns
   * - Scan shift setup, slow
     - \+21.02 ns
     - n/a
   * - Worst update loop, per bank
     - \+0.982 ns (bank 5)
     - \+0.922 ns (bank 5)
   * - Worst SRAM read, per bank
     - \+0.759 ns (bank 0)
     - \+0.738 ns (bank 0)
   * - Port-register skew, ``core_clk``, slow
     - 0.087 ns
     - 0.078 ns
   * - Power at the workload, IR drop
     - 39.64 mW, 0.072% (0.87 mV)
     - n/a
   * - Worst grid cut, worst trunk coupling (sign-off extraction)
     - 64.0% of the LEF limit, 4.9%
     - n/a
   * - Lowest and highest density window, Metal1 to Metal5
     - n/a
     - Metal2 31.4%, Metal5 59.5%
   * - Die, aspect, routed utilization
     - 3,802,765 um2, 2.21, 54.3%
     - n/a
   * - Cells (synthesis), cell area
     - 38,880, 761,618 um2
     - n/a
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - n/a
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - n/a

The figures with fill are the sign-off figure plus the difference that the fill makes on
the router's extraction (run 020), bank by bank for the update loop and the SRAM read:

.. list-table::
   :header-rows: 1

   * - Bank
     - Update loop, sign-off
     - Fill's cost
     - With fill *(est.)*
   * - 0
     - \+1.226 ns
     - 102 ps
     - \+1.124 ns
   * - 1
     - \+1.552 ns
     - 138 ps
     - \+1.414 ns
   * - 2
     - \+1.258 ns
     - 87 ps
     - \+1.171 ns
   * - 3
     - \+1.608 ns
     - 68 ps
     - \+1.540 ns
   * - 4
     - \+1.188 ns
     - 114 ps
     - \+1.074 ns
   * - 5
     - \+0.982 ns
     - 60 ps
     - \+0.922 ns
   * - 6
     - \+1.174 ns
     - 78 ps
     - \+1.096 ns
   * - 7
     - \+1.543 ns
     - 27 ps
     - \+1.516 ns

CI (``.ci/run``) passed on a fresh clone of the same commit with an empty ``HOME``: 7
passed, 0 failed, in 6 min 32 s. It passed again on commit 9923b1e, which adds this record
and the README's figures, in 4 min 21 s.

Not run here: the kit's extra DRC rules, which passed on the same GDS in run 020, and a
noise analysis with the fill.
