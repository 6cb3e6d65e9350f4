Run 010: the APB load enable and the new bench runs
===================================================

A second review of the plan gave four cases (design review, R15 to R18). Their directed
tests (commit 8306223) passed on the signed-off RTL. The APB case passed only because the
acknowledge synchronizer resets high. The held registers' load enable was still a product
of four terms, three of which the APB reset opens and one closes, so a reset landing
within the reset tree's skew of an ``apb_pclk`` edge could open it for a moment while the
core may still read the held values. Commit 8b3ee36 puts the enable behind one register
that the reset clears. It adds one flop, and the transfer length is unchanged.

The RTL change moved the layout a little, so the whole flow was rebuilt in a clean
checkout of commit b8e122a and the sign-off command was run with ``--record``, which
wrote the new figures into ``runs/signoff.csv`` (commit 6b73b6f). The verdict was SIGNOFF
PASS, with the record check not applicable in a recording run. An earlier run of the same
layout without ``--record`` failed only the record check, on two figures::

  FAIL  record       21 of 23 items passed, 0 s
          fail excepted_endpoints: 5322, recorded as 5320 (within 0.02)
          fail wire_length_um: 2.9101e+06, recorded as 3.0286e+06 (within 6.06e+04)

.. list-table:: Figures before and after
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 010
   * - Cells after synthesis
     - 38,906
     - 38,880
   * - Setup slack, func, slow / typical / fast
     - +0.733 / +2.512 / +3.136 ns
     - +0.736 / +2.583 / +3.181 ns
   * - Hold slack, func, slow / typical / fast
     - +0.274 / +0.159 / +0.090 ns
     - +0.258 / +0.131 / +0.066 ns
   * - Setup slack, shift, slow
     - +20.381 ns
     - +21.012 ns
   * - Clock skew, port-register skew
     - 0.205 ns, 0.072 ns
     - 0.214 ns, 0.103 ns
   * - Cell area, wire length
     - 762,268 um2, 3.029 m
     - 763,093 um2, 2.910 m
   * - Power on the workload, static IR drop
     - 39.85 mW, 0.114% (1.37 mV)
     - 39.69 mW, 0.114% (1.36 mV)
   * - Coverage, lines and branches
     - 99.7%, 98.7%
     - 99.7% (684 of 686), 98.7% (224 of 227)
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The bench now has twelve runs; the longest is ``+test=stop`` at 38,587 cycles, and all
twelve take about 4 s in Verilator. The four mutant survivors are the ones explained in
run 007, renumbered by one after the change (30, 93, 98 and 104 for 30, 92, 97 and 103).
The sign-off command's port-register skew of 0.103 ns is within its limit of 3% of the
period (0.25 ns). The extra DRC rules and the project's own scripts were not part of this
run; they ran on this layout in runs 011 and 012.
