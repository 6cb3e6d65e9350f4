Run 044: floorplans of the square derivative, judged at placement and global route
====================================================================================

Working tree of e231108 in the main checkout, each candidate built from the same synthesized
netlist of the copy (set 4) through the route stage in a scratch build folder of its own, with
the variant's settings given on the make command line::

  make route unit-table VARIANT=plumbago_square BUILD=SCRATCH \
    FLOORPLAN_CHANNEL_HEIGHT=... PLACE_DENSITY=... FLOORPLAN_EDGE_STANDOFF=...

The outline is the same in every candidate: core 1893.12 by 1893.78 um from the released
sizing rule with the spare groups' 9,000 um2 added, fixed before the first layout. Overflow
is ``scripts/overflow_report.py`` on the router's congestion report of the last global route
(gcell edges over the derated capacity and tracks over), the measure that gives 21, 38 and
26 edges for the released sets. Per-bank figures are ``make unit-table`` after the clock tree
with the placement's parasitic estimate, crossbar wires ``scripts/crossbar_wires.py`` on the
same DEF.

Candidates
----------

* A, the plan's first idea: four corner pairs flush with the core's corners, 180 um channels
  opening toward the centre column, pins in the west and east gaps, the released placement
  density of 0.60.
* A50: A with a placement density of 0.50. The picture of A showed the channels almost empty
  and the bank logic packed at the channel mouths and around the east pairs' inner corners,
  where the overflow was. A lower density spreads the logic into the channels.
* B, the alternative floorplan: A with the west and east pairs standing 40 um off their core
  edges, so that each channel also opens toward its edge and the front end reaches the west
  pairs without passing the centre column.
* C: A50 with 220 um channels. More room in the channels for the banks' logic, and more
  horizontal tracks at each mouth, for gaps of 566 um in place of 650 (pins at 2.10 um on
  the west edge).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - A50
     - B
     - C
   * - Overflow, edges / tracks
     - 75 / 128
     - 65 / 97
     - 97 / 149
     - 37 / 51
   * - Horizontal / vertical edges
     - 32 / 43
     - 4 / 61
     - 13 / 84
     - 3 / 34
   * - Setup after placement, ideal clocks (ns)
     - +0.428
     - +0.516
     - -0.522
     - +0.545
   * - Setup at global route (ns)
     - +0.662
     - +0.623
     - +0.588
     - +0.509
   * - Setup / hold (slow) after routing (ns)
     - +0.599 / +0.082
     - +0.593 / +0.250
     - +0.598 / +0.307
     - +0.544 / +0.354
   * - Router's DRC after detailed routing
     - 0
     - 0
     - 0
     - 0
   * - Worst loop (bank), after the tree (ns)
     - +1.223 (2)
     - +1.445 (2)
     - +1.252 (2)
     - +1.341 (4)
   * - Worst SRAM read (bank), after the tree (ns)
     - +0.863 (4)
     - +1.014 (1)
     - +0.950 (4)
     - +0.949 (0)
   * - Crossbar output nets: total / mean / longest (um)
     - 17,354 / 114 / 436
     - 17,945 / 118 / 409
     - 20,213 / 133 / 622
     - 16,285 / 107 / 548
   * - Crossbar to queue registers, nearest / farthest (um)
     - 235 / 526
     - 251 / 607
     - 243 / 531
     - 228 / 604

Every candidate met timing and routed clean, and no per-bank figure decides between them.
The overflow does. In A it sits at the inner corners of the east pairs, where the bank logic
that the channels do not hold wraps around the macro corner, and at the channel mouths. A
lower density moved the logic into the east channels and cleared the horizontal overflow at
the mouths, but the wires that pass the east pairs' corners vertically remained. The stand-off
of B narrowed the centre column by 81 um, its vertical overflow rose, and the crossbar's
wires grew by 16%. C halved A's overflow with the shortest crossbar wires.

Two more points of the same kind, run the same way, bracket C: 240 um channels with density
0.50 gave 78 edges and 150 tracks, 260 um channels 53 and 78, both with the hot spot at the
north-east pair's lower corner and, at 240 um, on the east edge beside the south-east pair.
A density of 0.45 at 180 um spread cells to the east edge and gave 101 edges, 0.55 at 220 um
46. The placer's routability option changed nothing: its placement was the same, bit for bit.

Decision
--------

C is the derivative's floorplan: 220 um channels and a placement density of 0.50, set in the
variant. Its 37 gcell edges (51 tracks) stay over the aim of none, against 21 to 38 in the
released sets, after three different attempts (A50, B, C). What limits it: the corners where
the east gap meets the east pairs. Every wire between the east half of the centre and the
north-east and south-east channels passes these corners vertically, on Metal2 and Metal4,
which the macros block, so the gcells that a macro corner covers have about half their
capacity. Detailed routing ends with no violation in every candidate.

The units settled where the data flow pulls them rather than where the plan drew them.
``scripts/unit_placement.py`` on C's placed DEF (middle 80% of each unit's cells): the
capture registers at the west edge and the merge in the west gap (x 193 to 692 um), the
crossbar (x 803 to 1129, y 722 to 1179) and the readout around the centre, the register file
north of the centre (y 1089 to 1425), the APB slave in the east gap (x 1522 to 1751), and the
bank queues in the east half of the centre column and the east gap (x 1042 to 1586) rather
than at their banks' channel mouths. The east gap's east half holds only spare groups.
