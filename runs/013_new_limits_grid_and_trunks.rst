Run 013: the new limits, grid current density and trunk coupling on the layout of run 011
=========================================================================================

The specification's limits gained the outline (die area at most 3,802,800 um2, width over
height between 2.1 and 2.3) and lowered the IR-drop limit to the block's 1.5% share. ``make
signoff`` was run from an empty build on a new machine, on commit 1234ee4, whose RTL, flow
and constraints are those of run 011.

The layout and every figure came out as in run 011, bit for bit in the sign-off figures
(setup +0.736 ns, hold +0.066 ns, 39.69 mW). The outline goals passed. The run failed only
``record``, because ``runs/signoff.csv`` had no ``outline_aspect`` yet::

  PASS  goals        5 of 5 items passed, 0 s
  FAIL  record       22 of 23 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): outline_aspect

The two new project checks were then run on this sign-off run's folder. Both failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Worst via cut of a rail stack (Via1 to Via4, ``VDD``)
     - 15.4 uA, 106.4% of the LEF's limit (8 cuts over 80%, 1 over 100%)
     - 80%
   * - Worst via cut of a rail stack (``VSS``)
     - 13.2 uA, 91.6%
     - 80%
   * - Worst Metal1 rail segment
     - 16.0% (``VDD``), 10.8% (``VSS``)
     - 80%
   * - TopVia1, Metal4, Metal5, TopMetal1
     - 6.2% at most
     - 80%
   * - Trunk nets coupled over 10%
     - 9 of 238, worst 43.5% (``_00552_``, a bank clock gate's output)
     - none

The stacks from the Metal1 rails to TopMetal1 had two cuts a level and carried up to 31 uA.
Of the trunk nets over 10%, six were short clock nets without a rule (clock gate outputs and
nets of the lower tree levels), one was the ``scan_en`` root net, and one a ``scan_en`` leaf
net that the clock tree had stretched to 400.7 um after the tree rule was decided. Every net
that had a rule read under 0.2%. The fixes are in run 014.
