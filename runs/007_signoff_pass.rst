Run 007: sign-off pass
======================

``make signoff`` was run on a clean checkout of commit bdf8654, the frozen RTL with the
fixed outline. It rebuilt every stage from synthesis to the GDS, ran the sign-off command
and the project's own checks. The layout and every figure came out as in run 006, within
the 2% that the record check allows (they are equal), and the verdict is SIGNOFF PASS.

Excerpt of the sign-off command's report, as printed::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  bench        15 of 15 items passed, 35 s
  PASS  placement    3 of 3 items passed, 42 s
  PASS  structure    7 of 7 items passed, 43 s
  PASS  grid         7 of 7 items passed, 117 s
  PASS  antenna      1 of 1 items passed, 120 s
  PASS  crossings    8 of 8 items passed, 146 s
  PASS  macros       7 of 7 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 160 s
  PASS  parasitics   3 of 3 items passed, 165 s
  PASS  electrical   19 of 19 items passed, 166 s
  PASS  slack        39 of 39 items passed, 171 s
  PASS  corners      12 of 12 items passed, 172 s
  PASS  coverage     3 of 3 items passed, 177 s
  PASS  mutants      2 of 2 items passed, 242 s
  PASS  gatesim      22 of 22 items passed, 349 s
  PASS  exceptions   3 of 3 items passed, 397 s
  PASS  constrained  19 of 19 items passed, 397 s
  PASS  clocks       16 of 16 items passed, 397 s
  PASS  sdc          21 of 21 items passed, 400 s
  PASS  power        4 of 4 items passed, 515 s
  PASS  routing      6 of 6 items passed, 570 s
  PASS  rtl          7 of 7 items passed, 637 s
  PASS  ir           2 of 2 items passed, 779 s
  PASS  lvs          10 of 10 items passed, 994 s
  PASS  drc          3 of 3 items passed, 1038 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

Notes the command printed with the passing checks:

- mutants: 28 of 30 caught over all modules and 17 of 20 in control logic. The survivors
  were 20, 30, 92, 97 and 103. Survivor 20 is caught since by the memtest run (commit
  b49349f). For 103, a formal comparison of the queue with and without the mutant at two
  lanes, made outside the repository and not kept, found no difference at the queue's
  outputs while an issue is valid; 30 is held to be of the same kind, by reasoning only. 97 needs a shot of about two million cycles, and
  92 moves only the first word of a pass by one cycle when the back end is already
  drained, which the interface does not fix.
- rtl: 176 of 20,624 compare points (the baselines' registers) rest on 20,000 random
  cycles; the rest is proved.
- drc: the kit's extra rules were left out (run 002 and run 008), density not checked.
- ir: static drop with the supplies fed at the 378 VDD and 328 VSS points where the
  assumed TopMetal2 straps cross the block's TopMetal1 straps.

The project's own checks, run by the same ``make signoff``, passed 6 of 6: the sign-off
run itself, the four-state reset check, the floorplan check, the per-bank report (worst
update loop +1.267 ns in bank 2, worst SRAM read +0.733 ns in bank 4), the layout metrics
(53.6% placed and 54.3% routed, port-register skew at most 0.072 ns) and the scan shift
through all nine chains.
