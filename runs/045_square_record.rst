Run 045: first sign-off of the square derivative, recorded
==========================================================

The layout of e231108's flow for ``plumbago_square`` (floorplan C of run 044), built in the
main checkout, signed off with the sign-off command's ``--record``::

  make fill VARIANT=plumbago_square
  signoff run signoff/plumbago_square.toml --record

The own steps were then run on the same build from the tree of 80763b1 (the floorplan
check, the hand-off pin-order writer and the places report taking pin sides and macros from
the variant). The machine was shut down while they ran, and the build folder and logs of this
run were lost with it; the figures below are those noted from its logs before the shutdown,
and its recorded rows are in ``runs/signoff.csv``. Run 046 repeats the whole on a new
machine.

Layout
------

- Global route: 37 gcell edges (51 tracks) over the derated capacity (``make overflow-report``),
  against 21, 38 and 26 in the released sets. The router's DRC after detailed routing: 0.
- Router's extraction after routing: setup +0.544 ns at slow, hold +0.354 ns at slow and
  +0.137 ns at fast; after fill +0.479 ns setup and +0.139 ns hold at fast.
- Pins: west pitch 2.10 um, east 3.78 um on Metal3, from y = 688.71 to 1247.18 um.
- Pairs 662.03 um tall with a 222.49 um channel, gaps 566.47 um, centre column 522.14 um.
- Die 1933.44 by 1939.14 um, 3,749,211 um2, aspect 0.997.
- 59 spare groups: 12 in the four channels, 18 in the gaps, 27 in the centre column, one
  beside the register file, one at the front end. Revision pairs 1.92 to 3.78 um apart.
- Clock tree: 114 gated branches' root buffers moved, 367 trunk nets, SRAM clock leads 0.33
  to 0.61 ns at slow.

Sign-off
--------

SIGNOFF PASS, 30 checks passed (``frozen`` not applicable to a new layout; ``levels``,
``faults`` and ``record`` among them). Figures recorded:

- setup +0.571 ns, hold +0.088 ns, power 23.57 mW at the workload
- ``bench_ident`` 320, 1000 updates per 1000 cycles, 0 dropped
- die 3,749,210 um2, core 3,585,150 um2, aspect 0.99706, cell area 751,443 um2
- gate simulation 846 s

Per-bank slack on the sign-off extraction (``make signoff-bank-slack``): worst loop +1.062 ns
(bank 4), worst SRAM read +1.044 ns (bank 6), worst SRAM input setup +2.285 ns (bank 2).

Own steps
---------

Before the shutdown the revision-bit check and its failing case, the floorplan checks
and the fill check had passed. The others had not ended and are not
counted; run 046 runs all of them.
