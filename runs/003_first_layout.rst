Run 003: first pass from the netlist to the routed layout
=========================================================

The first full-size netlist (four peak lanes, 46,670 cells, 6,428 flops) went through the
floorplan, scan swap and stitch, placement, clock tree, routing and the final views with
the flow of commit b9250d3.

Placement read -0.355 ns of worst setup slack at the slow corner, inside the -0.42 ns
allowed before routing, but every failing path was of one kind::

  scan_mode (input delay 3.33 ns) -> reset bypass mux -> 24 repeaters
    -> g_bank[3] valid flops RESET_B (recovery)                       -0.355 ns
    -> u_readout.spec_data RESET_B                                    -0.20 ns

Neither sign-off mode times this path, since both hold ``scan_mode`` by case analysis, but
it showed a real weakness: repair had strung the synchronized core reset and ``scan_en``
into repeater chains 16 to 25 levels deep across the core. The worst real paths were all
positive (merge second stage +0.665 ns, capture to baseline +0.67 ns, SRAM to ``rd_q``
+0.71 ns, bank loop +1.73 ns and more).

Routed, the sign-off command's timing checks read +0.855 ns of setup slack and +0.117 ns
of hold slack, with no router violation and a clock skew of 0.28 ns. Global routing left
one overflow on Metal3, at 104% in the gcell near (1973, 720) um, above the crossbar; the
detailed router cleared it.

Fix, in run 004: the reset and ``scan_en`` are built as balanced trees.
