Run 050: the four-bank derivative with the carry test, against run 049's record
===============================================================================

Main checkout at commit f457e2d, which adds to the four-bank bench patch a carry from the low
sum into the high bits in four bins of every bank (``+test=same_bin_burst``), the answer to
run 049's surviving mutant 28. The layout is run 049's, since neither the RTL nor the flow
changed (the stages were not redone). The whole ``make signoff`` ran, the sign-off command
without ``--record``, so that it compares with run 049's record::

  make signoff VARIANT=plumbago_four_bank SIGNOFF_FLAGS="-j 8"

.. code-block:: text

  PASS  mutants      2 of 2 items passed, 1263 s
  PASS  drc          3 of 3 items passed, 1350 s
  PASS  goals        13 of 13 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS plumbago_four_bank: 31 passed; not applicable: frozen, levels, faults

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 049
     - Run 050
   * - Mutants caught, all
     - 28 of 30 (survivors 12, 28)
     - 29 of 30 (survivor 12)
   * - Control mutants caught
     - 18 of 20 (survivors 93, 105)
     - 18 of 20 (survivors 93, 105)
   * - Bench runs in RTL simulation
     - 39.6 s
     - 40.9 s

The draw is the same in both runs, since it comes from the RTL's text. 28 is caught by the
new carry check. The others have no test that can tell them at the ports:

- 12 inverts the clock at the gate cell of queue 2's slot 6, so the slot loads at the falling
  edge what it loads at the next rising one, and the issue register never reads a slot at the
  edge after the cycle that writes it. The project's own proof, part of ``make mutant-proofs``
  on this variant from commit 3154336 on (equal in 68 s, run after this run), proves the queue
  with that change equal to the RTL at its outputs at both clock edges with ``scan_en`` low,
  with four controls that differ.
- 93 moves the first word of a pass by a cycle, which the interface leaves free.
- 105 takes the reset off ``cycle_end`` and is proved equal by ``make reset-mutant-proof``.

Every other figure of the sign-off run equals run 049's (setup +0.721 ns, hold +0.124 ns,
22.11 mW, IR drop 0.055%), as the record check shows. The bench takes 40.9 s here, over the
40 s that the command advises; it noted that "over 40 s makes gatesim and mutants slow".

CI and the released builds
--------------------------

``.ci/run`` passed on a fresh clone of a1e307c with an empty HOME (``env -i PATH=$PATH HOME=
bash .ci/run``), the eight configurations side by side, in 17 min 45 s (1065 s): ``ci: passed
for plumbago plumbago_four_lane plumbago_140mhz plumbago_eco1 plumbago_four_lane_eco1
plumbago_140mhz_eco1 plumbago_square plumbago_four_bank``. The derivative ran its six steps:
lock, design and bench on its copy (``bench_ident`` 336, ``bench_clear_cycles`` 1034), the
flow through placement, the placed netlist proved equal to the RTL, the early checks, the
floorplan check and the scan shift of its nine chains. Nothing else shared the machine.

``make released-check`` passed again after every make, flow and script change of the session:
the seven released builds are byte for byte those of runs 040, 043 and 047.
