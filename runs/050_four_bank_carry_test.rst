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

Mutant 107 of run 047
---------------------

Run 047's control draw holds the same change as mutant 107 in every two-lane configuration
(``u_frontend.u_acquire.cycle_end is never reset``, the same number and text in the bases and
the ECO sets). Its verdict was "survived" in ``plumbago`` and ``plumbago_140mhz`` and
"equivalent" in the three two-lane copies (the ECO sets and ``plumbago_square``). The sign-off
command's proof logs in run 047's folders give the cause. In the bases its property-directed
proof ran under a limit of 14 CPU seconds, was still at frame 8 (``plumbago``) and frame 194
(``plumbago_140mhz``) when the limit ended it, and the fallback proof left an empty log, so the
mutant counted as a survivor 20 s later. In the copies the same proof gave "Property proved"
in 0.17 to 0.26 s. The limits are in CPU seconds and the wall times matched them, so each
proof had a whole core: the machine's load was not the cause, and ``plumbago_square`` proved it
in the same loaded batch a minute later. The copies differ from the bases only in the register
file (``BLOCK_ID`` and the revision bits), outside ``cycle_end``'s cone, so the solver's path
to the invariant differs and it finds it in time in one and not in the other. At four lanes
the same change is mutant 109, and there neither base nor copy settled it in time.

The change is equal at every port: while the reset is held, ``acquiring`` is reset, so the
first clock edge in reset loads 0 into ``cycle_end``, and its only reader, ``acq_end``, is
held in reset meanwhile; the reset synchronizer gives at least one edge in reset. ``make
reset-mutant-proof`` proves it on each variant's RTL at the front end's outputs in about two
minutes, with two controls on the same registers that must differ, and is a ``make signoff``
step of every configuration and a CI step of those that own their RTL. It was seen to fail
on an RTL whose ``acq_end`` has no reset ("differs (expected equal), frame 13") and on a time
limit of one second ("undecided").
