Plumbago-PSA integration notes
==============================

Plumbago-PSA is delivered to the chip as one hardened block, ``plumbago``, in IHP SG13G2,
with its eight SRAMs inside. The outline is fixed: 2899.20 by 1311.66 um (2.21 to 1), a
core of 2858.88 by 1266.30 um inside a margin for the supply ring (run 006). It sits
behind the dual-gain ADC pair at the south of the die and is configured over APB from the
north.
These notes say what the chip gets, what it must supply, and what is still open. The
block's behaviour is in *Plumbago-PSA interface*, and its structure and budgets in the
block specification.


Hand-off views
--------------

``make handoff`` builds every view from the routed database of the last full run and
collects them under ``build/handoff/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with its SRAMs, merged with the kit's cell and macro layouts
   * - LEF
     - abstract with pins, the TopMetal1 supply straps as pins, and obstructions on
       Metal1 to TopMetal1
   * - Liberty
     - one timing model per corner (``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``), each written in a session with only that corner loaded
   * - Netlist
     - the final Verilog netlist with scan flops, chains, clock tree and hold buffers
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - one file per mode (``func``, ``shift``), as the block was signed off with
   * - Pin order
     - the placed pins with side, layer and position
   * - Timing reports
     - sign-off setup and hold per mode and corner, and the per-bank loop and read path
       report

The chip times the block from its Liberty models. Paths inside the block do not appear in
them and are signed off at this level.


Throughput
----------

- The block is built with two peak lanes (``PEAK_LANES`` = 2, read back in ``INFO``).
- With bins spread evenly it sustains one peak update per cycle without a drop.
- A cycle can hold up to four peaks. The first two in sample order take the lanes, and
  the others are counted in ``LANE_DROPS``.
- Updates that pile up on one bank are dropped at its full queue and counted in
  ``QUEUE_DROPS`` of that bank.


Supply
------

- The supply pins are ``VDD`` and ``VSS``, drawn as the block's TopMetal1 straps (2.2 um
  wide, one ``VDD`` and one ``VSS`` strap every 72 um, vertical). A 5 um ring on Metal5
  and TopMetal1 surrounds the core inside the margin.
- The SRAMs' own supply pins are joined to ``VDD`` and ``VSS`` inside the block. There is
  one supply domain.
- TopMetal2 is left free for the chip. The chip's horizontal TopMetal2 straps must cross
  the block's TopMetal1 straps and connect to them with TopVia2.
- The block's IR-drop figure assumes chip TopMetal2 straps at a pitch of 150 um or less
  for each net, with a feed at every crossing. A wider pitch invalidates it. The assumed
  feed points are listed in ``signoff/plumbago_sources.toml``, written from the floorplan
  by ``scripts/power_sources.tcl``.
- Signals use Metal1 to Metal5 only, and nothing of the block is drawn on TopMetal2.


IR drop between levels
----------------------

The static drop of the block and that of the chip add, and together they must stay within
3% of the supply on each rail (36 mV at the typical 1.20 V). We give the block half of it,
1.5% (18 mV), measured from its TopMetal1 feed points to the cell and SRAM pins, and leave
the other half to the chip's TopMetal2, pads and package. The block's measured drop is
0.114% (1.37 mV) at 39.9 mW on the workload (run 007), well inside its share. The sign-off
command holds the block to the whole 3%, so the share is the chip's to keep.


Pins
----

The pins are on Metal2, at an even pitch within the span between the two SRAM columns,
on the south and north edges only: 5.28 um on the south edge and 10.08 um on the north,
with a wider step between groups. The block specification (section Floorplan, Pins)
gives the exact order.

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

- ``core_clk`` is 120 MHz, the sample rate over 8, and the sample inputs are timed
  against it. ``apb_pclk`` is 50 MHz and asynchronous to it. No phase relation
  between them is assumed.
- In scan shift both clocks run at 25 MHz.
- ``core_rst_n`` and ``apb_presetn`` are asynchronous, active low, and synchronized inside
  the block on release. Either can be asserted alone, with the results that the interface
  note gives.
- ``core_rst_n`` must be held low for at least three ``apb_pclk`` cycles.
- After ``core_rst_n`` the block clears its banks for 512 ``core_clk`` cycles, and
  ``STATUS.CLEARING`` is set meanwhile.
- Every APB transfer crosses into the core domain and back. The slave takes it from its
  setup phase, and it takes 5 or 6 ``apb_pclk`` cycles to ``apb_pready``.


Scan
----

- Full scan uses nine chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 are on
  ``core_clk`` and chain 8 on ``apb_pclk``. No chain mixes the two clocks.
- ``scan_en`` selects shift. ``scan_mode`` bypasses the reset synchronizers so the tester
  controls the resets. Both are held high in shift and low in functional operation.
- The clock gates take ``scan_en`` as their test enable, so every scan flop shifts.
- There is no at-speed capture mode, and no scan compression.


Memories
--------

- The SRAM BIST ports are tied inactive inside the block, and the ``DLY`` pins are tied
  to 1. The chip has no access to the memories other than through the block.
- The chip tests the memories through the readout path, with the three passes from APB
  that the interface note describes (section Readout and clear). The test reads every bit
  of every bin at both values, shows aliased addresses, and leaves the banks at zero.


Open items
----------

- The block is signed off (run 011). The RTL was frozen at commit bebf72b and took one
  fix after the freeze, to the APB slave's load enable (commit 8b3ee36), which kept the
  ports, the outline and the pin positions. The views change only with a later ECO.
- The hand-off views were built with ``make handoff`` from the layout of run 011; they are
  not committed.
- An acquisition whose shot starts stop before ``SHOT_COUNT`` of them have come stays in
  Acquiring, and clearing ``ACQ_EN`` does not end it. The chip's software needs the core
  reset to abandon such an acquisition, so ``core_rst_n`` should be under its control.
- The kit's extra DRC rules are left out of the sign-off run, as the command does over
  10,000 cells. Run on their own, they pass on the signed-off GDS of run 011 (run 012).
  The density rules were not run, and the block has no metal fill.
- The top net of the core reset tree, about 1.5 mm long, is exposed to coupling from
  switching neighbours (run 004). The long tree nets have double width and spacing, and
  the sign-off command does not judge noise.
- Current density in the grid is not judged by the sign-off command. Read by hand from
  run 011's current maps, the worst via cut carries 15 uA against a limit of 0.4 mA
  read per cut, but about 7% over if the LEF's cut limit is read per square micron
  (block specification, Power grid). The unit needs confirming against the kit.
- The SRAM's fast-corner Liberty is characterized at -55 C, not at the kit's -40 C, so
  the block's fast-corner figures for the SRAM paths are estimates.
- A read and a write of one SRAM address on the same edge give undefined data in
  silicon, which the kit's simulation model does not show. The block never uses such
  data, and the testbench cannot see it either way.
