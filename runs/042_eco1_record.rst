Run 042: the record of the three ECO configurations
===================================================

Commit dc0911a's layouts of run 041, in the main checkout. Each ECO configuration's figures
were written into ``runs/signoff.csv`` by the sign-off command, one run after the other, on
the checks that measure the recorded figures::

  signoff run signoff/SET_eco1.toml --record -j 5 --out build/signoff/SET_eco1_record \
    --only lock,design,bench,size,placement,routing,parasitics,slack,constrained,exceptions,sdc,power,goals,record

Each wrote 23 figures in place of the release 1.4 copies that run 041 compared with, now
with ``bench_ident`` (272, 288 and 304). The figures are run 041's: setup +0.913, +0.588
and +0.492 ns, hold +0.080, +0.092 and +0.128 ns, power 23.76, 31.36 and 26.73 mW, cell area
753,555, 837,915 and 751,358 um2. The ``goals`` check failed in these partial runs only
because ``frozen``, which measures ``cells_moved`` and ``cells_removed``, was not among the
checks run; it passed in run 041. The bench of these runs is that of dc0911a; 47f9a44 changed
only the ``apb_reset`` run, whose figures are not recorded.
