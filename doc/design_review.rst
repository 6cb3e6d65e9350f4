Plumbago-PSA design review
==========================

The plan was reviewed before any design work by working concrete cases through it by
hand, against the kit's Liberty and LEF, and recomputing its budgets. Nothing was run.
Each finding below has a failing case, and each was accepted and fixed in the plan, so the
block specification and the interface note carry the fix. The last column names what
covers it: a run of the testbench (``+test=...`` in ``tb/plumbago_tb.sv``), a flow step, a
sign-off check or one of the project's scripts. Their results are in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Four peaks per cycle to four addresses of bank 0 (bin shift 0, peaks at samples 0,
       2, 4, 6) fill the queue in the third cycle. With entries accepted in any order, the
       RTL and the model can drop different bins with equal counters, and the bit-exact
       spectrum check fails.
     - serious
     - Entries are accepted in lane order and the highest lanes are dropped. A merged
       entry carries its peak count, and the drop counters count peaks.
     - ``+test=bank_conflict``, bin by bin and counter by counter against the model,
       with bursts long enough to fill a queue at two lanes
   * - R2
     - A baseline gate taken relative to the baseline never opens from a baseline of 0
       after reset with samples near 2048, and every merged sample reads about +2048. At
       shift 10 a rise below 64 codes is lost to the arithmetic shift, so the baseline can
       lock low.
     - serious
     - The gate is an absolute raw code per channel. Software can seed the baseline. The
       settling bias of up to 2^(shift-4) codes below the input is specified.
     - ``+test=baseline``, shifts 4 and 10 from reset and across an offset step
   * - R3
     - With the front-end clock gate closed while waiting for the next shot start, the
       shot-start register never clocks, acquisition never resumes and the baseline
       freezes.
     - serious
     - Capture and baseline run on the free clock. The front-end gate is open whenever
       the state is not Idle, the wait for a shot start included.
     - ``+test=rounds``, several acquisitions and readouts with ``ACQ_EN`` held. The
       testbench does not reach the gate's enable; with the gate shut while armed, the
       second acquisition would never start and the run would fail
   * - R4
     - The SRAM's data and address hold times are about 1.0 ns at the slow corner and
       0.4 ns at fast. ``wr_q`` to ``B_DIN`` has about -0.3 to -0.4 ns of hold slack at slow
       even with the early SRAM clock, on about 330 to 400 pins, while hold was repaired
       only at fast.
     - serious
     - Hold is repaired with both corners loaded and checked at slow and fast. Each SRAM
       input gets about 0.35 to 0.45 ns of delay at slow, paid from its setup slack.
     - hold repaired at slow and fast together in ``flow/cts.tcl`` and
       ``flow/route.tcl`` (margin 0.15 ns), and the sign-off hold slack at both corners
       (+0.274 ns at slow and +0.090 ns at fast in run 007)
   * - R5
     - An APB reset during a write clears the held address and data after the core has
       seen the request, so the core writes 0 to address 0. A core reset during a read
       clears the read data and acknowledge mid-flight, and the access ends OKAY with 0. A
       request still high after a core reset runs again.
     - serious
     - Held address, write data and read data have no reset. After its reset the core
       ignores a request until it has been seen low. The APB side sees the core reset and
       ends the access with ``apb_pslverr``. ``core_rst_n`` is held for at least three
       ``apb_pclk`` cycles.
     - ``+test=core_reset`` and ``+test=apb_reset``, each reset alone in mid-traffic with
       an access in the first cycle after it ends
   * - R6
     - A memory test of two passes (0x55555555, then 0xAAAAAAAA) never reads 0xAAAAAAAA
       back, so a stuck-at-0 on an odd bit escapes. Every word holds one value, so aliased
       addresses are invisible.
     - serious
     - A test pass writes the clear value XOR the bin index. Three passes: pattern,
       inverse, zero.
     - ``+test=memtest``, both values read in every bin
   * - R7
     - With the end of the last shot taken at capture, about seven cycles of its peaks are
       still in the front end when the drain starts, and they are dropped as dead time.
     - minor
     - The end-of-shot marker travels with the data, and the drain starts when it leaves
       the crossbar.
     - ``+test=last_shot``, peaks in the last cycles of the window reach the spectrum
   * - R8
     - Two banks' queues and pipelines in a 200 um channel are about 96,000 um2 in
       110,000 um2 after keep-outs, 85 to 100% after the tree, while the centre sits near
       21%. The channels cannot grow within 53% and 2.2 to 1.
     - serious
     - Queues, insertion steering and head selects move to the centre beside each
       channel mouth. The channels hold only the read-modify-write pipelines.
     - placement density and congestion of the placed run (the first routed layout's
       congestion is in run 003), and ``scripts/check_floorplan.tcl`` on keep-outs and
       utilization
   * - R9
     - At a realistic clock slew of 0.2 to 0.35 ns the SRAM's clock-to-``DOUT`` is 6.62 to
       6.65 ns, not 6.56 ns, which leaves about 0.8 ns on the read path, not 1 ns.
     - minor
     - Figures restated. The SRAM clock pins get their own buffers for a sharp edge, and
       the early SRAM clock stays.
     - ``scripts/bank_slack.tcl``, update loop and SRAM read slack of every bank at the
       slow corner with OCV
   * - R10
     - Metal1 rails and Metal5 straps both run horizontally, so Metal5 cannot strap the
       rails.
     - minor
     - The rails connect to TopMetal1 through via stacks. Metal5 straps stand only over
       the SRAMs, where they cross the Metal4 supply pins and join TopMetal1.
     - sign-off grid and IR-drop checks

The review also worked through these and found them sound: the forwarding depth of three
sums (the same-edge read and write included), at most four peaks per cycle, the
two-comparison centroid, the field widths, the exact 12.4 mean, 4096 bins in 4096 cycles,
the SRAM area, the outline and utilization (core about 2.88 by 1.31 mm at 53%), the column
height, the pin pitch on both edges, the port budgets, the crossbar and readout wire
lengths, and the IR drop with feeds at a 150 um pitch. The outline has since been derived
again from the synthesized cell area (block specification, section Floorplan).

The same-bin burst on every lane into every bank (``+test=same_bin_burst``) is a
deliverable of its own and is not tied to one finding. The other testbench runs
(``+test=workload``, ``+test=backpressure``, ``+test=readout_rate``) and the scan shift
and four-state reset scripts (``scripts/scan_shift.sh``, ``scripts/xcheck_reset.sh``) cover
no finding of this table.

Changes since the review
------------------------

Four changes to the plan came after the first review. They were reviewed in the same way,
by working cases by hand against the requirements, the block specification and the
interface note, with nothing run. The findings follow the list of changes.

- ``PEAK_LANES`` is 2, the lane count nearest the planned size (run 001). The sustained
  rate is one peak update per cycle, and a cycle of more than two peaks gives lane drops.
- The channels are 180 um, not 200 um, to keep the outline near 2.2 to 1 with the
  synthesized cell area (run 005). The channel density figures of R8 were worked for the
  wider channel.
- Metal5 straps stand only over the SRAMs. Over the cells they cut off the rails' via
  stacks next to them, so the cells are fed through the rails and TopMetal1 alone
  (block specification, section Power grid).
- The synchronized core reset and ``scan_en`` are balanced buffer trees of fanout 8
  (run 004).

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - At two lanes, drops depend on the peaks in each cycle, not on the average rate.
       Four peaks at samples 0, 2, 4 and 6 every fourth cycle average one peak a cycle
       with bins spread evenly, yet two of each four are lane drops (50%). A random stream
       of non-adjacent peaks at one a cycle puts more than two peaks in 3.9% of cycles and
       loses about 4%. Four lanes lose neither. The requirements' "two peak updates per
       cycle" holds only at four lanes.
     - serious
     - No change to the design. The lane count follows the planned size, as the
       requirements allow (two to four lanes, half the lane count sustained). The
       interface now states the condition for no drops (no cycle with more than
       ``PEAK_LANES`` peaks), and the lane drops are counted. Four lanes would cost about
       7,000 logic cells and a 3.0 mm wide die; that choice is the customer's.
     - ``+test=workload`` (``PEAK_LANES`` peaks in every second cycle since run 024, none
       dropped) and ``+test=bank_conflict``
       and ``+test=same_bin_burst`` (four peaks a cycle, lane drops counted against the
       model)
   * - R12
     - The throughput goal at two lanes (1000 updates per 1000 cycles) equals the rate the
       workload offers, so the goal is met with no margin, and an empty cycle in the
       measured window would put it below.
     - minor
     - None in the design. The measured window holds steady traffic only, and the bench
       checks that every offered peak is accepted. A higher offered load (up to two peaks
       in every cycle) is within the lanes and the banks but is not measured. Since run
       024 the window offers ``PEAK_LANES`` peaks in every second cycle, the same average.
     - ``+test=workload``
   * - R13
     - The IR budget of 3% was given to the block whole, while the chip's TopMetal2 drop
       adds to it, so block and chip together could exceed 3%.
     - minor
     - The integration notes give the block a share of half the budget (1.5%, 18 mV per
       rail) and state the 150 um TopMetal2 pitch as the chip's side of the assumption.
       The block's measured drop is 0.114% (1.37 mV).
     - sign-off ``ir`` check (run 007)
   * - R14
     - Both sign-off modes hold ``scan_en`` by case analysis, so its five-level tree has
       no timed path there. The tree's cells are held against repair.
     - minor
     - The flow leaves ``scan_en`` free with a 40% input delay, so the tree is timed in the
       flow, and the tree builder reports its depth, insertion delay (2.04 ns at slow) and
       slack (+1.57 ns at slow, +0.64 ns hold at fast) for every run. A shift-mode budget
       of about 23 ns leaves it far inside.
     - ``5_final_trees.rpt`` of each layout, scan shift simulation

The same review found the 180 um channels sound (about 114,000 um2 of rows between the
keep-outs against about 52,000 um2 for two banks' pipelines), the grid's drop and current
density sound at the block's power (under 1 mV per net worked by hand), with one caveat on
the current limit of a two-cut via stack, which depends on the unit the technology LEF's
limit is read in and is not judged by the sign-off command, and the reset tree sound
(about +4.3 ns of recovery at slow and +1.1 ns of removal at fast, worked by hand).

Second review of the plan
-------------------------

A second review worked cases through the plan and the requirements by hand, with nothing
run. The four cases below held for the plan as written. Each was given a directed test or
an extension of one (commit 8306223), run on the design as it then stood (commit 29be288),
where all four passed, and once more on a scratch copy of the RTL with the plan's
behaviour put back, where each failed. The scratch copies were not committed.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R15
     - The plan opens the front-end clock gate only while acquisition is enabled, yet the
       end-of-last-shot marker travels through that gated pipeline. Clearing ``ACQ_EN``
       with the marker three stages short of the crossbar stops it there, so the drain
       and readout never start, and the next acquisition begins with the old samples and
       the old marker. A clear in mid-acquisition leaves partial sums in the banks.
     - serious
     - Already in the design through R3: the gate follows the state, not ``ACQ_EN``, and
       the state reaches Idle only after the readout. The end marker itself is made by
       the state machine and carried on the free clock, while the shot starts and the
       lane data pass the gated stages. A clear in Acquiring lets the acquisition finish
       with its readout. The interface note now says so, and that an acquisition whose
       shot starts stop is ended only by the core reset.
     - ``+test=stop``: clears during the first of two shots, at five points 5 cycles apart
       around the end of the last shot, and in the readout, each followed by a new
       acquisition. With the gate following ``ACQ_EN`` the run hangs, and the sweep points
       alone give frozen peaks summed again and wrong dead-time counts
   * - R16
     - A write's request has just reached the core synchronizer when ``apb_presetn`` falls
       5 ns before an ``apb_pclk`` edge, while the reset master's PSEL is still high and its
       PADDR and PWDATA are part-way to new values. A load enable of PSEL, no request and
       no acknowledge opens at that edge, and the core writes the mixture.
     - serious
     - The stated timing already passed, because the acknowledge synchronizer resets high.
       The enable was still a product of terms that the reset both opens and closes, so a
       reset within the reset tree's skew of an edge could open it for a moment. The held
       registers now load behind one register that the reset clears (commit 8b3ee36).
     - ``+test=apb_reset``: 15 cut writes with PSEL held and the bus moving for 9 ns after
       the reset, which falls 5 ns before the first, second or third edge after the setup
       phase, at five clock phases. With the acknowledge synchronizer reset low, the write
       at the first edge lands a mixture in 3 of 5 phases. The skew window cannot be
       simulated without delays, and rests on the enable being a register output.
   * - R17
     - If every test pass writes the clear value XOR the bin index, the third pass with a
       clear value of zero leaves each bin holding its own index, and the next spectrum
       adds to that ramp.
     - serious
     - Already in the design: ``CTRL.TEST_PATTERN`` selects the XOR for each pass, and the
       third pass runs with it clear and ``CLEAR_VALUE`` zero (interface note, Readout and
       clear).
     - ``+test=memtest``: a fourth pass reads zero in all 4096 bins, and so does the
       acquisition after it. With the XOR always on, bin 1 reads 1
   * - R18
     - At window start 0 and bin shift 5, a peak at sample 0 of cycle 4096 with samples
       80, 100 and 10 centroids to position 131071, bin 4095. With the last shot ended at
       cycle 4096, where the window has passed, it is lost as dead time in the last shot
       only.
     - minor
     - Already in the design: the last shot ends at the first cycle with
       ``32 c >= WINDOW_START + 4096 * 2^BIN_SHIFT + 2``, which allows for the largest
       negative offset.
     - ``+test=last_shot``: this exact peak lands 190 in bin 4095, and a peak at cycle
       4097 with offset -2 counts as dead time. With the end one cycle early the bin
       reads 0. The run also keeps the same edge at bin shift 0

The fix of R16 changes the APB slave alone. It was worked through by hand against the
cases of R5 and R16, with these results. The enable is closed from the edge that raises
the request until the acknowledge is seen, and from an APB reset until the handshake is
idle, so a cut request keeps its held values for as long as the core may read them. An
access failed by the core reset reopens the enable only while the core is in reset and
reads nothing. The transfer length is unchanged, and the first transfer after an APB
reset starts one cycle later. The reset runs of the bench pass on it (runs 010 and 011).

Review of the plan for release 1.1
----------------------------------

The plan for release 1.1 proposed an ECO that adds a stop bit, so that software can end an
acquisition whose shot starts have stopped, which the interface note then left to the core
reset. The review of that plan found the five faults below, each with its failing case.
No ECO is made. The RTL stays as released, and the interface note now defines a write to
``SHOT_COUNT`` in Acquiring (section Shots and acquisitions). E3 to E5 therefore apply to a
later ECO only.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``SHOT_COUNT`` is 1000, a shot starts every 12,000 cycles and the windows are 16,384
       cycles long. The ECO's stop bit is set in shot 300. At shot start 301 the window of
       shot 300 has not passed, so the stop flag ends the acquisition there, but the flag
       is outside the last-shot term and the shot counter still counts. ``STATUS.SHOTS``
       reads 301 while 300 shots were summed.
     - serious
     - A stop must act through the last-shot term that both ends the acquisition and
       stops the count. A ``SHOT_COUNT`` write (E2) does so by construction.
     - the shot-count cases of ``+test=stop``: ``SHOT_COUNT`` 40, shots 188 cycles apart
       in 256-cycle windows, and ``SHOT_COUNT`` written 1 in shot 12. Shot start 13 ends
       the acquisition uncounted, and ``STATUS.SHOTS`` and the tally bin both give 12
   * - E2
     - The released RTL compares the shots started with ``SHOT_COUNT`` in every cycle, and
       its stopped time base keeps the window-passed term true. Writing ``SHOT_COUNT`` 1 in
       Acquiring once the shot starts have stopped and the last window has passed
       therefore ends the acquisition in the next cycle, with the readout, ``ACQ_DONE``
       and next state of a full one, and the model does the same. The premise that only
       the core reset ends such an acquisition was false, and a stop bit would add a
       second way to do the same.
     - serious
     - No ECO. The interface note defines a ``SHOT_COUNT`` write in Acquiring, with the
       cycle it ends in, the shots it counts and its order against a shot start, and the
       open item is closed. The note of R15 that only the core reset ends such an
       acquisition no longer holds.
     - the shot-count cases of ``+test=stop``: writes in mid-shot, lowered and raised,
       after the shot starts stop with the window open and passed, and with a shot start
       moved cycle by cycle across the write until both orders occur, each against the
       model bit for bit, with one ``ACQ_DONE`` and Armed or Idle after
   * - E3
     - A ``core_clk`` register added by the ECO beside the APB slave and stitched into the
       nearest chain joins the ``apb_pclk`` chain. In scan shift the ``core_clk``
       insertion delay is about 1.1 ns later at the slow corner, so the new flop captures
       the bit shifted in on the same edge. The crossing's hold false path from the APB
       registers to ``core_clk`` also hides this path from hold repair.
     - serious for an ECO
     - None in this release, which makes no ECO. A register added by a later ECO joins a
       chain of its own clock, and the first one added goes to the shortest chain.
     - for a later ECO, the scan shift simulation (``scripts/scan_shift.sh``) and the
       chain domain check (``scripts/scan_chains.py``) on its netlist
   * - E4
     - An ECO configuration under its own name needs a locked limits file of that name.
       One under the released name shares its build folder, record rows and pending keys
       with the release.
     - minor
     - Any later ECO or derivative gets its own locked limits file before work starts.
     - the lock check of that configuration (later ECO)
   * - E5
     - Size goals for an ECO set from the difference of two synthesized netlists leave
       out the clock, reset, ``scan_en`` and chain connections of every new register,
       about five nets each.
     - minor
     - Such goals are set from the difference plus those connections and the timing
       repair, with a stated margin.
     - the sign-off goals of that ECO (later ECO)

The shot-count cases pass on the released RTL. On two scratch copies of the RTL, one that
takes ``SHOT_COUNT`` once at the first shot start and one that counts the shot start ending
the acquisition, it fails. The scratch copies were not committed.

Review of the plan for release 1.2
----------------------------------

The plan for release 1.2 adds the four-lane derivative ``plumbago_four_lane`` beside the
released block (block specification, section Four-lane derivative). Its review worked
cases through the plan against the requirements, the released project and the sign-off
command's help, with nothing run. It recomputed the outline, the queue at four lanes, the
define's path into every build and the IR margin, and found two minor faults, both taken
into the plan. It left open the grid current density at twice the bank activity, mutant
survivors at four lanes and the CI time of two variants, which the runs below measure.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ``cells`` setting of 85,000 for the derivative would be a ceiling of 127,500
       synthesized cells, since the size check allows 1.5 times the setting. The
       requirements' 31,000 cells were estimated for four lanes, and the released setting
       of 62,000 (bar 93,000) already holds the four-lane count of about 46,000.
     - minor
     - The derivative keeps ``cells = 62000``.
     - the size check of ``plumbago_four_lane`` (46,407 synthesized cells, run 023)
   * - F2
     - The workload offered two peaks in every cycle, which two lanes also sustain. At
       four lanes, lanes 2 and 3 and the four-entry queue insertion never worked in the
       measured window, the two-lane RTL gave the same 2000 updates per 1000 cycles, and
       the power activity left the added lanes idle. The throughput goals could not tell
       four lanes from two.
     - minor
     - The workload offers ``PEAK_LANES`` peaks in every second cycle, bins spread evenly,
       so the average stays ``PEAK_LANES``/2 for both variants. The testbench is locked
       after this change, before closure.
     - ``+test=workload`` on both variants; the four-lane stimulus on the two-lane build
       drops peaks (run 024)

Review of the plan for release 1.3
----------------------------------

The plan for release 1.3 gates the clocks of registers that mostly hold, in both variants,
to cut the sign-off power by 20% (block specification, sections Clock gates for power and
Power). Its review recomputed the saving from the Liberty's clock pin energy and the
register counts, and worked the enables through the RTL, with nothing run. It found one
serious and four minor faults, all taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At about 21 fJ a cycle for a held scan flop and up to 2 uW of leaf tree a sink,
       the planned groups save about 9.1 mW at two lanes against the 8.32 mW needed, and
       about 9.9 mW at four against 10.21 mW. The target was set before any measurement,
       and the sign-off command gives no power before routing.
     - serious
     - The event counters join the gated groups. Release 1.2's per-instance power is
       split by unit and register group before the RTL changes, as a go or no-go for each
       variant. Each RTL attempt is judged on a full layout.
     - ``make power-groups`` on run 034 (specification, section Power: 17.2 mW
       recoverable at two lanes, 17.9 mW at four); ``power_mw`` of each variant's
       sign-off run against 33.26 and 40.84 mW (runs 035 and 036)
   * - P2
     - The crossbar's compare and merged registers and the queue's issue register load in
       every cycle with no mux, and ``lane_bin[0]`` is forced to 0 in the cycle after its
       lane empties. A register gated by its valid then holds an old value where it used
       to load, so the rule that the enable covers every load does not hold for it.
     - minor
     - Such registers are gated by their valid and hold while empty, and every reader is
       proved to be qualified by that valid.
     - ``make gate-proofs``: the gated crossbar against release 1.2's with the merged
       lanes compared only while valid, and each gated queue with its bank against
       release 1.2's fed zero on empty lanes, up to the SRAM pins; narrowed enables
       differ (run 035)
   * - P3
     - A gate opened wider than the load condition, with the hold mux kept, reloads the
       old value when its enable is stuck open, so no port shows the fault. The testbench
       is locked, a pending row fails ``--release``, and the control mutant bar has a
       margin of four.
     - minor
     - Each enable is the registers' own load condition and the hold mux is dropped, so
       a stuck-open enable loads new data and shows at the ports.
     - the sign-off bench, coverage and mutant checks on the first gated RTL of both
       variants (run 035)
   * - P4
     - The plan of release 1.1 allows RTL changes after freeze only as functional ECOs,
       and release 1.3 changes six RTL units.
     - minor
     - A release whose plan changes the RTL for a reason from a report may do so. The
       reason here is the power report of run 034. The RTL is frozen again once the gates
       are in, before closure.
     - the lock check with the testbench in the lock and the RTL out of it (6 files,
       LOCK PASS)
   * - P5
     - The sign-off power books 1.31 mW for the eight SRAMs, where the SRAM data (36.0 pJ
       a read, 42.3 pJ a write) gives several mW at the workload's rate, so a cut of
       8.3 mW is a smaller share of the silicon's power than of the sign-off figure.
     - minor
     - The target stays on the sign-off figure, and the release notes give a total with
       the SRAMs at their data's energies beside it, as an estimate.
     - the power tables of the release notes, sections Release 1.3 and Release 1.4
       (``scripts/sram_energy.py``)

Review of the plan for release 1.4
----------------------------------

The plan for release 1.4 closes the two-lane block at 140 MHz as a third configuration,
``plumbago_140mhz``, with the released outline, pins, macros and grid (block specification,
section 140 MHz speed grade). Its review worked cases through the plan against the
released RTL, testbench, constraints, scripts and run records, the SRAM's Liberty and the
sign-off command's help, with nothing run. It found three serious and three minor faults,
all taken into the plan.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A shot start at the pins reaches the acquisition state machine on the fifth core
       edge, and the locked shot-count test counts a shot only if a ``SHOT_COUNT`` write
       lands more than two cycles after it. A stage added in the merge or the peak
       detector moves the shot to the sixth edge, after the write, so ``STATUS.SHOTS``
       reads 3 for 4 and the bench fails in all three configurations. The plan held the
       front end's latency to be invisible at the ports.
     - serious
     - A stage added ahead of the state machine is bypassed by the shot flag, with the
       cycle marks delayed by the same count; the baseline recurrence stays one cycle.
     - The unit table showed no front-end unit short at 7.143 ns, so no stage was added
       and the RTL is that of release 1.3 (run 038). The locked bench, whose
       ``+test=stop`` run holds the shot-count test, passes at 7.143 ns in the speed
       grade's sign-off runs and at 8.333 ns in the released block's (runs 039 and 040).
   * - S2
     - The released bank already registers the forwarding compare as one-hot selects, so
       the plan's loop measure gains nothing. The worst loop (bank 6) was estimated at
       +0.108 ns at 7.143 ns, +0.037 ns with fill, below the plan's 0.2 ns at placement.
     - serious
     - The loop's cell and wire split at 7.143 ns decides the change; the target is
       0.27 ns at placement in every bank and positive at sign-off.
     - ``make unit-table``: loop slack +0.617 ns or more in every bank after the tree at
       placement, 5.31 to 5.69 ns of cells and 0.01 to 0.15 ns of wire (run 038);
       ``make bank-slack`` on the sign-off extraction: +0.845 ns worst (bank 2, runs 039
       and 040). The RTL did not change.
   * - S3
     - A table taken at placement with ideal clocks on register data pins alone reads the
       bank pipelines at -0.526 ns whatever the SRAM clock lead, and would send registers
       into the read path, where one more stage makes the readout's credit round trip six
       cycles against five credits. The gates' enable pins, which lose about 0.55 ns once
       the tree exists, were missing.
     - serious
     - The table is taken after the tree with propagated clocks, and includes the gate
       enable and SRAM input pins and the output ports. The bank pipelines and the
       readout take no added stage.
     - ``scripts/unit_table.tcl`` through ``make unit-table`` (specification, section
       140 MHz speed grade; run 038)
   * - S4
     - CI took 21 min 27 s for two configurations, and each CI step ran once per
       configuration, so a third adds synthesis, placement, the early check and the
       equivalence proof. The plan's 20 minutes was not backed by a measurement.
     - minor
     - The speed grade runs only its flow through placement, its early check, its
       equivalence proof, the floorplan check and the scan shift, since its RTL and bench
       are the released block's; the three configurations run side by side.
     - ``.ci/run`` on a fresh clone with an empty HOME: 10 min 30 s (run 038) and
       11 min 43 s on the release commit (run 040), three configurations
   * - S5
     - The floorplan check fails outside 53 +- 2% utilization, and the plan left the speed
       grade's utilization open.
     - minor
     - The speed grade keeps 53 +- 2%, about 79,600 um2 for added registers and upsizing.
     - ``make check-floorplan VARIANT=plumbago_140mhz``, in CI: 52.8% placed (run 038)
   * - S6
     - The functional constraints set the core period to 8.333 ns themselves, so the
       sign-off ``sdc`` check would fail against 7.143 ns.
     - minor
     - The constraints take the period from ``PLUMBAGO_CORE_PERIOD``, 8.333 ns without it,
       and the crossing bound and scan port delays follow it; each configuration sets it.
     - the ``sdc`` check of all three configurations (runs 038 to 040)

Review of the plan for release 1.5
----------------------------------

The plan for release 1.5 adds the read-only register ``BLOCK_ID`` and spare cells to all
three sets, as the functional ECO ``eco1`` on each set's release 1.4 routed database (block
specification, section Release 1.5). Its review worked cases through the plan against the
requirements, the released register file, APB slave, testbench, proofs, scripts and run
records, and the sign-off command's help on ECOs, with nothing run. It found four serious
and five minor faults, all taken into the plan. It found sound the address (0x03C is free
and not aliased), the spare area, the utilization after the ECO, the 2% of the record for
the cell area, and the read path's timing under the crossing bound.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The kit models a tie-low cell as the constant 0, which release 1.4 reads at word
       0x00F. A register-by-register comparison flags only the ``read_data`` bits whose
       value is 1 (bits 4 and 8 in ``plumbago``), so an ECO that copies only those cones
       leaves the revision wrappers unconnected, and ``equiv`` and ``rtl`` still pass.
     - serious
     - The four revision bits are named as changed whatever the comparison says. An own
       check traces each revision bit from ``read_data`` to its own tie cell in the final
       netlist and finds the other cell of the pair beside it.
     - ``make revision-bits`` in each ECO configuration's sign-off steps, and
       ``make revision-bits-fault``, which cuts bit 2's tie input in a copy of the final
       netlist and passes only if the check then fails on that bit (runs 041 to 043)
   * - T2
     - The gate and mutant proofs compare the register file with release 1.2's copy at
       every output, and the own simulations compile the RTL with the clock gate model
       only. Edited in place, a read of word 0x00F gives 0x110 against 0, the proofs
       report a difference, and the tie cells have no model.
     - serious
     - The frozen RTL and its proofs stay unchanged. The copy's proofs run the copy's
       scripts (``eco/eco1_tests.patch``), whose register-file miter presents a read of
       word 0x00F to both copies as a read of the unmapped word 0x3FF, and the copy brings
       own models of the two tie cells.
     - ``make gate-proofs`` and ``make mutant-proofs`` on each ECO variant, and the X
       check and late run on the copy, in ``make signoff`` (runs 041 to 043); CI on the
       frozen RTL
   * - T3
     - The plan edited ``rtl/`` and ``tb/`` in place, against the requirements' ECO rule.
       From a clean checkout the base would then be a new layout of the new register file,
       and the ``[frozen]`` start would be wrong; run 040 kept no database before fill.
     - serious
     - ``rtl/``, ``tb/`` and ``tests/`` stay at release 1.4 and the testbench lock stays.
       The RTL and test changes are patches in ``eco/`` applied to a copy. The base is
       rebuilt through fill and its netlist and filled DEF are checked against run 040
       before the ECO starts from the database before fill.
     - ``make base-check`` (``eco/base_run040.sha256``) and each ECO configuration's
       ``frozen`` check (runs 041 to 043)
   * - T4
     - The cone of ``read_data[4]`` holds the held-address decodes that the write enables,
       ``read_start``, the baseline writes and ``clear_counters`` also use. Removing the old
       cones stops a ``SHOT_COUNT`` write and ``CLEAR_COUNTERS``.
     - serious
     - The patch ORs a decode of word 0x00F with each changed bit's value into its D input
       and keeps the old read mux. No base cell is removed.
     - ``equiv`` and the bench in each ECO configuration; ``[frozen]`` placement with the
       goals ``cells_moved`` and ``cells_removed`` at 0
   * - T5
     - The first access after a core reset alone ends with ``apb_pslverr`` and a zero word,
       so "a read of 0 means an older block" is false for that read, and a bench that
       expects the value there fails.
     - minor
     - The value counts only with an OKAY response. The bench accepts the error at that
       access and reads again.
     - the bench's reset cases in each ECO configuration
   * - T6
     - The spare flip-flop's reset pin is active low, and the group held only a tie-low
       cell, so "reset tied inactive" could not be wired.
     - minor
     - The group holds a tie-high too, and the spare flop's reset is held asserted, so its
       output is a known 0.
     - ``flow/spare_cells.tcl``; the ``frozen`` clock-tree item with the spare flops listed
       under ``except`` (clock pin on a tie-low), ``electrical`` and ``structure``
   * - T7
     - The own floorplan and chain check fails any scan flop on no chain and any plain flop,
       so spare flops fail it either way, and it read only the base's placed DEF.
     - minor
     - The check and the chain tracer of the scan shift skip spare instances by name, and
       the check runs on each ECO configuration's final DEF.
     - ``make check-floorplan`` and ``make scan-shift`` on each ECO variant
   * - T8
     - A metal-only trial that moves revision bit 0 to its tie-high makes the layout read 1
       while the synthesized netlist, RTL and bench give 0.
     - minor
     - No metal-only change is made in this release. The revision define chooses the tie
       cell of each bit, and a later metal-only change sets it in its RTL patch.
     - none in this release; a later metal-only change's sign-off
   * - T9
     - The speed grade's CI runs no bench, and its RTL differs from ``plumbago`` only in the
       set's define, so its value 3 is never simulated in CI; a bench that takes its
       expectation from the same define passes a set built without it.
     - minor
     - CI runs the lock, design and bench checks of the three ECO configurations. The bench
       prints the value it read as ``FIGURE ident``, and each ECO configuration holds
       ``bench_ident`` to its set's value.
     - CI's ``ci-eco`` step for each ECO variant, and the ``goals`` check

One fault of the plan came to light in the work, after the review:

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T10
     - A spare group as planned has 24 tied inputs (the flop's five, the gates' 19) and two
       tie cells, but the kit's fanout limit of 8 binds tie cells too, so one of the two
       would drive 16 or more pins and fail the ``electrical`` check.
     - minor
     - A group holds a second tie-low cell: one tie-low takes the flop's five pins, the
       inverters and the mux select, the second the NOR2, the AOI21 and the mux's first
       input, the tie-high the NAND2, the OAI21 and the mux's second input, eight pins
       each. A group is 13 cells and about 165 um2.
     - ``electrical`` in each ECO configuration (runs 041 to 043)

Review of the plan for release 1.6
----------------------------------

The plan for release 1.6 adds ``plumbago_square``, a new layout of release 1.5's two-lane
RTL in a square outline with the front end on the west edge (block specification, section
Release 1.6). Its review worked cases through the plan against the requirements, the
released flow scripts, make files, own checks and run records, the SRAM's LEF and the
sign-off command's help, with nothing run. It found four serious and four minor faults, all
taken into the plan. It found sound the set value (0x140, which the patches already accept),
the pin mapping turned a quarter turn, the west gap's room for the front-end pins, the die
estimate under the ceiling, the IR drop and current density, the port budgets with the clock
root on the east side, and the spare-cell regions for corner pairs.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - The placement stage stitches the chains between its first and its timing-driven
       placement. Spare groups put in before stitching stop the stitcher at a spare flop,
       whose clock pin is on a tie cell. Put in after stitching but before the
       timing-driven placement, they are spread, since they connect only to their own ties,
       and the group per 200 um square and the group in every bank channel are lost
       without an error.
     - serious
     - The groups go in after the timing-driven placement and before repair
       (``flow/place.tcl``), and the stitcher skips ``spare_*`` cells by name.
     - ``make spare-groups`` holds every group of the final layout to the place that the
       placement stage gave it, with a group in each of the four bank channels, and
       ``make spare-groups-fault`` shows it failing with one group moved 300 um; the
       floorplan and chain check on the placed and the final DEF
   * - U2
     - The open cell of each revision pair connects to nothing, so the placer leaves it
       anywhere and the revision-bit check fails its 20 um bound. Its failing case cuts
       ``eco1_revision_2``, a net that only the ECO stage makes, so on a new layout it
       finds no pin to cut.
     - serious
     - A placement step puts each open cell beside its partner and fixes both. The failing
       case cuts the output net of bit 2's own tie cell, found by the wrapper's instance
       name, in the ECO sets and the derivative alike.
     - ``make revision-bits`` and ``make revision-bits-fault`` on the derivative's final
       netlist and DEF
   * - U3
     - The copy of release 1.5's RTL is built only for a variant with an ECO base, which
       also makes the layout the base's database with the ECO stage. With a base the
       derivative is ``plumbago``'s 2.21:1 outline and fails the aspect goal; without one
       there is no copy, no ``FIGURE ident``, and ``bench_ident`` fails.
     - serious
     - The copy's rules moved into a make include of their own (``eco/copy.mk``), which a
       variant takes with ``DESIGN_COPY``; the ECO include adds the base and the ECO stage
       on top. The six released builds are checked byte for byte afterwards.
     - CI of the derivative (lock, design and bench on the copy, the flow through global
       placement, equivalence, early check, floorplan check, scan shift), and
       ``make released-check``
   * - U4
     - The released sets leave 21 to 38 gcell edges over capacity, and four scratch
       measures in run 038 did not clear them. The corner pairs leave a centre column of
       about 530 um for all north-south wiring between the front end and the pairs, since
       the macros block Metal1 to Metal4. A gate of no overflow would fail the derivative
       over a figure that detailed routing does not need.
     - serious
     - No overflow is the aim, and the floorplan and placement were chosen with the
       congestion map in view. The figure is measured and recorded beside the released
       sets', and detailed routing must end clean. The trunk rule keeps its spacing.
     - ``make overflow-report`` in the sign-off steps, and the router's DRC count in the
       ``routing`` check; the floorplans tried are in run 044
   * - U5
     - Only run 040's full hashes were committed, and run 043 gives eight-digit prefixes
       of the ECO builds, so "byte for byte as run 043" could not be checked once the make
       files changed.
     - minor
     - Run 043's full hashes of the ECO netlists and filled DEFs were committed
       (``eco/eco1_run043.sha256``) before any make file changed.
     - ``make build-check`` in each released configuration's sign-off steps and
       ``make released-check``, shown failing on a changed hash
   * - U6
     - The outline estimate took the routed cell area with tree, repair and hold buffers
       at 53%, where the released rule sizes the core from the synthesized area with scan
       flops and an allowance for repair. The core would have come out near 3.70 mm2 and
       the placed utilization near 51.9%.
     - minor
     - The outline follows the released sizing rule with the spare groups' 9,000 um2
       added. On the copy's netlist that gives a core of 1893.12 by 1893.78 um
       (3.585 mm2) and a die of 1933.44 by 1939.14 um (3.749 mm2), under the ceiling of
       3,890,000 um2.
     - the floorplan check's utilization (53 +- 1%) and the ``die_area_um2`` and
       ``outline_aspect`` goals
   * - U7
     - The floorplan check and the hand-off pin-order writer take the pins to be on the
       south and north edges and the macros in two edge columns, so every west and east pin
       fails the check in CI and the hand-off set stops. The places report covers only the
       ECO variants.
     - minor
     - The check and the writer take the pin sides and the macro arrangement from the
       variant, and the places report covers the derivative.
     - CI's floorplan check and ``make handoff`` of the derivative
   * - U8
     - The chain ordering ends every chain at the north edge, where the turned scan pins are
       on the east edge, which gives scan nets of 1.2 to 2.5 mm through the congested
       centre. The plan also counted eight channel mouths where four pairs have four.
     - minor
     - The chains are ordered from the east-edge scan pins (``SCAN_EDGE``); the plan says
       four mouths.
     - the chain check and the scan shift simulation on the derivative

Review of the plan for release 1.7
----------------------------------

The plan for release 1.7 adds ``plumbago_four_bank``, release 1.5's two-lane block with four
banks of 1024 bins in the kit's 1024x32 two-port SRAM in place of eight of 512 (block
specification, section Release 1.7). Its review worked cases through the plan against the
requirements, the released RTL, model, bench, proofs, simulation scripts, make files and
interface, and the SRAM's LEF, Liberty and data, with nothing run. It found two serious and
three minor faults, all taken into the plan. It found sound the macro sizes and the 12.3%
macro saving, the read loss of 0.853 ns at the slow corner (0.896 ns with the derate), the
equal setup and hold tables and pin positions of the two macros, a clock lead of about 1 ns
leaving the read near +0.7 ns and the inputs above +2 ns, the area estimate (a bank of about
40,000 um2, cells of 0.52 to 0.55 mm2, a die of 3.15 to 3.25 mm2 under the ceiling), the
bank-count parameter with forwarding and readout spacing (no bank address repeats within four
cycles), the queue and model arithmetic, and ``BLOCK_ID`` 0x150.

.. list-table::
   :header-rows: 1
   :widths: 7 39 8 26 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run that covers it
   * - V1
     - The clear after reset takes 1024 cycles. The reset X-check bench waits 600 and then
       700 cycles before its shot starts, which fall inside the clear and are ignored, since
       acquisition waits for the back end. No readout pass ends, and the bench prints
       "XCHECK FAIL: the run did not reach two readout passes". Chip software that counts the
       512 cycles of the interface loses its first acquisition the same way, so "software runs
       unchanged" was wrong.
     - serious
     - Software polls ``STATUS.CLEARING`` before it arms an acquisition or starts a pass.
       Every test or script that waits a fixed count for the clear polls it, or its wait
       changes in the four-bank patch set with its reason. The integration notes list the
       clear time as a difference. The bench prints the clear length that it measures
       (``FIGURE clear_cycles``), which the configuration holds.
     - the reset X-check in ``make signoff`` of the derivative, and the
       ``bench_clear_cycles`` goal
   * - V2
     - The clock-gate and mutant proofs compare each gated unit with release 1.2's eight-bank
       units. At four banks the readout and crossbar miters cannot match (ports of eight
       banks and 9-bit addresses, the bank from ``step[2:0]`` and ``bin[2:0]``), the queue
       proofs and their controls name banks 4 to 7, and the mutant proof narrows the counter
       of ``QUEUE_DROPS`` 4. The simulation scripts (late ``SHOT_COUNT`` run, reset X-check,
       scan shift) load only the 512x32 model, so the copy does not elaborate and CI's scan
       shift fails on the first landing.
     - serious
     - The macro and the bank count are variant settings in every script, with the released
       option strings unchanged. The proofs run on the copy set to eight banks, which shows
       that the parameter left the released units unchanged, and at four banks against a
       reference of the same bank count, with the controls and the mutant's counter on banks
       and counters that exist.
     - ``make gate-proofs`` and ``make mutant-proofs`` at both bank counts, and CI's scan
       shift of the derivative
   * - V3
     - The 1024x32 macro takes 48.3 pJ a read and 58.9 pJ a write at the typical corner,
       against 36.0 and 42.3 pJ. At the workload the four macros draw about 12.9 mW by their
       data against 9.4 mW for the eight, more than the fewer pipelines and queues save, so
       "recovers power" held only on the sign-off figure, which books the SRAMs at about
       1.35 mW.
     - minor
     - The derivative recovers area, and the plan says so. Power is held to the two-lane
       target on the sign-off figure, with the figure from the SRAMs' data given beside it,
       and no power goal is locked.
     - ``make sram-energy`` and the sign-off power of the derivative
   * - V4
     - Run 047 recorded only short hash prefixes for ``plumbago_square``, and ``make
       released-check`` did not cover it, while the copy's make include that it uses had to
       change for a second patch set.
     - minor
     - Its full hashes were committed (``eco/square_run047.sha256``) and it joined the
       released check before any make file changed.
     - ``make released-check`` with seven configurations, shown failing on a changed hash
   * - V5
     - With four banks the bench reads ``QUEUE_DROPS`` 0 to 3 only and its reset check skips
       0x060 to 0x07C, so "``QUEUE_DROPS`` 4 to 7 read zero" is never tested, and the
       workload's per-bank array leaves four entries unset.
     - minor
     - The bench reads all eight words, and its per-bank arrays take their size from the
       bank count.
     - the bench of the derivative
