Plumbago-PSA integration notes
==============================

Plumbago-PSA is delivered to the chip as a hardened block, ``plumbago``, in IHP SG13G2,
with its eight SRAMs inside. Release 1.5 holds three sets of it, the two-lane block and the
four-lane derivative at 120 MHz and the two-lane block at 140 MHz, each with a hand-off set
of its own, and a chip takes one of them (section Three hand-off sets). Release 1.5 adds the
register ``BLOCK_ID``, which tells the sets and their silicon revision apart, and spare cells
for later metal-only changes, as the ECO ``eco1`` on each set's release 1.4 layout: ports,
pins, outline, SRAMs, grid, clock tree and every placed cell are release 1.4's (section Block
identification, spare cells and metal-only changes). Its hand-off sets are those of the ECO
configurations ``plumbago_eco1``, ``plumbago_four_lane_eco1`` and ``plumbago_140mhz_eco1``,
in ``build/handoff/SET_eco1/``. Their LEFs have release 1.4's pins, shapes, size and
obstructions; ``plumbago_eco1``'s is release 1.4's byte for byte, and the other two differ in
the antenna areas of one output pin each, which the chip's antenna check must read from the
release 1.5 LEF (run 043; section Open items). Release 1.4 held the same three
configurations without the ECO. The speed grade has the two-lane block's RTL, ports, pins,
outline, SRAMs and grid, closed at a core clock of 7.143 ns. Release 1.3 added clock gates
that stop the clock of most registers while they hold, to cut power. The ports, pins,
outline and SRAMs are those of release 1.2. The two-lane outline is fixed: 2899.20 by 1311.66 um (2.21 to 1), a core of
2858.88 by 1266.30 um inside a margin for the supply ring (run 006). The block sits behind
the dual-gain ADC pair at the south of the die and is configured over APB from the north.
These notes say what the chip gets, what it must supply, and what is still open. They give
the two-lane block's figures, and the other sets' where they differ. The 120 MHz layouts of
release 1.4 are those of release 1.3 (commit b21363c) byte for byte, and release 1.3's run
037 rebuilt the layouts of run 036 byte for byte, so figures from analyses run only on run
036's layouts hold for them as well. The speed grade's figures are from run 039, whose
layout the release run 040 rebuilt byte for byte. Release 1.4 is commit d47ef31. The
block's behaviour is in *Plumbago-PSA interface*, and its structure and budgets in the
block specification.


Hand-off views
--------------

``make handoff`` builds every view from the routed database and the sign-off run of the
same layout, and collects them under ``build/handoff/plumbago/`` (``make handoff
VARIANT=plumbago_four_lane``: ``build/handoff/plumbago_four_lane/``; ``VARIANT=plumbago_140mhz``:
``build/handoff/plumbago_140mhz/``). It stops if the run
was made on another DEF or GDS. None of the views is committed. Each view stands on its own, and three
checks run on them before the target passes.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with its SRAMs, merged with the kit's cell and macro layouts, with its
       metal fill in the top cell
   * - LEF
     - abstract with the signal pins on Metal2, the TopMetal1 supply straps as pins, and
       obstructions on Metal1 to TopMetal1; nothing on TopMetal2
   * - Liberty
     - one timing model per corner (``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``) in functional mode, each written in a session with only that
       corner loaded and with no driving cell on the inputs
   * - Netlist
     - the final Verilog netlist with scan flops, chains, clock gates, clock tree and hold
       buffers
   * - SPEF
     - the sign-off run's extracted parasitics for each corner
   * - SDC
     - one file per mode (``func``, ``shift``) and the crossings file they read. The core
       period is the set's own (``set core_period 8.333`` or ``7.143``). The port
       delays are numbers, one per corner, picked by the Tcl variable
       ``plumbago_corner``, which must be set before the file is read.
   * - Pin order
     - the placed pins with side, layer and position (below, and ``plumbago_pins.tsv``)
   * - Reports
     - the five worst paths of each path group per mode and corner, the per-bank loop
       and read path report, the layout figures, the clock report, and the three checks
   * - Set file
     - ``plumbago_set.txt``: the variant, cell name, lane count, core period, size and
       commit, and the SHA-256 of every view

The port delays in our constraints count from the mean clock arrival at the registers
once the tree is built. In the hand-off SDC each delay is that budget with the arrival
added, so it counts from the clock edge at the block's clock port. The head of each file
gives the arrivals it used, per clock and corner.

.. list-table:: Checks of the hand-off sets (runs 037 and 039)
   :header-rows: 1

   * - Check
     - Tolerance
     - ``plumbago``
     - ``plumbago_four_lane``
     - ``plumbago_140mhz``
   * - Timing of the hand-off set alone (netlist, SPEF, SDC, the kit's Liberty) in
       OpenSTA, against the sign-off run, every mode, corner and endpoint
     - 5 ps
     - 0.05 ps at most
     - 0.04 ps at most
     - 0.05 ps at most
   * - Each corner's timing model against flat timing at every port (input setup and
       hold, clock to output)
     - 10 ps, for the interpolation between characterized slews and loads and for ports
       that share one arc
     - 4.82 ps at most (``apb_pwdata`` input hold, where the model is pessimistic)
     - 8.33 ps at most (``apb_pwdata`` input hold, where the model is pessimistic)
     - 7.53 ps at most (``apb_pwdata`` input hold, where the model is pessimistic)
   * - LEF read into a fresh session with the kit's technology LEF: pins, sides and layers
       against the pin table, supply pins against the straps, TopMetal2 free
     - exact
     - 333 signal pins, 42 ``VDD`` and 41 ``VSS`` straps, nothing on TopMetal2
     - 333 signal pins, 43 ``VDD`` and 42 ``VSS`` straps, nothing on TopMetal2
     - 333 signal pins, 42 ``VDD`` and 41 ``VSS`` straps, nothing on TopMetal2

Notes for the chip's timing:

- All three sets were laid out and signed off with the cell Liberty of the flow's
  platform, revision 0.1.3. The kit's release in ``libs.ref`` is revision 0.1.4, with
  different tables for some cells. Timed with 0.1.4 (run 037), the two-lane block loses
  0.225 ns of setup at the slow corner and up to 0.028 ns of hold, and the derivative
  0.311 ns and up to 0.028 ns. Every slack stays positive. The two-lane block keeps
  +0.688 ns of setup at the slow corner and +0.064 ns of hold at the fast corner, and the
  derivative +0.277 ns and +0.076 ns. The speed grade loses 0.088 ns of setup and
  0.025 ns of hold, and keeps +0.405 ns and +0.103 ns (run 039). The timing models are
  written with 0.1.3.
- The models' clock-to-output arcs carry no derate. The chip must apply its on-chip
  variation derate to the block's instance as to its own cells. Without it they are
  optimistic by that derate, which is 5% in the block's own sign-off.
- ``spec_ready`` reaches the enables of five clock gates in the readout (the four buffer
  words' and the output word's) as well as registers. A gate stands above its branch of
  the clock tree, so its clock arrives about 0.5 ns before the registers' mean at the slow
  corner (0.54 ns for one of them in run 035). Its enable is timed as a clock gating check
  against that earlier edge. The 3.8 ns budget of ``spec_ready`` still holds. At the slow
  corner its worst setup slack is +1.357 ns at a register and +1.824 ns at a gate in the
  two-lane block, and +1.291 ns and +1.881 ns in the derivative (run 036). At 140 MHz
  the speed grade keeps +0.697 ns at a register and +0.845 ns at a gate, on run 039's
  sign-off extraction. The timing
  models' ``spec_ready`` arcs agree with flat timing, gating checks included, within 0.8 ps
  (run 036). No other clock gate is on a port path.
- The models cover functional mode only. Scan shift is timed in the block.
- Paths inside the block do not appear in the models and are signed off at this level.
  The model writer leaves out exceptions with ``-through`` or ``-to``. The resets'
  synchronizer paths, bound in our constraints by a maximum delay from the port, are not
  in the models.


Pin order
---------

.. include:: pin_order.rst


Throughput
----------

- The block is built with two peak lanes (``PEAK_LANES`` = 2, read back in ``INFO``).
- With bins spread evenly it sustains one peak update per cycle without a drop.
- A cycle can hold up to four peaks. The first two in sample order take the lanes, and
  the others are counted in ``LANE_DROPS``.
- Updates that pile up on one bank are dropped at its full queue and counted in
  ``QUEUE_DROPS`` of that bank.
- The four-lane derivative sustains two peak updates per cycle, and a cycle's four peaks
  all take a lane, so its ``LANE_DROPS`` stays zero.


Supply
------

- The supply pins are ``VDD`` and ``VSS``, drawn as the block's TopMetal1 straps (2.2 um
  wide, one ``VDD`` and one ``VSS`` strap every 72 um, vertical; 42 ``VDD`` and 41
  ``VSS`` pins with the ring's). A 5 um ring on Metal5 and TopMetal1 surrounds the core
  inside the margin.
- Every grid segment and via cut carries at most 50.8% of the technology LEF's current
  density limit at the workload's power, 62.8% in the derivative (run 037) and 66.8% in the
  speed grade (run 039). The Metal1 rails reach the straps through stacks of four cuts a
  level in all three sets. Release 1.2
  of the two-lane block had three, and its straps, supply pins and feed points are
  unchanged.
- The SRAMs' own supply pins are joined to ``VDD`` and ``VSS`` inside the block. There is
  one supply domain.
- TopMetal2 is left free for the chip. The chip's horizontal TopMetal2 straps must cross
  the block's TopMetal1 straps and connect to them with TopVia2.
- The block's IR-drop figure assumes chip TopMetal2 straps at a pitch of 150 um or less
  for each net, with a feed at every crossing. A wider pitch invalidates it. The assumed
  feed points are listed in ``signoff/plumbago_sources.toml`` (and the same points in
  ``signoff/plumbago_140mhz_sources.toml``), written from the floorplan by
  ``scripts/power_sources.tcl``.
- Signals use Metal1 to Metal5 only, and nothing of the block is drawn on TopMetal2.


IR drop between levels
----------------------

The static drop of the block and that of the chip add, and together they must stay within
3% of the supply on each rail (36 mV at the typical 1.20 V). The block takes half of it,
1.5% (18 mV), measured from its TopMetal1 feed points to the cell and SRAM pins, and its
sign-off limit is set to that share. The chip's TopMetal2, pads and package take the other
half. The block's measured drop is 0.060% (0.72 mV) at 23.8 mW on the workload, and the
derivative's 0.075% (0.90 mV) at 31.4 mW (run 037), and the speed grade's 0.095%
(1.14 mV) at 26.8 mW (run 039).


Power
-----

The sign-off run simulates the workload run of the testbench (``+test=workload``) on the
final netlist and takes its activity for the power at the typical corner (1.20 V, 25 C)
with the extracted parasitics. The figure is the average over the whole run, 89.0 us at
120 MHz (run 037) and 78.4 us at 140 MHz (run 039), reset, bank clear and configuration
over APB included. In its window of 34.2 us (29.3 us at 140 MHz) the block takes two gain
channels of samples every cycle, and the peaks arrive two in every second cycle, one per
cycle on average, with bins spread evenly over the eight banks, which is the sustained rate.
Glitches are not counted. (Release 1.3's notes said the power was measured in that window;
it is the whole run's, as the run's energy over its length shows.)

Release 1.3 stops the clock of most registers while they hold. Clock gates now stand in
front of the queue entries and issue registers, the crossbar's lane registers, the event
counters, the configuration and read data registers and the readout's words (block
specification, Clock gates for power). Together with the front-end and bank gates of release
1.2 there are 116, and 5,383 of the 5,935 registers on ``core_clk`` are behind one, against
2,544 in release 1.2 (run 036). The SRAM clock pins stay on the free clock.

.. list-table:: Power of the two-lane block at the workload, in mW
   :header-rows: 1

   * - Group
     - Release 1.2 (run 034)
     - Release 1.3 (run 037)
   * - Sequential cells
     - 26.53
     - 12.84
   * - Clock network
     - 10.97
     - 7.11
   * - Combinational cells
     - 2.76
     - 2.48
   * - SRAMs
     - 1.31
     - 1.35
   * - Total
     - 41.58
     - 23.78
   * - Internal, switching, leakage
     - 33.54, 8.03, 0.01
     - 18.37, 5.39, 0.01

The total falls by 17.8 mW (42.8%), 13.7 mW of it in the sequential cells and 3.9 mW in
the clock network. The block specification (section Power) splits it by register group.

The power now depends more strongly on the traffic. A gated register draws clock power only
in the cycles in which its gate is open. At the workload the queue slots' gates are open in
0.6% of the cycles (1.2% in the derivative) and the event counters' in 1.6% (run 036). The
figures above therefore hold at the workload's rate of one peak per cycle (two in the
derivative). Denser peak traffic opens the gates more often and draws more, and the chip's
power budget should be taken at its own peak rate.

The sign-off power books 1.35 mW for the eight SRAMs. The SRAM data give 36.0 pJ a read and
42.3 pJ a write, which at the workload's 0.77 reads and 1.15 writes a cycle make 9.16 mW.
With that figure in place of the sign-off one, the block takes 31.58 mW. In the derivative,
at 1.15 reads and 1.53 writes a cycle, the SRAMs take 12.76 mW and the block 41.67 mW. Both
totals are estimates (run 036, ``make sram-energy``).


Pins
----

The pins are on Metal2, at an even pitch within the span between the two SRAM columns,
on the south and north edges only: 5.28 um on the south edge and 10.08 um on the north,
with a wider step between groups. The section Pin order above lists every pin.

- South: ``adc_shot_start`` at the west end, then the 192 sample bits in the capture
  strip's order (sub-ADC lanes 0, 4, 1, 5, 2, 6, 3, 7, each with its high-gain bits and
  then its low-gain bits, most significant first), then ``spec_data[31:0]``,
  ``spec_valid``, ``spec_last`` and ``spec_ready`` to the east. The order has the front
  end's crossings built in, so the chip routes the capture strip straight down.
- North: the scan pairs of chains 0 to 3 at the west, the clocks, resets, ``scan_en`` and
  ``scan_mode`` in the middle, the APB pins to the east of them, and the scan pairs of
  chains 8 and 4 to 7 at the east end.
- The east and west edges have no pins.

Port budgets (in ``func``): the samples and ``adc_shot_start`` arrive 2.9 ns after the
clock, ``spec_*`` leave and ``spec_ready`` arrives within 3.8 ns, and APB takes 9 ns in
and out. Every input is assumed driven by ``sg13g2_buf_4`` and every output loaded with
20 fF. The chip's wiring to the pins must fit within what these leave outside the block.


Clocks and resets
-----------------

- ``core_clk`` is 120 MHz, the sample rate over 8, in the 120 MHz sets and 140 MHz in the
  speed grade, and the sample inputs are timed against it. ``apb_pclk`` is 50 MHz and asynchronous to it. No phase relation
  between them is assumed.
- Every clock net above the leaf buffers, and every trunk of the reset and ``scan_en``
  trees, is routed at double width and four times the spacing.
- Inside the block ``core_clk`` passes 116 clock gates (120 in the derivative), which stop
  it at registers that hold (section Power). ``apb_pclk`` has none.
- In scan shift both clocks run at 25 MHz.
- ``core_rst_n`` and ``apb_presetn`` are asynchronous and active low (see Reset order).
- After ``core_rst_n`` the block clears its banks for 512 ``core_clk`` cycles, and
  ``STATUS.CLEARING`` is set meanwhile.
- Every APB transfer crosses into the core domain and back. The slave takes it from its
  setup phase. The interface note gives the length of a transfer and how samples meet it
  (section APB transfers), and whether ``apb_pclk`` may stop (section Ports).

.. list-table:: Clock insertion delay in ns from the clock port, two-lane block (run 037)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers min / mean / max
     - SRAM clock pins min / mean / max
     - Port-register skew
   * - ``core_clk``
     - slow
     - 1.635 / 1.818 / 2.110
     - 1.397 / 1.468 / 1.604
     - 0.183
   * - ``core_clk``
     - typical
     - 1.069 / 1.172 / 1.336
     - 0.897 / 0.950 / 1.025
     - 0.098
   * - ``core_clk``
     - fast
     - 0.731 / 0.805 / 0.906
     - 0.619 / 0.661 / 0.710
     - 0.053
   * - ``apb_pclk``
     - slow
     - 0.467 / 0.472 / 0.476
     - none
     - 0.005
   * - ``apb_pclk``
     - typical
     - 0.294 / 0.299 / 0.302
     - none
     - 0.004
   * - ``apb_pclk``
     - fast
     - 0.198 / 0.202 / 0.205
     - none
     - 0.003

Arrivals are without derates, from the sign-off parasitics. The SRAMs are clocked about
0.3 ns ahead of their banks' flops on purpose (0.33 ns on the mean at the slow corner, run
036). The port-register skew is the largest offset from the mean of a register on a port
path, against a limit of 0.5 ns (``core_clk``) and 0.6 ns (``apb_pclk``). Clock gates are
not counted among these registers, and the readout's gates on the ``spec_ready`` paths are
covered in section Hand-off views. ``build/handoff/plumbago/reports/clocks.txt`` has the
full report, and ``build/handoff/plumbago_four_lane/reports/clocks.txt`` the derivative's.

The speed grade's tree is deeper and its SRAMs are clocked further ahead of their banks'
flops, by design (block specification, section 140 MHz speed grade). From its hand-off
clock report (run 039), in ns:

.. list-table:: Clock insertion delay in ns from the clock port, ``plumbago_140mhz`` (run 039)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers min / mean / max
     - SRAM clock pins min / mean / max
     - Port-register skew
   * - ``core_clk``
     - slow
     - 2.134 / 2.294 / 2.452
     - 0.730 / 1.256 / 1.463
     - 0.126
   * - ``core_clk``
     - typical
     - 1.335 / 1.439 / 1.535
     - 0.490 / 0.807 / 0.917
     - 0.073
   * - ``core_clk``
     - fast
     - 0.900 / 0.965 / 1.030
     - 0.351 / 0.559 / 0.623
     - 0.049
   * - ``apb_pclk``
     - slow
     - 0.595 / 0.600 / 0.606
     - none
     - 0.005

The chip's clock tree must allow for the speed grade's latency of 2.29 ns at the slow
corner, 0.48 ns more than the two-lane block's at 120 MHz.

Reset order
~~~~~~~~~~~

- The two resets can be asserted and released in any order, together or alone. Both are
  asynchronous on assertion and released through two-flop synchronizers in their own
  domains.
- A core reset alone clears the configuration, counters, baselines, front end, queues,
  bank pipelines and readout, and starts the 512-cycle clear. An APB transfer in flight
  ends with ``apb_pslverr`` high, unless the core had already done it. Transfers started
  after the APB side sees the release run normally.
- An APB reset alone leaves acquisition, readout and the registers as they are. A transfer
  cut by it is done in the core exactly once or not at all.
- A release takes effect two cycles of its domain's clock later, so each clock must run
  for its reset to be released. ``core_rst_n`` must be held low for at least three
  ``apb_pclk`` cycles, because the APB side also samples it. The interface note (section
  Resets) gives every case.


Scan
----

- Full scan uses nine chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 are on
  ``core_clk``, with 741 or 742 flops each, and chain 8 on ``apb_pclk``, with 86 flops,
  6,021 scan flops in all. In the derivative chains 0 to 7 have 792 or 793 flops, 6,429 in
  all. No chain mixes the two clocks, and none inverts.
- The clock gates of release 1.3 added no flop, and the chains have the lengths of release
  1.2.
- ``scan_en`` selects shift. ``scan_mode`` bypasses the reset synchronizers so the tester
  controls the resets. Both are held high in shift and low in functional operation.
- Every clock gate, 116 in the two-lane block and 120 in the derivative, takes ``scan_en``
  as its test enable, so every scan flop shifts.
- There is no at-speed capture mode, and no scan compression.
- The shift of all nine chains was simulated on the final netlist at 40 ns, in both
  variants, with no mismatch (run 037).


Memories
--------

- The SRAM BIST ports are tied inactive inside the block, and the ``DLY`` pins are tied
  to 1. The chip has no access to the memories other than through the block.
- The chip tests the memories through the readout path, with three passes started from
  APB by ``CTRL.READ_START`` in Idle (interface note, section Readout and clear). Each pass
  reads bins 0 to 4095 out on ``spec_data`` and writes each bin as it goes:

  .. list-table::
     :header-rows: 1

     * - Pass
       - ``CLEAR_VALUE``, ``TEST_PATTERN``
       - Reads back
       - Leaves
     * - 1
       - P, set
       - whatever the banks held
       - ``P ^ bin``
     * - 2
       - ~P, set
       - ``P ^ bin``
       - ``~P ^ bin``
     * - 3
       - 0, clear
       - ``~P ^ bin``
       - zero

  Passes 2 and 3 read every bit of every bin at both values, and the bin number in the
  pattern shows an aliased address. The banks are left at zero.


Metal fill
----------

The block is handed over filled. Metal1 to Metal5 and TopMetal1 of the core carry floating
fill on the kit's fill datatype, in the block's top cell (block specification, Metal fill).
There is none between the die edge and the core, so the pins are reached from the die edge
as before, and none on TopMetal2. The kit's density rules give on the hand-off GDS
(``make fill-density``, run 037):

- Every 800 um window rule of Metal1 to Metal5 passes, at least 25% and at most 75%. In
  the two-lane block the lowest window is Metal5 at 31.6% in the centre, and the highest
  Metal5 at 59.4% over the SRAMs. In the derivative they are Metal5 at 28.0% in the centre
  and Metal5 at 59.8%. TopMetal1 is at 47.3% in both, within 25 to 70%.
- The Activ and GatPoly windows pass unfilled. The block adds no Activ or GatPoly fill.

The rules over the whole chip count the block as below. The chip must make up what the block
lacks elsewhere on the die.

.. list-table:: Layer totals over the two-lane block (run 037)
   :header-rows: 1

   * - Layer
     - Block
     - Chip-wide minimum
     - Short over the block
   * - Activ
     - 32.9%
     - 35%
     - 2.1 points
   * - GatPoly
     - 23.8%
     - 15%
     - none
   * - Metal1 to Metal5
     - 43.8 to 48.5%
     - 35%
     - none
   * - TopMetal1
     - 47.3%
     - 25%
     - none
   * - TopMetal2
     - 0%
     - 25%
     - all, the chip's layer

The derivative's totals are Activ 32.9%, GatPoly 23.9%, Metal1 to Metal5 43.8 to 48.0% and
TopMetal1 47.3%.

The chip's fill stays out of the block's outline on Metal1 to TopMetal1, which the abstract
obstructs, and fills TopMetal2 over the block. The sign-off extraction does not read fill,
so the block's timing figures are without it. On the router's extraction, which counts the
fill as grounded, the fill costs 1 ps of setup slack at the slow corner in the two-lane
block and 77 ps in the derivative *(est.)*, and setup and hold stay positive in both (run
036, the fill stage's report). On the same extraction (``make fill-timing``, run 036) it
takes 71 ps from the worst update loop in the two-lane block and 29 ps in the derivative,
adds 52 and 58 ps to the mean clock insertion delay at the slow corner, and moves the
port-register skew by 10 ps or less. The chip's extraction should include the block's fill.


Noise on the trunks
-------------------

The clock nets above the leaf buffers and the roots and trunks of the reset and ``scan_en``
trees are routed at double width and four times the spacing. On the sign-off run's
extraction none of them has more than 7.9% of its capacitance coupled to signal nets, and
2.6% in the derivative (run 037, limit 10%). The nets from the clock gates to their
branches are among them. The kit's extraction rules count lateral coupling only at the
minimum spacing, so this shows mainly that the rule's spacing was kept. The router's own
extraction counts wider spacing too, and on the two-lane layout of release 1.3 it reads up
to 41.1% on these nets without fill and 39.2% with it (run 036; 40% on release 1.2's, run
033). A lumped estimate from that extraction put the noise peak on every one of them at
17.0% of VDD or less on release 1.0's layout, against a bound of 25% (block specification,
Coupling on the trunks; run 019). That estimate has not been repeated since. The estimate uses no
timing windows, and the chip's noise analysis should include these nets. The metal
fill keeps at least the trunks' spacing from them.


Three hand-off sets
-------------------

Release 1.4 holds three hand-off sets of the block, built from one repository (block
specification, sections Four-lane derivative and 140 MHz speed grade). A chip takes one of
them. All have the cell name ``plumbago`` and the same ports, pin order, pin edges, clocks,
modes, port budgets, scan chains and supply pins on TopMetal1, so any set's views drop into
the same chip netlist. The chip tells them apart by:

- the folder, ``build/handoff/plumbago/``, ``build/handoff/plumbago_four_lane/`` or
  ``build/handoff/plumbago_140mhz/``
- ``plumbago_set.txt`` in the set, which names the variant, the lane count, the core period
  (8.333 or 7.143 ns), the size and the commit, with the SHA-256 of every view
- the functional SDC's ``set core_period`` line and the Liberty models' timing, which
  differ between the two two-lane sets
- the LEF's ``SIZE``, which tells the derivative from the two two-lane sets, but not those
  two apart: the speed grade has the released outline on purpose
- in silicon, from release 1.5, ``BLOCK_ID`` at 0x03C: 0x0000_0110 for ``plumbago``,
  0x0000_0120 for ``plumbago_four_lane`` and 0x0000_0130 for ``plumbago_140mhz``, with the
  base-layer revision in bits 15:8 and the metal revision in bits 3:0 (section Block
  identification, spare cells and metal-only changes). ``INFO`` still reads back the lane
  count. A release 1.4 block reads 0 there with an OKAY response.

.. list-table:: The three sets (runs 037 and 039)
   :header-rows: 1

   * - Figure
     - ``plumbago``
     - ``plumbago_four_lane``
     - ``plumbago_140mhz``
   * - Core clock
     - 120 MHz (8.333 ns)
     - 120 MHz (8.333 ns)
     - 140 MHz (7.143 ns)
   * - Peak lanes, sustained updates per cycle with bins spread evenly
     - 2, 1
     - 4, 2
     - 2, 1
   * - Size (LEF ``SIZE``)
     - 2899.20 by 1311.66 um, 3,802,765 um2
     - 2944.80 by 1357.02 um, 3,996,152 um2
     - 2899.20 by 1311.66 um, 3,802,765 um2
   * - Core
     - 2858.88 by 1266.30 um at (20.16, 22.68) um
     - 2904.48 by 1311.66 um at (20.16, 22.68) um
     - 2858.88 by 1266.30 um at (20.16, 22.68) um
   * - Pins
     - 333 on Metal2; south pitch 5.28 um, north 10.08 um
     - 333 on Metal2; south pitch 5.76 um, north 10.56 um
     - those of ``plumbago``
   * - Clock gates
     - 116
     - 120
     - 116
   * - Power at the workload, typical corner
     - 23.78 mW (one peak per cycle on average)
     - 31.38 mW (two peaks per cycle on average)
     - 26.76 mW (one peak per cycle on average)
   * - Static IR drop per rail
     - 0.060% (0.72 mV)
     - 0.075% (0.90 mV)
     - 0.095% (1.14 mV)
   * - Grid current density, worst cut
     - 50.8%
     - 62.8%
     - 66.8%
   * - Setup slack, slow corner with 5% OCV
     - \+0.913 ns
     - \+0.588 ns
     - \+0.492 ns
   * - Hold slack, worst corner (fast)
     - \+0.080 ns
     - \+0.092 ns
     - \+0.128 ns
   * - Scan shift setup slack at 25 MHz
     - \+20.82 ns
     - \+20.76 ns
     - \+21.34 ns
   * - Clock latency at the registers, slow corner, mean
     - 1.82 ns
     - 1.86 ns
     - 2.29 ns
   * - Setup and hold slack with the kit's Liberty 0.1.4 (hand-off replay)
     - \+0.688 ns, +0.064 ns
     - \+0.277 ns, +0.076 ns
     - \+0.405 ns, +0.103 ns

Each set's pins are where they were, the two-lane block's since release 1.0 and the
derivative's since its outline was fixed (run 023). Release 1.3 moved no pin. The pin
pitches differ because the derivative's span between the SRAM columns is wider, so its
pin positions are its own and its LEF gives them. The section Pin order above lists the
two-lane block's, which the speed grade shares. All three sets' rail stacks take four cuts
a level, as the derivative's already did in release 1.2.

.. list-table:: Power of the derivative at its workload, in mW
   :header-rows: 1

   * - Group
     - Release 1.2 (run 034)
     - Release 1.3 (run 037)
   * - Sequential cells
     - 30.74
     - 16.43
   * - Clock network
     - 12.64
     - 7.73
   * - Combinational cells
     - 5.28
     - 4.75
   * - SRAMs
     - 2.40
     - 2.47
   * - Total
     - 51.05
     - 31.38
   * - Internal, switching, leakage
     - 39.88, 11.16, 0.01
     - 23.25, 8.11, 0.01

The derivative's total falls by 19.7 mW (38.5%), 14.3 mW of it in the sequential cells and
4.9 mW in the clock network.

.. list-table:: Power of the speed grade at the workload, in mW (run 039)
   :header-rows: 1

   * - Group
     - ``plumbago`` at 120 MHz (run 037)
     - ``plumbago_140mhz``
   * - Sequential cells
     - 12.84
     - 14.72
   * - Clock network
     - 7.11
     - 7.65
   * - Combinational cells
     - 2.48
     - 2.89
   * - SRAMs
     - 1.35
     - 1.50
   * - Total
     - 23.78
     - 26.76
   * - Internal, switching, leakage
     - 18.37, 5.39, 0.01
     - 20.57, 6.18, 0.01

The speed grade draws 12.5% more for a clock 16.7% faster. Its run has more core cycles for
the same APB accesses, which take the same time in nanoseconds, so its average includes more
idle cycles (block specification, section 140 MHz speed grade). With the SRAMs at their
data's energies (10.39 mW in place of 1.50) it takes 35.66 mW, an estimate (``make
sram-energy``).


Block identification, spare cells and metal-only changes
--------------------------------------------------------

Release 1.5 is the ECO ``eco1`` on each set's release 1.4 layout: the outline, pins, pin
order, SRAMs, grid, clock tree and every placed cell of release 1.4 stay where they are, and
the ECO adds cells in free sites and routes 16 nets again (block specification, section
Release 1.5). The hand-off sets of release 1.5 are built from the ECO configurations
(``build/handoff/plumbago_eco1/`` and so on), and their views replace release 1.4's in the
chip.

How a chip tells the sets apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Chip software reads ``BLOCK_ID`` (0x03C) once the block is out of reset and counts the value
only with an OKAY response: the first access after a core reset alone can end with
``apb_pslverr`` high and a zero word, and is then read again. Bits 7:4 give the set (1
``plumbago``, 2 ``plumbago_four_lane``, 3 ``plumbago_140mhz``, 4 ``plumbago_square``, 5
``plumbago_four_bank``), bits 15:8 the base-layer
revision (1 for release 1.5) and bits 3:0 the metal revision (0). An OKAY read of 0 is a
release 1.4 block or older, whose word 0x00F is unmapped. The set's hand-off folder and its
``plumbago_set.txt`` name the same set.

Spare groups and revision tie pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each set holds spare groups of 13 cells: two NAND2, two NOR2, two inverters, an AOI21, an
OAI21, a MUX2, a scan flop with reset, two tie-low cells and a tie-high cell, named
``spare_gNN_*``. Their inputs are tied (the flop's clock, data, scan enable and scan input
low, its reset held asserted, so its output is 0) and their outputs are open; they are on no
scan chain and no sink of the clock tree. There are 56 groups in each two-lane set and 70 in
the four-lane set, about one to each 200 um square of the logic, at least three in every
bank channel, one beside the register file and one at the front end. Each of the four metal
revision bits comes from a tie cell ``u_regs.g_metal_revision[k].u_bit.u_tie_lo``, with the
tie-high cell ``u_tie_hi`` of its pair placed beside it (within 8 um) and left open. The
places of every group and pair, set by set, are in *Places of the revision tie pairs and spare
groups* (generated from the builds by ``make eco-places``).

How a metal-only change is made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No metal-only change has been run. One is made as an ECO of its own on the set's release 1.5
database, the way ``eco1`` was made on release 1.4's:

- The base layers stay: no cell is added, moved or removed. The fix rewires spare cells and
  the revision tie pairs in metal and via layers only, and its sign-off configuration's
  ``[frozen]`` table keeps ``base_layers`` beside ports, placement, clock tree, pins, pin
  order and outline, with the changed metal and via layers listed under ``layers``.
- The metal revision steps: each revision bit whose value changes has its net moved from
  the tie cell that drives it to the open one of its pair. The revision define
  (``PLUMBAGO_METAL_REVISION``) is set to the new revision in the change's RTL patch, so that
  its synthesized netlist, its RTL and its bench agree with the moved tie (design review,
  T8), and ``make revision-bits`` traces each bit to the tie of the new value.
- The change's function is an RTL patch in ``eco/`` like ``eco1``'s, proved by ``equiv``
  against its synthesized netlist and by ``rtl`` against its RTL.

The square set
--------------

Release 1.6 adds ``plumbago_square``, the two-lane block of release 1.5 in a square outline
for a slot whose front end is on the west and whose control bus, clocks and scan are on the
east (block specification, section Release 1.6: square derivative). Its function, registers,
ports, clocks, modes, port budgets, scan chain count and lengths, supply pins and the cell
name ``plumbago`` are those of ``plumbago_eco1``; its outline, pin edges, pin positions and
timing models are its own. A chip takes its views from ``build/handoff/plumbago_square/``.

Placing the square block
~~~~~~~~~~~~~~~~~~~~~~~~

- Size (LEF ``SIZE``) 1933.44 by 1939.14 um, 3,749,210 um2; core 1893.12 by 1893.78 um at
  (20.16, 22.68) um.
- Place it unrotated (``R0``, ``N``): its pins are then where the chip's floorplan expects
  them. The front-end row (sample bus, shot start, spectrum link) is on the west edge and the
  control row (APB, clocks, resets, scan) on the east edge, both on Metal3, from y = 688.71
  to 1247.18 um; west pitch 2.10 um, east 3.78 um. Each row keeps the released edge's order,
  read from north to south (*Plumbago-PSA pin order*, second table). Turning the released
  block's views a quarter turn does not give this set: its pins, macros and timing differ.
- The SRAMs stand in the four corners, two to a corner; the west and east edges between the
  corner pairs carry the pins. Supply pins are on TopMetal1 as in the released sets.
- Timing: the same SDC as ``plumbago``, with the set's own Liberty models and SPEF in its
  hand-off folder. At sign-off (run 047): setup +0.557 ns at the slow corner with 5%
  OCV, hold +0.080 ns at the fast corner, scan shift +20.79 ns; 23.58 mW at the workload;
  static IR drop 0.073% (0.87 mV); grid current density 61.9%; ``core_clk`` latency 1.827 ns
  at the slow corner. With the kit's Liberty 0.1.4 the hand-off replay gives +0.224 ns setup
  and +0.062 ns hold. The README's targets table has the rest.

Telling the square set apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In silicon, ``BLOCK_ID`` at 0x03C reads 0x0000_0140: set 4 in bits 7:4, base-layer
  revision 1 in bits 15:8 and metal revision 0 in bits 3:0, read with an OKAY response as in
  section How a chip tells the sets apart. ``INFO`` reads two peak lanes, as in
  ``plumbago``.
- In the views: its folder, ``plumbago_set.txt`` (which names ``plumbago_square``, two lanes,
  8.333 ns, the size and the commit, with the SHA-256 of every view) and its LEF ``SIZE``,
  which no other set has.

Spare groups and tie pairs of the square set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are the same 13 cells as in the ECO sets and follow the same rules, but went in
with the layout rather than by an ECO: 59 groups (``spare_g00`` to ``spare_g58``), three in
each of the four bank channels, 18 in the west and east gaps, 27 in the centre column,
``spare_g57`` beside the register file and ``spare_g58`` at the front end. The four revision
pairs (``u_regs.g_metal_revision[k].u_bit``) stand 1.92 to 3.78 um apart where the placement
put the tie-low cell that drives each bit, between x = 348 and 869 um and y = 1111 and 1142 um
(run 047's layout); the tie-high cell of each is open. *Places of the revision
tie pairs and spare groups* lists every group and pair of this set by place, beside
the ECO sets' (``make eco-places``). A metal-only change of the square set is made as in
section How a metal-only change is made, on the square set's release 1.6 database.

The four-bank set
-----------------

Release 1.7 adds ``plumbago_four_bank``, the two-lane block of release 1.5 with four banks of
1024 bins in the kit's 1024x32 two-port SRAM in place of eight banks of 512, for a chip where
area is short (block specification, section Release 1.7: four-bank derivative). Its ports,
clocks, modes, port budgets, pin edges and pin order, registers and register addresses,
supply pins and the cell name ``plumbago`` are those of ``plumbago_eco1``. Its outline,
macros, pin positions and timing models are its own. A chip takes its views from
``build/handoff/plumbago_four_bank/``.

Differences that software sees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clear after a core reset takes 1024 cycles, not 512. A ``READ_START`` written during the
  clear is ignored, and shot starts are ignored until the block is Armed, which ``ACQ_EN`` set
  during the clear reaches within 16 cycles after the clear ends. So software polls
  ``STATUS.CLEARING`` after a core reset until it reads 0 before it writes ``READ_START``, and
  ``STATUS.ARMED`` before the shots that it wants summed start. Software that counts 512
  cycles loses its first pass or its first shots on this set; software that polls runs
  unchanged on every set.
- ``QUEUE_DROPS`` 4 to 7 (0x070 to 0x07C) read zero. ``QUEUE_DROPS`` n counts the drops of
  bank n, the bank of bin b being b mod 4.
- The readout still gives bins 0 to 4095 in 4096 cycles, and the sustained rate is that of
  the two-lane block.

Telling the four-bank set apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- In silicon, ``BLOCK_ID`` at 0x03C reads 0x0000_0150: set 5 in bits 7:4, base-layer
  revision 1 and metal revision 0, read with an OKAY response as in section How a chip tells
  the sets apart. ``INFO`` reads two peak lanes.
- In the views: its folder, ``plumbago_set.txt`` (which names ``plumbago_four_bank``) and its
  LEF ``SIZE``, 2615.04 by 1190.70 um, which no other set has.

Placing the four-bank block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Size (LEF ``SIZE``) 2615.04 by 1190.70 um, 3,113,728 um2; core 2574.72 by 1145.34 um at
  (20.16, 22.68) um. It is 18% smaller than the eight-bank block.
- Place it unrotated (``R0``, ``N``). The pins are on Metal2 on the south edge (the capture
  strip's order: shot start, sample bus, spectrum link) and the north edge (scan, clocks,
  resets, APB), in the released order, within the span between the macro pairs; *Plumbago-PSA
  pin order* gives the set's positions. The east and west edges have no pins.
- The SRAMs stand in a pair at each end, flush with the north edge, and block Metal1 to
  Metal4 there. Supply pins are on TopMetal1 as in the released sets.
- Timing: the same SDC as ``plumbago``, with the set's own Liberty models and SPEF in its
  hand-off folder. At sign-off (run 049): setup +0.721 ns at the slow corner with 5% OCV, hold
  +0.124 ns at the fast corner, scan shift +20.97 ns; static IR drop 0.055% (0.66 mV); grid
  current density 47.6%; ``core_clk`` latency 1.984 ns at the slow corner. With the kit's
  Liberty 0.1.4 the hand-off replay gives +0.447 ns setup and +0.096 ns hold.

Power of the four-bank set
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the workload the sign-off run gives 22.11 mW, and books 3.08 mW of it for the four SRAMs.
By their data (48.3 pJ a read and 58.9 pJ a write at the typical corner, against 36.0 and
42.3 pJ for the 512x32 macro) the SRAMs take 11.99 mW, which makes 31.03 mW for the block
(``make sram-energy``, run 049, an estimate). The eight-bank block takes 31.58 mW by the same
estimate: the four larger macros take 2.83 mW more than the eight smaller ones, and the logic
3.40 mW less. The chip's power budget for this set should take the figure from the SRAMs'
data, at the chip's own peak rate.

During a readout pass each bank's clock gate stays open, since a bank now comes round every
fourth cycle and its pipeline spans five, so the readout draws a little more clock power
than in the eight-bank block.

Open items
----------

- Two peak lanes sustain one update per cycle only while no cycle holds more than two
  peaks. The third and fourth peaks of a cycle are dropped and counted in ``LANE_DROPS``.
- The kit's extra DRC rules are left out of the sign-off run, as the command does in a
  design of over 10,000 cells. They are run on their own on each set's filled GDS at the
  release.
- Over the block Activ is at 32.9% against the chip-wide 35%, and TopMetal2 is empty. The
  chip must make these up elsewhere (section Metal fill).
- The timing figures with fill are estimates from the router's extraction, since the
  sign-off extraction does not read fill, and only the worst slacks were taken on release
  1.3's layouts (section Metal fill). Neither extraction shows coupling through the
  floating fill, which keeps the trunks' spacing from them.
- Coupling on the trunks is judged on the sign-off extraction, and the noise on them is
  only estimated (section Noise on the trunks).
- The sign-off power books far less for the SRAMs than their data give, and the totals
  with the data's energies are estimates (section Power). Every power figure holds at the
  workload's traffic only.
- All three sets were signed off with the flow platform's cell Liberty, revision 0.1.3.
  The kit's release, 0.1.4, gives less slack but no negative slack (section Hand-off
  views).
- The hand-off LEFs of ``plumbago_four_lane_eco1`` and ``plumbago_140mhz_eco1`` differ from
  release 1.4's in the antenna areas of one output pin each (``spec_data[1]``, Metal3 partial
  area 3.61 to 3.86 um2; ``scan_out[0]``, Metal2 40.12 to 40.51 um2), because the router
  rerouted these port nets beside the ECO's wires (run 043).
- No metal-only change has been run: the spare groups and revision tie pairs are in place,
  and the way to use them is written down but not tried (section Block identification,
  spare cells and metal-only changes).
- The SRAM's fast-corner Liberty is characterized at -55 C, not at the kit's -40 C, so
  the block's fast-corner figures for the SRAM paths are estimates.
- A read and a write of one SRAM address on the same edge give undefined data in
  silicon, which the kit's simulation model does not show. The block never uses such
  data, and the testbench cannot see it either way.
