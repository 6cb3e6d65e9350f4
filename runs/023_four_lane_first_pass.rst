Run 023: the four-lane derivative, first full pass
=================================================

The derivative ``plumbago_four_lane`` was set up beside the released block (commits ff81513
to a575037), synthesized, floorplanned and taken through every stage to the filled GDS, and
``make signoff VARIANT=plumbago_four_lane`` was run on commit a575037. The testbench was
being changed in the working tree at the time (run 024), so the function figures of this
run are superseded. Two misses of the own checks were then mended (commit 2b75b37 and the
layout it gives).

Two lanes unchanged
-------------------

The top's lane count now comes from the define ``PLUMBAGO_PEAK_LANES``. Synthesis of the
two-lane RTL gives the release 1.1 netlist byte for byte (sha256 b41d002c...). The released
block's flow was run again after each flow change of this run, and its placed DEF came out
byte for byte that of release 1.1.

Correction (run 028): the clock tree stage did not run again here, because its stamp left
out the tree script that it sources, so the filled DEF and GDS compared equal only because
they were not rebuilt. From a clean checkout the change to the tree script of this run took
hold repair's delay cells off ``scan_en`` in the clock tree stage, and the released block's
layout differed from the clock tree on. Commit 5969eea mends both, and the released block's
layout is again that of release 1.1 at every stage.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Two lanes
     - Four lanes
   * - Logic cells
     - 36,059
     - 42,361
   * - Cells in all
     - 38,880
     - 46,407
   * - Buffers
     - 2,819
     - 4,044
   * - Registers
     - 6,021
     - 6,429

Run 001 had 42,489 logic cells at four lanes. The floorplan, with 200 um channels and the
width left to the area, reported::

  floorplan: cells 790128 um2 with scan, macros 1205201 um2, core 2904.48 x 1311.66 um, aspect 2.21, width from the area 2904.48 um

The width was then fixed at 2904.48 um in ``flow/variants/plumbago_four_lane.mk``, and the
floorplan gave the same database. The die is 2944.80 by 1357.02 um, 3,996,152 um2, 2.17 to
1. ``make check-floorplan`` passed with 53.4% utilization placed. The derivation is in the
specification (Four-lane derivative).

Placement
---------

The first placement stopped in the tree builder::

  Error: place.tcl, 34 trees: u_regs.counter\[113\]$_DFF_PP0_ takes scan_enable inverted

Timing-driven placement had put an inverter pair on the ``scan_en`` port net ahead of the
held port buffer, so the tree was built from the first inverter's output and every sink
read as inverted. The tree builder now takes such repeaters off when their inversions
cancel (commit 12c7ae5), which at two lanes changes nothing::

  trees: 2 repeaters between scan_en and its port buffer removed
  trees: scan_enable from net240, 6438 sinks, 5 levels, 922 buffers, 119 of their nets spaced, 1205 repeaters removed
  place: slow corner, worst setup slack 0.716 ns, total 0.0 ns, worst hold slack -0.501 ns

``make unit-report`` gives each unit's worst placed setup slack into its register data
pins at the slow corner. The queue insertion loses 0.60 ns against two lanes and keeps
+1.520 ns. The worst path is an SRAM read at +0.716 ns, well inside 5% of the period.

.. list-table::
   :header-rows: 1

   * - Unit
     - Two lanes (ns)
     - Four lanes (ns)
   * - crossbar
     - \+2.373
     - \+1.515
   * - bank queues
     - \+2.116
     - \+1.520
   * - peak figures
     - \+2.028
     - \+1.342
   * - bank pipelines
     - \+0.664
     - \+0.716
   * - merge
     - \+0.780
     - \+0.745

Routing
-------

Clock tree, routing, ECO and fill ran in about three minutes. Global routing left 16
gcells one or two tracks over capacity after the repairs' incremental routes, most of them
at the mouth of bank 3's channel, against 2 at two lanes. Detailed routing cleared them,
the router's checker and antenna check found nothing, and the ECO stage had nothing to
repair::

  route: slow corner, worst setup slack 0.963 ns, total 0.0 ns, worst hold slack 0.321 ns
  route: fast corner, worst setup slack 3.161 ns, total 0.0 ns, worst hold slack 0.131 ns
  fill: 23804 shapes taken out beside 409 trunk nets

The placed netlist is equivalent to the four-lane RTL (``make ci-equiv``, EQUIVALENT).

Sign-off run
------------

``make signoff VARIANT=plumbago_four_lane`` took 20 min 26 s::

  PASS  size         2 of 2 items passed, 9 s
  PASS  bench        16 of 16 items passed, 47 s
  PASS  slack        39 of 39 items passed, 99 s
  PASS  ir           2 of 2 items passed, 531 s
  PASS  lvs          10 of 10 items passed, 665 s
  PASS  drc          3 of 3 items passed, 691 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL plumbago_four_lane (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

The record failed because ``runs/signoff.csv`` had no row of the derivative yet. Every
other check passed: setup +0.929 ns, hold +0.112 ns (fast corner), IR drop 0.091% at
50.94 mW, 54.2% utilization routed, DRC 0, LVS clean, 46,407 synthesized cells against the
size bar of 93,000.

The own checks passed 8 of 11. Beside the sign-off run, two failed::

  current density: worst Via1 of VDD at 84.1% of its limit, margin 80%
  trunk coupling: worst net240 (tree scan_enable) at 16.3% in slow_1p08V_125C, limit 10%

The per-bank report gave every update loop positive (worst +1.264 ns, bank 0) and every
SRAM read (worst +0.951 ns, bank 7). Port-register skew was 0.149 ns, the scan shift
passed through all nine chains (6,429 flops), and every density window rule passed (Activ
33.0% over the block, TopMetal1 47.3%).

Fixes
-----

- Current density. The banks see twice the updates, and the worst ``VDD`` rail stack
  carried 36.5 uA over three cuts. The derivative's rail stacks take four cuts a level
  (``PDN_RAIL_CUTS``, commit 2b75b37), which keeps the straps, the supply pins and the
  feed points where they were. A closer strap pitch would have moved the block's supply
  pins. On the rebuilt layout, ``signoff run --only ir,grid`` and the check gave::

    current density: worst Via1 of VDD at 65.4% of its limit, margin 80%

- Trunk coupling. ``net240`` is the root net of the ``scan_en`` tree, a 3.2 um stub from
  the port buffer to the top tree buffer beside it, by design. On it 0.09 fF of 0.55 fF
  was coupled to a ``wr_q`` wire of bank 6 at a tapered pin access, where the rule's
  spacing does not hold. The share leaves out the 16-fold buffer's input pin, which is
  far larger than the wire. On the rebuilt layout the stub's route moved and the check
  passed at 7.5% (clock net ``_000554_``). Nothing in the flow holds the stub's
  neighbours away, so this margin is a matter of the route, and it is listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Four-cut stacks
   * - Worst rail stack cut, ``VDD`` / ``VSS``
     - 84.1% / 75.1%
     - 65.4% / 59.2%
   * - Worst trunk coupling
     - 16.3% (``net240``)
     - 7.5% (``_000554_``)
   * - Setup / hold after the ECO stage, router's extraction
     - \+0.963 / +0.131 ns
     - \+0.955 / +0.134 ns

The sign-off figures of the rebuilt layout with the new workload are in run 026.
