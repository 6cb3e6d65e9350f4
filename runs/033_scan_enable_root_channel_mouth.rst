Run 033: the scan_en root stub and bank 3's channel mouth
=========================================================

The scan_en root stub
---------------------

The ``scan_en`` tree was built from the output of the port buffer, a ``sg13g2_buf_1`` that
placement puts beside its loads, with the tree's top buffer, a ``sg13g2_buf_16``, placed
beside it. The root net between the two was a stub of 3 to 4 um, and nearly all of its wire
lay inside the router's tapered pin accesses, where the trunk rule's spacing does not hold.
In run 023 a bank 6 ``wr_q`` wire passed one of those accesses at minimum spacing, and the
stub had 16.3% of its 0.55 fF coupled. Later routes happened to pass, but the router gives
no way to keep a net's rule at its pin accesses (it marks a net against tapering but does
not keep to it).

Since commit 2a910bc the port buffer itself is the top of the tree. The tree builder resizes
it to the top level's buffer (``sg13g2_buf_16``) and hangs the second level on its output,
so the root net is a trunk from the port buffer to the second-level buffers, with the rule
over its whole length. No net of the tree joins two buffers that stand side by side. The
log of the placement stage says so::

  trees: scan_enable takes input240 (sg13g2_buf_16) as its top buffer
  trees: scan_enable from net240, 6438 sinks, 5 levels, 921 buffers, 118 of their nets spaced, 1205 repeaters removed

The trunk coupling check took its root as the net into ``scan_enable_tree_1_0``, which no
longer exists. It now takes the net into the top level of the tree's own buffers, which is
the same net on the earlier layouts: on those of run 031 it gives the same table as before.
Given a net list with two nets into the top level, it stops with "no single root net into
the level 2 buffers of the scan_enable tree".

.. list-table:: The check on the sign-off extraction, slow corner
   :header-rows: 1

   * - Figure
     - Released block, run 031
     - Released block, run 033
     - Derivative, run 031
     - Derivative, run 033
   * - Worst net
     - 4.9% (``clknet_5_4__f_core_clk``)
     - 4.9% (``clknet_5_4__f_core_clk``)
     - 7.4% (``_000554_``)
     - 7.8% (``_000554_``)
   * - ``scan_en`` root net ``net240``
     - 3.3 um, 0.38 fF, 0.0%
     - 1551 um, 173.27 fF, 0.0%
     - 4.1 um, 0.68 fF, 0.0%
     - 1575 um, 206.30 fF, 0.0%
   * - Core reset root net
     - 5.8 um, 0.64 fF, 0.0%
     - unchanged
     - 7.7 um, 0.82 fF, 0.0%
     - unchanged

The core reset tree keeps the same shape at its root: the bypass mux after the reset
synchronizer drives the top tree buffer beside it over a stub of 6 to 8 um. A mux cannot
drive the tree's second level, so the stub stays, and nothing holds its neighbours away.
It reads 0.0% in every run so far, and it is listed as an open item.

Bank 3's channel mouth
----------------------

After the repairs the derivative's global route leaves gcell edges over the derated
capacity, most of them at the mouth of the channel below bank 3, and detailed routing ends
with no violation. The hot spot is the two rows of gcells (7.2 um) under the west end of
bank 3's pin edge, x 2196 to 2239 um and y 432 to 446 um. In the released block the same
corner of bank 2, its mirror twin, leaves one or two edges.

- Congestion map. The edges over capacity at the mouth carry 21 to 24 horizontal wires
  against 19 to 22 tracks, and a vertical edge 12 against 11. Most are bank 3's
  ``rd_q``, ``wr_q`` and ``landed_q`` nets. Across the vertical line x = 2232 um the routed
  layout has 53 horizontal wires in the 21 um under the pin edge (2.5 per um) and 176 in
  the 125 um below them (1.4 per um).
- Pin access. The SRAM's 376 signal pins stand along its whole 685 um pin edge, on Metal2.
  The read data flops sit in the channel's top row under their ``DOUT`` pins, and the
  write data, address and forwarding flops sit in the centre beside and above the mouth
  (y 366 to 653 um against the pin edge at 446 um). Every wire between them turns at the
  mouth and runs along the pin edge to its pin.
- Placement density. In the 40 um square west of the corner, beside the halo, cells cover
  64% of the area after the clock tree, against 49% under the pin edge east of it and 41%
  over the centre. The 12 um halo beside the macro holds no cells.
- The router. On this layout the first routes overflow by 14,453 tracks. Five rounds of
  rip-up bring that to 40 tracks on 29 edges, none of them short of real tracks, and the
  router then stops (``GRT-9010 ... all have free tracks``). Given 200 rounds it stops at the
  same round with the same figure. What is left is over the derated capacity only
  (Metal2 at 0.35 and Metal3 at 0.5 of their tracks, which keeps detailed routing fast).

So the wires of a bank whose pins face down into a channel meet at the channel's top corner,
and the router leaves them 1 or 2 tracks over the derating there because the tracks exist.
Floorplan and placement settings were tried on the derivative in a scratch copy of the flow,
each changed alone and judged at global route, first on commit 1da68d1:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Edges over, tracks
     - At the bank 3 corner
   * - none (run 031 layout)
     -
     - 9, 11
     - 5 edges
   * - none (run 033 layout, commit 2a910bc)
     -
     - 19, 25
     - 7 edges
   * - pin-side halo 8 um in place of 4
     - more room under the pin edge
     - 11, 13
     - 1 edge
   * - hard keep-out 40 by 40 um at each pins-down macro's inner corner
     - no cells where the wires turn
     - 18, 25
     - 1 edge
   * - keep-out 40 by 60 um at 30% density at every macro's inner pin corner
     - fewer pins to reach where the wires turn
     - 24, 34
     - 1 edge
   * - routability-driven timing placement
     - placement swells cells where routes are congested
     - 11, 17 (two lanes: 2, 3)
     - 3 edges
   * - the same, aimed at 90% of capacity
     - more room than that
     - 7, 8
     - 2 edges
   * - placement density 0.55 or 0.50 in place of 0.60
     - spreads the centre
     - 21, 26 and 15, 20
     - 2 and 1 edges
   * - one site of padding on each side of every cell
     - the same by padding
     - 15, 19
     - 6 edges

The density and padding runs were made on the tree of commit 2a910bc and compare with its
layout. None of the eight reached zero, each moved the edges around the centre, and 1 to 6
of them stayed at the corner in every one. The layout is therefore left as it is, and the
overflow is recorded with its cause. A lower derating on Metal3 would clear the count
without moving a wire, which is why it is not the fix.

The record runs
---------------

Both variants were rebuilt on commit 2a910bc in a second working tree, and
``make signoff SIGNOFF_FLAGS="--record -j 7"`` ran for both side by side. The two-lane
netlist is again sha256 b41d002c..., and the derivative's 6758471d..., so only the layouts
moved. Both gave SIGNOFF PASS with 29 checks passed. The lock check had no lock to compare
from that folder and was not applicable (``signoff lock`` passes in the checkout), and the
record check wrote its figures. Each passed 11 of 11 steps of ``make signoff``.

::

  SIGNOFF PASS plumbago: 29 passed; not applicable: lock, frozen, levels, faults, record
  SIGNOFF PASS plumbago_four_lane: 29 passed; not applicable: lock, frozen, levels, faults, record
  current density: worst Via1 of VSS at 67.7% of its limit, margin 80%
  current density: worst Via1 of VSS at 58.4% of its limit, margin 80%

.. list-table::
   :header-rows: 1

   * - Figure
     - Released, run 031
     - Released, run 033
     - Derivative, run 031
     - Derivative, run 033
   * - Setup, slow with OCV
     - \+0.754 ns
     - \+0.761 ns
     - \+0.869 ns
     - \+0.860 ns
   * - Hold, fast
     - \+0.062 ns
     - \+0.060 ns
     - \+0.116 ns
     - \+0.113 ns
   * - Scan shift setup
     - \+21.02 ns
     - \+21.01 ns
     - \+20.89 ns
     - \+20.95 ns
   * - Port-register skew
     - 0.087 ns
     - 0.098 ns
     - 0.137 ns
     - 0.073 ns
   * - Power, workload
     - 41.57 mW
     - 41.58 mW
     - 50.94 mW
     - 51.05 mW
   * - IR drop per rail
     - 0.076%
     - 0.076%
     - 0.073%
     - 0.082%
   * - Grid current density
     - 67.6%
     - 67.7%
     - 65.3%
     - 58.4%
   * - Worst update loop
     - \+0.982 ns (bank 5)
     - \+1.303 ns (bank 0)
     - \+1.360 ns (bank 6)
     - \+1.301 ns (bank 6)
   * - Worst SRAM read
     - \+0.759 ns (bank 0)
     - \+0.761 ns (bank 0)
     - \+0.946 ns (bank 7)
     - \+0.929 ns (bank 4)
   * - Cell area
     - 761,618 um2
     - 761,190 um2
     - 858,741 um2
     - 858,970 um2
   * - Global route, edges over, tracks
     - 2, 3
     - 1, 1
     - 9, 11
     - 19, 25
   * - Detailed route violations
     - 0
     - 0
     - 0
     - 0

The derivative's overflow rose from 9 to 19 edges with the new tree, 7 of them at the bank 3
corner and the rest scattered over the centre, all of them short of no real track.

``make fill-timing`` on the same layouts gives the fill's change on the router's extraction:
setup -0.020 ns and -0.045 ns, the worst update loop -0.102 ns (bank 0) and -0.083 ns (bank
6), the worst SRAM read -0.020 ns and -0.021 ns, for the released block and the derivative.

Not run here: the hand-off sets, the kit's extra DRC rules and the new
``make late-shot-count`` step, which came after commit 2a910bc. The release run covers them.
