Run 020: the metal fill stage
=============================

Release 1.0 left the block unfilled, and run 018 showed that the kit's fill script could
not bring the windows over the logic core to the 25% minimum. This run planned a fill
stage of our own from run 018's failing windows, judged it on one layout, and then ran the
sign-off command, the kit's density rules and the extra DRC rules on the filled layout.

Trials
------

The trials ran on the layout of the release 1.0 flow, rebuilt from commit e64a0e3. Its
sign-off figures equal run 016's (setup +0.754 ns, hold +0.062 ns). Each trial filled
6_eco.odb with the router's ``density_fill`` in a scratch folder.

A first fill with squares of 5, 3, 2 and 1.2 um, 1.2 um apart and 0.6 um from wires, already
passed every window rule of the kit's density deck (699 s). Its worst window was Metal2 at
26.2%, in the front end by the south pins (x 800 to 1600 um, y 0 to 800 um), as in run
018. We then filled that window alone to see what moves Metal2 there:

.. list-table:: Metal2 fill in the front-end window, share of the window
   :header-rows: 1

   * - Shapes, fill to fill, fill to wires
     - Fill
   * - squares 5 to 1 um, 1.2 um, 0.6 um
     - 18.1%
   * - squares 5 to 1 um, 0.42 um, 0.6 um
     - 23.8%
   * - and 1 um strips along the routing direction, 0.42 um, 0.6 um
     - 24.2%
   * - the shape list of the stage, 0.6 um, 0.6 um
     - 23.4%
   * - the same, 0.6 um, 0.42 / 0.5 / 0.84 um
     - 28.3 / 25.9 / 18.9%

The free space there is cut into narrow pieces by wires and via pads, so the smaller
spacing between fill and the strips count most. With the stage's shapes at 0.42 um fill to
fill (1.2 um on Metal5) over the whole layout, the distance to wires set density and
timing as below. The slacks are the router's extraction, which counts fill as grounded.

.. list-table::
   :header-rows: 1

   * - Fill to wires
     - Worst window, Metal2 / Metal5
     - Setup slack, slow
     - Hold slack, fast
   * - no fill
     - 6.5% / 7.9%
     - \+0.760 ns
     - \+0.081 ns
   * - 0.42 um
     - 37.7% / 40.9%
     - \+0.700 ns
     - \+0.097 ns
   * - 0.6 um
     - 32.0% / 37.5%
     - \+0.718 ns
     - \+0.094 ns
   * - 0.84 um
     - 27.6% / 33.6%
     - \+0.731 ns
     - \+0.094 ns

We took 0.6 um (block specification, Metal fill). Two more facts decided the stage's form:

- ``density_fill`` does not read blockages. With a Metal2 blockage of 200 by 200 um in the
  layout it still put 1,172 shapes inside it, so the trunk keep-out is made by deleting fill
  afterwards.
- The sign-off extraction does not see fill. The open-source OpenROAD extraction of the
  filled DEF and of the unfilled one gave the same 425.08 pF in all. The router's
  extraction counts fill as grounded metal and no coupling.

The fill stage
--------------

``flow/fill.tcl`` (commit 98ec329) fills the ECO stage's database and writes 7_fill.odb, its
DEF, netlist and GDS. On this layout:

::

  fill: 21891 shapes taken out beside 349 trunk nets
  fill: Metal1      86257 shapes    707850 um2, 19.6% of the core
  fill: Metal2      97225 shapes   1054689 um2, 29.1% of the core
  fill: Metal3      82452 shapes    962320 um2, 26.6% of the core
  fill: Metal4      82406 shapes   1028923 um2, 28.4% of the core
  fill: Metal5      76763 shapes   1277166 um2, 35.3% of the core
  fill: TopMetal1   15661 shapes   1548250 um2, 42.8% of the core
  fill: Metal5 over the SRAMs 459317 um2, 38.1% of their area

The stage takes about 30 s. ``make fill-check`` passed on it. It failed, as it must, on the
first trial's fill without the trunk keep-out (26,439 shapes within a trunk's spacing) and
on a copy with one shape put in front of the ``spec_valid`` pin (``pin_access`` and
``outside_core``).

Density
-------

``make fill-density`` with the unfilled GDS as a second column (``FILL_UNFILLED_GDS``), 11
min 21 s:

::

  M2Fil.h    Metal2     800 um windows     >= 25%  block     FAIL 15 (6.5%)  pass
  M5Fil.h    Metal5     800 um windows     >= 25%  block     FAIL 21 (7.9%)  pass
  TM1.c      TopMetal1  block              >= 25%  block     FAIL 6.6%       pass 47.3%
  AFil.g     Activ      block              >= 35%  chip      FAIL 32.9%      FAIL 32.9%
  TM2.c      TopMetal2  block              >= 25%  chip      FAIL 0.0%       FAIL 0.0%
  fill density: PASS

Every window rule of Metal1 to Metal5, minimum and maximum, and both TopMetal1 rules pass
filled. The lowest windows are Metal2 31.4%, Metal3 32.1%, Metal4 32.6% and Metal5 33.6%,
all in the front-end window, and the highest is Metal5 59.5% over the SRAMs. The layer
totals are 43.6 to 48.8% on Metal1 to Metal5. Activ (32.9%) and TopMetal2 (0%) stay below the
chip-wide minimum and are the chip's.

The sign-off command's own density rules were tried once, with ``decks.density = true`` in a
scratch copy of the configuration, ``--only drc`` and their own ``--out`` (902 s):

::

  FAIL  drc          3 of 5 items passed, 902 s
          fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Both are whole-chip rules that the specification leaves to the chip, so ``decks.density``
stays unset, with that reason in the configuration.

Sign-off on the filled layout
-----------------------------

``signoff run signoff/plumbago.toml`` on the filled layout, started by hand rather than by
``make signoff`` (13 min 49 s):

::

  PASS  lvs          10 of 10 items passed, 791 s
  PASS  drc          3 of 3 items passed, 823 s
  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail signoff/plumbago_sources.toml: differs from build/plumbago/power_sources.toml
  FAIL  design       13 of 14 items passed, 1 s
          fail bench/runs: 13 runs (at most 12)
  SIGNOFF FAIL plumbago (not signed off): 29 passed; failed: design, rebuilt

DRC with the main deck and LVS pass on the filled GDS, and the routing check traced the
fill without a short. The feed-point list in the build folder was older than the
floorplan, since only ``make`` rebuilds it, and was the same as the committed one once
rebuilt. The new ``+test=shot_count`` run made thirteen bench runs, one over the command's
limit, so its cases now run inside ``+test=stop`` (commit 59e10f5). Every other figure
equals run 016's, because the sign-off extraction does not see the fill.

Timing with fill
----------------

``make fill-timing`` and the fill stage's own report, on the router's extraction without
fill (6_eco) and with it (7_fill). *(est.)*

.. list-table::
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - Setup slack, slow
     - \+0.760 ns
     - \+0.721 ns
   * - Hold slack, slow / fast
     - \+0.250 / +0.081 ns
     - \+0.319 / +0.097 ns
   * - Worst update loop (bank 5)
     - \+1.070 ns
     - \+1.010 ns
   * - Largest loss of an update loop (bank 1)
     - \+1.638 ns
     - \+1.500 ns
   * - Worst SRAM read (bank 0)
     - \+0.799 ns
     - \+0.778 ns
   * - Port-register skew, ``core_clk``, slow
     - 0.114 ns
     - 0.105 ns
   * - Mean ``core_clk`` insertion delay, slow
     - 1.720 ns
     - 1.756 ns
   * - Worst trunk coupling (router's extraction)
     - 37.6%
     - 34.5%

The fill costs at most 39 ps of setup, 60 ps of the worst update loop and 138 ps of the
loop that lost most, and no target comes near its limit, so nothing was changed for it.
Hold improves with the added load. The trunk coupling falls with fill because the router
counts the fill as grounded capacitance. It cannot show coupling through floating fill,
which the keep-out bounds (block specification, Timing with fill).

Extra rules
-----------

The kit's main and extra DRC rules ran on the filled GDS of the fill stage's layout with
``[decks] extra_rules = true`` in a scratch copy of the configuration, ``--only drc`` and
their own ``--out`` (38 min 23 s). The GDS and DEF were the ones whose sign-off run is
above, unchanged during the run (same SHA-256 before and after):

::

  PASS  drc          3 of 3 items passed, 2299 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

Neither set found a marker. Which of the kit's fill rules each set runs was not read here.

Not run here: a noise analysis with the fill, and the fill's effect on the chip's own
extraction.
