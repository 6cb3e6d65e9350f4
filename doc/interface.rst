Plumbago-PSA interface
======================

Plumbago-PSA sums centroided peaks from the two gain channels of the digitizer into a
4096-bin spectrum and streams the spectrum out after a programmed number of shots. This
note gives what is seen at the ports and in the registers, in enough detail to build a
bit-exact model and a testbench from it. The internal structure and its budgets are in
the block specification.

Ports
-----

Every port is synchronous to the clock named in the table, except the two resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 120 MHz.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Held for at least three ``apb_pclk`` cycles.
   * - ``adc_hg_sample``
     - in
     - 96
     - ``core_clk``
     - Eight high-gain samples, 12-bit offset binary. Sample k is bits 12k+11 to 12k, and
       sample 0 is the earliest.
   * - ``adc_lg_sample``
     - in
     - 96
     - ``core_clk``
     - Eight low-gain samples, same layout.
   * - ``adc_shot_start``
     - in
     - 1
     - ``core_clk``
     - Sample 0 of this cycle is time zero of a new shot.
   * - ``spec_data``
     - out
     - 32
     - ``core_clk``
     - Bin value during a readout pass.
   * - ``spec_valid``
     - out
     - 1
     - ``core_clk``
     - ``spec_data`` and ``spec_last`` are valid.
   * - ``spec_last``
     - out
     - 1
     - ``core_clk``
     - Marks bin 4095, the last word of a pass.
   * - ``spec_ready``
     - in
     - 1
     - ``core_clk``
     - The receiver takes the word in this cycle.
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``core_clk``. It may stop between transfers.
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB controls.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - Byte address. Bits 1 and 0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - Read data. It is zero whenever ``apb_pready`` is low.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - Transfer complete, and error response.
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - Scan shift enable and scan mode. Both are low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9
     -
     - Scan chains, eight on ``core_clk`` and chain 8 on ``apb_pclk``.

The link on ``spec_*`` follows the usual valid and ready rules. A word is transferred in a
cycle in which ``spec_valid`` and ``spec_ready`` are both high. Once ``spec_valid`` is high,
it stays high and ``spec_data`` and ``spec_last`` hold their values until the transfer.

Signal processing
-----------------

The front end runs once per ``core_clk`` cycle on the eight samples of each channel. All
arithmetic below is exact integer arithmetic. ``>>>`` is an arithmetic shift right, which
rounds toward minus infinity.

Baseline
~~~~~~~~

Each channel (high gain ``hg``, low gain ``lg``) has a baseline ``B``, an unsigned 16-bit
value in 12.4 fixed point. For the samples ``x[0]`` to ``x[7]`` of one cycle:

- the corrected sample is ``d[k] = 16 x[k] - B``, a signed 17-bit value in 12.4, where
  ``B`` is the value held before this cycle's update;
- when every ``x[k]`` is below the channel's ``BL_THRESH`` (raw codes, unsigned), the
  baseline becomes ``B + ((2 (x[0] + ... + x[7]) - B) >>> BL_SHIFT)`` for the next cycle.
  ``2 sum`` is the mean of the eight samples in 12.4, and the result always stays within
  0 to 65535.

Because the shift rounds toward minus infinity, a steady input ``v`` leaves the baseline
settled between ``16 v - 2^BL_SHIFT + 1`` and ``16 v``, up to ``2^(BL_SHIFT-4)`` codes
below the input and never above it. The baseline runs in every state, from the end of the
core reset on, so that it tracks while the block is idle. A write to ``BASELINE_HG`` or
``BASELINE_LG`` sets the baseline, and the update of that cycle is lost.

Dual-gain merge
~~~~~~~~~~~~~~~

For each sample position k:

- when ``x_hg[k] < SAT_CODE``, ``m[k] = (d_hg[k] + 8) >>> 4``;
- otherwise ``m[k] = sat16((d_lg[k] * GAIN_RATIO + 2^15) >>> 16)``, where ``GAIN_RATIO`` is
  unsigned 4.12 and ``sat16`` clamps to -32768 and 32767.

The high-gain result always lies within -4096 and 4095. The merged samples form one
continuous stream ``m[p]``, p counting samples across cycles.

Peak detection
~~~~~~~~~~~~~~

Sample ``p`` is a peak when ``m[p] > PEAK_THRESH`` (signed), ``m[p] > m[p-1]`` and
``m[p] >= m[p+1]``. Neighbours are taken across cycle boundaries, also across shots. Two
peaks are never adjacent, so one cycle holds at most four. For each peak:

- ``S = m[p-1] + m[p] + m[p+1]``, and the intensity ``I`` is ``S``, or 0 when ``S`` is negative;
- ``D = m[p+1] - m[p-1]``, and the centroid offset ``f`` is 0 when ``S <= 0`` or
  ``4 |D| < S``, ``sign(D)`` when ``2 |D| < S <= 4 |D|``, and ``2 sign(D)`` when
  ``S <= 2 |D|``. This equals ``trunc(4 D / S)`` clamped to -2 and 2;
- the position in quarter samples is ``P = 32 c + 4 k + f``, where ``c`` is the time base of
  the cycle that holds ``p`` and k is the sample's index in that cycle;
- the bin is ``(P - WINDOW_START) >>> BIN_SHIFT``. A peak is in the window when
  ``0 <= P - WINDOW_START < 4096 * 2^BIN_SHIFT``. Its bank is bits 2 to 0 of the bin and
  its bank address bits 11 to 3. In the four-bank derivative the bank is bits 1 to 0 and
  the bank address bits 11 to 2 (section Four-bank derivative).

The peaks of a cycle go to lanes 0 to ``PEAK_LANES`` - 1 in order of k. Peaks beyond the
last lane are dropped. With ``PEAK_LANES`` = 4 none are. A peak beyond the last lane is
counted once, as a lane drop, whether or not it is in the window.

Shots and acquisitions
~~~~~~~~~~~~~~~~~~~~~~

A shot starts in a cycle with ``adc_shot_start`` high, and the time base ``c`` of that
cycle is 0. It counts up by one each cycle and stops at 2^20 - 1. An acquisition is
``SHOT_COUNT`` shots (0 acts as 1). The states, as ``STATUS`` shows them, are:

.. list-table::
   :header-rows: 1

   * - State
     - Entered
     - Peaks of a cycle in this state
   * - Clear
     - At the end of the core reset, two ``core_clk`` edges after ``core_rst_n`` rises. It
       lasts 512 cycles, 1024 in the four-bank derivative.
     - Ignored and not counted.
   * - Idle
     - After the clear, at the end of a pass started by ``READ_START``, or at the end of an
       acquisition's readout with ``ACQ_EN`` low.
     - Ignored and not counted.
   * - Armed
     - Within 16 cycles after ``ACQ_EN`` is set in Idle or Idle is entered with it set, and
       at the end of an acquisition's readout with ``ACQ_EN`` high.
     - Ignored and not counted.
   * - Acquiring
     - At the first shot start in Armed. That cycle is time zero of shot 1.
     - Lane drops count in ``LANE_DROPS``. Peaks outside the window count in
       ``WINDOW_DROPS``. The rest go to the banks.
   * - Readout
     - At the end of the last shot, or at ``READ_START``.
     - Counted in ``DEAD_DROPS`` after an acquisition, ignored in a pass started from APB.

In Acquiring, a shot start begins the next shot while fewer than ``SHOT_COUNT`` shots have
started. The last shot ends with the first cycle that is not part of it. That is the
cycle of the next shot start, or the first cycle whose time base satisfies
``32 c >= WINDOW_START + 4096 * 2^BIN_SHIFT + 2``, whichever comes first. From that cycle
on, no peak can fall into the window. The shot start that ends the last shot starts
nothing, and neither does one in Readout.

Clearing ``ACQ_EN`` takes Armed to Idle at once. In Acquiring or Readout it lets the
running acquisition finish with its readout, after which the block is Idle. The front end
keeps running until then, so wherever the clear lands, the end of the last shot and every
peak of its window reach the spectrum, and the next acquisition starts from cleared banks.
The clear does not shorten the acquisition. One whose shot starts stop before
``SHOT_COUNT`` of them have come is ended by writing ``SHOT_COUNT`` at or below
``STATUS.SHOTS``, as below.

``SHOT_COUNT`` may be written in Idle and in Acquiring, ``CTRL`` in every state, and the
other configuration registers only in Idle. Written in another state, the effect on the
current acquisition is undefined, although the next acquisition uses the new values.

In Acquiring the shots started are compared with ``SHOT_COUNT`` in every cycle, so a write
changes the running acquisition from the cycle in which it takes effect. A value above
``STATUS.SHOTS`` lets shots go on until that many have started, also when the current
shot was the last before the write. A value at or below ``STATUS.SHOTS``, 0 included, makes
the current shot the last, which ends by the rule above at the next shot start or at the
first cycle past the current shot's window, whichever comes first. When that cycle has
already passed, however long ago the shot starts stopped, the acquisition ends with the
first cycle whose shot start would come after the write. The shot start that ends the
acquisition starts nothing and is not counted, so ``STATUS.SHOTS`` gives the number of
shots summed into the spectrum and holds it through the readout. The readout, ``ACQ_DONE``
and the state after it are those of any acquisition.

The APB crossing leaves open the core cycle in which a write of ``SHOT_COUNT`` or of
``CTRL.ACQ_EN`` takes effect, so its order against a shot start near the transfer is free.
A shot start sampled more than two ``core_clk`` cycles before the ``apb_pclk`` edge at the
end of the write's setup phase comes first, and one sampled after ``apb_pready`` comes
after the write. One in between may come on either side. Against a ``SHOT_COUNT`` write at
or below ``STATUS.SHOTS``, a shot start that comes first begins one more shot, which becomes
the last, and one that comes after ends the acquisition. In both cases ``STATUS.SHOTS``
equals the shots summed. Against a write that clears ``ACQ_EN`` in Armed, a shot start that
comes first starts an acquisition, which runs to the end of its readout, and one that comes
after is ignored.

Bins, banks and queues
~~~~~~~~~~~~~~~~~~~~~~

The peaks of one cycle that are in the window and have the same bin are merged into one
update. Its intensity is the sum of theirs (at most 19 bits) and it counts as many peaks
as it merges. It keeps the lane of its first peak. Each bank has a queue of eight updates. In
each cycle:

#. the queue's head, if any, is issued to the bank;
#. the updates of the cycle for that bank are offered in lane order. With ``Q`` updates
   held at the start of the cycle, the first ``8 - Q`` are accepted. The slot freed by the
   issue in step 1 is not reused in the same cycle;
#. each update that is not accepted is dropped, and its peaks are added to that bank's
   ``QUEUE_DROPS``. Accepted peaks are added to ``PEAKS_ACCEPTED``.

The bank adds an issued update to its bin as an unsigned sum that saturates at
0xFFFFFFFF. Every issued update lands, whatever the spacing of updates to one bin. Updates
to one bin in consecutive cycles, from one or several cycles of peaks, give the same sum
as if they had been spaced out. Two peaks in one bin and one cycle are merged before the
queue, so they need one slot. With bins spread evenly over the banks, the block
sustains ``PEAK_LANES``/2 peaks per cycle without a drop, provided that no cycle holds
more than ``PEAK_LANES`` peaks. The lanes, not the banks, set that condition. At two lanes
a cycle with peaks at samples 0, 2, 4 and 6 loses the last two as lane drops, even when the
average rate is one peak per cycle.

Readout and clear
~~~~~~~~~~~~~~~~~

At the end of the last shot, the peaks that are still in the front end, the queues and the
bank pipelines are summed first, so every peak of the last shot's window is in the
spectrum. The block then sends bins 0 to 4095 in order on ``spec_data``, with
``spec_last`` on bin 4095. As each bin is read it is set to the clear value, which is
``CLEAR_VALUE``, or ``CLEAR_VALUE ^ bin`` when ``CTRL.TEST_PATTERN`` is set. With
``spec_ready`` held high the pass gives 4096 words on 4096 consecutive cycles. With
``spec_ready`` low the pass waits without a loss, and a word is never repeated or skipped.

After the transfer of bin 4095, ``ACQ_DONE`` counts one for an acquisition, and ``STATUS``
shows Armed or Idle within 16 cycles. Shot starts and peaks reach the state machine five
cycles after the pins, so those from the third cycle before that transfer on meet the new
state. The peaks from the end of the last shot to the fourth cycle before the transfer are
dead time, those beyond the last lane included. From the third cycle before the transfer
to the 16th after it, a peak is either a dead-time drop or ignored, and a shot start
either starts an acquisition or is ignored. A shot start from the 17th cycle after the
transfer on can start the next acquisition.

``CTRL.READ_START`` starts the same pass from Idle without an acquisition. Written in any
other state than Idle, as the write finds it, or together with ``ACQ_EN`` set, it is
ignored. The pass uses the ``TEST_PATTERN`` of the same write and the ``CLEAR_VALUE`` held
then. Both are read as each bin is written, so they must not change during a pass. A pass
started this way does not count in ``ACQ_DONE``. Three such passes test every bit of every
bank at both values: a pass with ``CLEAR_VALUE`` = P and ``TEST_PATTERN`` set, a second with
``CLEAR_VALUE`` = ~P, which reads back ``P ^ bin`` in every bin, and a third with
``CLEAR_VALUE`` = 0 and ``TEST_PATTERN`` clear, which reads back ``~P ^ bin`` and leaves the
banks at zero.

The clear after the core reset writes zero to all 4096 bins, one address of every bank in
each cycle, so it takes 512 cycles with eight banks and 1024 with four. Acquisition and
readout wait for it, and ``STATUS.CLEARING`` is set while it runs. A ``READ_START`` written
during the clear is ignored, and so is every shot start until the block is Armed. ``ACQ_EN``
set during the clear takes effect when the clear ends, and the block enters Armed within 16
cycles after that. After a core reset software therefore polls ``STATUS.CLEARING`` until it
reads 0 before it writes ``READ_START``, and ``STATUS.ARMED`` before the shots that it wants
summed start, rather than counting cycles.

Registers
---------

The registers are 32 bits wide at word addresses. Bits not listed read as zero and are
ignored on write. Unmapped addresses read as zero, ignore writes, and answer OKAY. The
counters are 32 bits, stop at 0xFFFFFFFF, and are cleared by the core reset and by
``CTRL.CLEAR_COUNTERS``. A counter that a write to ``CTRL.CLEAR_COUNTERS`` clears in a
cycle does not count that cycle's events.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - CTRL
     - RW
     - 0 ``ACQ_EN``, 1 ``TEST_PATTERN``, 8 ``READ_START``, 9 ``CLEAR_COUNTERS``
     - 0
     - Bits 8 and 9 act when written as 1 and read as 0.
   * - 0x004
     - STATUS
     - RO
     - 0 ``CLEARING``, 1 ``ARMED``, 2 ``ACQUIRING``, 3 ``READOUT``, 31:16 ``SHOTS``
     - 1
     - State as in the table above. ``SHOTS`` counts the shots started in Acquiring, holds
       its count through the readout, and reads 0 in Clear, Idle and Armed.
   * - 0x008
     - SHOT_COUNT
     - RW
     - 15:0
     - 1
     - Shots per acquisition. May also be written in Acquiring.
   * - 0x00C
     - WINDOW_START
     - RW
     - 23:0
     - 0
     - Start of the window in quarter samples.
   * - 0x010
     - BIN_SHIFT
     - RW
     - 2:0
     - 0
     - Bin width is 2^BIN_SHIFT quarter samples.
   * - 0x014
     - PEAK_THRESH
     - RW
     - 15:0
     - 0x0040
     - Signed peak threshold on merged samples.
   * - 0x018
     - SAT_CODE
     - RW
     - 11:0
     - 0xFC0
     - High-gain raw code from which the low-gain sample is used.
   * - 0x01C
     - GAIN_RATIO
     - RW
     - 15:0
     - 0x4CCD
     - Low-to-high gain ratio, unsigned 4.12 (4.8 nominal).
   * - 0x020
     - BL_SHIFT
     - RW
     - 3:0
     - 6
     - Baseline shift. A value below 4 is stored as 4, and above 10 as 10.
   * - 0x024
     - BL_THRESH_HG
     - RW
     - 11:0
     - 0
     - High-gain baseline gate, raw code. 0 stops the update.
   * - 0x028
     - BL_THRESH_LG
     - RW
     - 11:0
     - 0
     - Low-gain baseline gate, raw code.
   * - 0x02C
     - BASELINE_HG
     - RW
     - 15:0
     - 0
     - High-gain baseline, 12.4. A read gives the current value, a write seeds it.
   * - 0x030
     - BASELINE_LG
     - RW
     - 15:0
     - 0
     - Low-gain baseline, 12.4.
   * - 0x034
     - CLEAR_VALUE
     - RW
     - 31:0
     - 0
     - Value written into each bin as it is read out.
   * - 0x038
     - INFO
     - RO
     - 2:0
     - ``PEAK_LANES``
     - Number of peak lanes.
   * - 0x03C
     - BLOCK_ID
     - RO
     - 3:0 metal revision, 7:4 set, 15:8 base-layer revision
     - the set's value
     - Block identification, from release 1.5 (the ECO ``eco1``); see below.
   * - 0x040
     - PEAKS_ACCEPTED
     - RO
     - 31:0
     - 0
     - Peaks accepted into the bank queues.
   * - 0x044
     - LANE_DROPS
     - RO
     - 31:0
     - 0
     - Peaks beyond the last lane in Acquiring.
   * - 0x048
     - WINDOW_DROPS
     - RO
     - 31:0
     - 0
     - Peaks outside the window in Acquiring.
   * - 0x04C
     - DEAD_DROPS
     - RO
     - 31:0
     - 0
     - Peaks in the dead time after an acquisition.
   * - 0x050
     - ACQ_DONE
     - RO
     - 31:0
     - 0
     - Completed acquisitions.
   * - 0x060 + 4 n
     - QUEUE_DROPS n
     - RO
     - 31:0
     - 0
     - Peaks dropped at the full queue of bank n, n = 0 to 7. With four banks, n = 4 to 7
       read zero.

Block identification
~~~~~~~~~~~~~~~~~~~~

``BLOCK_ID`` is release 1.5's change, made as the functional ECO ``eco1`` on each set's
release 1.4 layout. It tells chip software which set and which silicon revision it runs on:

.. list-table::
   :header-rows: 1

   * - Set
     - Bits 15:8, base-layer revision
     - Bits 7:4, set
     - Bits 3:0, metal revision
     - ``BLOCK_ID``
   * - ``plumbago`` (two lanes, 120 MHz)
     - 1
     - 1
     - 0
     - 0x0000_0110
   * - ``plumbago_four_lane`` (four lanes, 120 MHz)
     - 1
     - 2
     - 0
     - 0x0000_0120
   * - ``plumbago_140mhz`` (two lanes, 140 MHz)
     - 1
     - 3
     - 0
     - 0x0000_0130
   * - ``plumbago_square`` (two lanes, 120 MHz, square outline)
     - 1
     - 4
     - 0
     - 0x0000_0140
   * - ``plumbago_four_bank`` (two lanes, 120 MHz, four banks)
     - 1
     - 5
     - 0
     - 0x0000_0150

Bits 31:16 read zero, and writes are ignored. The register follows every other register's
rules in reset and across the APB crossing. A value counts only with an OKAY response: the
first access after a core reset alone can end with ``apb_pslverr`` high and a zero word (see
Resets), and software then reads it again. An OKAY read of 0 means a block from before
release 1.5, whose word 0x00F is unmapped. The metal revision is stepped by a later
metal-only change; the base-layer revision by a new layout.

Four-bank derivative
~~~~~~~~~~~~~~~~~~~~

``plumbago_four_bank`` holds the spectrum in four banks of 1024 bins instead of eight of 512.
What software and the spectrum link see differs only where the table says.

.. list-table::
   :header-rows: 1

   * - Item
     - Eight banks
     - Four banks
   * - Bank of bin b, bank address
     - b mod 8 (bits 2:0), b / 8 (bits 11:3)
     - b mod 4 (bits 1:0), b / 4 (bits 11:2)
   * - Queue per bank
     - eight updates
     - eight updates
   * - Clear after the core reset
     - 512 cycles
     - 1024 cycles
   * - ``QUEUE_DROPS`` n
     - n = 0 to 7 count
     - n = 0 to 3 count, 4 to 7 read zero
   * - ``BLOCK_ID``
     - by set, as above
     - 0x0000_0150 (set 5)
   * - ``INFO``
     - lane count
     - lane count, 2

The pass still gives bins 0 to 4095 in 4096 cycles, and the sustained rate with bins spread
evenly is still ``PEAK_LANES``/2 updates per cycle. Updates to different bins of one bank
meet twice as often as with eight banks, and the queues take them up. Software written for
the eight-bank block runs unchanged if it polls ``STATUS`` after a core reset, as section
Readout and clear asks, rather than counting 512 cycles.

APB transfers
-------------

The APB slave follows the AMBA APB protocol with wait states. Each register lives in the
core domain, so every transfer crosses to ``core_clk`` and back, and ``apb_pready`` stays
low until the core has done the access. The slave takes each access from its setup phase.
A transfer takes 5 or 6 ``apb_pclk`` cycles, counting its setup phase and the cycle with
``apb_pready`` high, or 6 or 7 when its setup phase directly follows the previous
transfer's cycle with ``apb_pready`` high (12 to 17 ``core_clk`` cycles at 120 MHz). If
``apb_pclk`` stops in the cycle after a cycle with ``apb_pready`` high, a transfer whose
setup phase is that cycle or the next can take one cycle more. One transfer is
outstanding at a time, and transfers take effect in the order of the bus. A read returns
the register as it was in one core cycle, so a counter is never torn. ``apb_pslverr`` is
high only in the cases below.

Samples and shot starts 9 or more ``core_clk`` cycles before the ``apb_pclk`` edge that
ends a transfer's setup phase come before the transfer, in what it reads, what it clears
and the state that it finds, and those after ``apb_pready`` come after it. Those in
between may come on either side. A shot start against a write of ``SHOT_COUNT`` or
``CTRL.ACQ_EN`` has the closer bound given in section Shots and acquisitions.

Resets
------

Both resets are asynchronous on assertion, and each is released through a two-flop
synchronizer in its own domain. In ``scan_mode`` the reset ports reach the flops
directly.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` resets the configuration, counters, baselines, front end, queues, bank
pipelines and readout, and starts the clear. ``spec_valid`` is low from the assertion
until the clear has ended, and samples and shot starts are ignored over the same time.
The bank contents are not kept. The APB side sees the core reset through its own
synchronizer:

- a transfer started while the APB side sees the core reset ends with ``apb_pslverr`` high
  and changes nothing in the core;
- a transfer in progress when the core reset is asserted ends with ``apb_pslverr`` high,
  unless the core had already done the access. Such a transfer can end OKAY if its
  ``apb_pready`` comes within 2 ``apb_pclk`` cycles of the assertion, and the reset then
  clears what it wrote;
- a transfer that starts once the APB side sees the release is done normally. Around the
  release, within 3 ``apb_pclk`` cycles of it, a transfer ends either with an error and no
  effect, or normally;
- after its reset the core ignores a request that is already high until it has been seen
  low, so no access is done twice.

APB reset alone
~~~~~~~~~~~~~~~

``apb_presetn`` resets the APB side only. ``apb_pready`` and ``apb_pslverr`` are low during
the reset, and acquisition, readout and the registers are unaffected. A transfer cut by
the reset is done in the core exactly once or not at all, with its own address and data.
After the release the slave starts no new access until the core's acknowledge of the cut
one is low, so the first transfer after the release may take a few cycles longer. No
transfer completes while ``apb_presetn`` is low.

Scan
----

In functional operation ``scan_en`` and ``scan_mode`` are low, and ``scan_out`` is zero until
the chains are stitched in the layout. The layout's chains are described in the block
specification.
