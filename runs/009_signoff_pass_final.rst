Run 009: sign-off pass on the landing state
===========================================

``make signoff`` was run again on a clean checkout of commit 3f755da. Since run 007 only
the testbench (a memtest case that catches mutant survivor 20), the documents and the run
records had changed. The layout and every recorded figure came out equal to run 007.

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed, 793 s
  PASS  lvs          10 of 10 items passed, 1010 s
  PASS  drc          3 of 3 items passed, 1043 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The project's own checks passed 6 of 6, as in run 007. Mutants: 29 of 30 caught over all
modules and 17 of 20 in control logic; the survivors are 30, 92, 97 and 103, explained in
run 007. Coverage stays at 99.7% of lines and 98.7% of branches.
