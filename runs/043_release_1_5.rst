Run 043: release 1.5
====================

Release 1.5 is commit 9e12be0, tagged ``v1.5``. All six configurations were built from one
clean checkout of the tag (``/work/rel15``), with its build folder an empty link to a
folder of its own. First the three ECO variants were built through fill, one after the
other, which built each base through fill first (about 2 minutes a set)::

  make fill VARIANT=plumbago_eco1
  make fill VARIANT=plumbago_four_lane_eco1
  make fill VARIANT=plumbago_140mhz_eco1

then the three bases were signed off side by side, then the three ECO configurations side
by side, each followed by its hand-off set and the LEF comparison::

  make signoff VARIANT=plumbago SIGNOFF_FLAGS="--release -j 5"              (and the other two bases)
  make signoff VARIANT=plumbago_eco1 SIGNOFF_FLAGS="--release -j 5"         (and the other two ECOs)
  make handoff VARIANT=plumbago_eco1; make lef-compare VARIANT=plumbago_eco1

and the kit's extra DRC rules on each ECO set's filled GDS, from a configuration that differs
from the committed one only in ``[decks] extra_rules = true``.

Builds
------

The bases' synthesized netlists and filled DEFs are byte for byte those of run 040 (``make
base-check`` in each ECO's steps), and the ECO variants' synthesized netlists and filled
DEFs are byte for byte those of run 041 (``plumbago_eco1`` f2eb28ea... and 763faab9...,
``plumbago_four_lane_eco1`` 22240291... and 60c19613..., ``plumbago_140mhz_eco1``
7686de87... and ed41e610...). The GDS files differ from run 041's in their time stamps.

ECO configurations
------------------

.. list-table::
   :header-rows: 1

   * - Result
     - ``plumbago_eco1``
     - ``plumbago_four_lane_eco1``
     - ``plumbago_140mhz_eco1``
   * - Sign-off
     - SIGNOFF PASS with ``--release``, 32 checks, record 25 of 25
     - SIGNOFF PASS with ``--release``, 32 checks, record 25 of 25
     - SIGNOFF PASS with ``--release``, 32 checks, record 25 of 25
   * - ``frozen``, goals
     - 7 of 7; 742 cells added, 0 moved, removed or resized; 327 nets rerouted
     - 7 of 7; 924 added, 0 moved, removed or resized; 484 rerouted
     - 7 of 7; 743 added, 0 moved, removed or resized; 327 rerouted
   * - ``bench_ident``
     - 272 (0x0000_0110)
     - 288 (0x0000_0120)
     - 304 (0x0000_0130)
   * - Setup, hold
     - +0.913 ns, +0.080 ns
     - +0.588 ns, +0.092 ns
     - +0.492 ns, +0.128 ns
   * - Power, IR drop
     - 23.76 mW, 0.060%
     - 31.36 mW, 0.075%
     - 26.73 mW, 0.095%
   * - Coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 98.7%
     - 99.7%, 99.1%
   * - Mutants, all and control
     - 29 of 30, 19 of 20 (90 caught by ``apb_reset``)
     - 29 of 30, 18 of 20 (90 caught)
     - 29 of 30, 19 of 20 (90 caught)
   * - Gate simulation, mutants, DRC, LVS
     - 1960 s, 2113 s, 876 s, 1265 s
     - 2139 s, 2271 s, 1208 s, 866 s
     - 1886 s, 2017 s, 923 s, 823 s
   * - ``make signoff`` steps
     - 16 of 16 (base check, both revision-bit steps, and the 13 of release 1.4), 55 min 12 s
     - 16 of 16, 60 min 47 s
     - 16 of 16, 52 min 58 s
   * - ``make handoff``
     - 3 of 3 checks; Liberty 0.1.4 +0.688 ns, +0.064 ns
     - 3 of 3 checks; Liberty 0.1.4 +0.277 ns, +0.075 ns
     - 3 of 3 checks; Liberty 0.1.4 +0.404 ns, +0.103 ns
   * - LEF against release 1.4's
     - equal byte for byte
     - differs in one pin: ``spec_data[1]``, Metal3 partial area 3.61 to 3.86 um2, side area 16.43 to 17.73 um2
     - differs in one pin: ``scan_out[0]``, Metal2 partial area 40.12 to 40.51 um2, side area 180.72 to 182.45 um2
   * - The kit's extra DRC rules
     - passed, 862 rules, 2244 s
     - passed, 862 rules, 2432 s
     - passed, 862 rules, 2227 s

The record check compared 25 items against run 042's rows. Each hand-off set's file names
its variant (``plumbago_eco1`` and so on), lane count, core period and the commit 9e12be0.
``make lef-compare`` compared each set's LEF with release 1.4's (run 040's hashes); where it
failed, the lines were compared with run 040's LEF file kept on the build machine, and only
the antenna areas of the one pin in the table differ. The router rerouted those port nets
while it repaired spacing around the ECO's wires (run 041: 327 and 484 nets rerouted); the
pins themselves pass ``frozen``. Mutant 90, which survived the
speed grade's bench in run 041, is caught by ``+test=apb_reset`` in all three sets with the
bench of 47f9a44. The survivors are release 1.4's: 24 (25 at four lanes), proved equal at
the register file's outputs by ``make mutant-proofs``, 93, and 109 at four lanes.

Bases
-----

The bases' first sign-off runs, side by side, passed 30 checks each and failed one item of
``gatesim``: the gate simulation of the final netlist's ``+test=last_shot`` from seeds 2 and
3 and all ones gave no verdict within the command's 20 minutes per run. The machine was
overloaded then: two runs of the extra DRC deck (five KLayout processes each) ran beside the
three sign-off runs, and the memory in use reached 45 of 47 GB, after which the extra DRC
runs were stopped and moved to the end. The same simulation passed in run 040 and in the
three ECO runs of this run. Every other step passed: 12 of 13 ``make signoff`` steps in
each base, the sign-off run being the one that failed. The sign-off run of each base was then
repeated on the same build with the command that make's ``signoff-run`` step runs, the three
side by side with nothing else running::

  signoff run signoff/plumbago.toml --release -j 5      (and the other two bases)

All three gave SIGNOFF PASS with ``--release``: 31 checks passed, record 24 of 24 against
run 040's rows, gate simulation 2420, 2625 and 2307 s (``plumbago``, ``plumbago_four_lane``,
``plumbago_140mhz``), in 42 min 46 s, 46 min 15 s and 41 min 31 s. With the 12 other steps
of the first ``make signoff``, each base passed 13 of 13 steps on this build.

CI
--

``.ci/run`` passed on a fresh clone of 9e12be0 with an empty HOME: ``ci: passed for plumbago
plumbago_four_lane plumbago_140mhz plumbago_eco1 plumbago_four_lane_eco1
plumbago_140mhz_eco1``, with 9, 9 and 6 steps for the bases and the ``ci-eco`` step for each
ECO configuration (lock, design and bench on its copy, ``bench_ident`` 272, 288 and 304),
the six side by side, in 12 min 51 s while the three extra DRC runs shared the machine. Run
041's CI on 9ff3e07 took 10 min 0 s beside two record runs.

Sign-off excerpt
----------------

The check lines of the three ECO runs and of the bases' repeated runs, notes left out::

  ## make signoff VARIANT=plumbago_eco1 SIGNOFF_FLAGS="--release -j 5"
  PASS  rebuilt      2 of 2 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  placement    3 of 3 items passed
  PASS  crossings    8 of 8 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  frozen       7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  slack        39 of 39 items passed
  PASS  macros       7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  drc          3 of 3 items passed
  PASS  coverage     3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  power        4 of 4 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed
  SIGNOFF PASS plumbago_eco1: 32 passed; not applicable: levels, faults

  ## make signoff VARIANT=plumbago_four_lane_eco1 SIGNOFF_FLAGS="--release -j 5"
  PASS  rebuilt      2 of 2 items passed
  PASS  lock         3 of 3 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  antenna      1 of 1 items passed
  PASS  bench        16 of 16 items passed
  PASS  electrical   19 of 19 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      12 of 12 items passed
  PASS  macros       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  power        4 of 4 items passed
  PASS  frozen       7 of 7 items passed
  PASS  constrained  19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  routing      6 of 6 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed
  SIGNOFF PASS plumbago_four_lane_eco1: 32 passed; not applicable: levels, faults

  ## make signoff VARIANT=plumbago_140mhz_eco1 SIGNOFF_FLAGS="--release -j 5"
  PASS  lock         3 of 3 items passed
  PASS  rebuilt      2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  bench        16 of 16 items passed
  PASS  crossings    8 of 8 items passed
  PASS  placement    3 of 3 items passed
  PASS  grid         7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  coverage     3 of 3 items passed
  PASS  macros       7 of 7 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  corners      12 of 12 items passed
  PASS  frozen       7 of 7 items passed
  PASS  clocks       16 of 16 items passed
  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          21 of 21 items passed
  PASS  power        4 of 4 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        11 of 11 items passed
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed
  SIGNOFF PASS plumbago_140mhz_eco1: 32 passed; not applicable: levels, faults

  ## signoff run signoff/plumbago.toml --release -j 5
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults
  ## signoff run signoff/plumbago_four_lane.toml --release -j 5
  SIGNOFF PASS plumbago_four_lane: 31 passed; not applicable: frozen, levels, faults
  ## signoff run signoff/plumbago_140mhz.toml --release -j 5
  SIGNOFF PASS plumbago_140mhz: 31 passed; not applicable: frozen, levels, faults
