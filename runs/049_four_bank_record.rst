Run 049: first sign-off of the four-bank derivative, recorded
=============================================================

Main checkout at commit 3215d14 (the four_bank RTL, bench, test and proof patches committed),
with the build of run 048's kept floorplan, byte for byte the variant's settings. The whole
``make signoff`` ran, the sign-off command with ``--record`` at eight threads::

  make signoff VARIANT=plumbago_four_bank SIGNOFF_FLAGS="--record -j 8"

It passed all 22 steps. The sign-off run gave ``SIGNOFF PASS plumbago_four_bank: 30 passed;
not applicable: frozen, levels, faults, record`` in 23 minutes, and wrote 24 figures to
``runs/signoff.csv``, the first record of this configuration, which later runs compare with.

.. code-block:: text

  PASS  bench        16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        13 of 13 items passed
  N/A   record       24 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS plumbago_four_bank: 30 passed; not applicable: frozen, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner with OCV; hold slow and fast
     - +0.721 ns (``u_merge.ratio[6]`` to ``lg_rounded[107]``); +0.407 and +0.124 ns
   * - Scan shift
     - +20.97 ns setup, +0.124 ns hold; nine chains shift clean
   * - Power at the workload; with the SRAMs from their data
     - 22.11 mW (SRAMs 3.08 mW); 31.03 mW, SRAMs 11.99 mW (estimate)
   * - IR drop, current density, trunk coupling
     - 0.055% (0.66 mV), 47.6% (Via1 of ``VSS``), 3.1% (374 nets)
   * - ``core_clk`` latency, skew, port-register skew (sign-off)
     - 1.984, 0.311 and 0.216 ns
   * - Per bank: worst loop, SRAM read, SRAM input setup (slow)
     - +1.237 (bank 3), +0.948 (bank 1), +3.161 ns (bank 2)
   * - Per bank at fast: SRAM input hold, ``rd_q`` hold
     - +0.240 (bank 1), +2.063 ns (bank 2)
   * - Overflow at global route
     - 4 gcell edges, 6 tracks
   * - Utilization placed, routed
     - 53.4%, 54.2%
   * - Coverage; mutants all and control
     - 99.7% lines, 99.1% branches; 28 of 30, 18 of 20
   * - ``bench_ident``, ``bench_clear_cycles``, ``bench_readout_cycles``
     - 336, 1034, 4096
   * - Spare groups, revision pairs
     - 50 groups, farthest cell 9.7 um from its target; pairs 1.9 to 6.1 um apart
   * - Metal density
     - every block rule passes; lowest window Metal3 31.4%, highest Metal5 59.6%
   * - Hand-off set
     - 3 of 3 checks; replay within 0.05 ps; models within 7.36 ps; +0.447 ns setup and
       +0.096 ns hold with the kit's Liberty 0.1.4

The rd_q hold column was added to the per-bank report after the run (f5a4d4c) and taken on
the run's own extraction.

Mutants
-------

Four survived: 12 and 28 of the draw over all modules, 93 and 105 of the control draw. 93
moves the first word of a pass by a cycle, which the interface leaves free, as in every
two-lane set. 105 takes the reset off ``cycle_end`` and is proved equal by ``make
reset-mutant-proof``, which passed in this run. 12 inverts the clock at the gate of queue 2's
slot 6, and 28 holds the carry from the low 19 bits of bank 3's sum into its high bits at 0.
Both are answered in the run that follows this record.

Other runs in the same session
------------------------------

- The released configurations' own steps that read changed scripts were run on their
  existing builds in the main checkout: the reset X-check, scan shift, late ``SHOT_COUNT``
  run, gate proofs and mutant proofs of ``plumbago``, ``plumbago_eco1``,
  ``plumbago_four_lane`` and ``plumbago_square`` all passed, as did ``make
  reset-mutant-proof`` on ``plumbago`` (equal in 103 s, both controls differ). The square's
  per-bank slack failed with six faults because its sign-off parasitics in this build folder
  came from an earlier layout (the timer reported instances in the SPEF that the layout does
  not have); that is the check refusing stale inputs, and the release run rebuilds them.
- ``make released-check`` passed after the make, flow and script changes: the seven released
  builds are byte for byte those of runs 040, 043 and 047. It was seen failing once with the
  square's list holding a changed netlist hash.

Not run here: the release run from a clean checkout, and CI on a fresh clone.

The kit's extra DRC rules
-------------------------

After the sign-off run, ``make extra-drc VARIANT=plumbago_four_bank`` ran the 862 KLayout
rules of the kit's extra decks on run 049's filled GDS on their own (run 050's sign-off run
shared the machine for most of it): no marker, in 2615 s.
