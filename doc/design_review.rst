Plumbago-PSA design review
==========================

The plan was reviewed before any design work by working concrete cases through it by
hand, against the kit's Liberty and LEF, and recomputing its budgets. Nothing was run.
Each finding below has a failing case, and each was accepted and fixed in the plan, so the
block specification and the interface note carry the fix. A test or run named "planned"
does not exist yet and has no result.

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
     - ``+test=bank_conflict``, bin by bin and counter by counter against the model
       (planned)
   * - R2
     - A baseline gate taken relative to the baseline never opens from a baseline of 0
       after reset with samples near 2048, and every merged sample reads about +2048. At
       shift 10 a rise below 64 codes is lost to the arithmetic shift, so the baseline can
       lock low.
     - serious
     - The gate is an absolute raw code per channel. Software can seed the baseline. The
       settling bias of up to 2^(shift-4) codes below the input is specified.
     - ``+test=baseline``, shifts 4 and 10 from reset and across an offset step (planned)
   * - R3
     - With the front-end clock gate closed while waiting for the next shot start, the
       shot-start register never clocks, acquisition never resumes and the baseline
       freezes.
     - serious
     - Capture and baseline run on the free clock. The front-end gate is open whenever
       the state is not Idle, the wait for a shot start included.
     - ``+test=rounds``, several acquisitions and readouts, gate enable checked (planned)
   * - R4
     - The SRAM's data and address hold times are about 1.0 ns at the slow corner and
       0.4 ns at fast. ``wr_q`` to ``B_DIN`` has about -0.3 to -0.4 ns of hold slack at slow
       even with the early SRAM clock, on about 330 to 400 pins, while hold was repaired
       only at fast.
     - serious
     - Hold is repaired with both corners loaded and checked at slow and fast. Each SRAM
       input gets about 0.35 to 0.45 ns of delay at slow, paid from its setup slack.
     - sign-off hold slack at slow and fast (planned)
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
       an access in the first cycle after it ends (planned)
   * - R6
     - A memory test of two passes (0x55555555, then 0xAAAAAAAA) never reads 0xAAAAAAAA
       back, so a stuck-at-0 on an odd bit escapes. Every word holds one value, so aliased
       addresses are invisible.
     - serious
     - A test pass writes the clear value XOR the bin index. Three passes: pattern,
       inverse, zero.
     - ``+test=memtest``, both values read in every bin (planned)
   * - R7
     - With the end of the last shot taken at capture, about seven cycles of its peaks are
       still in the front end when the drain starts, and they are dropped as dead time.
     - minor
     - The end-of-shot marker travels with the data, and the drain starts when it leaves
       the crossbar.
     - ``+test=last_shot``, peaks in the last cycles of the window reach the spectrum
       (planned)
   * - R8
     - Two banks' queues and pipelines in a 200 um channel are about 96,000 um2 in
       110,000 um2 after keep-outs, 85 to 100% after the tree, while the centre sits near
       21%. The channels cannot grow within 53% and 2.2 to 1.
     - serious
     - Queues, insertion steering and head selects move to the centre beside each
       channel mouth. The channels hold only the read-modify-write pipelines.
     - placement density and congestion map at the first placed run (planned)
   * - R9
     - At a realistic clock slew of 0.2 to 0.35 ns the SRAM's clock-to-``DOUT`` is 6.62 to
       6.65 ns, not 6.56 ns, which leaves about 0.8 ns on the read path, not 1 ns.
     - minor
     - Figures restated. The SRAM clock pins get their own buffers for a sharp edge, and
       the early SRAM clock stays.
     - per-bank report of update loop and read path slack at the slow corner with OCV
       (planned)
   * - R10
     - Metal1 rails and Metal5 straps both run horizontally, so Metal5 cannot strap the
       rails.
     - minor
     - The rails connect to TopMetal1 through via stacks. Metal5 meshes with TopMetal1 and
       crosses the SRAMs' Metal4 supply pins.
     - sign-off grid and IR-drop checks (planned)

The review also worked through these and found them sound: the forwarding depth of three
sums (the same-edge read and write included), at most four peaks per cycle, the
two-comparison centroid, the field widths, the exact 12.4 mean, 4096 bins in 4096 cycles,
the SRAM area, the outline and utilization (core about 2.88 by 1.31 mm at 53%), the column
height, the pin pitch on both edges, the port budgets, the crossbar and readout wire
lengths, and the IR drop with feeds at a 150 um pitch.

The same-bin burst on every lane into every bank (``+test=same_bin_burst``, planned) is a
deliverable of its own and is not tied to one finding. A later change to the architecture
gets the same review, and its findings are added to this table.
