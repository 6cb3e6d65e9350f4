Run 004: reset and scan-enable trees
====================================

Run 003 left the synchronized core reset and ``scan_en`` as repeater chains up to 25
levels deep. ``flow/fanout_trees.tcl`` now strips the repeaters after timing-driven
placement and builds each net as a tree of fanout 8, clustered by location from the
sinks up, with the long tree nets at double width and spacing (commit 473b8a4). Same
netlist as run 003.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 003
     - Run 004
   * - Core reset depth
     - 7 to 25 repeaters
     - 4 levels, 199 buffers
   * - Core reset insertion delay, slow
     - 3.215 ns
     - 1.058 ns
   * - ``scan_en`` depth below its port buffer
     - 7 to 22 repeaters
     - 5 levels, 922 buffers
   * - Worst placed setup slack (flow view)
     - -0.355 ns
     - +0.665 ns
   * - Sign-off setup / hold slack
     - +0.855 / +0.117 ns
     - +0.935 / +0.123 ns
   * - Core reset recovery, sign-off, slow / fast
     - 3.84 / 6.35 ns
     - 5.66 / 6.91 ns
   * - Cell area
     - 871,350 um2
     - 861,370 um2

A weakness stays: the router's placement-stage estimate flags the top core-reset net, about
1.5 mm long, as exposed to coupling from switching neighbours (65 of its 206 fF). The
sign-off command does not judge noise, and repeaters on the top branches would deepen the
tree. This is listed as open.
