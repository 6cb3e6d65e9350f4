Run 019: glitch estimate on the trunks
======================================

The trunk coupling check of run 016 reads the sign-off extraction, whose rules count
lateral coupling only at the minimum spacing. The router's own extraction of the same
layout reads up to 38% coupled on these nets. ``make trunk-glitch`` (commit 5c58f66) turns
the router's coupling into a noise peak for each of the 348 trunk nets, at the slow and
fast corners, and was run on the build of run 016::

  trunk glitch: slow_1p08V_125C: 0 of 348 nets over 25% of VDD
  trunk glitch: fast_1p32V_m40C: 0 of 348 nets over 25% of VDD
  trunk glitch: PASS

The estimate and its bound are derived in the specification (Coupling on the trunks).

.. list-table:: Worst estimate per group, router's extraction
   :header-rows: 1

   * - Group, corner
     - Worst net
     - Coupled / total fF
     - Held by ohm
     - Aggressor slew ns
     - Peak, share of VDD
   * - ``core_clk``, slow
     - ``clknet_8_0_0_core_clk``
     - 20.4 / 124.5
     - 695
     - 0.290
     - 11.9%
   * - ``core_clk``, fast
     - ``clknet_8_0_0_core_clk``
     - 20.4 / 130.7
     - 445
     - 0.125
     - 15.6%
   * - ``apb_pclk``, fast
     - ``clknet_2_1__f_apb_pclk``
     - 11.9 / 131.8
     - 373
     - 0.223
     - 5.7%
   * - ``core_reset``, slow
     - ``core_reset_tree_net_2_0``
     - 55.0 / 346.6
     - 1346
     - 0.496
     - 15.9%
   * - ``core_reset``, fast
     - ``core_reset_tree_net_3_9``
     - 11.9 / 75.6
     - 1102
     - 0.055
     - 15.8%
   * - ``scan_en``, slow
     - ``scan_enable_tree_net_4_53``
     - 10.5 / 62.1
     - 3292
     - 0.576
     - 16.8%
   * - ``scan_en``, fast
     - ``scan_enable_tree_net_3_0``
     - 46.4 / 273.4
     - 832
     - 0.236
     - 17.0%

The aggressor slew shown is that of the largest aggressor; the fastest aggressors of these
nets switch in 0.04 to 0.06 ns at slow and about 0.02 ns at fast. Two clock nets exceed 25%
on charge sharing alone (26.5% and 25.8%), and their drivers hold them to under 5%. On the
sign-off extraction the worst peak is 0.5% of VDD.

The sign-off extraction gives the same nets 2.5 to 5 times the wire resistance of the
router's. Taken by hand with the larger of the two resistances, the worst estimate rises to
22.2% (``clknet_2_0__f__00549_``, fast), still under the bound; the script does not do this.

The script was seen to fail on a router SPEF with one trunk net renamed, on a Liberty
without a clock gate cell (an aggressor without a slew), on a missing Liberty, on an
unknown clock, and with the bound lowered to 15%, where five tree nets exceed it.

Not done: the typical corner and the shift mode (the slews are from ``func``, where
``scan_en`` is held, so nets that are constant there still count as aggressors), timing
windows and switching direction, whether a glitch passes through the receiving cells,
crosstalk delay on the clock trunks, and any circuit simulation. The estimate is an upper
bound of a lumped model, not a noise sign-off.
