Run 048: outline and floorplans of the four-bank derivative
===========================================================

Working tree of 149966d in the main checkout, with the four-bank RTL patch as committed in
b7426eb (sha256 78a73a82...). The copy (eco1 patches, then the four_bank patches, set 5, four
banks) was synthesized once, and every candidate floorplan was built from that netlist in a
scratch build folder of its own through detailed routing, with the variant's settings changed
on the make command line (``build/plumbago_four_bank_try1`` to ``try5``).

Outline
-------

The first synthesis gave 27,874 cells and 4,043 registers with four 1024x32 macros. The
outline was fixed from it, before the first layout, by the released sizing rule:

.. code-block:: text

  cells with scan flops     483,608 um2 x 1.03 (placement repair)   498,116 um2
  four SRAMs                685.49 x 385.37 um each               1,056,669 um2
  spare groups              50 of 161.5 um2                           8,075 um2
  placed area                                                     1,562,861 um2
  core at 53% placed utilization                                  2,948,794 um2

The core height at which the die, with the released 20.16 and 22.68 um ring space, is 2.2
times as wide as high is 1145.34 um (303 rows), and the width rounded to the site is
2574.72 um. The die is 2615.04 by 1190.70 um, 3,113,728 um2 and aspect 2.196, against the
limits of 3,350,000 um2 and 2.1 to 2.3. The plan estimated about 3.0 mm2 of core and 3.15
mm2 of die; the rule on the copy's netlist gives 1.7% less. A pair of macros with its 180 um
channel is 952.37 um tall, which leaves 192.78 um of each end free.

Candidates
----------

All five have one pair of macros at each end, each pair's channel opening toward the centre,
the pins south (front end) and north (control) as in ``plumbago``, a 180 um channel and an
SRAM clock lead of 1.0 ns asked.

* try1, the plan's first idea with the pairs flush with the north edge, the released
  placement density of 0.60.
* try2: the pairs flush with the south edge.
* try3: the pairs in the middle of each end.
* try4: try1 at a placement density of 0.50, to spread the centre's logic.
* try5: try1 with 24 sites of placement padding on each side of every clock gate at the tree
  stage, as run 038 tried on the speed grade, aimed at the overflow beside the gated
  branches' roots.

.. list-table::
   :header-rows: 1

   * - Figure
     - try1
     - try2
     - try3
     - try4
     - try5
   * - Pairs, density
     - north, 0.60
     - south, 0.60
     - middle, 0.60
     - north, 0.50
     - north, 0.60, gates padded
   * - Setup after placement, ideal clocks, WNS / TNS (ns)
     - -0.036 / -4.5
     - -0.158 / -5.7
     - -0.038 / -4.5
     - -0.039 / -4.6
     - as try1
   * - Overflow at global route, edges / tracks
     - 4 / 6
     - 13 / 21
     - 6 / 10
     - 5 / 7
     - 10 / 12
   * - Setup at global route after repair (ns)
     - +0.870
     - +0.958
     - +0.757
     - +0.831
     - +0.848
   * - Worst loop, after the tree / at global route (ns)
     - +1.439 / +1.458
     - +1.196 / +1.324
     - +1.311 / +1.269
     - +0.955 / +1.308
     -
   * - Worst SRAM read, after the tree / at global route (ns)
     - +0.626 / +1.078
     - +0.725 / +0.958
     - +0.611 / +0.983
     - +0.639 / +0.960
     -
   * - Queue to channel mouth, banks 0 to 3 (um)
     - 374, 517, 478, 389
     - 833, 250, 887, 406
     - 255, 761, 365, 791
     - 335, 509, 560, 333
     -
   * - Crossbar nets, total / longest (um)
     - 13,765 / 402
     - 15,094 / 403
     - 13,733 / 366
     - 14,964 / 443
     -
   * - Router's DRC after detailed routing
     - 0
     - 0
     - 0
     - 0
     - 0

The setup after placement is the SRAM read with ideal clocks, before the lead. Placed
utilization was 53.4% in every candidate.

Decision
--------

try1 is kept: the least overflow, the shortest crossbar nets but for try3's, timing met at
global route with the most loop slack, and queues as near their mouths as any but try3's
west ones. With the pairs at the north edge the front end and readout at the south pins
reach the crossbar under the free 193 um at the south of each end.

In try1 the crossbar stands between the two channel mouths and the bank queues just north
of it in the centre, 374 to 517 um from their mouths. As in release 1.6 they did not settle
at the mouths; every bank's loop and read slack is positive with them there.

Overflow
--------

try1's 4 edges are single gcell edges in the logic centre, one or two tracks over. The two
worst are vertical edges of capacity 11 where a TopMetal1 strap column's via stack from
Metal1 takes Metal2 and Metal4 tracks (x = 1332.0 and 1548.0 um), and where the gated
branches' root trunks and the reset and scan_en trunks cross. Three measures aimed at the
figure were each worse: the lower density (try4, 5 edges), the pairs in the middle (try3, 6)
and padding round the clock gates (try5, 10). The padding was taken back out of the flow. No
overflow stays the aim and is not reached; detailed routing ends clean.

SRAM clock lead
---------------

At placement with ideal clocks the read missed by 0.036 ns in every bank while the SRAM
inputs had +4.50 to +5.71 ns of setup, so the lead was set to 1.0 ns (``SRAM_CLOCK_LEAD``).
The tree's coarse levels put the four SRAM clock buffers on the ``core_clk`` port's net, so
the lead reached is the tree's whole insertion delay ahead of the bank flops, 1.23 to 1.27 ns
at the slow corner and 0.48 to 0.50 ns at the fast one. Per bank on the final layout, with
the extraction of the timing and electrical sign-off check:

.. list-table::
   :header-rows: 1

   * - Bank
     - Lead, slow (ns)
     - SRAM read (ns)
     - SRAM input setup (ns)
     - Loop (ns)
     - SRAM input hold, fast (ns)
     - ``rd_q`` hold, fast (ns)
   * - 0
     - 1.265
     - +0.979
     - +3.550
     - +1.584
     - +0.241
     - +2.064
   * - 1
     - 1.231
     - +0.948
     - +4.758
     - +1.717
     - +0.240
     - +2.078
   * - 2
     - 1.259
     - +0.977
     - +3.161
     - +1.497
     - +0.242
     - +2.063
   * - 3
     - 1.268
     - +0.972
     - +4.054
     - +1.237
     - +0.258
     - +2.068

The full flow of the variant's settings (``make fill VARIANT=plumbago_four_bank``) gave a
netlist and filled DEF byte for byte those of try1, with +0.709 ns of setup and +0.132 ns of
hold at the fast corner on the router's extraction after fill, 53.4% placed and 54.2% routed
utilization, nine chains (eight of 494 to 495 flops and one of 86 in ``apb_pclk``), 50 spare
groups with three in each channel, the farthest spare cell 9.7 um from its target, and
revision pairs 1.9 to 6.1 um apart. ``signoff run --only slack,electrical`` passed with
+0.721 ns setup and +0.124 ns hold, so the ECO stage had nothing to repair.

Not done in this run: the full sign-off (run 049), and any floorplan with wider channels,
since the channels were not where the overflow was.
