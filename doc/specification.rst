Plumbago-PSA block specification
================================

Plumbago-PSA is the peak-detecting spectrum averager of the time-of-flight digitizer. It
takes eight samples per cycle from each of the two gain channels, removes a baseline,
merges the channels, finds and centroids peaks, and sums their intensities into a
4096-bin spectrum held in eight two-port SRAM banks. After a programmed number of shots
the spectrum is streamed out on a 32-bit link and cleared. The block is hardened flat in
IHP SG13G2 at 120 MHz, and at 140 MHz as the speed grade ``plumbago_140mhz`` (section
140 MHz speed grade). There is one level, ``plumbago``, which is the top module and the
layout; the sign-off names are ``plumbago``, ``plumbago_four_lane`` and ``plumbago_140mhz``,
their ECO sets ``plumbago_eco1``, ``plumbago_four_lane_eco1`` and ``plumbago_140mhz_eco1``
(section Release 1.5), and the square derivative ``plumbago_square`` (section Release 1.6:
square derivative).

The ports, the arithmetic, the queue rules, the states, the registers and the reset
behaviour are defined in *Plumbago-PSA interface* and are not repeated here. This note
gives the structure behind them and the floorplan, clocking, power and timing budgets
that follow from it.

Figures marked *(est.)* rest on an estimate, on the typical-only SRAM power data or on
the SRAM's abstract view, and will be replaced by measured figures from the runs. A
measured figure names the run record in ``runs/`` that gave it.


Data flow
---------

The core runs on ``core_clk`` and never stalls its input. Data moves from the south pins
through the front end, which ends in the peak lanes, into the back end, which holds the
crossbar, the bank queues, the eight bank pipelines and the readout sequencer. The
register file and the APB slave sit beside both.

.. list-table:: Register stages
   :header-rows: 1

   * - Stage
     - Unit
     - Work
     - Clock
   * - 1
     - capture
     - 192 sample bits and ``adc_shot_start`` registered at the pins
     - free
   * - 2
     - baseline
     - corrected samples ``16 x - B`` for both channels, baseline gate and update
     - free
   * - 3
     - merge, first stage
     - eight low-gain products, high-gain rounding
     - front-end gate
   * - 4
     - merge, second stage
     - rounding, saturation and channel select into ``m[k]``
     - front-end gate
   * - 5
     - peak detection
     - neighbour compares, waiting for the next cycle's sample 0
     - front-end gate
   * - 6
     - peak figures
     - three-sample sum, centroid compares, lane assignment
     - front-end gate
   * - 7
     - binning
     - position, window test and bin, registered lane outputs
     - front-end gate (data), free (valid and events)
   * - 8
     - crossbar, compare
     - pairwise bin compare, first lane of each bin
     - free
   * - 9
     - crossbar, merge
     - same-bin sums into the first lane of each bin
     - free
   * - 10
     - queue insert
     - insertion in lane order, queue head
     - free
   * - 11
     - bank, fetch
     - read in the macro, address compare against older writes
     - bank gate
   * - 12
     - bank, add
     - ``rd_q``, forwarding select and saturating add into ``wr_q``
     - bank gate
   * - 13
     - bank, write
     - ``wr_q`` on port B, then kept one more cycle as the landed copy
     - bank gate

The RTL may add registers where timing asks for them, but the latency from the pins is
part of the interface in two places. Shot starts and peaks reach the acquisition state
machine five edges after the pins, which sets the cycle from which they meet the state
after a readout (*Plumbago-PSA interface*, section Readout and clear), and the counters
take peaks seven to ten edges after the pins, which sets how samples meet an APB transfer
(same note, section APB transfers). Within an acquisition the latency is not visible,
because the end of the last shot travels through the same stages as the peaks.

Capture and baseline
~~~~~~~~~~~~~~~~~~~~

- The capture flops sit at the south pins, one per pin, with no logic in front of them.
- Capture, both baselines and the acquisition state machine run on the free clock, so a
  baseline tracks and a shot start is seen in every state.
- Each baseline is an unsigned 16-bit value in 12.4. The mean of the eight raw samples is
  exact in 12.4 (the 15-bit sum shifted left by one), so the update needs no divider.
- The gate is an absolute raw code per channel (``BL_THRESH_HG``, ``BL_THRESH_LG``),
  compared against every raw sample. A gate taken relative to the baseline never opens
  from a baseline of 0 after reset, which is why it is absolute.
- The update is an arithmetic shift by ``BL_SHIFT`` (4 to 10). The settling bias of up to
  2^(shift-4) codes below a steady input (64 codes at shift 10) is part of the interface.
  Software seeds the baseline by writing it.

Merge
~~~~~

- Eight multipliers, one per sample position, form ``d_lg * GAIN_RATIO``. Each is 18 by
  16 bits, which covers the 17-bit signed corrected sample and the unsigned 4.12 ratio.
  The product is 33 bits signed. It is pipelined over two stages, rounding and
  saturation to 16 bits signed in the second.
- The high-gain path rounds ``(d_hg + 8) >>> 4`` into -4096 to 4095 and waits one stage
  beside the multiplier. The select uses the raw high-gain code against ``SAT_CODE``.
- The merge multipliers are expected to be one of the largest parts of the block.

Peak detection and peak figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A merged sample is a peak when it is above ``PEAK_THRESH``, above its left neighbour
  and not below its right one. Sample 7 needs the next cycle's sample 0, so detection
  runs one cycle behind the merge. Sample 0 takes its left neighbour from the previous
  cycle's sample 7.
- Two peaks are never adjacent, so a cycle holds at most four (for example samples 0, 2,
  4 and 6). Peaks go to lanes 0 to ``PEAK_LANES`` - 1 in position order. With two lanes,
  a cycle of four peaks fills both lanes with the first two, and the other two are lane
  drops.
- The intensity is the three-sample sum clamped at zero. The centroid offset uses two
  comparisons (``4|D|`` and ``2|D|`` against ``S``) and no divider.

Binning
~~~~~~~

- The time base is 20 bits. It restarts at a shot start and stops at 2^20 - 1.
- The position is ``32 c + 4 k + f`` in quarter samples. It is 25 bits for ``c`` below
  2^20, and two values below zero exist (``c = 0``, ``k = 0``, ``f`` = -1 or -2), so the
  subtraction of ``WINDOW_START`` is done signed. Those two positions are never in a
  window.
- A peak outside the window is counted and dropped here. The bin is the difference
  shifted right by ``BIN_SHIFT``. The bank is ``bin[2:0]`` and the bank address
  ``bin[11:3]``, so neighbouring bins fall in different banks.
- The end of the last shot is taken here, registered with the lanes (``acq_end``), and
  travels through the crossbar with the data. The drain starts when it leaves the
  crossbar, so no peak of the last shot's window is lost in the front end.

Crossbar and queues
~~~~~~~~~~~~~~~~~~~

- The crossbar has three register stages. The first compares the lanes of one cycle
  pairwise on the 12-bit bin (one compare at two lanes, six at four) and marks the first
  lane of each bin. The compare has a stage of its own, because the masked sum behind it
  does not fit the same cycle at the slow corner. The second adds the lanes of each bin
  into the first of them. The third inserts the merged entries into the bank queues.
- A merged entry carries its sum and its count of peaks. The sum is
  17 + log2(``PEAK_LANES``) bits wide, 18 bits at two lanes and 19 at four.
- Each bank has a queue of eight entries of 9-bit address and merged intensity. It takes
  up to ``PEAK_LANES`` entries per cycle in lane order and issues one per cycle from its
  head. The peak counts are used at insertion, for ``PEAKS_ACCEPTED`` and
  ``QUEUE_DROPS``, and are not stored.
- A queue that holds an update issues one in the same cycle, so under the 8 - Q rule of
  the interface it holds at most seven at the start of a cycle. The eighth slot takes the
  entry that is written while the head leaves.
- Insertion in lane order, with the highest lanes dropped, is part of the interface.
  Saturating sums are order free, but drops are not, and the model must drop the same
  bins as the RTL.
- The queues, their insertion steering and the head selects sit in the centre of the
  floorplan beside each channel mouth, and the queue head drives the SRAM read address.
  At 27 bits by 8 entries by 8 banks, the queues hold 1728 data flops at two lanes (1792
  at four), which is why they stay out of the channels.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

Each bank is one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` behind its wrapper. Port A reads
and port B writes. The SRAM clock is the free ``core_clk``, and the macro's own enables
stop it. The pipeline of an update issued on edge E0 is:

- E0: the queue head's address is sampled by port A. In the cycle that follows, the
  fetch stage compares this address with the three older updates still in flight.
- E1: the read data is registered as it leaves the macro (``rd_q``), with no logic in
  between. The forwarding select and the 32-bit saturating add settle in this cycle.
- E2: the sum is in ``wr_q``, which drives port B and feeds back into the adder.
- E3: port B writes the sum. ``wr_q`` is kept one more cycle as the landed copy.

The write lands three edges after the read. At the read on E0, the updates issued on
E-1, E-2 and E-3 have not reached the memory reliably. The first two are still in the
pipeline, and the third is written on E0 itself, the same edge as the read. A read and a
write of one address on one edge give undefined read data in this macro, although the
kit's simulation model does not show it. The forwarding depth is therefore three sums,
youngest first: ``wr_q``, the write stage and the landed copy. Without the same-edge case
two would do. The three older addresses are compared in the fetch stage, while the read
is still in the macro, so the add stage only sees one-hot selects and a premuxed older
sum. The update loop is then ``wr_q`` through one AND-OR select and the 32-bit saturating
add back into ``wr_q``.

Every write to port B passes through ``wr_q`` (updates, the clear after reset and the
readout clear), so a forwarded copy always equals what the memory holds at its address.
This keeps forwarding correct across a stop of the bank clock.

Readout and clear
~~~~~~~~~~~~~~~~~

- After the end marker leaves the crossbar, the sequencer waits until the queues and
  bank pipelines are empty, then reads bins 0 to 4095 in order. Consecutive bins are in
  consecutive banks, so each bank is read once every eight cycles and writes the clear
  value through its own pipeline three edges later.
- The ``spec_*`` outputs are registered, and four buffered words stand behind the output
  register. The sequencer holds five credits, one for the output register and one for
  each buffered word. A read is issued only against a credit, and a credit comes back
  the cycle after its word leaves, five cycles after its issue with ``spec_ready`` high. A pass therefore loses
  or repeats no word when ``spec_ready`` falls, and ``spec_ready`` has only a short path
  into the credit counter and the buffer. With ``spec_ready`` high the pass gives 4096
  words in 4096 cycles.
- After ``core_rst_n``, all eight banks write zero to their 512 addresses in parallel
  (512 cycles). Acquisition and readout wait for it.

Memory test
~~~~~~~~~~~

The SRAM BIST ports are tied inactive and the ``DLY`` pins are tied to 1. The memories
are tested through the readout path with three passes started from APB, as the interface
describes. A pass with ``CTRL.TEST_PATTERN`` set writes ``CLEAR_VALUE`` XOR the bin
index, so every bin holds a different value and an address that aliases onto another
shows. Pattern and inverse read every bit back at both values. The third pass is an
ordinary one, with ``TEST_PATTERN`` clear and ``CLEAR_VALUE`` zero, because no clear value
gives zero in every bin while the XOR is on (design review, R17).

Registers and the APB crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Configuration, counters and status live in the core domain (``u_regs``). The counters
  take per-cycle event counts from the front end and back end and saturate at
  0xFFFFFFFF.
- The APB slave (``u_apb``) reaches them through a four-phase request and acknowledge
  handshake, with a two-flop synchronizer on each side. The slave takes each access from
  its setup phase, so ``apb_penable`` is not read. ``apb_pready`` stays low until the
  access completes (*Plumbago-PSA interface*, section APB transfers, gives the length of
  a transfer). Behind a transfer that has just completed, the next request is raised only
  once the previous acknowledge has fallen in the core and come back through its
  synchronizer, so a setup phase that directly follows the cycle with ``apb_pready`` high
  often waits one more cycle.
- The held address, write flag, write data and read data cross as buses qualified by
  the handshake. They have no reset, so a reset on one side never changes what the
  other side is about to take.
- On the APB side the held registers follow the bus until the edge that raises the
  request, and load again only once the core has answered. Their enable is a single
  register that the APB reset clears. A reset can therefore only close it, also when it
  lands next to an edge while the master's outputs are still changing (design review,
  R16).


Parameters and sizes
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - ``PEAK_LANES``
     - 2 (2 to 4 accepted)
     - the lane count nearest the planned size at the first synthesis (run 001)
   * - Sustained rate
     - ``PEAK_LANES``/2, one peak per cycle
     - see below
   * - Bank queue
     - 8 entries of 9 + 18 bits (9 + 19 at four lanes)
     - seven held at the start of a cycle and one written while the head leaves
   * - Forwarding depth
     - 3 sums
     - write three edges after the read, same-edge read undefined
   * - Baseline
     - 16 bits unsigned, 12.4
     - 12-bit code with four fraction bits
   * - Corrected sample
     - 17 bits signed, 12.4
     - ``16 x - B`` spans -65535 to 65520
   * - Merge multiplier
     - 18 by 16 bits
     - 17-bit signed sample, unsigned 16-bit ratio
   * - Merged sample
     - 16 bits signed
     - saturated
   * - Peak intensity
     - 18-bit signed sum, 17 bits after the clamp
     - three samples of at most 32767 give 98,301
   * - Merged intensity
     - 17 + log2(``PEAK_LANES``) bits, 18 at two lanes
     - two peaks in one bin give at most 196,602 (18 bits), four give 393,204 (19 bits)
   * - Bin sum
     - 32 bits unsigned, saturating
     -
   * - Time base
     - 20 bits
     - 2^20 cycles of 32 quarter samples exceed the furthest window end
   * - Position
     - 25 bits, plus sign
     - ``32 (2^20 - 1) + 30`` is below 2^25
   * - Shot count
     - 16 bits
     -

The time base is wide enough for every window. The furthest window end is
``WINDOW_START`` + 4096 x 2^7 = 16,777,215 + 524,288 = 17,301,503 quarter samples, which
is cycle 540,672. That is about half of 2^20, so a stopped time base can never fall into a
window.

The size was first estimated at about 31,000 cells, with the merge multipliers, the bank
queues and the accumulators the largest parts. The first synthesis of the full RTL at
each lane count gave these logic cells, buffers and ties left out (run 001):

.. list-table::
   :header-rows: 1

   * - ``PEAK_LANES``
     - Logic cells
     - All cells
     - Registers
   * - 2
     - 35,941
     - 38,840
     - 6,020
   * - 3
     - 39,438
     - 42,903
     - 6,267
   * - 4
     - 42,489
     - 46,670
     - 6,428

Two lanes come nearest the estimate, so ``PEAK_LANES`` is 2. The lane count changes only
the peak figures, the same-bin compare and the queue insertion, while the merge
multipliers, the queue storage and the bank pipelines stay, so even two lanes are about
16% over the estimate. The planned size is therefore corrected to about 36,000 logic cells,
and no logic was added or removed to reach a size. With scan flops in, the cells take
about 0.69 mm2 (run 005).

Sustained rate
~~~~~~~~~~~~~~

Each bank completes one update per cycle, so the eight banks can take eight per cycle in
all. The front end gives at most four peaks per cycle and the lanes take ``PEAK_LANES`` of
them. The sustained rate is ``PEAK_LANES``/2 peaks per cycle with bins spread evenly, one
per cycle at two lanes, which loads each bank to an eighth of its rate. The queue of eight
absorbs the bursts of such a stream.

A stream aimed at one bank cannot be sustained:

- At two lanes, two peaks per cycle to two addresses of one bank leave the queue with 2,
  3, 4 and so on up to 7 updates at the start of a cycle. From the seventh cycle on, one
  of the two is dropped in every cycle.
- As a four-lane illustration, four peaks per cycle to four addresses of one bank leave
  the queue with 4, then 7, and three peaks are dropped in the third cycle.

At two lanes a cycle with four peaks gives two lane drops before the queues are reached,
whatever the average rate (design review, R11). The sustained rate therefore holds for
streams with no more than ``PEAK_LANES`` peaks in any cycle, which is how the workload run
drives the block. The bank-conflict case is a directed test, and the drops it gives are
part of the interface.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - ``func``
     - 8.333 ns (120 MHz)
     - 0.25 ns
     - 0.05 ns
   * - ``apb_pclk``
     - ``func``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 0.60 ns
     - 0.05 ns
   * - both
     - ``shift``
     - 40 ns (25 MHz)
     - 0.25 ns core, 0.60 ns APB
     - 0.05 ns

Modes
~~~~~

- There are two modes, ``func`` and ``shift``. ``shift`` holds ``scan_en`` and
  ``scan_mode`` at 1 by case analysis, and ``func`` holds both at 0. There is no
  at-speed capture mode.

Clock tree
~~~~~~~~~~

- ``core_clk`` enters near the middle of the north edge and feeds the centre, the two
  columns' channels and the front end at the south.
- The front end after the baseline has one clock gate (``u_fe_gate``). It is open
  whenever the acquisition state is not Idle, so it is open while waiting for a shot
  start. Its enable is registered on the free clock.
- Each bank has one clock gate (``u_gate``) for its pipeline, open while its queue,
  pipeline, clear or readout has work.
- Release 1.3 adds 107 gates at two lanes and 111 at four in front of registers that
  mostly hold (section Clock gates for power), so the block has 116 and 120 gates.
- The gates are the latch-based scan gate ``sg13g2_slgcp_1`` behind the clock gate
  wrapper, with the scan enable on ``scan_en``, so the chains shift through them.
- The tree builder takes every gate as a node of the tree, placed by its registers, and
  builds the gated branches below it with the same leaf clusters and skew target.
- The tree builder stands a gated branch's root buffer beside its gate. The net between
  them is then a stub of a few microns that lies within the router's tapered pin accesses,
  where the trunk rule's spacing does not hold, and two such stubs coupled 22.9% and 12.4%
  of their capacitance to a passing wire (run 035). Each root buffer that a gate drives
  alone is therefore moved to the middle of its loads, and at least 40 um from its gate,
  before detailed placement, so that net is a ruled trunk.
- The tree is built with leaf clusters of eight sinks, because the kit's Liberty allows a
  fanout of eight on clock nets too, and a skew target of 0.15 ns
  (``flow/cts.tcl``).
- Each SRAM's two clock pins then get a buffer of their own (``sg13g2_buf_8``), hung on
  the nearest net up the tree whose arrival puts them about 0.3 ns ahead of the mean
  arrival at the bank's flops (0.8 ns in the 140 MHz speed grade, ``SRAM_CLOCK_LEAD`` in
  the variant's settings). A buffer whose SRAM still falls short of the lead moves
  one level further up, for at most three rounds. The leaves that drove the SRAM clock
  pins before are removed, with any buffer above them left without loads. Both the early
  clock and the sharp edge serve the read path (see Timing budgets).
- Once the tree stands, the constraints are read again, so that the port delays count
  from the mean clock arrival at the registers, and the clocks are propagated.
- ``apb_pclk`` has a small tree of its own at the north.
- Every clock net above the leaf buffers, clock gate outputs included, is routed at double
  width and four times the spacing on Metal2 to Metal5 (rule ``clock_space``), in place of
  the tree builder's own rule, which spaced half the levels. A glitch on such a net clocks
  every register below it. The leaf nets keep the default rule.

Clock gates for power
~~~~~~~~~~~~~~~~~~~~~

In release 1.2 the queue storage, the queues' issue registers, the crossbar's compare and
merged registers, the event counters, the configuration registers and the readout's data
registers sat on the free clock behind load-enable muxes or loaded in every cycle. At the
workload they drew 18.4 mW in their flops and leaf buffers at two lanes, of 41.58 mW (section
Power). Each group now has its own gates. The registers keep their names inside a
generate block where a gate serves one entry.

.. list-table::
   :header-rows: 1
   :widths: 30 14 36 20

   * - Registers
     - Gates
     - Enable
     - Kind
   * - queue entries, ``g_queue[n].u_queue.g_slot[s].address`` and ``increment``
     - 8 a bank, 64
     - ``slot_write[s]``
     - exact
   * - queue issue register, ``issue_address`` and ``issue_increment``
     - 1 a bank, 8
     - ``issue``, the queue holds an update
     - valid
   * - crossbar lanes, ``u_crossbar.g_compare[i].bin`` and ``intensity``
     - 1 a lane
     - ``lane_valid[i]``
     - valid
   * - merged lanes, ``u_crossbar.g_sum[i].bin`` and ``sum_q``
     - 1 a lane
     - ``compare_first[i]``, the merged lane's valid
     - valid
   * - event counters, ``u_regs.g_counter[i].count``
     - 13
     - ``clear_counters``, or an event count that is not zero
     - exact
   * - configuration registers, ``u_regs.cfg_*``
     - 11
     - a register write to its own address
     - exact
   * - baseline write data, ``u_regs.bl_write_data``
     - 1
     - a write to ``BASELINE_HG`` or ``BASELINE_LG``
     - exact
   * - register read data, ``u_regs.read_data``
     - 1
     - ``access`` and not ``write``
     - exact
   * - readout buffer, ``u_readout.g_buffer[k].data`` and ``last``
     - 4
     - ``push`` into word ``k``
     - exact
   * - output word, ``spec_data`` and ``spec_last``
     - 1
     - ``out_free`` and (``pop`` or ``data_read``)
     - exact

- An exact enable is the register's old load condition, and the hold mux is gone. A gate
  stuck open would reload the register with new data, so it shows at the ports.
- A valid enable replaces a load in every cycle. The register keeps its last value while
  its lane or queue is empty, where it used to take the head entry, zero or the lane's
  bin. Every reader is qualified by the same valid (proved, section Verification and
  sign-off).
- The gates in front of registers with a reset, the counters, the configuration registers,
  ``bl_write_data`` and the output word, are also open while the synchronized core reset is
  low. A reset that is low from time zero has no edge, so a two-state simulation applies
  it to a gated flop only on a clock edge, and the non-zero reset values (``SHOT_COUNT`` 1,
  ``PEAK_THRESH`` 0x40 and the others) would be lost. This costs one inverter on the reset
  tree, which is a load of the tree, and an OR term in each of these enables.
- Valid bits, pointers, fill counts, the sequencer and the crossbar's event registers stay
  on the clocks they had. So do capture, baselines, merge and peak detection behind the
  front-end gate, because dead-time peaks are counted, and the bank pipelines behind the
  bank gates.
- No flop was added. The chains, their balance and the shift timing stay as they were.
- Each enable is timed at the gate's own clock pin, which sits above the gated branch's
  buffers and so sees the clock earlier than the flops. Slot writes come from the merged
  lanes' registers through the queue's steering, the deepest of these paths.

Reset and scan-enable trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Left to repair, the synchronized core reset and ``scan_en`` became repeater chains up
  to 25 levels deep across the core (run 003). Both are now built as balanced buffer
  trees after timing-driven placement (``flow/fanout_trees.tcl``).
- Each tree has a fanout of eight and is clustered by location from the sinks up. The
  core reset takes four levels below the output of its synchronizer's scan bypass mux,
  and ``scan_en`` five levels below its port buffer (run 004).
- The ``scan_en`` port buffer is held from port buffering on, so that timing-driven
  placement cannot replace it by an inverter and leave the tree's root inverted
  (run 005).
- The ``scan_en`` port buffer is also the tree's top buffer, resized to the top level's
  master, so the root net runs from it to the second level. A separate top buffer beside
  it left a root stub of 3 to 4 um that lay almost all within the router's tapered pin
  accesses, where the rule's spacing does not hold, and a passing wire coupled 16.3% of it
  (runs 023 and 033). The core reset's source is a mux, which cannot drive the second
  level, so it drives a top buffer that stands in the middle of the second level's
  buffers, at least 40 um from the mux, and its root net is a ruled trunk of several
  hundred microns. Release 1.2 had that buffer beside the mux, with a root stub of 6 to
  8 um.
- The tree buffers and nets are held against later repair. The root net, every trunk net
  and every leaf net longer than 300 um of half perimeter are routed at double width and
  four times the spacing on Metal2 to Metal5 (rule ``tree_space``). A glitch on the reset
  reaches every flop behind it at once, and on ``scan_en`` it turns capture into shift.
  The tree builder moves the clock gates, whose test enables are ``scan_en`` leaves, so the
  leaf lengths are measured again after the clock tree.

Coupling on the trunks
~~~~~~~~~~~~~~~~~~~~~~

The nets above are the ones where a glitch does the most harm, and the sign-off command
does not judge noise. ``scripts/trunk_coupling.py`` reads the sign-off run's SPEF at each
corner and reports, for every clock net above the leaf buffers and for the roots, trunks and
ruled leaf nets of the reset and ``scan_en`` trees, the share of the net's capacitance that
is coupled to signal nets. No net may exceed 10%. The share leaves out the pin capacitance,
which the SPEF does not carry, so it reads high. A tree's root is the net into the top level
of its own buffers.

The kit's extraction rules give lateral coupling on Metal2 to Metal5 only at the minimum
spacing of 0.21 um, and count a neighbour further away as capacitance to ground. On the
sign-off extraction a net that keeps its rule's spacing everywhere therefore couples only
where it reaches a pin or crosses another layer. The router's own extraction of the same
layout also counts coupling at wider spacing and reads up to 38% on these nets (run 014).

We therefore also bound the noise peak on each of these nets from the router's extraction
(``scripts/trunk_glitch.py``, ``make trunk-glitch``, run on its own). With all aggressors
switching together in one direction, the peak as a share of VDD is at most the smaller of

- charge sharing, the coupled capacitance over the net's total with its receiving pins, and
- the held victim's bound, Rh times the sum over the aggressors of their coupling over
  their transition time. Rh is the driver's output resistance (its Liberty delay slope
  against load over ln 2) plus all the net's wire resistance, and each aggressor's fastest
  slew at its driver, from the timer, is taken as its whole ramp.

The receiving pins switch at 50% of VDD (the Liberty's input thresholds). We allow 25%,
half of that, for the receivers' switching points moving with size and corner and for
supply noise. At the slow and fast corners no net exceeds it; the worst is 17.0% (run 019).
This is the upper bound of a lumped model, without timing windows, and not a noise
sign-off.

Resets
~~~~~~

- ``core_rst_n`` and ``apb_presetn`` are asynchronous and active low. Each is asserted
  asynchronously and released through a two-flop synchronizer in its own domain
  (``u_core_rst_sync``, ``u_apb_rst_sync``).
- The APB side also passes ``core_rst_n`` through a synchronizer on ``apb_pclk``, to see
  the core in reset and end a pending access with ``apb_pslverr``.
- In ``scan_mode`` the synchronizer output is bypassed by the reset port, so the tester
  controls every reset.
- What a reset of one domain alone does is given in *Plumbago-PSA interface*, section
  Resets. ``core_rst_n`` must be held for at least three ``apb_pclk`` cycles.

Crossings
~~~~~~~~~

- The crossings are the request and acknowledge (two-flop synchronizers), the held
  address, write flag, write data and read data (qualified by the handshake), and the
  reset synchronizers.
- Each is bounded with ``set_max_delay -ignore_clock_latency`` and
  ``set_false_path -hold`` (``constraints/plumbago_crossings.sdc``, read by both modes).
  The bound is one core period, the shorter of the two (8.333 ns in ``func``). The receiving side reads a held word no earlier than two of its own edges after
  its first synchronizer stage has seen the request or acknowledge, so the word has
  settled by then. No clock group or full false path is used.

Scan
~~~~

- Full scan uses nine chains, eight on ``core_clk`` (``scan_in[7:0]``) and chain 8 on
  ``apb_pclk``. No chain mixes domains, and no chain ends on the first stage of a
  synchronizer.
- The scan ports are declared in the RTL with ``scan_out`` tied low. The flops are
  swapped for scan flops and stitched in the flow, and the chains are balanced within
  each domain.


Floorplan
---------

Sizes
~~~~~

- The SRAM is 685.49 by 219.77 um (150,650 um2). Eight come to 1,205,201 um2, about
  1.21 mm2.
- The cells take about 0.69 mm2 with scan flops in (run 005), about 36,000 logic cells at
  two lanes.
- Utilization is cell area plus macro area over core area, with a target of 53% on the
  placed design with scan flops in, before the clock tree. The floorplan adds 3% to the
  cell area for the buffers of placement repair, so the core is
  (0.69 x 1.03 + 1.21) / 0.53 = 3.62 mm2. The routed figure is reported beside the placed
  one.
- The core height is the macro column below, 1266.30 um (335 rows of 3.78 um). The width
  is the one that gives 53% at that height, rounded up to the 0.48 um site:
  3.62 mm2 / 1266.30 um = 2858.40 um in run 005, and 2858.88 um for the frozen netlist.
- The core is therefore 2858.88 by 1266.30 um. Around it a margin of 20.16 um in x
  (42 sites) and 22.68 um in y (6 rows) holds the supply ring, so the die is 2899.20 by
  1311.66 um, 2.21 to 1 (run 006). Without the repair allowance the placed cells and
  macros fill about 52.4% of the core.
- The width was derived from the synthesized cell area until the RTL freeze. It is now
  fixed in the floorplan script, which still reports the width that the area would give.
- With the 200 um channels of the plan the column was 1311.66 um high, and the same area
  gave a core of 2759.52 by 1311.66 um and a die of 2.06 to 1 (run 005). The channels
  were narrowed to 180 um to bring the outline to about 2.2 to 1.

Macro columns
~~~~~~~~~~~~~

The SRAMs stand in two columns of four, flush with the west and east core edges. All
their signal pins lie on one long edge (the south edge in R0), with the data pins spread
along it and the clock, enable and address pins near the middle (about 310 to 380 um
from the macro's west end). Metal1 to Metal4 are blocked over the macro.

.. list-table:: One column, south to north, from the core's south edge
   :header-rows: 1

   * - Item
     - Bottom (um)
     - Height (um)
     - Orientation
   * - SRAM, pins up
     - 0
     - 219.77
     - MX
   * - channel
     - 219.77
     - 180.91
     -
   * - SRAM, pins down
     - 400.68 (106 rows)
     - 219.77
     - R0
   * - gap
     - 620.45
     - 22.15
     -
   * - SRAM, pins up
     - 642.60 (170 rows)
     - 219.77
     - MX
   * - channel
     - 862.37
     - 180.91
     -
   * - SRAM, pins down
     - 1043.28 (276 rows)
     - 219.77
     - R0
   * - margin to the north core edge
     - 1263.05
     - 3.25
     -

- The channel is 180 um rounded up so that the next macro starts on a 3.78 um row, and
  the gap between macro backs is 20 um rounded up in the same way. The core height is
  the top of the column rounded up to a whole row. Four macros take 879.08 um of the
  1266.30 um height.
- Bank n stands in the west column for even n and in the east column for odd n, in slot
  n/2 from the south, with the orientations MX, R0, MX, R0 from slot 0. Each bank has a
  mirror twin across the centre, so both fans of the crossbar are alike.
- Each channel serves the two banks whose pins face it, so every macro pin is reached
  without crossing a macro.
- No macro is rotated. The SRAMs' Metal4 supply stripes stay upright and cross the
  horizontal Metal5 straps over the macros.
- The macros are placed by query on the SRAM master and the bank number in the instance
  name, on the manufacturing grid, and fixed.

Keep-outs
~~~~~~~~~

- Rows stop 12 um short of each macro's end that faces the centre, which leaves room for
  the wires that turn into each channel.
- Rows stop 4 um short of each macro's long edges, which leaves the pins their access.
- A hard placement blockage covers each gap between macro backs, from the core edge to
  the centre-side keep-out. Rows there would be islands without pins.

Channels
~~~~~~~~

- A channel is 685.49 by 180.91 um, 124,010 um2. With the 4 um keep-outs above and below,
  685.49 by 172.91 um, about 118,500 um2, is left for cells, and the channel opens into
  the centre at its mouth.
- Each bank's read-modify-write pipeline runs along its macro's pin edge, with the
  ``rd_q`` flops at the ``DOUT`` pins and ``wr_q`` at the port B data pins. A pipeline is
  about 210 flops (about 13,000 um2 as scan flops) plus the adder and selects, so two
  pipelines fill about a third of the channel *(est.)*.
- The queues stay out. Two banks' queues and pipelines together would fill a channel to
  about 85 to 100% after the tree *(est.)*.
- No density cap is set on the channels. A cap on a region acted as a hard blockage in
  this placer and pushed cells far from their nets, so the channels are left to the
  placer's global density (0.60 in ``flow/place.tcl``).
- The queue head reaches the address pins near the middle of the macro edge over about
  400 um, which the address path's slack covers.

Centre
~~~~~~

- The centre is 2858.88 - 2 x 685.49 = 1487.90 um wide and the full core height.
- The front end sits at the south pins, with the capture flops at the pins. The crossbar
  sits above it and fans west and east into the four channel mouths. The bank queues sit
  at the channel mouths, the readout buffer beside the spectrum pins, and the APB slave
  and registers at the north.

Pins
~~~~

- South and north pins stay within the centre span, between the keep-outs of the two
  columns: 1487.90 - 2 x 12 = 1463.90 um. They are on Metal2 tracks (0.48 um pitch) at an
  even pitch with a step of eight pitches between groups, centred in at most 90% of the
  span.
  The east and west edges have no pins.
- South: 228 pins (192 sample bits, ``adc_shot_start``, 32 ``spec_data`` bits,
  ``spec_valid``, ``spec_last``, ``spec_ready``) in two groups, which gives a pitch of
  5.28 um.
- North: 105 pins (the clocks and resets, APB, ``scan_en``, ``scan_mode`` and the 18 scan
  pins) in four groups, which gives a pitch of 10.08 um.
- South order, west to east: ``adc_shot_start``, then the sample bus in the capture
  strip's order, then the spectrum link. The sub-ADC lanes (sample index k) come in the
  order 0, 4, 1, 5, 2, 6, 3, 7. Within each lane the 12 high-gain bits come first, then
  the 12 low-gain bits, each most significant bit first. The spectrum link follows as
  ``spec_data[31]`` to ``spec_data[0]``, ``spec_valid``, ``spec_last`` and ``spec_ready``.
  The front end's first stage takes the crossings this order builds in.
- North order, west to east: the scan pairs (``scan_in[n]``, ``scan_out[n]``) of chains
  0 to 3, then ``core_rst_n``, ``core_clk``, ``scan_en``, ``scan_mode``, ``apb_pclk`` and
  ``apb_presetn`` in the middle, then ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
  ``apb_pready``, ``apb_pslverr``, ``apb_paddr[11]`` to ``apb_paddr[0]``, the data bits
  as pairs of ``apb_pwdata[n]`` and ``apb_prdata[n]`` from bit 31 down, and at the east
  end the scan pairs of chains 8, 4, 5, 6 and 7.


Power grid
----------

The grid is built by ``flow/pdn.tcl`` at the end of the floorplan.

- Metal1 rails (0.44 um) run horizontally with the rows and connect to vertical
  TopMetal1 straps (2.2 um, a ``VDD`` and ``VSS`` pair every 72 um) through via stacks of
  four cuts a level from Via1 to Via4 and two TopVia1 cuts. The straps are placed so that
  each stack is centred on Metal2 and Metal4 tracks (see Current density). Release 1.2 of
  the two-lane block had three cuts a level.
- Over each SRAM, horizontal Metal5 straps (3 um at a 20 um pitch) cross the macro's
  upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) in a grid of the macro's
  own, connect to them, and join the TopMetal1 straps above. This is why no macro is
  rotated.
- Over the standard cells Metal5 carries no straps and is left to signals.
- A ring of 5 um on Metal5 and TopMetal1 surrounds the core.
- Signals use Metal1 to Metal5. TopMetal2 is left to the chip.
- The block's supply pins (``VDD``, ``VSS``) are its TopMetal1 straps. The chip's
  TopMetal2 straps are assumed at a pitch of 150 um for each net, and their crossings
  with the TopMetal1 straps are the feed points for the IR-drop analysis
  (``scripts/power_sources.tcl`` writes them from the floorplan into
  ``signoff/plumbago_sources.toml``).

This departs from the plan, which had a Metal5 mesh with TopMetal1 over the whole core.
Metal5 runs parallel to the Metal1 rails, and a Metal5 strap over the cells cut off the
via stacks of the rails next to it on their way to TopMetal1. The Metal5 straps were
therefore kept to the SRAMs, where they are needed to reach the Metal4 supply pins. The
cells are fed by the rails and the TopMetal1 straps alone.

IR budget
~~~~~~~~~

The chip's static drop must stay within 3% on each rail, and the block takes half of it,
1.5%, from its TopMetal1 feed points to the cell and SRAM pins. The sign-off check takes the
power of the workload run at the typical corner, so the block's budget is 1.5% of 1.20 V,
18 mV, for ``VDD`` and for ``VSS`` each. The chip's own drop in TopMetal2, pads and
package takes the other half.

The estimate below *(est.)* assumes 100 mW for the whole block, well above what we expect
from the SRAM data (36.0 pJ per read and 42.3 pJ per write at typical, 9.4 mW for the
eight banks at the sustained one update per cycle) and an allowance for the cells. Spread
over the core that is 83 mA in 3.62 mm2, 23 nA/um2. With the TopMetal1 straps at 72 um per
net:

- TopMetal1 between two feeds 150 um apart, worst at the middle:
  0.021 / 2.2 ohm/um x (23 nA/um2 x 72 um) x 150^2 / 8 = 0.04 mV.
- A Metal1 rail (one per net every 7.56 um) between two straps 72 um apart:
  0.135 / 0.44 ohm/um x (23 nA/um2 x 7.56 um) x 72^2 / 8 = 0.03 mV.
- One via stack from Metal1 to TopMetal1 carries 23 nA/um2 x 7.56 um x 72 um = 13 uA.
  Four levels of three 20 ohm cuts and one level of two 4 ohm cuts make 29 ohm, so about
  0.4 mV.
- An SRAM at its full rate (a read and a write every cycle, 9.4 mW) draws 7.8 mA through
  about 40 Metal4 stripes per net, about 0.2 mA per stripe crossing.

The distributed drops are far below the budget at a 150 um feed pitch. The via stacks and
the SRAM feeds are the larger terms. Cells packed above the average density raise the
local terms in proportion, and even ten times the average stays within a third of the
budget. The figure that counts is the sign-off drop on the routed grid.

Current density
~~~~~~~~~~~~~~~

The technology LEF gives ``DCCURRENTDENSITY AVERAGE`` in mA per um of width on a routing
layer and in mA per square micron of cut area on a cut layer. A Via1 to Via4 cut (0.19 by
0.19 um at 0.4 mA/um2) may then carry 14.4 uA and a TopVia1 cut (0.42 um, 1.4 mA/um2)
0.25 mA. We hold every grid segment and every cut of both nets to 80% of these at the
sign-off run's power, because the workload is not the block's busiest traffic.
``scripts/current_density.py`` reads the sign-off run's current maps and checks this in
``make signoff``. A via's current is shared equally among its cuts.

The rail stacks carry the most for their size. With two cuts a level the worst stack took
31 uA at 39.7 mW, 106% of a Via1 cut's limit (run 013). A closer strap pitch or more cuts
give the same relief for the same stacks, and we chose the cuts:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst cut share
     - Metal2 tracks blocked (each of Metal2 and Metal4)
   * - Two cuts, straps every 72 um (runs up to 013)
     - 106%
     - 158 of 6039
   * - Two cuts, straps every 48 um (estimate)
     - about 71%
     - 236
   * - Three cuts, straps every 72 um, stacks on a track (run 014)
     - 64%
     - 237

Three cuts keep the supply pins and the feed points where they were, save for a shift of
0.24 um. A stack of three cuts centred between two tracks would block four of them.

Release 1.3 takes both variants to four cuts a level. In the derivative three cuts gave
84.1% (run 023). In the gated two-lane block they gave 83.2%, on a cut at the centre under
three clock buffers of the tree's upper levels, which now has 64 buffers above the clock
gates against 18 (run 035). With four cuts the worst cut is at 49.5% on a scratch layout of
the same block.

Metal fill
----------

The kit's density rules ask for 25% to 75% of every 800 um window (stepped by 400 um) on
Metal1 to Metal5, and 25% to 70% of the whole area on TopMetal1. Unfilled, the windows over
the logic core reach only 6 to 11% on Metal2 to Metal5 (run 018), and the block's abstract
obstructs every layer, so the chip's fill cannot reach inside. The block is therefore
handed over filled.

The fill stage, ``flow/fill.tcl``, runs after the ECO stage on the routed database. It fills
the core of Metal1 to Metal5 and TopMetal1 with rectangles that the router places from a
list of sizes, largest first, each kept a set distance from the other fill and from every
other shape of its layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes (um, along the routing direction first)
     - Fill to fill
     - Fill to wires
   * - Metal1 to Metal4
     - 5 x 5, 5 x 2, 3 x 3, 2 x 2, 5 x 1, 2 x 1, 1 x 1
     - 0.42 um
     - 0.6 um
   * - Metal5
     - the same
     - 1.2 um
     - 0.6 um
   * - TopMetal1
     - 10 x 10, 5 x 5
     - 3.0 um
     - 3.0 um

The values come from the kit's fill rules and from the free space that the routing leaves:

- Fill on Metal1 to Metal5 is 1 to 5 um wide (MnFil.a1, MnFil.a2), 0.42 um from other fill
  (MnFil.b) and 0.42 um from drawn metal (MnFil.c). TopMetal1 fill is 5 to 10 um wide, 3 um
  from other fill and from TopMetal1 (TM1Fil.a, a1, b, c).
- Over the logic core the free space of Metal1 to Metal4 is cut up by wires and via pads.
  In the front-end window by the south pins, the worst one, squares of 5 to 1 um at 1.2 um
  spacing covered 18.1% of Metal2, at 0.42 um 23.8%, and with the 1 um strips 24.2%. The
  strips lie along the routing direction, because the channels between wires do. Fill to
  fill is therefore the rule's minimum there.
- Metal5 carries few wires, and over the SRAM columns it is open between the grid straps.
  5 um squares at 0.42 um would cover 85% of it, more than the 75% window maximum, so Metal5
  keeps 1.2 um, which gives at most 65%.
- The distance to wires sets the capacitance that fill adds against the density that it
  gives. With the fill of the table, the router's extraction gave these figures on the
  layout of release 1.0, without the trunk keep-out below:

  .. list-table::
     :header-rows: 1

     * - Fill to wires
       - Worst Metal2 window
       - Worst setup slack (router's extraction)
     * - no fill
       - 6.5%
       - +0.760 ns
     * - 0.42 um
       - 37.7%
       - +0.700 ns
     * - 0.6 um
       - 32.0%
       - +0.718 ns
     * - 0.84 um
       - 27.6%
       - +0.731 ns

  We take 0.6 um. It lies between the edge spacing of wires on adjacent Metal2 tracks
  (0.28 um) and two tracks apart (0.76 um), so a wire beside fill is loaded much as one
  with a routed neighbour, and the worst window keeps about 7 points over the minimum.
  0.84 um would leave less than 3 points.
- The clock, reset and ``scan_en`` trunks are routed with four times the minimum spacing
  (0.84 um on Metal2 to Metal5, see Clock tree). Fill within that spacing of any net with a
  non-default rule is deleted after the fill, so the trunks keep the spacing they were
  routed with. The router's fill does not read blockages, hence the deletion.
- The fill stays inside the core. Between the die edge and the core (22.68 um at the south
  and north edges) there is none, so every pin keeps its access from the die edge on its
  own layer.
- Metal5 over the SRAMs is filled between the grid straps, which the SRAM's own metal
  leaves free. Metal1 to Metal4 over the SRAMs are the macro's and stay as they are.
- The fill floats. Tying each shape to a supply would add a via and a wire to every shape,
  and grounded fill adds more capacitance to a neighbouring wire than floating fill, whose
  coupling runs in series with its own capacitance to the layers above and below. The fill
  is on the kit's fill datatype. LVS passes with it, and the sign-off routing check traces
  it for shorts (run 020).

``make fill-check`` holds the filled database to these keep-outs, and ``make fill-density``
runs the kit's density rules on the GDS that sign-off reads. Both are part of ``make
signoff``. Activ, GatPoly and TopMetal2 are not filled. TopMetal2 is the chip's, and the
Activ and GatPoly windows pass as they are.

Timing with fill
~~~~~~~~~~~~~~~~

The sign-off extraction reads the DEF and does not see the fill: it gave the same parasitics
with and without it. The router's extraction counts the fill as grounded metal, which adds
14.7% to the ground capacitance of the signal nets (7.5% to their total) and nothing to
their coupling. Grounded fill loads a wire more than floating fill, so the router's figure
is the pessimistic one for delay, and it does not show coupling through a floating shape.
The fill stage reports the worst slacks on the router's extraction with and without fill,
and ``make fill-timing`` the per-bank slack, the port skew, the clock insertion delay and
the trunk coupling on both. The fill's cost is the difference, and a figure with fill is
the sign-off figure plus that difference, marked *(est.)* where it is given.

Beside a trunk, a fill shape sits at least the trunk's spacing away, and couples the trunk to
the wires beyond it only in series with its own capacitance to them and to the layers above
and below. It therefore couples less than a signal wire at the trunk's spacing, which the
trunk rule already allows for.

Timing budgets
--------------

Read path
~~~~~~~~~

At the slow corner (1.08 V, 125 C) the SRAM's clock-to-``DOUT`` is 6.56 ns at a sharp
clock and 6.62 to 6.65 ns at a clock slew of 0.2 to 0.35 ns. Each 0.1 ns of clock slew
costs about 0.04 ns.

.. list-table:: Read path into ``rd_q``, slow corner
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.333
   * - setup uncertainty
     - -0.25
   * - clock-to-``DOUT`` with 5% late derate (6.62 x 1.05)
     - -6.95
   * - scan flop setup
     - about -0.3
   * - left for wire and clock skew
     - about 0.8
   * - SRAM clock taken early
     - +0.3
   * - left with the early SRAM clock
     - about 1.1

The read path and the update loop set the frequency, so:

- the ``rd_q`` flops sit at the ``DOUT`` pins with no logic in between;
- the SRAM clock pins are taken about 0.3 ns early against the bank flops. The SRAM
  input pins have several nanoseconds of setup slack to give for it;
- the SRAM clock pins get a sharp edge from their own buffers.

Update loop
~~~~~~~~~~~

The loop from ``wr_q`` through the forwarding select and the 32-bit saturating add back
to ``wr_q`` is planned at about 4 ns of the 8.333 ns period. It is the same in all eight
banks, and its slack at the slow corner with OCV is reported per bank. Every bank must be
positive.

Placed timing at the slow corner, with scan flops, clock gates, OCV and uncertainty in,
must be within about 5% of the period (about 0.42 ns of negative slack) before routing
starts.

Hold at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM's data and address hold times are about 1.0 ns at the slow corner and 0.4 ns
  at the fast one.
- Launched from the bank flops, with the SRAM clock 0.3 ns early working for hold, the
  hold slack at the slow corner is about -0.3 to -0.4 ns. Each SRAM input therefore needs
  about 0.35 to 0.45 ns of added delay at the slow corner.
- That concerns up to 54 signal pins per bank (32 data, 9 read and 9 write address
  bits, 4 enables), 432 in all, and is paid from their setup slack.
- Hold is repaired with the slow and fast corners loaded together, after the clock tree
  and again on the global routes (``flow/cts.tcl``, ``flow/route.tcl``), and checked at
  both corners. The repair keeps a margin of 0.15 ns, for what extraction takes back
  (about 0.05 ns at the fast corner).
- The SRAM's fast Liberty is characterized at -55 C, not at the kit's fast corner of
  -40 C, so the fast-corner SRAM figures are estimates.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Minimum delays are 0 ns,
every input is driven by ``sg13g2_buf_4``, and every output drives 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside (after uncertainty)
     - Inside path
   * - ``adc_*`` in
     - 2.9 ns
     - 5.18 ns
     - pin to capture flop, no logic
   * - ``spec_data``, ``spec_valid``, ``spec_last`` out
     - 3.8 ns
     - 4.28 ns
     - output register to pin
   * - ``spec_ready`` in
     - 3.8 ns
     - 4.28 ns
     - pin to the credit and buffer registers
   * - ``apb_*`` in and out
     - 9 ns
     - 10.4 ns
     - pin to flop, flop to pin
   * - ``scan_*``
     - 40% of the period
     -
     - shift mode at 40 ns

The port registers of each clock are kept within the skew that sign-off allows at port
registers, so the south capture flops share one balanced branch of the tree.


Power
-----

The sign-off power is that of the final netlist with its extracted parasitics at the
typical corner, with the activity of ``+test=workload`` simulated on the final netlist. Release 1.3
must take it at least 20% below release 1.2's in each variant, to at most 33.26 mW for
``plumbago`` (41.58 mW in run 034) and 40.84 mW for ``plumbago_four_lane`` (51.05 mW).
These are the release's own targets and not limits of the specification.

Measurement before the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_groups.py`` (``make power-groups``) splits a sign-off power report by unit
and by register group. It traces every flop's clock pin through the routed netlist to its
leaf buffer and shares each buffer's power among its sinks. It reads the workload's
activity for the share of cycles in which each group's clock runs and in which its value
changes. A flop whose clock runs while its data holds draws 5.15 uW at 120 MHz (43 fJ a
cycle), the median over about 1,750 flops that never toggle. The gates' cost is the mean
of the nine gates of release 1.2, 5.3 to 5.6 uW each. The table below is run 034's report
at each lane count.

.. list-table:: Register groups at the workload, release 1.2 (run 034), two lanes / four lanes
   :header-rows: 1
   :widths: 28 12 16 16 12 16

   * - Group
     - Flops
     - Flops and leaf buffers (mW)
     - A register changes in (share of cycles)
     - Gate open (share of cycles)
     - Recoverable (mW)
   * - queue storage
     - 1728 / 1792
     - 11.02 / 11.22
     - 0.006 / 0.012 to 0.019
     - 0.006 / 0.012
     - 10.58 / 10.72
   * - queue issue registers
     - 216 / 224
     - 1.38 / 1.43
     - 0.09 to 0.18 / 0.18 to 0.44
     - 0.048 / 0.096
     - 1.26 / 1.23
   * - event counters
     - 416
     - 2.74 / 2.72
     - 0.015 to 0.030
     - at most 0.21
     - 2.59 to 2.62 / 2.57 to 2.61
   * - configuration registers
     - 165
     - 1.12 / 1.11
     - below 0.0001
     - at most 0.013
     - 1.03 to 1.04 / 1.02 to 1.03
   * - register read data
     - 32
     - 0.21 / 0.22
     - below 0.004
     - at most 0.013
     - 0.20 / 0.21
   * - readout data registers
     - 164
     - 1.08 / 1.08
     - 0.005 to 0.019 / 0.007 to 0.033
     - at most 0.38
     - 0.97 / 0.97
   * - crossbar compare and merged
     - 117 / 237
     - 0.87 / 1.79
     - 0.38 to 1
     - 0.19
     - 0.60 / 1.20
   * - all planned groups
     - 2838 / 3030
     - 18.41 / 19.58
     -
     -
     - 17.23 to 17.29 / 17.92 to 17.97

- A register's change share is a bound from its bits' toggle rates, at least the busiest
  bit's and at most their sum. The gate's open share is its load condition's, exact where
  the condition is a net of the netlist and otherwise the bound given.
- The issue registers and the crossbar registers change more often than they are valid,
  because they load in every cycle. Gating them by their valid is what saves their power.
- The ceiling is 17.2 to 17.3 mW at two lanes against the 8.32 mW needed, and 17.9 to
  18.0 mW at four lanes against 10.21 mW. Queue storage alone gives 10.6 and 10.7 mW, so
  we gated every planned group and kept the exact enables throughout.
- The plan counted about 21 fJ a cycle for a held flop, from the Liberty's clock pin
  energy. The sign-off power charges twice that, so the saving is about twice the plan's
  estimate. The target is on the sign-off figure.

Power with the gates
~~~~~~~~~~~~~~~~~~~~

``make power-before-after`` sets a gated run beside run 034. The figures below are the
sign-off run 036's, on commit ef539c8.

.. list-table:: Sign-off power at the workload, typical corner, in mW
   :header-rows: 1

   * - Kind
     - ``plumbago`` run 034
     - ``plumbago`` run 036
     - ``plumbago_four_lane`` run 034
     - ``plumbago_four_lane`` run 036
   * - sequential cells
     - 26.53
     - 12.84
     - 30.74
     - 16.43
   * - clock tree and gates
     - 10.97
     - 7.11
     - 12.64
     - 7.73
   * - combinational cells
     - 2.76
     - 2.48
     - 5.28
     - 4.75
   * - SRAMs
     - 1.31
     - 1.35
     - 2.40
     - 2.47
   * - total
     - 41.58
     - 23.78 (-42.8%)
     - 51.05
     - 31.38 (-38.5%)
   * - target
     - 
     - at most 33.26
     - 
     - at most 40.84

.. list-table:: Flops and their leaf buffers by group, in mW, run 034 and run 036
   :header-rows: 1

   * - Group
     - Gates
     - Clock runs in (share of cycles)
     - ``plumbago``
     - ``plumbago_four_lane``
   * - queue storage
     - 64
     - 0.006 / 0.012
     - 11.01 to 0.43
     - 11.22 to 0.58
   * - queue issue registers
     - 8
     - 0.048 / 0.096
     - 1.38 to 0.14
     - 1.43 to 0.25
   * - event counters
     - 13
     - 0.016
     - 2.74 to 0.14
     - 2.72 to 0.14
   * - configuration registers
     - 12
     - 0.002
     - 1.12 to 0.09
     - 1.11 to 0.11
   * - register read data
     - 1
     - 0.013
     - 0.21 to 0.01
     - 0.22 to 0.01
   * - readout data registers
     - 5
     - 0.077
     - 1.08 to 0.12
     - 1.09 to 0.13
   * - crossbar compare and merged
     - 4 / 8
     - 0.19
     - 0.87 to 0.25
     - 1.79 to 0.61
   * - front end, bank pipelines and the rest (ungated)
     - 9
     - 0.53 to 0.88
     - 16.65 to 17.18
     - 21.31 to 21.03
   * - all flops
     - 116 / 120
     -
     - 35.06 to 18.36
     - 40.89 to 22.86

- The gated groups lose 16.7 mW at two lanes and 18.0 mW at four, close to the measured
  ceilings of 17.2 and 17.9 mW. Counted by cell, the clock tree's buffers lose 4.1 mW at
  two lanes, since most branches now toggle only while their gate is open, and the 107 new
  gates add 0.24 mW.
- The ungated groups gain 0.5 mW at two lanes from the longer tree above the bank and
  front-end gates.
- The SRAMs at their data's energies, 36.0 pJ a read and 42.3 pJ a write at the workload's
  0.77 reads and 1.15 writes a cycle (1.15 and 1.53 at four lanes), draw 9.16 mW and
  12.76 mW (``make sram-energy``). In place of the sign-off power's SRAM figure this gives
  31.58 mW at two lanes (49.42 mW in run 034) and 41.67 mW at four (61.41 mW), an
  estimate.

.. list-table:: Clock tree of ``core_clk``, run 034 and run 036
   :header-rows: 1

   * - Count
     - ``plumbago``
     - ``plumbago_four_lane``
   * - clock gates
     - 9 to 116
     - 9 to 120
   * - flops behind a gate
     - 2544 to 5383
     - 2744 to 5775
   * - flops on the free clock
     - 3391 to 552
     - 3599 to 568
   * - buffers above the gates
     - 18 to 64
     - 15 to 43
   * - buffers below the gates
     - 398 to 941
     - 459 to 1004
   * - buffers on free branches
     - 526 to 127
     - 649 to 125
   * - buffers in all
     - 942 to 1132
     - 1123 to 1172

The gates by kind at two lanes (four lanes where it differs), with the flops and buffers
below them: queue slots 64 gates, 1728 flops (1792), 341 buffers; issue registers 8, 216
(224), 42; crossbar compare 2 (4), 58 (116), 10 (25); crossbar merged 2 (4), 59 (121), 11
(21); counters 13, 416, 72; configuration, baseline data and read data 13, 197, 36; readout
buffer 4, 132, 24; readout output 1, 33, 6; bank pipelines 8, 1672 (1688), 267; front end
1, 872 (1056), 132. The SRAMs' 16 clock pins stay on the free clock.

Four-lane derivative
--------------------

The derivative ``plumbago_four_lane`` is the released design with ``PEAK_LANES`` set to 4.
It sustains two updates per cycle with bins spread evenly, and takes all four peaks that
the front end can give in a cycle, so no lane drop occurs (design review, R11). Everything
else is the released design: the RTL units, the ports and pin order, clocks, modes, port
budgets, scan chains, macro columns, trunk rules, fill stage and own checks, and the power
grid but for its rail stacks (section Power grid below).
The top module stays ``plumbago``, and the two variants are built and signed off from one
repository.

- The lane count comes from the design define ``PLUMBAGO_PEAK_LANES``, 2 when it is
  undefined. The derivative's design JSON (``designs/plumbago_four_lane.json``) is
  ``design.json`` with the define set to 4, and ``scripts/variant_design.py`` writes it.
- ``flow/variants`` holds the settings that differ, one file for each variant: the design
  JSON, the defines, the channel height and the core width. ``make VARIANT=plumbago_four_lane``
  builds the derivative in ``build/plumbago_four_lane``, and ``plumbago`` stays the default.
- The sign-off configuration ``signoff/plumbago_four_lane.toml`` includes the locked limits
  of its name, its own IR-drop feed points and the settings that both variants share
  (``signoff/plumbago_common.toml``).
- The two-lane netlist is unchanged by the define. Synthesis of the RTL with the define
  gives the release 1.1 netlist byte for byte (runs 023 and 033). The released block's
  layout was that of release 1.1 until the ``scan_en`` tree changed at release 1.2
  (run 033).

Size
~~~~

Run 001 synthesized 42,489 logic cells at four lanes. The derivative's own synthesis gives
42,361 logic cells, 46,407 cells in all with 4,044 buffers, and 6,429 registers, against
36,059, 38,880 and 6,021 at two lanes (run 023). The added cells are the two extra lanes'
peak figures and binning, the six pairwise same-bin compares and the queue insertion of up to
four entries a cycle. The merge multipliers, the queue storage and the bank pipelines do
not change. The requirements' estimate of 31,000 cells was made for four lanes, and the
derivative keeps the released ``cells`` setting of 62,000 (design review, F1).

Outline
~~~~~~~

The core is sized as for the released block: cell area with scan flops in, plus 3% for
the buffers of placement repair, plus the SRAMs, over 53%.

- The cells take 790,128 um2 with scan flops in, so the core is
  (0.790 x 1.03 + 1.205) / 0.53 = 3.81 mm2.
- At the released 180 um channels the column is 1266.30 um high. The core would be
  3008.4 um wide and the die 3048.7 by 1311.66 um, 2.32 to 1, outside the bar of 2.1 to
  2.3.
- The channels therefore go back to the planned 200 um. Each macro bottom lies on a row
  boundary, so a channel is 203.59 um high and the column 1311.66 um (347 rows).
- The width is 3.81 mm2 / 1311.66 um = 2904.33 um, rounded up to the site, 2904.48 um
  (6051 sites). This width is fixed in the derivative's settings.
- The core is 2904.48 by 1311.66 um, and with the released margins of 20.16 and 22.68 um
  the die is 2944.80 by 1357.02 um, 3,996,152 um2, 2.17 to 1.
- The centre is 2904.48 - 2 x 685.49 = 1533.50 um wide, 45.6 um wider than the released
  one, and a channel is 685.49 by 203.59 um.
- Placed with scan flops and before the clock tree, cells and macros fill 53.4% of the
  core (830,391 um2 of cells), and 54.2% once routed (run 023).

Floorplan
~~~~~~~~~

The floorplan script is the released one with the variant's channel height and width. The
placer puts the units where the data flow pulls them, and in run 023 they came out as
planned:

.. list-table:: Placed units at four lanes, middle 80% of each unit's cells (run 023)
   :header-rows: 1

   * - Unit
     - Cells
     - x (um)
     - y (um)
   * - capture
     - 193
     - 998 to 1456
     - 30 to 306
   * - merge
     - 659
     - 1019 to 1548
     - 94 to 435
   * - peak detection and figures
     - 281
     - 1196 to 1594
     - 514 to 677
   * - binning
     - 130
     - 1210 to 1486
     - 673 to 790
   * - crossbar
     - 286
     - 1191 to 1554
     - 703 to 885
   * - bank queues
     - 2,168
     - 1328 to 2037
     - 571 to 1213
   * - readout
     - 230
     - 1965 to 2129
     - 193 to 748
   * - registers
     - 620
     - 840 to 1138
     - 525 to 990
   * - APB slave
     - 84
     - 1109 to 1201
     - 1138 to 1251

The front end stands at the south pins, the four lanes lead up into the crossbar at the
middle of the centre, the queues spread from there towards the channel mouths, the readout
sits above the spectrum pins, and the APB slave at the north pins. Each bank pipeline runs
along its macro's pin edge as before.

The global route leaves 1 or 2 tracks over the derated capacity on some gcell edges, most
at the corner where bank 3's pin edge meets the centre, and detailed routing ends clean.
Every wire between the bank's pins and the centre turns there, and the router stops its
rounds once no edge is short of real tracks. Eight floorplan and placement changes moved
these edges but removed none of them (run 033), so the floorplan stays as it is.

Timing at placement and after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement, at the slow corner with scan flops, clock gates, 5% OCV and the setup
uncertainty, the worst path is an SRAM read at +0.716 ns. The queue insertion, which
takes up to four entries a cycle and is the path that grows, has +1.520 ns from the
crossbar's bin register to a queue entry, 0.60 ns less than at two lanes. The update loop
is the released RTL, placed anew.

.. list-table:: Worst placed setup slack into each unit's register data pins, slow corner (run 023)
   :header-rows: 1

   * - Unit
     - Two lanes (ns)
     - Four lanes (ns)
   * - merge
     - +0.780
     - +0.745
   * - peak detection
     - +1.042
     - +1.105
   * - peak figures
     - +2.028
     - +1.342
   * - binning
     - +1.133
     - +1.290
   * - crossbar
     - +2.373
     - +1.515
   * - bank queues
     - +2.116
     - +1.520
   * - bank pipelines
     - +0.664
     - +0.716
   * - readout
     - +1.630
     - +1.391
   * - registers
     - +1.386
     - +1.223

After routing and fill, the sign-off run gives +0.869 ns setup and +0.116 ns hold. The
worst update loop is +1.360 ns (bank 6) and the worst SRAM read +0.946 ns (bank 7). The
ECO stage buffered one net whose load was over its limit at sign-off's slow-corner
capacitance (run 029). On the router's extraction the fill costs the update loop up to
230 ps (bank 0) and setup 42 ps, which leaves +1.157 ns and +0.827 ns *(est.)*.

Power grid
~~~~~~~~~~

The grid is the released one. At the workload the banks see twice the updates, and with
three cuts a level the worst rail stack cut carried 84.1% of the LEF's limit, over our
margin of 80% (run 023). The derivative's rail stacks therefore took four cuts a level from
the start, which brought the worst cut to 65.3% (run 029), and since release 1.3 the
released block's take four as well (62.8% and 50.8%, run 036). The straps, the supply pins
and the feed points stay where they were, while a closer strap pitch would have moved the
block's supply pins. The setting is ``PDN_RAIL_CUTS`` in the variant's settings. The drop is
0.073% (0.88 mV) at 50.94 mW, within the block's 1.5%.


140 MHz speed grade
-------------------

``plumbago_140mhz`` is the released two-lane block closed with the core clock at 7.143 ns
(140 MHz), for a 1.12 GS/s converter pair. It has the released RTL, outline, pin order,
macros and power grid, so it drops into the released block's place. The APB clock
(50 MHz), the scan shift clock (25 MHz), the uncertainties and the port delays in
nanoseconds are those of the 120 MHz block. The two 120 MHz configurations stay the default
builds.

Configuration
~~~~~~~~~~~~~

- The functional constraints take the core period from ``PLUMBAGO_CORE_PERIOD``, and the
  released 8.333 ns without it. Each sign-off configuration sets it on its ``func`` mode,
  and make exports the variant's period, so synthesis, the layout, the reports and the own
  checks read the same one. The crossing bound (one core period) and the core scan port
  delays (40% of the core period) follow it (design review, S6). The hand-off constraints
  state the set's own period.
- ``flow/variants/plumbago_140mhz.mk`` gives the period, the design JSON
  (``designs/plumbago_140mhz.json``: ``design.json`` with the core clock at 7.143 ns, written
  by ``scripts/variant_design.py``, so the bench runs at that period), the released outline,
  channels and four-cut rail stacks, and an SRAM clock lead of 0.8 ns.
- ``signoff/plumbago_140mhz.toml`` includes the speed grade's locked limits, its IR-drop
  feed points (those of the released block, from the same floorplan) and the common
  settings. The speed grade has its own build folder and record rows.
- Synthesis reads the same constraints, so the speed grade's netlist is synthesized at
  7.143 ns: 35,831 cells against the released block's 35,809.

Unit table at 7.143 ns
~~~~~~~~~~~~~~~~~~~~~~

The table was taken first, on the released RTL and floorplan at 7.143 ns, to decide which
units change (design review, S3). It is timed after the clock tree and the tree stage's
repair, with the clocks propagated through the built tree, the placement's parasitic
estimate, scan flops, clock gates, 5% OCV and 0.25 ns of setup uncertainty, one corner a
session (``make unit-table VARIANT=plumbago_140mhz``, run 038). Its endpoints are the
register data pins, the clock gates' enable pins, the SRAM input pins and the output ports,
and 6,021 of the design's 6,021 register data pins fall in a unit.

.. list-table:: Worst setup slack per unit after the tree, slow corner, 7.143 ns (run 038)
   :header-rows: 1

   * - Unit
     - Register data pins (ns)
     - Clock gate enables (ns)
     - SRAM inputs (ns)
     - Worst endpoint
   * - capture
     - +2.520
     - 
     - 
     - ``lg_sample`` from the ports
   * - baselines
     - +0.337
     - 
     - 
     - ``baseline`` from the captured samples
   * - merge
     - +0.246
     - 
     - 
     - ``lg_rounded`` from ``ratio``
   * - peak detection
     - +0.527
     - 
     - 
     - ``lane_sum`` from ``merged``
   * - peak figures
     - +1.222
     - 
     - 
     - ``figure_offset``
   * - binning
     - +1.061
     - 
     - 
     - ``lane_intensity``
   * - acquisition
     - +1.578
     - +4.820
     - 
     - ``shots``; the front-end gate's enable
   * - crossbar
     - +0.777
     - +5.490
     - 
     - ``ev_queue_drop``
   * - bank queues
     - +1.433
     - +1.783
     - 
     - a queue entry's ``increment``
   * - bank pipelines
     - +0.328
     - +2.496
     - +1.959
     - ``rd_q`` from the SRAM's ``A_DOUT`` (the read)
   * - readout
     - +0.470
     - +0.642
     - 
     - ``spec_data`` from ``spec_ready``
   * - registers
     - +0.692
     - +1.929
     - 
     - an event counter
   * - APB and reset synchronizers
     - +5.826
     - 
     - 
     - ``apb_prdata``
   * - output ports
     - +1.775
     - 
     - 
     - ``spec_last``

.. list-table:: Per bank after the tree, slow corner, 7.143 ns (run 038)
   :header-rows: 1

   * - Bank
     - SRAM clock lead (ns)
     - Read (ns)
     - SRAM inputs (ns)
     - Update loop (ns)
     - Loop cells, wire (ns)
   * - 0
     - 0.933
     - +0.396
     - +2.092
     - +0.845
     - 5.418, 0.131
   * - 1
     - 0.925
     - +0.336
     - +2.563
     - +1.103
     - 5.394, 0.026
   * - 2
     - 0.810
     - +0.343
     - +2.153
     - +0.617
     - 5.676, 0.137
   * - 3
     - 0.881
     - +0.328
     - +2.709
     - +0.826
     - 5.688, 0.012
   * - 4
     - 0.950
     - +0.404
     - +2.267
     - +0.933
     - 5.451, 0.149
   * - 5
     - 0.910
     - +0.365
     - +2.743
     - +0.851
     - 5.613, 0.010
   * - 6
     - 1.231
     - +0.697
     - +1.959
     - +0.991
     - 5.314, 0.131
   * - 7
     - 1.602
     - +1.035
     - +2.014
     - +0.978
     - 5.537, 0.014

At the fast corner the same table gives hold slack of +0.041 ns or more at every unit's
endpoints, the SRAM inputs included, before routing and the routed stages' repair.

Decision
~~~~~~~~

No unit is short at 7.143 ns once the tree stands, so the RTL does not change, and stays
frozen at commit de272f5 of release 1.3.

- The plan's figures for the merge (+0.78 ns), the peak detector (+1.04 ns) and the binning
  (+1.13 ns) less 1.19 ns came from placement at 120 MHz with ideal clocks and before the
  tree stage's repair. Synthesized and repaired at 7.143 ns they keep +0.246, +0.527 and
  +1.061 ns, and +0.098 ns hold or more at the fast corner.
- The update loop keeps +0.617 ns or more in every bank at placement, above the 0.27 ns
  target (design review, S2). Its data path is 5.31 to 5.69 ns of cells and 0.01 to
  0.15 ns of wire: the loop is placed tight already, and any further gain would have to
  come from its logic (the candidate sums added in parallel and selected after the add),
  which is not needed.
- The read is met by the SRAM clock lead alone (below). The bank pipelines and the readout
  keep their stages, so the readout's credit loop is unchanged.
- With the RTL unchanged, no stage enters the front end, the shot start still reaches the
  acquisition state machine on the fifth core edge, and the bench, coverage and mutant
  results of release 1.3 stand for the RTL. The locked bench runs at 7.143 ns in the speed
  grade's sign-off run and at 8.333 ns in the released block's. The two 120 MHz
  configurations rebuild byte for byte as in release 1.3: same netlists and filled DEFs
  (runs 038 and 040).

SRAM clock lead
~~~~~~~~~~~~~~~

At the slow corner the SRAM's clock-to-``DOUT`` with the 5% late derate is about 6.95 ns,
and with 0.25 ns of uncertainty and the ``rd_q`` setup the read alone needs about 7.5 ns.
The SRAM clock pins therefore lead the bank's flops by design. The speed grade asks the
clock tree stage for 0.8 ns (``SRAM_CLOCK_LEAD``): each SRAM's clock buffer hangs on the
nearest net up the tree whose arrival leaves that lead, and drives the two clock pins with a
sharp edge. The tree's levels are coarse, so the lead comes out between 0.8 and 1.6 ns.

The SRAM input paths pay the lead against the SRAM's setup, and hold at the SRAM inputs
gains it: the lead at the fast corner is what the hold slack there gains. ``make
bank-slack`` gives, per bank, the lead, the read, the worst SRAM input setup and the SRAM
input hold at the fast corner, each corner timed alone on the sign-off run's extraction:

.. list-table:: Per bank on the sign-off extraction, 7.143 ns (run 039)
   :header-rows: 1

   * - Bank
     - Lead, slow (ns)
     - Read (ns)
     - SRAM input setup (ns)
     - Update loop (ns)
     - Lead, fast (ns)
     - SRAM input hold, fast (ns)
   * - 0
     - 0.998
     - +0.505
     - +2.300
     - +1.665
     - 0.410
     - +0.171
   * - 1
     - 1.041
     - +0.493
     - +2.860
     - +1.131
     - 0.399
     - +0.169
   * - 2
     - 0.992
     - +0.518
     - +2.148
     - +0.845
     - 0.370
     - +0.165
   * - 3
     - 1.020
     - +0.500
     - +3.033
     - +1.392
     - 0.392
     - +0.179
   * - 4
     - 1.011
     - +0.492
     - +2.388
     - +0.877
     - 0.418
     - +0.201
   * - 5
     - 1.023
     - +0.500
     - +2.910
     - +1.172
     - 0.382
     - +0.150
   * - 6
     - 1.250
     - +0.720
     - +1.811
     - +1.073
     - 0.509
     - +0.268
   * - 7
     - 1.584
     - +1.040
     - +2.138
     - +1.004
     - 0.629
     - +0.392

Size
~~~~

The speed grade keeps the released floorplan at 52.8% utilization placed, within the
floorplan check's 53 +- 2% (design review, S5; run 038). Synthesis and the repairs at
7.143 ns added little: 35,831 synthesized cells against 35,809, and 742,133 um2 of cells
after routing against 744,339 um2, 53.8% routed. None of the 79,600 um2 that the
floorplan's band leaves is used.

Global-route overflow
~~~~~~~~~~~~~~~~~~~~~

The speed grade's global route leaves 26 gcell edges over the derated capacity by 38
tracks, against 21 edges in the released block, and detailed routing ends clean. The
router's congestion report names the gated branches' ruled trunks and the gate outputs
in every edge but a few: several gates stand close together in the logic centre, and each
of their trunk nets takes double width and four times the spacing. Four scratch layouts of
the speed grade, each through routing (run 038):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over, tracks over
     - Setup after routing (router's extraction)
   * - as built: trunk rule at four times the spacing, clocks on Metal2 to Metal5
     - 26, 38
     - +0.512 ns
   * - trunk rule at three times the spacing
     - 11, 14
     - +0.516 ns
   * - clock nets on Metal3 to Metal5
     - 20, 27
     - +0.480 ns
   * - both
     - 10, 11
     - +0.515 ns
   * - as built, with 24 sites of padding on each side of every clock gate before the
       tree stage's last legalization
     - 13, 16
     - +0.512 ns

The counts are those of the route stage's last global route, after antenna repair. None
reached zero. The trunk rule stays as released: the narrower spacing would change the
trunks' coupling margin and the 120 MHz layouts, whose release 1.3 figures this release
holds, and the edges that remain are 1 or 2 tracks over a derated capacity that detailed
routing does not need. It is listed as open.

Closure
~~~~~~~

Placed timing, before routing: -0.442 ns at placement with ideal clocks (TNS -85.9 ns), and
+0.006 ns after the tree and its repair, with the router's estimate, within the 5% of the
period (0.36 ns) that routing may start from (run 038). The routed stages and the ECO found
nothing to repair.

.. list-table:: ``plumbago_140mhz`` at sign-off (run 039; the release run 040 gave the same figures on the same layout)
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner with 5% OCV, 7.143 ns
     - +0.492 ns
   * - Hold, slow and fast
     - +0.372 ns, +0.128 ns
   * - Scan shift at 25 MHz
     - +21.34 ns setup
   * - Port-register skew (own check, slow corner)
     - 0.115 ns, limit 0.500 ns
   * - Clock tree
     - 1,227 buffers, 8 SRAM clock buffers, 116 gates; insertion 2.40 ns mean at the slow
       corner (0.77 to 2.58 ns), skew 0.318 ns, slew 55.5 ps at typical
   * - Power at the workload, typical corner
     - 26.76 mW (sequential 14.72, clock network 7.65, combinational 2.89, SRAMs 1.50)
   * - Static IR drop
     - 0.095% (1.14 mV), limit 1.5%
   * - Grid current density
     - 66.8% (a Via1 cut of ``VDD``), limit 80%
   * - Trunk coupling
     - 3.9% worst, limit 10%; roots as ruled trunks
   * - Worst update loop, SRAM read, SRAM input setup
     - +0.845 ns (bank 2), +0.492 ns (bank 4), +1.811 ns (bank 6)
   * - Worst SRAM input hold, fast corner
     - +0.150 ns (bank 5)
   * - Utilization
     - 52.8% placed, 53.8% routed
   * - Coverage, mutants
     - 99.7% lines, 99.1% branches; 29 of 30, 19 of 20 (survivors 24 and 93, as in the
       released block)
   * - Hand-off set
     - 3 of 3 checks; +0.405 ns setup and +0.103 ns hold with Liberty 0.1.4

The power grows from 23.78 mW at 120 MHz to 26.76 mW, 12.5% for a clock 16.7% faster. The
sign-off power averages the whole workload run, whose APB accesses take the same time in
nanoseconds and so more core cycles, mostly idle ones, at 140 MHz: 2,098 nJ over 10,975
cycles against 2,116 nJ over 10,679, or 0.191 against 0.198 nJ a cycle (runs 037 and 039).
The plan's estimate was about 28 to 30 mW.


Release 1.5: block identification and spare cells
-------------------------------------------------

Reason
~~~~~~

Release 1.4 holds three sets, and the two two-lane sets could not be told apart in silicon:
``INFO`` gives only the lane count. Chip software needs the set and the silicon revision of
the block it runs on, and a later fix to a released layout should be possible in metal
alone, which needs spare cells and a revision field that metal can change. Release 1.5 adds
both to all three sets. It is the block's first functional change after release, so it is
made as a released layout is changed: as the ECO ``eco1`` on each set's release 1.4 routed
database, under the requirements' ECO rule. The outline, pins, pin order, macros, power
grid, clock tree and every placed cell of the base stay where they are.

Register
~~~~~~~~

``BLOCK_ID`` at 0x03C (word 0x00F) is read-only: bits 3:0 the metal revision (0), bits 7:4
the set (1 ``plumbago``, 2 ``plumbago_four_lane``, 3 ``plumbago_140mhz``), bits 15:8 the
base-layer revision (1) and bits 31:16 zero, so the sets read 0x0000_0110, 0x0000_0120 and
0x0000_0130 (*Plumbago-PSA interface*, section Block identification). Writes are ignored,
and it follows every other register's rules in reset and across the APB crossing.

- The set comes from the define ``PLUMBAGO_SET``, which each ECO configuration's design JSON
  sets; without it the set field reads 0.
- Each metal revision bit comes from its own wrapper, ``plumbago_revision_bit``, which holds
  a tie-high and a tie-low cell side by side; the define ``PLUMBAGO_METAL_REVISION`` (0 by
  default) chooses which of the two drives the bit, and the other is left open. The cells
  carry ``dont_touch``, so synthesis keeps both and never folds the bit into the read mux:
  the copy's netlist holds ``u_regs.g_metal_revision[k].u_bit.u_tie_lo`` and ``u_tie_hi``
  for k = 0 to 3, the tie-low one driving the read mux.

The frozen design and the copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rtl/`` and ``tb/`` stay at release 1.4, and in ``tests/`` only the make includes of the gate
and mutant proofs changed (the proof script became a variable, so that an ECO variant runs
its copy's); no test changed. Make still rebuilds each set's release 1.4 database, and the
testbench lock stays. The changes are patches in ``eco/``, which make applies to a copy of
the three folders in the variant's build folder (``eco/copy.mk`` since release 1.6,
``eco/eco1.mk`` before):

- ``eco1_rtl.patch``: the register, the wrapper and the two defines;
- ``eco1_tb.patch``: the bench's reads of ``BLOCK_ID`` and the model's value for word 0x00F
  (design review, T5, T9), and own models of the two tie cells for the project's own
  simulations (T2, T3);
- ``eco1_tests.patch``: the copy's gate proofs compile the wrapper and the tie models, and
  their register-file miter presents a read of word 0x00F to both copies as a read of the
  unmapped word 0x3FF, since release 1.2's copy lacks the register (T2).

``VARIANT=SET_eco1`` (``plumbago_eco1``, ``plumbago_four_lane_eco1``,
``plumbago_140mhz_eco1``) builds the copy, its design JSON (the base's with the copy's files
and ``PLUMBAGO_SET``, written by ``scripts/variant_design.py``) and its synthesis with the
release settings. The frozen RTL's gate and mutant proofs, CI's flow and its equivalence
proof run on the frozen RTL as before.

Base
~~~~

``make base-check`` builds the set's base through fill with the unchanged flow in the set's
own build folder and compares its synthesized netlist and filled DEF with those of run 040
(``eco/base_run040.sha256``, taken from that run's build folders). The ECO stage waits for
it, and starts from the base's routed and repaired database before fill (``6_eco.odb``).

Patch
~~~~~

``flow/eco1.tcl`` reads the base database and finds its objects by name and by query:

- The changed registers are the ``read_data`` bits that ``BLOCK_ID`` can set: the set and
  base-revision bits that are 1 (bits 4 and 8 in ``plumbago``, 5 and 8 in
  ``plumbago_four_lane``, 4, 5 and 8 in ``plumbago_140mhz``) and the four revision bits,
  named as changed whatever a functional comparison says (T1).
- A decode of word 0x00F from the held APB address (``u_apb.address``: an AND4 of bits 3:0,
  a NOR4 of bits 7:4, a NOR2 of bits 9:8 and an AND3) is ORed into each changed register's
  D input: an OR2 with the old D net for a bit of value 1, an A21O with the bit's tie cell
  for a revision bit. The old read mux, whose address decodes the write enables share,
  stays as it was (T4). No base cell is removed.
- The revision tie cells take the names that synthesis gives the wrappers' cells in the
  copy's netlist, and the pair of each bit is placed next to its A21O.
- New cells are legalized into free sites next to their loads with every base cell locked;
  only the fill cells make way and are placed again. The nets whose pins changed are routed
  again (16 in ``plumbago``: the six old D nets and the ten address nets), the rest stays.
  Timing repair, had it been needed, holds every base cell by ``dont_touch``; none was
  needed.
- The stage writes ``reports/eco1_cells.txt`` (added cells by kind) and
  ``reports/spare_groups.txt``, then the unchanged fill stage makes ``7_fill`` and the GDS.

The patch in ``plumbago`` is 18 cells, 172 um2: the four decode cells, two OR2, four A21O and
four tie pairs. ``make revision-bits`` (``scripts/revision_bits.py``) traces each revision
bit in the final netlist from ``read_data`` back to its own tie cell and finds the other cell
of its pair open and placed beside it (1.9 to 7.8 um apart in ``plumbago``). ``make
revision-bits-fault`` cuts bit 2's tie input in a copy of the final netlist and passes only
if the check then fails on bit 2.

Spare groups
~~~~~~~~~~~~

``flow/spare_cells.tcl`` is a script of its own, which a later new layout can call after
global placement. A group is two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2,
a scan flop with reset, two tie-low cells and a tie-high cell: 13 cells, 161.5 um2. The
kit's fanout limit of 8 binds tie cells too, so the group's 24 tied pins need three ties of
eight pins each (design review, T10). The flop's clock, data, scan enable and scan input are
tied low and its reset is held asserted, so its output is a known 0 and it is no sink of the
clock tree (T6); gate outputs are open. Spare cells are named ``spare_gNN_*``, stay out of
the scan chains, and the floorplan and chain check and the scan shift's chain tracer skip
them by name (T7).

The groups stand about one to each 200 um square of the logic: the core that the macros
leave free is cut into the span between the macro columns and the channels between macros of
one column, each cut into near-square tiles of about 200 um with a group in the middle of
each, and one group more goes beside the register file and one at the front end (the
centroids of their cells).

.. list-table:: Spare groups by set (run 041)
   :header-rows: 1

   * - Set
     - Centre span
     - Bank channels
     - Register file, front end
     - Groups, cells, area
     - Utilization, placed and routed
   * - ``plumbago``
     - 42 (7 by 6 tiles over 1,488 by 1,266 um)
     - 12 (3 in each of the 4 channels)
     - 1, 1
     - 56, 728, 9,043 um2
     - 53.1% placed (52.8% + 0.25), 54.1% routed
   * - ``plumbago_four_lane``
     - 56 (8 by 7 tiles over 1,534 by 1,312 um)
     - 12 (3 in each of the 4 channels)
     - 1, 1
     - 70, 910, 11,305 um2
     - 52.9% placed (52.6% + 0.30), 53.6% routed
   * - ``plumbago_140mhz``
     - 42
     - 12
     - 1, 1
     - 56, 728, 9,043 um2
     - 53.1% placed (52.8% + 0.25), 54.0% routed

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

Each set's ECO configuration, ``signoff/SET_eco1.toml``, includes the locked limits of its
name, which are its set's limits, and its set's IR-drop feed points. Its ``[frozen]`` table
starts from the base's ``6_eco.def`` and keeps ports, placement, clock tree, pins, pin order
and outline. The spare flops are listed under ``except`` for the clock tree, whose check
counts any new flop as added although their clock pins are on a tie-low cell. The goals hold
``cells_moved`` and ``cells_removed`` at 0 and ``bench_ident`` at the set's value (272, 288,
304), so that the expectation does not come from the define that sets it (T9). ``equiv``
proves the final netlist against the copy's synthesized netlist and ``rtl`` against the
copy's RTL. ``make signoff VARIANT=SET_eco1`` builds the base, then the ECO, and runs the
sign-off and every own step that applies, with the base check and the two revision-bit
steps added. The three release 1.4 configurations keep their own sign-off as the bases.

Results
~~~~~~~

The bases rebuild byte for byte as in run 040, and the ECO changes no timing, power or grid
figure of its base beyond 2%: run 041 compared each ECO configuration's figures with its
base's release 1.4 record through the sign-off command's ``record`` check (23 of 23 shared
figures within 2%), and run 042 recorded the ECO configurations' own.

.. list-table:: The ECO configurations at sign-off (run 041; release 1.4 in brackets where it differs)
   :header-rows: 1

   * - Figure
     - ``plumbago_eco1``
     - ``plumbago_four_lane_eco1``
     - ``plumbago_140mhz_eco1``
   * - ``BLOCK_ID`` read by the bench
     - 0x0000_0110 (272)
     - 0x0000_0120 (288)
     - 0x0000_0130 (304)
   * - Setup, hold (fast)
     - +0.913, +0.080 ns
     - +0.588, +0.092 ns
     - +0.492, +0.128 ns
   * - Power at the workload
     - 23.76 mW (23.78)
     - 31.36 mW (31.38)
     - 26.73 mW (26.76)
   * - IR drop, current density, trunk coupling
     - 0.060%, 50.7% (50.8), 7.9%
     - 0.075%, 62.8%, 2.6%
     - 0.095%, 66.7% (66.8), 3.9%
   * - Worst loop, SRAM read, SRAM inputs
     - +1.298, +0.913, +3.851 ns
     - +1.080, +0.729, +3.165 ns
     - +0.845, +0.492, +1.811 ns
   * - Cell area
     - 753,555 um2 (744,339, +1.24%)
     - 837,915 um2 (826,439, +1.39%)
     - 751,358 um2 (742,133, +1.24%)
   * - Cells added, moved, removed
     - 742, 0, 0
     - 924, 0, 0
     - 743, 0, 0
   * - Nets routed again by the router
     - 327
     - 484
     - 327

``cells_added`` leaves out the four open tie cells, which have no pin connected. The
router rerouted more nets than the 16 whose wires the stage took off, since it also moves
neighbours where it repairs spacing; the ``[frozen]`` table keeps no wiring, and timing,
antennas, DRC and LVS were checked on the result. Among them were two port nets, so the
hand-off LEFs of the four-lane set and the speed grade differ from release 1.4's in one pin's
antenna areas; ``plumbago_eco1``'s is equal byte for byte.

From one clean checkout of the release commit, the three ECO configurations gave SIGNOFF
PASS with ``--release`` (32 checks, record 25 of 25 against run 042), with the same
netlists and layouts as run 041, and every own step passed (run 043).


Release 1.6: square derivative
------------------------------

Reason
~~~~~~

A second chip carries the two-lane block in a slot that is close to square, with its
converter pair and output serializers on the block's west side and its control bus, clocks
and scan on the east side: the released block's surroundings turned a quarter turn
clockwise. Release 1.6 adds this derivative, ``plumbago_square``, as a new layout of release
1.5's two-lane design. It is the first layout in another outline and the first new layout
since the spare groups and ``BLOCK_ID``, which go into it from the start rather than by an
ECO. The six released configurations stay as they are.

Sources
~~~~~~~

- **RTL and bench.** The copy of release 1.5: ``rtl/``, ``tb/`` and ``tests/`` with the
  three ``eco1`` patches applied in the variant's build folder, built with the two-lane
  defines, ``PLUMBAGO_SET=4`` and metal revision 0, so ``BLOCK_ID`` reads 0x0000_0140 (320).
  No line of ``rtl/``, ``tb/`` or ``tests/`` changes. The bench is the copy's bench and
  prints ``FIGURE ident 320``; coverage and mutants run on the copy as in the ECO sets.
- **The copy's rules** moved from the ECO's make include into one of their own,
  ``eco/copy.mk``, which a variant takes with ``DESIGN_COPY`` (review U3). An ECO variant
  takes it through its base; the derivative takes it without the ECO stage and runs the
  normal layout flow from the copy's synthesized netlist.
- **The released builds.** Before the make files changed, the full hashes of run 043's ECO
  netlists and filled DEFs were committed beside run 040's (``eco/eco1_run043.sha256``,
  review U5). ``make released-check`` and the ``build-check`` step of each released
  configuration compare the six builds with them byte for byte; the check was seen failing
  on a changed hash.
- **Constraints.** ``plumbago``'s: core clock 120 MHz, APB 50 MHz asynchronous, scan shift
  25 MHz, modes ``func`` and ``shift``, the same SDC files, port budgets and uncertainty.
  Port names are unchanged.

Outline and its derivation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed before the first layout by the released sizing rule, with the spare
groups' area added (review U6), from the copy's synthesized netlist
(``flow/floorplan_square.tcl`` prints the figures; run 044)::

  standard cells with scan flops   664,626 um2  x 1.03 (placement repair)  =    684,565 um2
  eight SRAMs                                                              =  1,205,201 um2
  spare groups (56 of 161.5 um2 = 9,044 um2, taken as)                     =      9,000 um2
  placed area                                                              =  1,898,766 um2
  core at 53% placed utilization, square                                   =  3,582,577 um2

The side, 1892.77 um, is rounded up to the site (0.48 um) and the row (3.78 um): the core is
1893.12 by 1893.78 um (3,585,153 um2), and with the released 20.16 by 22.68 um ring space
the die is 1933.44 by 1939.14 um (3,749,210 um2, aspect 0.997) against the limit of
3,890,000 um2 and 0.9 to 1.1. The plan's estimate had been about 3.64 mm2 of core and 3.81
mm2 of die; the rule on the copy's netlist gives 1.5% less. The variant keeps the core size as
a fixed setting, and the floorplan script still prints the size from the area, so a netlist
that drifts from it shows. The placed utilization by the project's own measure
(``make signoff-floorplan`` on the placed layout) is held to 53 +- 1%, as the variant asks;
on the final layout, with the clock tree and the repair and hold buffers, it is held to the
released 53 +- 2% (``make floorplan-final``). The figures are in the table of section Results
below.

Pins
~~~~

Both pin rows are on Metal3, the horizontal pin layer for a west or east edge (the released
south and north rows are on Metal2), between the two pairs of their side, from y = 688.71 to
1247.18 um, at an even pitch on the Metal3 tracks with a gap of eight steps between groups
(``flow/floorplan_square.tcl``, groups from ``flow/pin_order.tcl``):

- **West edge**, 2.10 um pitch: the sample bus, shot start and spectrum link in the capture
  strip's order, the released south edge's order read west to east running here from north
  to south.
- **East edge**, 3.78 um pitch: APB, clocks, resets and scan, the released north edge's order
  read west to east running here from north to south.

*Plumbago-PSA pin order* has the derivative's sides as a second table, and the hand-off set's
pin-order writer and the floorplan check take the sides from the variant's ``PIN_SIDES``
(review U7).

Floorplan
~~~~~~~~~

Eight 685.5 by 219.8 um macros do not fit two columns of four in a 1.9 mm square with the
west edge free for the front end, so the banks stand in four corner pairs. A pair is a macro
with its pins up (``MX``), a channel, and a macro with its pins down (``R0``) above it, as in
the released columns, and each channel opens toward the centre column. The west pairs take
the even banks (0 and 2 south-west, 4 and 6 north-west), the east pairs the odd ones (1 and 3
south-east, 5 and 7 north-east), so that each bank has its mirror twin across the centre. The
script finds the macros by query of their master and bank number and fails if there are not
eight.

- Pairs 662.03 um tall, with a 222.49 um channel (220 um asked, rounded to rows).
- West and east gaps 566.47 um tall, between the pairs of each side.
- Centre column 522.14 um wide, between the west and east pairs.
- The released halos: 12 um at the macros' short ends, 4 um on their long sides.

The plan's first idea (180 um channels, the released placement density of 0.60) and three
alternatives were judged at placement and global route (run 044, *Run 044: floorplans of the
square derivative*). Every candidate met timing after routing, routed without a violation, and
kept the per-bank loop above +1.2 ns and the SRAM read above +0.86 ns, so the overflow decided:

.. list-table:: Floorplans judged (run 044)
   :header-rows: 1

   * - Candidate
     - Overflow, gcell edges / tracks
     - Worst loop / SRAM read after the tree (ns)
     - Crossbar output wires, total / longest (um)
   * - A: the plan, 180 um channels, density 0.60
     - 75 / 128
     - +1.223 / +0.863
     - 17,354 / 436
   * - A50: A at density 0.50
     - 65 / 97
     - +1.445 / +1.014
     - 17,945 / 409
   * - B: A with the west and east pairs 40 um off their edges
     - 97 / 149
     - +1.252 / +0.950
     - 20,213 / 622
   * - C: A50 with 220 um channels (kept)
     - 37 / 51
     - +1.341 / +0.949
     - 16,285 / 548

Four more points bracket C: 240 um and 260 um channels at 0.50 (78 and 53 edges), 0.45 at
180 um (101) and 0.55 at 220 um (46). The placer's routability option changed nothing.

The units settled where the data flow pulls them (middle 80% of each unit's cells in C's
placement): the capture registers at the west edge and the merge in the west gap, the
crossbar and the readout around the centre, the register file north of the centre, the APB
slave in the east gap. The bank queues sit in the east half of the centre column and the
east gap rather than at their channel mouths, where the plan drew them.

Congestion
~~~~~~~~~~

No global-route overflow was the aim (review U4). C left 37 gcell edges (51 tracks) over the
derated capacity, against 21 to 38 in the released sets, after three different attempts (A50,
B, C). The six scan_en leaves that take the spacing rule since run 046 (section Clock, grid and
scan) pass the same corners, and the layout of release 1.6 has 44 edges (58 tracks; run 047). It is listed as
open. What limits it: the corners where the east gap meets the east
pairs. Every wire between the east half of the centre and the north-east and south-east
channels passes these corners vertically on Metal2 and Metal4, which the macros block, so the
gcells that a macro corner covers keep about half their capacity. The trunk rule keeps its
spacing. ``make overflow-report`` gives the figure in every run; it is no sign-off gate. Detailed routing ends with no violation.

Clock, grid and scan
~~~~~~~~~~~~~~~~~~~~

- **Clock tree.** Built by the release script for the new placement, with the gated
  branches: the root buffer of each of 114 gated branches moves to the middle of its loads,
  at least 40 um from its gate, and 367 clock nets above the leaf buffers take the trunk rule.
  The SRAM clocks lead their banks' flops by 0.33 to 0.61 ns at the slow corner (0.3 ns asked).
- **Reset and scan_en trees.** Built and ruled as in the released sets, and in addition a
  leaf net whose pins lie on both sides of a macro takes the trees' spacing rule
  (``TREE_RULE_ACROSS_MACROS``): the router takes it round the macro, and in run 046 one
  scan_en leaf with a pin box of 296 um went round the north-east pair's lower macro to 570 um
  and coupled 36.5% of its capacitance, over the trunk check's 10%. Six scan_en leaves take
  the rule.
  Skew and insertion delay by the own scripts (``make signoff-metrics``).
- **Power grid.** The released grid on Metal5 and TopMetal1 with four-cut rail stacks, laid
  over the new outline by the same script.
- **Scan.** The released chain count and lengths: eight core chains of 741 and 742 flops and
  one APB chain of 86. The stitcher orders the flops on the layout turned a quarter turn
  counter-clockwise (``SCAN_EDGE east``), so that the strips run north to south and each
  chain starts and ends at the scan pins on the east edge (review U8). It skips ``spare_*``
  cells by name. Every chain is shifted at 25 MHz in simulation (``make scan-shift``).

Spare groups and revision tie pairs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The groups are release 1.5's (13 cells, 161.5 um2; section Release 1.5). They go in after the
timing-driven global placement, when the chains are stitched, and before repair, so that no
later global placement spreads them (review U1), each on a target from the same tiling of the
logic as release 1.5, about one per 200 um square:

- 12 in the four bank channels (three in each), 18 in the west and east gaps, 27 in the centre
  column, one beside the register file and one at the front end: 59 groups, 767 cells,
  9,529 um2, 529 um2 more than the outline's allowance, which the utilization measure
  includes.
- Non-flop spare cells carry ``dont_touch``, so repair leaves them.

``make spare-groups`` checks every group on the final DEF against these rules and fails on a
group out of place (seen failing once with a group moved). A placement step puts each
revision pair's open tie cell beside its partner and fixes both (1.92 to 3.78 um apart).
``make revision-bits`` traces each bit to its tie on the final netlist and DEF, and its failing
case cuts the output net of bit 2's tie, found by the wrapper's instance name (review U2).

Sign-off
~~~~~~~~

``signoff/plumbago_square.toml`` includes the locked limits of its name: ``plumbago``'s
limits with two peak lanes, ``bench_ident`` 320, a die ceiling of 3,890,000 um2 and an aspect
of 0.9 to 1.1. It is a new layout, so it has no ``[frozen]`` table; ``equiv`` and ``rtl``
prove against the copy's synthesized netlist and RTL. The targets are ``plumbago``'s, the
power target the two-lane 33.26 mW. Every own step runs on it, the overflow report among them,
and ``make handoff VARIANT=plumbago_square`` builds its hand-off set in a folder of its own.

Results
~~~~~~~

.. list-table:: The derivative at sign-off beside the released two-lane set (run 047)
   :header-rows: 1

   * - Figure
     - ``plumbago_square``
     - ``plumbago_eco1``
   * - Die, aspect
     - 1933.44 by 1939.14 um, 3,749,211 um2, 0.997
     - 2899.20 by 1311.66 um, 3,802,765 um2, 2.21
   * - Utilization, placed and routed
     - 53.7%, 54.6%
     - 53.1% (base and ECO), 54.1%
   * - Setup (slow, OCV), hold (slow, fast)
     - +0.557 ns; +0.360, +0.080 ns
     - +0.913 ns; +0.292, +0.080 ns
   * - Worst loop, SRAM read, SRAM input setup
     - +1.164 (bank 4), +1.004 (bank 1), +2.074 ns (bank 2)
     - +1.298 (bank 6), +0.913 (bank 3), +3.851 ns (bank 4)
   * - Power at the workload, IR drop
     - 23.58 mW, 0.073%
     - 23.76 mW, 0.060%
   * - Current density, trunk coupling
     - 61.9%, 3.2%
     - 50.7%, 7.9%
   * - ``core_clk`` latency, skew and port-register skew at slow (sign-off)
     - 1.827, 0.228 and 0.130 ns
     - 1.818, 0.475 and 0.183 ns
   * - ``core_clk`` insertion delay at slow (own script)
     - 1.289 to 2.021 ns, mean 1.916 ns
     - 1.466 to 2.216 ns, mean 1.907 ns
   * - Global-route overflow
     - 44 gcell edges, 58 tracks
     - 21 gcell edges (the base's)
   * - Wire length, vias
     - 3,028,554 um, 357,569
     - 2,848,131 um, 354,506
   * - ``BLOCK_ID``
     - 0x0000_0140 (320)
     - 0x0000_0110 (272)

The derivative's worst setup path (+0.557 ns) runs inside the high-gain baseline unit of
the front end (``u_baseline_hg.baseline[5]`` to ``baseline[14]``), where the released set's
worst is bank 3's SRAM read (+0.913 ns). Its loops and SRAM reads keep more than 1 ns in every
bank, and its power is 0.8% under the released set's.

Release 1.7: four-bank derivative
---------------------------------

Reason
~~~~~~

A third chip carries the two-lane block where area is short. The kit's two-port 1024x32
SRAM holds the bins of two 512x32 macros in 12% less area, and four banks need half the bank
pipelines and queues. Release 1.7 adds this derivative, ``plumbago_four_bank``: release 1.5's
two-lane block with four banks of 1024 bins in place of eight of 512, at 120 MHz, in the
released outline rule and pin order. It recovers area, not power (section Power below). The
seven released configurations stay as they are.

Memories
~~~~~~~~

.. list-table:: Bank memories, from the kit's LEF, Liberty and datasheet
   :header-rows: 1

   * - Figure
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - RM_IHPSG13_2P_1024x32_c2_bm_bist
   * - Words, address bits
     - 512, 9
     - 1024, 10
   * - Size, area
     - 685.49 by 219.77 um, 150,650 um2
     - 685.49 by 385.37 um, 264,168 um2
   * - Macros, total area
     - 8, 1,205,201 um2
     - 4, 1,056,669 um2
   * - Clock to read data, slow corner, smallest load
     - 6.56 ns
     - 7.41 ns
   * - Energy a read, a write, typical corner
     - 36.0 pJ, 42.3 pJ
     - 48.3 pJ, 58.9 pJ

Both macros have the same pins on the same edge, with equal setup and hold tables. Port A
reads and port B writes in both, the BIST ports are tied inactive and ``A_DLY`` and ``B_DLY``
are tied to 1. The larger macro reads 0.85 ns later at the slow corner, which the SRAM clock
lead pays for (section SRAM clock lead below).

Banks and the clear
~~~~~~~~~~~~~~~~~~~

The spectrum is still 4096 bins of 32-bit saturating sums. The bank of bin b is b mod 4
(bits 1:0) and its bank address b / 4 (bits 11:2). Each bank keeps its queue of eight entries,
now with a 10-bit address, its read-modify-write pipeline, forwarding depth and clock gate, and
takes one update a cycle. The sustained rate of one update a cycle at two lanes loads each
bank to a quarter of its rate instead of an eighth. Updates to different bins of one bank meet
twice as often, and the queue takes them up.

The readout still issues bins 0 to 4095 in order, one a cycle, so a bank now comes round
every fourth cycle. No bank address repeats within four cycles, so neither the forwarding
nor the write of one operation meets the read of the next operation to that bank. The
readout's five credits, its read latency and the output buffer do not depend on the bank
count. The clear after the core reset writes one address of every bank a cycle, 1024 cycles
at four banks against 512 at eight. A shot start or ``READ_START`` during the clear is
ignored, as in every set, so software polls ``STATUS.CLEARING`` after a core reset (review
V1). The bench measures the clear and prints it as ``FIGURE clear_cycles``: 1034 cycles from
the release of ``core_rst_n`` to the end of the first ``STATUS`` read that shows the clear
ended, which holds the reset synchronizer, the 1024 cycles and the APB read's resolution.

Sources
~~~~~~~

``rtl/``, ``tb/`` and ``tests/`` stay as released. The derivative builds the copy of release
1.5 (``eco/copy.mk``) and applies a second patch set on it, ``four_bank``, after ``eco1``'s:
an RTL, a bench, a test and a proof patch, in that order. The bank count is the top
parameter ``BANKS``, set by the define ``PLUMBAGO_BANKS`` (8 without it), and the variant sets
``PLUMBAGO_SET=5``, so ``BLOCK_ID`` reads 0x0000_0150 (336). The model and bench take the bank
count from the same define.

.. list-table:: Hunks of the RTL patch (eco/four_bank_rtl.patch)
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``plumbago.sv``
     - ``BANKS`` from ``PLUMBAGO_BANKS``, 8 without it; passed to the back end and the
       register file; the queue-drop events sized by it
     - one define sets the bank count for the RTL, model and bench
   * - ``plumbago_backend.sv``
     - the queue and bank generate loops, the busy, operation and read-data vectors and the
       bank address width taken from ``BANKS``
     - four queues and four banks at four banks
   * - ``plumbago_crossbar.sv``
     - the accepted and dropped vectors sized by ``BANKS``, the bank of a merged update from
       its low ``log2(BANKS)`` bits
     - drops counted by the bank that exists
   * - ``plumbago_bank_queue.sv``
     - the bank select on the low ``log2(BANKS)`` bits of the bin, the entry and slot
       addresses from the bits above them (10 bits at four banks)
     - the bank mapping of section Banks and the clear
   * - ``plumbago_bank.sv``
     - the address width of the pipeline stages, forwarding compares and SRAM ports from
       ``BANKS``; the test pattern's bank field ``log2(BANKS)`` bits wide
     - the same pipeline on 1024 words; the test pattern still gives the bin
   * - ``plumbago_readout.sv``
     - the operation vector, bank and address from ``BANKS``; the clear ends at the last
       address of a bank; the pass's bank is ``step`` mod ``BANKS``
     - 1024 clear cycles and the bins in order at four banks
   * - ``plumbago_regs.sv``
     - the queue-drop counters sized by ``BANKS``, the words of banks that are absent read
       zero
     - ``QUEUE_DROPS`` 4 to 7 read zero at four banks
   * - ``plumbago_sram.sv``
     - the macro chosen from the address width in a generate block, ``g_macro``: 512x32 at 9
       bits, 1024x32 at 10
     - one wrapper for both memories; BIST and delay pins tied as released

With ``BANKS`` at 8 the patched units are the released ones: the clock-gate proofs show it on
the copy at eight banks against release 1.2's units (section Verification below), and the
bench gives the released figures there.

.. list-table:: Hunks of the bench, model and test patches
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - model
     - ``BANKS`` from ``PLUMBAGO_BANKS``; the clear length 4096 / ``BANKS``; the
       ``QUEUE_DROPS`` words of absent banks read zero; eight ``QUEUE_DROPS`` words kept
     - the model follows the same define as the RTL
   * - bench, counter checks
     - all eight ``QUEUE_DROPS`` words read after each acquisition and in the reset check
     - ``QUEUE_DROPS`` 4 to 7 read zero is tested (review V5)
   * - bench, clear
     - the clear is polled on ``STATUS.CLEARING`` as before, fails when it outlasts its
       length by 16 cycles, and prints ``FIGURE clear_cycles``
     - the measured clear (review V1)
   * - bench, workload
     - the bank of a placed peak taken mod ``BANKS``; the drop array sized for eight words
     - the round-robin placement at four banks; no entry left unset (review V5)
   * - bench, bank tests
     - comments only in the bank-peak and bank-conflict cases
     - their code already reaches every bank at four banks
   * - bench, same-bin burst
     - after its two acquisitions, a pass from Idle leaves every bin 4096 under 2^31, then
       bursts carry from the low sum into the high bits in four bins of every bank, the
       crossing sum taken from the loop, the read, the write stage and the landed write; the
       pass is checked bit for bit and the crossings counted per bank
     - a lost carry in one bank (sign-off mutant 28 of run 049) was hidden by saturation
       under the run's clear value near the top
   * - reset X-check
     - the fixed waits of 600 and 700 cycles replaced by a poll of ``STATUS.CLEARING``; a
       clear that never ends fails the run
     - shot starts during the 1024-cycle clear are ignored (review V1)

Every test and check of the locked bench stays. The twelve runs pass at four banks and, with
the define left out, at eight.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis of the copy at four banks gave 27,874 cells (26,348 logic cells, 1,516
buffers, 10 ties) and 4,043 registers with four macros, against the plan's estimate of about
28,000. ``make unit-cells`` counts the cells of the flat netlist by unit: a cell belongs to the
unit whose registers, macro inputs or output ports it feeds, and to "shared" when it feeds
several. Beside the same copy at eight banks (``plumbago_square``'s netlist):

.. list-table:: Cells by unit at the first synthesis
   :header-rows: 1

   * - Unit
     - Four banks, cells (registers)
     - Eight banks, cells (registers)
     - Difference
   * - front end
     - 17,063 (1,163)
     - 17,058 (1,163)
     - +5
   * - crossbar
     - 260 (140)
     - 281 (152)
     - -21
   * - bank queues
     - 4,449 (1,084), 1,112 a bank
     - 8,715 (2,096), 1,089 a bank
     - -4,266
   * - bank pipelines
     - 2,819 (852), 705 a bank
     - 5,512 (1,672), 689 a bank
     - -2,693
   * - readout
     - 675 (224)
     - 781 (230)
     - -106
   * - register file
     - 2,099 (492)
     - 2,826 (620)
     - -727
   * - APB slave
     - 237 (84)
     - 238 (84)
     - -1
   * - reset synchronizers, output ports, no load
     - 17 (4)
     - 17 (4)
     - 0
   * - shared
     - 255
     - 398
     - -143
   * - total
     - 27,874 (4,043)
     - 35,826 (6,021)
     - -7,952

The saving is the four queues and bank pipelines that are gone, 6,959 of the 7,952 cells; a
queue and a pipeline each grow by a few cells for the tenth address bit. The register file
loses the four queue-drop counters (727 cells), and the readout and crossbar shrink with the
narrower bank vectors.

Outline and its derivation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline was fixed from the first synthesized netlist of the copy, before the first
layout, by the released sizing rule (run 048)::

  cells with scan flops     483,608 um2 x 1.03 (placement repair)   498,116 um2
  four SRAMs                685.49 x 385.37 um each               1,056,669 um2
  spare groups              50 of 161.5 um2                           8,075 um2
  placed area                                                     1,562,861 um2
  core at 53% placed utilization                                  2,948,794 um2

The core height at which the die, with the released 20.16 and 22.68 um ring space, is 2.2
times as wide as high is 1145.34 um (303 rows), and the width rounded to the site is 2574.72
um. The die is 2615.04 by 1190.70 um, 3,113,728 um2 and aspect 2.196, against the limits of
3,350,000 um2 and 2.1 to 2.3, and 18% under the eight-bank block's 3,802,765 um2. The plan's
estimate was about 3.0 mm2 of core and 3.15 mm2 of die. The placed utilization by the own
measure is held to 53 +- 1%, and the final layout's to the released 53 +- 2%.

Pins
~~~~

As ``plumbago``: the capture strip's order on the south edge (sample bus, shot start and
spectrum link), APB, clocks, resets and scan on the north edge, on Metal2, within the centre
span between the pairs. *Plumbago-PSA pin order* gives the set's positions.

Floorplan
~~~~~~~~~

One pair of macros stands at each end, flush with the north edge: a macro with its pins up
(``MX``) and one with its pins down (``R0``) 567 um above it, with a 181.63 um channel between
them that opens toward the centre (``flow/floorplan_four_bank.tcl``, which finds the macros by
query of their master and bank). Banks 0 and 2 stand at the west end, 1 and 3 at the east. A
pair is 952.37 um tall, which leaves 192.78 um under each pair for the front end's and the
readout's wiring from the south pins to the crossbar in the centre between the channel
mouths. The register file stands by the north pins.

Five floorplans were judged at placement and global route (*Run 048: outline and floorplans
of the four-bank derivative*):

.. list-table:: Floorplans judged (run 048)
   :header-rows: 1

   * - Candidate
     - Overflow, edges / tracks
     - Worst loop / SRAM read at global route (ns)
     - Queue to mouth, banks 0 to 3 (um)
     - Crossbar nets, total / longest (um)
   * - pairs at the north edge, density 0.60 (kept)
     - 4 / 6
     - +1.458 / +1.078
     - 374, 517, 478, 389
     - 13,765 / 402
   * - pairs at the south edge
     - 13 / 21
     - +1.324 / +0.958
     - 833, 250, 887, 406
     - 15,094 / 403
   * - pairs in the middle of each end
     - 6 / 10
     - +1.269 / +0.983
     - 255, 761, 365, 791
     - 13,733 / 366
   * - north, density 0.50
     - 5 / 7
     - +1.308 / +0.960
     - 335, 509, 560, 333
     - 14,964 / 443
   * - north, clock gates padded
     - 10 / 12
     - not taken
     - not taken
     - not taken

The crossbar settles between the two channel mouths and the queues just north of it in the
centre, 374 to 517 um from their mouths. As in release 1.6 they do not sit at the mouths, and
every bank's loop and read keep their slack with them there.

SRAM clock lead
~~~~~~~~~~~~~~~

At placement with ideal clocks the read missed by 0.036 ns in every bank while the SRAM
inputs kept +4.50 to +5.71 ns of setup, so the lead is set to 1.0 ns (``SRAM_CLOCK_LEAD``),
about what the speed grade asks. The tree's levels are coarse, and the four SRAM clock
buffers end on the ``core_clk`` port's net, so the lead reached is the tree's whole insertion
delay ahead of the bank flops: 1.23 to 1.27 ns at the slow corner and 0.48 to 0.50 ns at the
fast one. The bank's loop runs flop to flop and does not depend on it. Hold at the SRAM inputs
at the fast corner keeps +0.24 ns, and at ``rd_q`` about +2.06 ns.

Congestion
~~~~~~~~~~

No global-route overflow was the aim. The kept floorplan leaves 4 gcell edges, 6 tracks over
the derated capacity, against 21 to 44 in the released sets: single edges in the logic centre,
the two worst vertical edges of capacity 11 under TopMetal1 strap columns, whose via stacks
from Metal1 take Metal2 and Metal4 tracks, where the gated branches' root trunks and the
reset and scan_en trunks cross. A lower density, the pairs in the middle and padding round
the clock gates each gave more (5, 6 and 10 edges). It is listed as open. Detailed routing
ends clean.

Clock, grid, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Clock tree.** Built by the release script for the new placement with the gated branches:
  71 gated roots move to the middle of their loads, and 268 clock nets above the leaf
  buffers take the trunk rule.
- **Reset and scan_en trees.** Built and ruled as released. Logic stands only on the centre
  side of each pair and in its channel, so no leaf straddles a macro: one scan_en leaf's pin
  box overlaps a macro's corner by 13 um at a channel mouth, and its wire passes without a
  detour, so ``TREE_RULE_ACROSS_MACROS`` stays off. The trunk coupling check holds every leaf.
- **Power grid.** The released grid on Metal5 and TopMetal1 with four-cut rail stacks, with
  Metal5 straps over the macros, laid over the new outline by the same script.
- **Scan.** Nine chains, eight in ``core_clk`` of 494 and 495 flops and one of 86 in
  ``apb_pclk``, ordered toward the north scan pins. Spare flops are on none.
- **Spares.** 50 groups of release 1.5's 13 cells, three in each of the two channels, go in
  after the timing-driven global placement and before repair, and are fixed once placement
  has made them legal (``SPARE_FIXED``), so repair cannot move them. The farthest spare cell
  ends 9.7 um from its target (28.9 um in release 1.6). The revision tie pairs are placed
  side by side and fixed, 1.9 to 6.1 um apart.

Power
~~~~~

The sign-off power books the SRAMs low: 3.08 mW for the four 1024x32 macros at the workload,
where their data give 11.99 mW (48.3 pJ a read and 58.9 pJ a write, 0.73 reads and 1.10
writes a cycle over the four; ``make sram-energy``, run 049). The eight 512x32 macros of the
released block take 9.16 mW by their data (run 036). The logic saves more than that here: the
sign-off figure without the SRAMs is 19.03 mW against 22.43 mW in ``plumbago``, so with the
SRAMs from their data the derivative takes 31.03 mW against 31.58 mW, both estimates. The plan
had expected the larger macros to take more than the fewer pipelines and queues save (review
V3). The power target stays the two-lane 33.26 mW on the sign-off figure, 22.11 mW.

Sign-off and results
~~~~~~~~~~~~~~~~~~~~

``signoff/plumbago_four_bank.toml`` includes the locked limits of its name: ``plumbago``'s
limits with two peak lanes, ``bench_ident`` 336, the readout in 4096 cycles, a die ceiling of
3,350,000 um2 and an aspect of 2.1 to 2.3. Its macro entry names the 1024x32 SRAM, and
``equiv`` and ``rtl`` prove against the copy's synthesized netlist and RTL. It holds
``bench_clear_cycles`` to 1024 to 1040 cycles as a goal of its own. Every own step runs on it,
the overflow report, the SRAM energy and the hand-off set in a folder of its own among them.

.. list-table:: The derivative at sign-off beside the released two-lane set
   :header-rows: 1

   * - Figure
     - ``plumbago_four_bank`` (run 049)
     - ``plumbago_eco1`` (run 047)
   * - Die, aspect
     - 2615.04 by 1190.70 um, 3,113,728 um2, 2.196
     - 2899.20 by 1311.66 um, 3,802,765 um2, 2.21
   * - Synthesized cells, registers
     - 27,874, 4,043
     - 35,826 in the copy at eight banks, 6,021
   * - Utilization, placed and routed
     - 53.4%, 54.2%
     - 53.1% (base and ECO), 54.1%
   * - Setup (slow, OCV), hold (slow, fast)
     - +0.721 ns; +0.407, +0.124 ns
     - +0.913 ns; +0.292, +0.080 ns
   * - Worst loop, SRAM read, SRAM input setup
     - +1.237 (bank 3), +0.948 (bank 1), +3.161 ns (bank 2)
     - +1.298 (bank 6), +0.913 (bank 3), +3.851 ns (bank 4)
   * - Power at the workload, with the SRAMs from their data
     - 22.11 mW, 31.03 mW
     - 23.76 mW, about 31.6 mW
   * - IR drop, current density, trunk coupling
     - 0.055%, 47.6%, 3.1%
     - 0.060%, 50.7%, 7.9%
   * - ``core_clk`` latency, skew and port-register skew at slow (sign-off)
     - 1.984, 0.311 and 0.216 ns
     - 1.818, 0.475 and 0.183 ns
   * - Global-route overflow
     - 4 gcell edges, 6 tracks
     - 21 gcell edges (the base's)
   * - Wire length, vias
     - 1,861,056 um, 268,096
     - 2,848,131 um, 354,506
   * - ``BLOCK_ID``, clear after reset
     - 0x0000_0150 (336), 1024 cycles
     - 0x0000_0110 (272), 512 cycles

The derivative's worst setup path (+0.721 ns) runs in the front end's dual-gain merge
(``u_merge.ratio[6]`` to ``lg_rounded[107]``), not in a bank: every bank keeps more than 1.2 ns
on its loop and 0.94 ns on its read. The wire is 35% shorter than in the eight-bank
block, since the crossbar's fan-out now reaches four banks at the two ends rather than eight
along the edges.

Verification and sign-off
-------------------------

The interface note and the reference model come first. The testbench is written from the
interface note and the model, apart from the RTL, and checks the RTL bit for bit against the
model, counters included.

.. list-table:: Testbench runs
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - sustained rate, ``PEAK_LANES`` peaks in every second cycle with the banks taken
       round robin, every offered peak accepted and each bank's sum checked, activity for
       power
   * - ``+test=same_bin_burst``
     - same-bin bursts on every lane into every bank
   * - ``+test=bank_conflict``
     - four peaks per cycle to four addresses of one bank, drops by lane order
   * - ``+test=baseline``
     - baseline at shifts 4 and 10 from reset and across an offset step
   * - ``+test=rounds``
     - several acquisitions and readouts back to back, clock gate enable
   * - ``+test=core_reset``
     - core reset alone in mid-traffic, access in the first cycle after it
   * - ``+test=apb_reset``
     - APB reset alone in mid-traffic, writes cut with PSEL still high and the address
       and data moving, access in the first cycle after it
   * - ``+test=memtest``
     - the three memory-test passes, both values in every bin, and a fourth pass that
       reads zero in every bin
   * - ``+test=last_shot``
     - peaks in the last cycles of the last shot's window reach the spectrum, a peak
       centroided back into bin 4095 at bin shift 5 included, and a first shot of 2^21
       cycles whose peaks past the time base's stop all stay outside the window
   * - ``+test=stop``
     - ``ACQ_EN`` cleared during a shot, around the end of the last shot and during the
       readout; each acquisition ends with its readout, the block goes Idle, and the next
       acquisition starts clean. Then the cases of ``+test=shot_count``
   * - ``+test=shot_count``
     - ``SHOT_COUNT`` written in Acquiring at or below ``STATUS.SHOTS`` and above it, in
       mid-shot, after the shot starts stop and at shots closer than the window, and on
       both sides of a shot start, with ``STATUS.SHOTS`` in the readout equal to the shots
       summed
   * - ``+test=late_shot_count``
     - ``SHOT_COUNT`` lowered to 1 at 2^20 + 4096 cycles into the first of two shots, past
       the time base's stop in the block and in the model, and in a second acquisition
       raised above ``STATUS.SHOTS`` at 2^18 + 4096 cycles and lowered to 0 at 2^18 + 8192.
       Each ends in its readout with ``STATUS.SHOTS`` 1. Outside the sign-off list, run by
       ``make late-shot-count``
   * - ``+test=backpressure``
     - readout under ``spec_ready`` low, no word lost or repeated
   * - ``+test=readout_rate``
     - 4096 words in 4096 cycles with ``spec_ready`` high

The workload run prints ``FIGURE peak_lanes``, ``FIGURE sustained_updates_per_kcycle``
and ``FIGURE workload_dropped_peaks``. The specification's goal is at least 500 updates
per thousand cycles per lane and no dropped peak.

The workload offers ``PEAK_LANES`` peaks in every second cycle of 32 shots of 128 cycles,
at bin shift 0, with the banks taken round robin. The average is ``PEAK_LANES``/2 peaks a
cycle, the rate the block must sustain, and at four lanes lanes 2 and 3 carry peaks in the
measured window (design review, F2). Lane use cannot be seen at the ports. Each busy cycle
holds exactly ``PEAK_LANES`` peaks, which go to the lanes in sample order, so the checks
that every offered peak is accepted and that no lane drop is counted show that every lane
carried a peak. Four peaks in one cycle cannot all stand three samples apart, so some share
a neighbour sample, and their heights are chosen so that each centroid falls on its bank.
The bench checks each bank's sum against the intensity offered to it. Offered to the
two-lane block, the same stimulus loses the third and fourth peak of every busy cycle as
lane drops (run 024).

The sign-off command takes at most twelve runs, so ``+test=stop`` also runs the cases of
``+test=shot_count``, which can still be run alone. The twelve runs are listed in
``design.json`` and selected by ``+test`` in ``tb/plumbago_tb.sv``. ``make bench`` runs
each of them.

``+test=late_shot_count`` is kept out of that list. It needs over 2^20 cycles, and as a
case of ``+test=stop`` it took the four-lane runs to 47 s against the command's 40 s
(run 024). ``make late-shot-count`` runs it for the variant in Verilator and in the
simulator, and fails if either does not pass. It is a step of ``make signoff`` and of CI
for both variants. It fails on an RTL copy whose window end is ignored once the time base
has stopped, which passes the twelve runs (run 032).

Both variants run the same testbench, which reads the lane count from ``INFO``. At four
lanes the peak detector's lane-drop branch cannot be reached, because the front end never
finds more than four peaks in a cycle, so branch coverage is 98.7% there against 99.1% at
two lanes (run 024).

Sign-off is ``signoff run signoff/plumbago.toml`` for the released block and
``signoff run signoff/plumbago_four_lane.toml`` for the derivative, with modes ``func`` and ``shift`` at the
kit's three corners (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``). The
chip's TopMetal2 feed points are given to its IR-drop check. The configuration leaves the
kit's extra DRC rules out, as the command does at a release over 10,000 cells. They ran
and passed on the first routed layout (run 002), on the signed-off GDS (runs 008, 012 and
017), on the filled GDS (run 020) and on the derivative's filled GDS (run 030).

The project's own scripts cover what the command does not measure:

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/bank_slack.tcl``
     - worst setup slack of each bank's update loop, SRAM read and queue head to read
       address at the slow corner with 5% OCV on the routed layout. Every update loop
       must be positive.
   * - ``scripts/scan_shift.sh``
     - scan shift simulation of the final netlist through all nine chains, each in its own
       domain at 40 ns
   * - ``scripts/xcheck_reset.sh``
     - short four-state simulation in which no control output is unknown after reset
   * - ``scripts/layout_metrics.tcl``
     - utilization placed with scan flops and routed, skew at the port registers per
       interface, and clock insertion delay per clock and corner
   * - ``tests/gates/prove.sh``
     - every clock gate of release 1.3: the register file, the readout, the crossbar and
       each queue with its bank, proved equal to release 1.2's copies in
       ``tests/gates/reference`` at the variant's lane count, the crossbar's merged lanes
       compared only while valid and the queue's reference fed zero on empty lanes, so
       every reader of a register gated by its valid is shown to be qualified by it. A
       narrowed enable of each unit must differ (``make gate-proofs``, also in CI)
   * - ``tests/mutants/mutants.mk``
     - the sign-off mutant that no port can show, which holds counter 9's gate open
       (mutant 24 at two lanes, 25 at four), proved equal to the register file of release
       1.2 on the gate proofs' miter, with a control that must differ (``make
       mutant-proofs``, also in CI)
   * - ``scripts/power_groups.py``
     - power by unit and register group from a sign-off power report, the clock tree's
       gates, sinks and buffers, and two runs side by side (``make power-groups``, ``make
       power-before-after``, run on their own)
   * - ``scripts/sram_energy.py``
     - the SRAMs' power from their read and write energies at the workload's rates, and
       the total with it, as an estimate (``make sram-energy``, run on its own)
   * - ``scripts/check_floorplan.tcl``
     - the placed design and the flow's settings against the floorplan and scan targets
       (utilization, keep-outs, pin sides and order, macro orientation, chains, routing
       layers), in CI
   * - ``scripts/current_density.py``
     - every grid segment and via cut of ``VDD`` and ``VSS`` at most 80% of the LEF's
       current density limit at the sign-off run's power
   * - ``scripts/trunk_coupling.py``
     - at most 10% of the capacitance of each clock net above the leaf buffers and of each
       reset and ``scan_en`` trunk coupled to signal nets, at every corner
   * - ``scripts/fill_check.tcl``
     - the fill of the sign-off layout inside the core, on Metal1 to Metal5 and TopMetal1
       only, outside the spacing of every net with a non-default rule and clear of the
       pin access from the die edge
   * - ``scripts/fill_density.py``
     - the kit's density rules on the sign-off GDS, every 800 um window rule of Metal1 to
       Metal5 and TopMetal1's rules passing, the fill in the top cell only, and the layer
       totals against the chip-wide minimum

CI runs, for each variant, the lock, design, bench, coverage and mutant checks of the
command, the flow through global placement with an equivalence proof of its last netlist,
the command's early check on the placed database, the floorplan and scan scripts, the
gate and mutant proofs and ``+test=late_shot_count``. ``make signoff`` rebuilds from a clean
checkout to GDS and runs the command and the scripts, outside CI. Misses stand in
``signoff/pending`` with their figures until they are closed.


Status
------

The RTL was frozen at commit bebf72b. One fix came after the freeze, from the second
review of the plan: the APB slave's held registers load behind one register that the reset
can only close (design review, R16, commit 8b3ee36). It adds one flop in the APB domain and
leaves the ports, the outline and the pin positions as they were. The outline was fixed from the
frozen netlist and is set in the floorplan script: a die of 2899.20 by 1311.66 um (2.21:1)
with the core of 2858.88 by 1266.30 um at (20.16, 22.68) um. Utilization is 53.6% placed,
with scan flops and before the clock tree, and 54.3% routed (run 016). The outline is
among the specification's limits since run 013. Release 1.0 is commit d9623c2 (run 016),
signed off unfilled. Release 1.1 adds the metal fill and the defined ``SHOT_COUNT`` write,
with the same RTL (run 022). Release 1.2, commit c6c298a, holds both variants and the
``scan_en`` tree without a root stub (run 034).

Release 1.3 changes the RTL after the freeze for a reason from a report: the sign-off power
of run 034 spent most of 41.58 mW clocking registers that hold. Commit de272f5 puts clock
gates on six units (section Clock gates for power) and leaves the ports, the pin order, the
outline and the macros as they were. It adds no flop. The RTL is frozen again at that
commit, before closure, and the testbench of release 1.2 is locked with it. Release 1.3 is
commit b21363c (run 037).

Release 1.4 adds the 140 MHz speed grade ``plumbago_140mhz`` (section 140 MHz speed grade)
and changes no RTL: the unit table at 7.143 ns showed no unit short (run 038), so the RTL
stays frozen at commit de272f5, and the two 120 MHz configurations keep their netlists and
layouts byte for byte. The speed grade was signed off and recorded in run 039. Release 1.4
is commit d47ef31, tagged ``v1.4``, and all three configurations gave SIGNOFF PASS with
``--release`` from a clean checkout of it (run 040).

Release 1.5 is the block's first functional change after release, made as the ECO ``eco1``
on each set's release 1.4 routed database (section Release 1.5: block identification and
spare cells). The frozen RTL, testbench and flow stay at release 1.4, so make still rebuilds
the three release 1.4 layouts byte for byte, and they keep their sign-off as the bases. The
change is in patches in ``eco/`` applied to a copy, and the ECO configurations
``plumbago_eco1``, ``plumbago_four_lane_eco1`` and ``plumbago_140mhz_eco1`` are the sets of
release 1.5 (runs 041 to 043).

Release 1.6 adds ``plumbago_square``, a new layout of release 1.5's two-lane design in a
square outline with the front end on the west edge (section Release 1.6: square
derivative). It changes no file in ``rtl/``, ``tb/`` or ``tests/``, and the six released
configurations keep their builds byte for byte (runs 044 to 047).

Release 1.7 adds ``plumbago_four_bank``, release 1.5's two-lane design with four banks of
1024 bins in 1024x32 SRAMs (section Release 1.7: four-bank derivative). Its RTL, bench, test
and proof changes are a second patch set on the copy. It changes no file in ``rtl/``, ``tb/``
or ``tests/``, and the seven released configurations keep their builds byte for byte (runs 048
and 049).

The figures measured so far come from these runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it decided
   * - 001
     - cell count at two, three and four lanes, ``PEAK_LANES`` set to 2
   * - 002
     - the kit's DRC and LVS decks, extra rules included, clean on the first routed
       layout (four lanes)
   * - 003
     - first routed layout, reset and ``scan_en`` left as repeater chains
   * - 004
     - reset and ``scan_en`` built as balanced trees
   * - 005
     - two lanes on the 180 um channels, placed setup slack +0.697 ns, and +0.944 ns
       setup and +0.107 ns hold in a partial sign-off run
   * - 006
     - the first whole sign-off run: every check passed but the record, which failed only
       on its own pending row; +0.733 ns setup, +0.090 ns hold, 0.114% IR drop
   * - 007
     - SIGNOFF PASS on the frozen RTL with the fixed outline, commit bdf8654
   * - 009
     - SIGNOFF PASS again on commit 3f755da, with the testbench's last additions
   * - 010
     - the APB load enable fix and the second review's bench runs, figures recorded
   * - 011
     - SIGNOFF PASS on commit 6b73b6f, with the fix; +0.736 ns setup, +0.066 ns hold
   * - 012
     - the kit's extra DRC rules on the layout of runs 010 and 011
   * - 013
     - the new limits on the layout of run 011; grid current density (106%) and trunk
       coupling (43.5%) measured and failed
   * - 014
     - three-cut rail stacks and rules on every trunk, figures recorded; 64.0% and 4.9%
   * - 015
     - mutant 98 caught, 30 and 104 proved equal, 93 left free by the interface
   * - 016
     - release 1.0: SIGNOFF PASS with ``--release`` on commit d9623c2, own checks and
       hand-off checks passed; +0.754 ns setup, +0.062 ns hold, 0.072% IR drop
   * - 017
     - the kit's extra DRC rules on the layout of release 1.0
   * - 018
     - the kit's fill script on a copy of the release 1.0 GDS, density failing filled and
       unfilled
   * - 019
     - glitch estimate on the trunks, 17.0% of VDD at worst
   * - 020
     - the fill stage: settings from trials, every density window rule passing, DRC and
       LVS on the filled GDS, the command's own density rules failing only on the
       chip-wide Activ and TopMetal2 rules, the fill's cost in timing, the extra rules
   * - 021
     - SIGNOFF PASS and the own checks on a clean checkout of the fill stage's commit
   * - 022
     - release 1.1: SIGNOFF PASS with ``--release``, own checks and hand-off checks on the
       filled layout
   * - 023
     - the four-lane derivative's first full pass: outline 2944.80 by 1357.02 um, every
       check passed but the record, four-cut rail stacks for its current density
   * - 024
     - the workload with ``PEAK_LANES`` peaks in every second cycle, the testbench at four
       lanes, the long stop case left out for the bench's time
   * - 025
     - the released block recorded with the new workload: 41.57 mW, 0.076% IR drop
   * - 026
     - the derivative signed off and recorded with the new workload: +0.854 ns setup,
       +0.106 ns hold, 50.96 mW, 0.073% IR drop (superseded by run 029)
   * - 027
     - the derivative's hand-off set and the kit's extra DRC rules on its filled GDS
       (superseded by run 030)
   * - 028
     - both variants from a clean checkout at the release bars; the clock tree stage
       found taking hold repair's delay cells off ``scan_en``, and mended
   * - 029
     - the derivative on the mended flow, with the ECO stage at sign-off's capacitance
       scaling: +0.869 ns setup, +0.116 ns hold, 50.94 mW
   * - 030
     - the derivative's hand-off set and the kit's extra DRC rules on the layout of run 029
   * - 031
     - both variants from a clean checkout at the release bars on the mended flow: SIGNOFF
       PASS for each, every recorded figure repeated
   * - 032
     - the late ``SHOT_COUNT`` write as ``+test=late_shot_count`` outside the sign-off
       list, passed at both lane counts and failed on the RTL copy that ignores the window
       end once the time base has stopped
   * - 033
     - the ``scan_en`` port buffer as the tree's top, so the tree has no root stub, both
       variants recorded; bank 3's channel-mouth overflow traced and left as it is
   * - 034
     - release 1.2: both variants from a clean checkout at the release bars, hand-off sets
       and the kit's extra DRC rules
   * - 035
     - the power split by register group (ceilings of 17.2 and 17.9 mW), the gated RTL, both
       variants signed off and recorded at 23.64 and 31.32 mW, the sign-off bench, coverage
       and mutant checks on the first gated RTL, the gate proofs, and three own checks
       failing
   * - 036
     - gated branches' root buffers and the core reset's top buffer off their drivers,
       four-cut stacks in the two-lane block: both variants signed off and recorded at 23.78
       and 31.38 mW, 13 of 13 steps, hand-off sets 3 of 3
   * - 037
     - release 1.3: both variants from a clean checkout at the release bars, hand-off sets
       and the kit's extra DRC rules
   * - 038
     - the released RTL at 7.143 ns: the unit table (no unit short, the RTL unchanged), the
       SRAM clock lead, a partial sign-off at +0.492 ns setup, four attempts at the
       global-route overflow
   * - 039
     - the speed grade signed off and recorded from a clean clone: +0.492 ns setup,
       +0.128 ns hold, 26.76 mW, hand-off set 3 of 3
   * - 040
     - release 1.4: the three configurations from a clean checkout at the release bars,
       hand-off sets and the kit's extra DRC rules
   * - 041, 042
     - the ECO ``eco1`` on the three release 1.4 layouts, compared with release 1.4 through
       the record check (23 of 23 shared figures within 2%), then recorded
   * - 043
     - release 1.5: six configurations from a clean checkout at the release bars, hand-off
       sets and the kit's extra DRC rules
   * - 044
     - the square derivative's floorplan: four candidates at placement and global route,
       220 um channels at placement density 0.50 kept, 37 gcell edges of overflow
   * - 045
     - the square derivative signed off and recorded: +0.571 ns setup, +0.088 ns hold,
       23.57 mW, ``bench_ident`` 320
   * - 046
     - the square derivative at the release bars with every own step, on a new machine
   * - 047
     - release 1.6: seven configurations from a clean checkout at the release bars, the
       derivative's hand-off set and the kit's extra DRC rules

The area split between channels and centre and the grid figures above are estimates
where they are marked so.
