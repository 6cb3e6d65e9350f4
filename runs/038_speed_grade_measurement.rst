Run 038: the released RTL at 7.143 ns
=====================================

The first layout of ``plumbago_140mhz``, on commit 214128d and the report scripts of
923dd77: the released RTL of release 1.3 (frozen at de272f5), synthesized and laid out at a
core period of 7.143 ns on the released floorplan, with an SRAM clock lead of 0.8 ns asked of
the clock tree stage. It decided that the RTL does not change for the speed grade.

Commands, each in the working tree with the router at four threads::

  make fill VARIANT=plumbago_140mhz
  make unit-table VARIANT=plumbago_140mhz
  signoff run signoff/plumbago_140mhz.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,power,ir -j 7 --out build/signoff/plumbago_140mhz_timing
  make bank-slack VARIANT=plumbago_140mhz REPORT_PARASITICS=build/signoff/plumbago_140mhz_timing/parasitics

Layout stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Note
   * - placement, ideal clocks, before the tree stage's repair
     - -0.442 (TNS -85.9)
     - -0.179
     - the router's placement estimate
   * - clock tree and repair
     - \+0.006
     - -0.488
     - the worst hold is a scan_mode removal path, which the flow leaves free and the
       routed stages repair
   * - global and detailed route
     - \+0.512
     - \+0.110
     - the router's extraction
   * - ECO
     - \+0.478
     - \+0.111
     - nothing to repair
   * - fill
     - \+0.512
     - \+0.106
     - with fill on the router's extraction

Synthesis at 7.143 ns gave 35,831 cells (35,809 at 8.333 ns). Standard-cell area after routing
is 742,133 um2 (744,340 um2 in the released block), and utilization 52.8% placed. The global
route left 26 gcell edges over the derated capacity by 38 tracks, and detailed routing
ended with no violation.

Partial sign-off
----------------

Ten checks passed (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, power, ir), SIGNOFF PARTIAL as ``--only`` gives:

- setup +0.492 ns at the slow corner, hold +0.372 ns slow and +0.128 ns fast; scan shift
  +21.34 ns setup
- port skew 0.126 ns, clock latency 2.294 ns at the slow corner, skew 0.318 ns, clock slew
  55.5 ps at typical
- power 26.76 mW at the workload, IR drop 0.095% (1.14 mV)
- the ``sdc`` check passed with the core period at 7.143 ns from the mode's variable (design
  review, S6)

The timer warns that no common period was found between ``core_clk`` (7.143 ns) and
``apb_pclk`` (20 ns). Every path between them is bounded by a maximum delay in the crossings
file, and the ``constrained`` check passed.

Unit table
----------

``make unit-table`` on the tree stage's layout gave every unit positive setup slack at the
slow corner: the merge +0.246 ns, the SRAM read +0.328 ns, the baselines +0.337 ns and the
rest more; the gates' enables +0.642 ns or more, the SRAM inputs +1.959 ns or more, the
output ports +1.775 ns. The update loop had +0.617 ns or more in every bank, of 5.31 to
5.69 ns of cells and 0.01 to 0.15 ns of wire. At the fast corner every unit had +0.041 ns
of hold or more. The tables are in the specification (section 140 MHz speed grade). No unit
is short, so the RTL stays that of release 1.3.

Bank report
-----------

On the partial run's extraction, the SRAM clocks lead their banks' flops by 0.99 to
1.58 ns at the slow corner and 0.37 to 0.63 ns at the fast one. The worst read is
+0.492 ns (bank 4), the worst SRAM input setup +1.811 ns (bank 6), the worst update loop
+0.845 ns (bank 2), and the worst SRAM input hold at the fast corner +0.150 ns (bank 5).

Global-route overflow
---------------------

Four scratch layouts in worktrees, each from this run's placement through the route stage,
one change each against the committed flow:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over, tracks over (last global route)
     - Setup after routing
   * - none
     - 26, 38
     - \+0.512 ns
   * - trunk rule spacing three times the minimum, not four
     - 11, 14
     - \+0.516 ns
   * - clock nets on Metal3 to Metal5 only
     - 20, 27
     - \+0.480 ns
   * - both of the above
     - 10, 11
     - \+0.515 ns
   * - 24 sites of padding each side of every clock gate before the last legalization of
       the tree stage
     - 13, 16
     - \+0.512 ns

The congestion report names the clock gates' ruled output and root nets in almost every
edge. None of the changes reached zero, and none was kept (specification, section 140 MHz
speed grade).

The 120 MHz configurations
--------------------------

With the new constraints and make settings, ``make fill`` rebuilt both 120 MHz
configurations in the working tree: their synthesized netlists and filled DEFs are byte for
byte those of run 037 (``plumbago`` e38e3591..., 85284c3c...; ``plumbago_four_lane``
3b36b660..., 9e8ed4e9...). ``make bank-slack`` on the released block gives the figures of
run 037 (update loop +1.298 ns in bank 6, SRAM read +0.913 ns in bank 3) with the new
columns: leads of 0.27 to 0.43 ns, SRAM inputs +3.851 ns setup and +0.080 ns hold at worst.

CI
--

``.ci/run`` on a fresh clone of 1c6d99f with an empty HOME, while run 039 was running
beside it: ``ci: passed for plumbago plumbago_four_lane plumbago_140mhz``, 9, 9 and 6 steps
passed, in 10 min 30 s.
