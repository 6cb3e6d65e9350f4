Run 011: sign-off pass with the APB fix
=======================================

``make signoff`` was run on a clean checkout of commit 6b73b6f, which holds the APB load
enable fix (commit 8b3ee36), the extended bench and the figures recorded in run 010. It
rebuilt every stage from synthesis to the GDS, ran the sign-off command and the project's
own checks. The DEF and the netlists are byte for byte those of run 010, and the GDS
differs from it only in the date fields of its library and cell records.

::

  PASS  bench        16 of 16 items passed, 38 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  mutants      2 of 2 items passed, 275 s
  PASS  gatesim      24 of 24 items passed, 389 s
  PASS  slack        39 of 39 items passed, 193 s
  PASS  ir           2 of 2 items passed, 798 s
  PASS  lvs          10 of 10 items passed, 1057 s
  PASS  drc          3 of 3 items passed, 1103 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS plumbago: 31 passed; not applicable: frozen, levels, faults

The figures are those of run 010: setup +0.736 ns at slow (a capture register into the
low-gain baseline), hold +0.258 ns at slow and +0.066 ns at fast, shift setup +21.01 ns,
IR drop 0.114% (1.36 mV) at 39.69 mW, 54.4% routed. The project's own checks passed 6 of
6: the sign-off run, the four-state reset check, the floorplan check (53.6% placed, nine
chains), the per-bank report and the layout metrics, and the scan shift through all nine
chains.

.. list-table:: Per-bank slack at the slow corner with OCV (ns)
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Update loop
     - +1.198
     - +1.615
     - +1.248
     - +1.605
     - +1.079
     - +1.172
     - +1.294
     - +1.444
   * - SRAM read
     - +1.012
     - +0.967
     - +1.038
     - +1.001
     - +1.111
     - +1.067
     - +1.100
     - +1.041

The kit's extra DRC rules were left out, as before; they ran on this layout in run 012.
The density rules were not run, and the block has no metal fill.
