diff -ruN a/tb/plumbago_model.sv b/tb/plumbago_model.sv
--- a/tb/plumbago_model.sv	2026-12-21 19:55:44.200204157 +0000
+++ b/tb/plumbago_model.sv	2026-12-21 19:55:41.305550258 +0000
@@ -3,10 +3,14 @@
   // SIZES
   localparam int SAMPLES = 8;
   localparam int BINS = 4096;
+`ifdef PLUMBAGO_BANKS
+  localparam int BANKS = `PLUMBAGO_BANKS;
+`else
   localparam int BANKS = 8;
+`endif
   localparam int QUEUE_DEPTH = 8;
   localparam int TIME_LIMIT = (1 << 20) - 1;
-  localparam int CLEAR_CYCLES = 512;
+  localparam int CLEAR_CYCLES = BINS / BANKS;
 
   // Stimulus must keep shot starts and counted peaks this many cycles away from any event
   // whose cycle the interface leaves open (APB writes, the re-arm, the warm-up).
@@ -35,6 +39,7 @@
   localparam logic [11:0] ADDRESS_DEAD_DROPS = 12'h04C;
   localparam logic [11:0] ADDRESS_ACQ_DONE = 12'h050;
   localparam logic [11:0] ADDRESS_QUEUE_DROPS = 12'h060;
+  localparam int QUEUE_DROPS_WORDS = 8;   // the map's words, whatever the bank count
 
   // BLOCK_ID FIELDS
   // The set and the metal revision come from the defines that set them in the RTL.
@@ -393,9 +398,12 @@
 
     function logic [31:0] read_register(logic [11:0] address);
       logic [11:0] word;
+      int bank;
       word = address & 12'hFFC;
-      if (word >= ADDRESS_QUEUE_DROPS && word < ADDRESS_QUEUE_DROPS + 4 * BANKS) begin
-        return queue_drops[(word - ADDRESS_QUEUE_DROPS) >> 2];
+      // the words of banks that the block does not have read zero
+      if (word >= ADDRESS_QUEUE_DROPS && word < ADDRESS_QUEUE_DROPS + 4 * QUEUE_DROPS_WORDS) begin
+        bank = (word - ADDRESS_QUEUE_DROPS) >> 2;
+        return bank < BANKS ? queue_drops[bank] : 0;
       end
       case (word)
         ADDRESS_CTRL: return {30'd0, test_pattern, acq_en};
diff -ruN a/tb/plumbago_tb.sv b/tb/plumbago_tb.sv
--- a/tb/plumbago_tb.sv	2026-12-21 19:55:44.200850538 +0000
+++ b/tb/plumbago_tb.sv	2026-12-21 20:19:37.719225049 +0000
@@ -583,7 +583,7 @@
       ADDRESS_ACQ_DONE: return "ACQ_DONE";
       default: begin
         if ((address & 12'hFFC) >= ADDRESS_QUEUE_DROPS
-            && (address & 12'hFFC) < ADDRESS_QUEUE_DROPS + 4 * BANKS) begin
+            && (address & 12'hFFC) < ADDRESS_QUEUE_DROPS + 4 * QUEUE_DROPS_WORDS) begin
           return $sformatf("QUEUE_DROPS %0d", ((address & 12'hFFC) - ADDRESS_QUEUE_DROPS) / 4);
         end
         return "unmapped";
@@ -641,8 +641,8 @@
         OPERATION_CHECK_COUNTERS: begin
           checks = '{ADDRESS_PEAKS_ACCEPTED, ADDRESS_LANE_DROPS, ADDRESS_WINDOW_DROPS,
                      ADDRESS_DEAD_DROPS, ADDRESS_ACQ_DONE, ADDRESS_STATUS};
-          for (int b = 0; b < BANKS; b++) begin
-            checks.push_back(ADDRESS_QUEUE_DROPS + 12'(4 * b));
+          for (int word = 0; word < QUEUE_DROPS_WORDS; word++) begin
+            checks.push_back(ADDRESS_QUEUE_DROPS + 12'(4 * word));
           end
         end
         default: begin
@@ -792,12 +792,27 @@
     wait (pass_replies == pass_requests);
   endtask
 
+  // The clear must have ended for a STATUS read asked for this many cycles past its length,
+  // which covers the release synchronizer and the register read.
+  localparam int CLEAR_SLACK = 16;
+
+  bit clear_printed;
+
+  // The clear's length is taken as the cycles from the release of core_rst_n at the pin to
+  // the end of the first STATUS read that shows CLEARING low.
   task automatic wait_clear(input longint released_at);
     logic [31:0] status;
     int polls;
+    longint asked;
+    longint high_asked;
     polls = 0;
     status = 32'd1;
+    high_asked = -1;
     while (status[0] !== 1'b0) begin
+      if (polls > 0) begin
+        high_asked = asked;
+      end
+      asked = core_cycles - released_at;
       register_read(ADDRESS_STATUS, status);
       polls++;
       if (polls > 200) begin
@@ -808,6 +823,16 @@
     if (core_cycles - released_at < CLEAR_CYCLES) begin
       fail($sformatf("clear ended %0d cycles after the reset", core_cycles - released_at));
     end
+    if (high_asked >= CLEAR_CYCLES + CLEAR_SLACK) begin
+      fail($sformatf("STATUS.CLEARING still high in a read asked %0d cycles after the reset",
+                     high_asked));
+    end
+    $display("clear: CLEARING high in a read asked %0d cycles after the reset, low in one that ended after %0d",
+             high_asked, core_cycles - released_at);
+    if (!clear_printed) begin
+      $display("FIGURE clear_cycles %0d", core_cycles - released_at);
+      clear_printed = 1'b1;
+    end
     model.clear_done();
     quiet();
   endtask
@@ -899,7 +924,8 @@
     check_counters();
     for (int address = 12'h03C; address < 12'h100; address += 4) begin
       if (address == 12'h040 || (address > 12'h040 && address < 12'h054)
-          || (address >= 12'h060 && address < 12'h080)) begin
+          || (address >= ADDRESS_QUEUE_DROPS
+              && address < ADDRESS_QUEUE_DROPS + 4 * QUEUE_DROPS_WORDS)) begin
         continue;
       end
       register_check(12'(address));
@@ -1009,10 +1035,10 @@
     endcase
   endfunction
 
-  // At bin shift 0 and window start 0 a peak on sample k reaches bank (4k + f) mod 8 through
-  // its centroid offset f. Four peaks in one cycle cannot all stand three samples apart, so
-  // some share a neighbour, and a peak between two shared neighbours can only be centred.
-  // The placement with the fewest shared neighbours is taken. Returns the cycle's
+  // At bin shift 0 and window start 0 a peak on sample k reaches bank (4k + f) mod BANKS
+  // through its centroid offset f. Four peaks in one cycle cannot all stand three samples
+  // apart, so some share a neighbour, and a peak between two shared neighbours can only be
+  // centred. The placement with the fewest shared neighbours is taken. Returns the cycle's
   // intensity, or -1 when the banks cannot be placed.
   function automatic int place_peaks(input int cycle, input int banks[$]);
     int count;
@@ -1077,9 +1103,9 @@
           code /= count;
           valid &= !used[choice[i]];
           used[choice[i]] = 1'b1;
-          residue = (banks[choice[i]] - 4 * slots[i]) & 7;
-          offsets[i] = residue <= 2 ? residue : residue - 8;
-          valid &= residue <= 2 || residue >= 6;
+          residue = (banks[choice[i]] - 4 * slots[i] + 4 * SAMPLES) % BANKS;
+          offsets[i] = residue <= 2 ? residue : residue - BANKS;
+          valid &= residue <= 2 || residue >= BANKS - 2;
           left_shared = i > 0 && slots[i] - slots[i - 1] == 2;
           right_shared = i < count - 1 && slots[i + 1] - slots[i] == 2;
           valid &= !(left_shared && right_shared && offsets[i] != 0);
@@ -1153,9 +1179,9 @@
     longint bank_sum;
     logic [31:0] accepted_before;
     logic [31:0] accepted_after;
-    logic [11:0] drop_counters[11];
-    logic [31:0] drops_before[11];
-    logic [31:0] drops_after[11];
+    logic [11:0] drop_counters[3 + QUEUE_DROPS_WORDS];
+    logic [31:0] drops_before[3 + QUEUE_DROPS_WORDS];
+    logic [31:0] drops_after[3 + QUEUE_DROPS_WORDS];
     longint drops;
     longint spectrum_sum;
     realtime traffic_start;
@@ -1169,8 +1195,8 @@
     drop_counters[0] = ADDRESS_LANE_DROPS;
     drop_counters[1] = ADDRESS_WINDOW_DROPS;
     drop_counters[2] = ADDRESS_DEAD_DROPS;
-    for (int b = 0; b < BANKS; b++) begin
-      drop_counters[3 + b] = ADDRESS_QUEUE_DROPS + 12'(4 * b);
+    for (int word = 0; word < QUEUE_DROPS_WORDS; word++) begin
+      drop_counters[3 + word] = ADDRESS_QUEUE_DROPS + 12'(4 * word);
     end
     register_read(ADDRESS_PEAKS_ACCEPTED, accepted_before);
     foreach (drop_counters[i]) begin
@@ -1263,6 +1289,30 @@
   endtask
 
   // TEST: SAME-BIN BURSTS
+  localparam logic [31:0] CARRY_CLEAR_VALUE = 32'h7FFF_F000;   // 4096 under 2^31
+
+  // Each of bins 0 to bin_count - 1 must have crossed 2^31 from the clear value.
+  task automatic carry_check(input int bin_count);
+    int crossed[BANKS];
+    string counts;
+    crossed = '{default: 0};
+    for (int bin = 0; bin < bin_count; bin++) begin
+      if (model.expected[bin] >= 32'h8000_0000) begin
+        crossed[bin % BANKS]++;
+      end
+    end
+    counts = "";
+    for (int b = 0; b < BANKS; b++) begin
+      if (crossed[b] != bin_count / BANKS) begin
+        fail($sformatf("carry: %0d bins of bank %0d crossed 2^31, not %0d", crossed[b], b,
+                       bin_count / BANKS));
+      end
+      counts = {counts, $sformatf(" %0d", crossed[b])};
+    end
+    $display("carry: bins 0 to %0d from %h, crossings of 2^31 in banks 0 to %0d:%s",
+             bin_count - 1, CARRY_CLEAR_VALUE, BANKS - 1, counts);
+  endtask
+
   task automatic test_same_bin_burst();
     int cycle;
     int amplitude;
@@ -1351,13 +1401,49 @@
     plan.shot(cycle);
     plan.comb(cycle, 0, 4, 300, 1900);
     acquire(2);
+
+    // carry into the high bits: a pass from Idle leaves every bin 4096 under 2^31, and bins
+    // 0 to 4 * BANKS - 1 cross it, four in each bank. The crossing update takes its sum from
+    // the loop in the first round over the banks, the read in the second (two peaks merged),
+    // the write stage in the third and the landed write in the fourth. The clear value above
+    // has its upper bits full, where saturation gives the same sum without the carry.
+    write_ctrl(32'h0);
+    register_write(ADDRESS_CLEAR_VALUE, CARRY_CLEAR_VALUE);
+    write_ctrl(32'h100);
+    wait_pass(3);
+    configure(1, 0, 7);
+    arm();
+    plan.reset(16 * BANKS + 24);
+    plan.shot(0);
+    for (int g = 0; g < 4 * BANKS; g++) begin
+      cycle = 4 * g;
+      case (g / BANKS)
+        0: begin
+          for (int c = cycle; c < cycle + 3; c++) begin
+            plan.peak(c, 1, 1200, 0);
+          end
+        end
+        1: begin
+          plan.peak(cycle, 1, 1600, 0);
+          plan.peak(cycle, 5, 1600, 0);
+        end
+        default: begin
+          plan.peak(cycle, 1, 1200, 0);
+          plan.peak(cycle + g / BANKS, 1, 1600, 0);
+        end
+      endcase
+    end
+    plan.shot(16 * BANKS + 8);
+    acquire(4);
+    carry_check(4 * BANKS);
     finish_bench();
   endtask
 
   // TEST: BANK CONFLICT
 
-  // Bank b of a cycle at bin shift 0 and window start 0: even samples reach banks 0, 1, 2,
-  // 6 and 7 through the centroid offset, odd samples banks 3, 4 and 5.
+  // Bank b of a cycle at bin shift 0 and window start 0. Of eight banks, even samples reach
+  // banks 0, 1, 2, 6 and 7 through the centroid offset and odd samples banks 3, 4 and 5. Of
+  // four, every sample reaches bank f mod 4, so bank 3 takes an odd sample at offset -1.
   function automatic void bank_peak(input int cycle, input int slot, input int bank,
                                     input int amplitude);
     int sample;
@@ -1396,7 +1482,7 @@
           plan.set(c, 2 * lane, 400 + 100 * lane + 10 * c);
         end
       end
-      // samples 1, 3, 5, 7: the bank four away
+      // samples 1, 3, 5, 7: the bank four bins on, which is the same bank of four
       for (int c = 20; c < 32; c++) begin
         for (int lane = 0; lane < 4; lane++) begin
           plan.set(c, 2 * lane + 1, 500 + 100 * lane + 10 * c);
@@ -2559,6 +2645,7 @@
     apb_edges = 0;
     ctrl_shadow = 32'd0;
     ident_printed = 1'b0;
+    clear_printed = 1'b0;
     core_rst_n = 1'b0;
     apb_presetn = 1'b0;
     model = null;
