Run 014: three cuts in the rail stacks and rules on every trunk
===============================================================

Two layout changes on the frozen RTL (commits 6b4a7c1 and 17ea6b7), then the whole sign-off
run with ``--record`` and the project's checks on it. Commit 17ea6b7.

- The rail stacks take three cuts a level from Via1 to Via4, with the TopMetal1 straps
  moved by 0.24 um so that each stack is centred on a Metal2 and Metal4 track. A stack of
  three cuts blocks three tracks there, four if centred between two. The choice against a
  closer strap pitch is in the specification (Power grid, Current density). The feed
  points moved with the straps and were written again (``make power-sources``).
- Every clock net above the leaf buffers takes double width and four times the spacing on
  Metal2 to Metal5, in place of the tree builder's double spacing on half its levels. The
  reset and ``scan_en`` trees give the same to their root nets, all trunk nets and leaf
  nets over 300 um, measured again after the clock tree has moved the clock gates.

::

  PASS  slack        39 of 39 items passed, 232 s
  PASS  ir           2 of 2 items passed, 637 s
  PASS  drc          3 of 3 items passed, 752 s
  PASS  lvs          10 of 10 items passed, 756 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       22 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS plumbago: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks passed 7 of 7 on this run, the two new ones included::

  current density: worst Via1 of VDD at 64.0% of its limit, margin 80%
  trunk coupling: worst clknet_5_4__f_core_clk (clock core_clk) at 4.9% in slow_1p08V_125C, limit 10%

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - Run 014
   * - Setup slack, slow with OCV
     - \+0.736 ns
     - \+0.754 ns
   * - Hold slack, worst corner (fast)
     - \+0.066 ns
     - \+0.062 ns
   * - Worst rail stack cut, ``VDD`` / ``VSS``
     - 106.4% / 91.6%
     - 64.0% / 63.2%
   * - Worst trunk coupling (sign-off extraction)
     - 43.5%, 9 nets over 10%
     - 4.9%, none over
   * - Nets under a trunk rule
     - 14 clock, 35 tree
     - 197 clock, 151 tree
   * - Metal2 and Metal4 tracks blocked by the stacks
     - 158 of 6039
     - 237 of 6039
   * - Signal wire, vias
     - 2,910,057 um, 366,415
     - 2,929,364 um, 375,091 (+0.7%, +2.4%)
   * - Detailed routing time, 8 threads
     - 4 s
     - 8 s
   * - Global route overflow
     - 1 gcell edge
     - 1 gcell edge
   * - Power, IR drop
     - 39.69 mW, 0.114% (1.36 mV)
     - 39.64 mW, 0.072% (0.87 mV)
   * - Cell area, routed utilization
     - 763,093 um2, 54.4%
     - 761,618 um2, 54.3%

The per-bank report gives the worst update loop at +0.982 ns (bank 5) and the worst SRAM read
at +0.759 ns (bank 0). The first version of this record gave bank 0's loop, +1.226 ns, as the
worst. The report's own last line names bank 5. The port-register skew is at most 0.104 ns (slow, ``core_clk``).
The floorplan check and the scan shift through all nine chains passed.

What was not judged: the kit's extraction rules give lateral coupling on Metal2 to Metal5
only at the minimum spacing, so a net that keeps its rule's spacing reads as coupled only
where it reaches a pin or crosses another layer. The router's own extraction of the same
layout counts coupling at wider spacing too and reads up to 37.6% on the clock trunks and
27.4% on the tree trunks (42.5% and 43.1% before the rules). No glitch estimate against the
receivers' threshold was made. The kit's extra DRC rules were not run on this layout.
