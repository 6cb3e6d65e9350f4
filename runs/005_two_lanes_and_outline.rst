Run 005: two peak lanes and the 2.2:1 outline
=============================================

With ``PEAK_LANES`` set to 2 (run 001) the cells need 0.69 mm2 with scan flops, and the
flow's 200 um channels gave a core of 2759.52 by 1311.66 um and a die of 2.06:1. The
outline should be about 2.2:1. The core height is the SRAM column, so the channels went to
180 um: core 2858.40 by 1266.30 um, die 2898.72 by 1311.66 um, 2.21:1 (commit 136bb96).

The first placement on the new outline stopped in the tree builder::

  Error: place.tcl, 26 trees: u_backend.g_queue\[4\].u_queue.issue_increment\[3\]$_DFF_P_
         takes scan_enable inverted

Timing-driven placement had replaced the ``scan_en`` port buffer by an inverter, and six
more inverters led to that flop, so the tree's root was taken one inversion below the port.
The port buffer is now held from ``buffer_ports`` on, and the tree builds.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own extraction)
     - Four lanes, run 004
     - Two lanes, 180 um channels
   * - Placed setup slack, slow
     - +0.665 ns
     - +0.697 ns
   * - Routed setup slack, slow
     - +0.83 ns
     - +1.006 ns
   * - Routed hold slack, fast
     - +0.12 ns
     - +0.112 ns

A partial sign-off run on this layout (all checks but the testbench's, power, IR and the
decks) passed every check it ran, with +0.944 ns of setup and +0.107 ns of hold slack.
