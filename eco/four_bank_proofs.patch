diff -ruN a/tests/gates/README.rst b/tests/gates/README.rst
--- a/tests/gates/README.rst	2026-12-21 18:47:15.906721926 +0000
+++ b/tests/gates/README.rst	2026-12-21 18:56:22.798485873 +0000
@@ -9,6 +9,15 @@
 reset included, is free in every cycle. ``make gate-proofs`` runs them at the variant's lane
 count into ``$(BUILD)/gates``, with a time limit of ``GATE_LIMIT_S`` (900 s) for each.
 
+The four-bank derivative runs every proof at both bank counts. At eight banks its copy is
+compared with ``reference/`` as it stands, which shows that the bank-count parameter left the
+released units unchanged. Release 1.2 has no four-bank units, so at four banks
+(``GATE_BANK_COUNT=4``) each unit is compared with ``reference_four_banks/``: release 1.2's
+unit given the same change of the bank count as the four-bank RTL (the bank is ``bin[1:0]``,
+the address ``bin[11:2]``, the clear ends at address 1023, and the bank vectors and
+``QUEUE_DROPS`` counters number four). ``eco/four_bank_proofs.mk`` lists the four-bank proofs
+into ``$(BUILD)/gates_four_banks`` and ``$(BUILD)/mutants_four_banks``.
+
 Miters
 ------
 
@@ -25,7 +34,7 @@
      - ``merged_valid``, ``merged_end``, ``ev_accepted`` and ``ev_queue_drop`` in every cycle,
        a merged lane's bin and intensity only while it is valid
    * - ``queue_bank``
-     - the queue with its bank, for each of the eight banks: the outputs in every cycle, the
+     - the queue with its bank, for each bank: the outputs in every cycle, the
        memory's read address only while it reads, its write address and data only while it
        writes
 
@@ -63,7 +72,12 @@
      - ``SHOT_COUNT`` clocked by a write to ``WINDOW_START``
 
 The readout control needs the clear pass of 512 cycles before a read pass, so its difference
-is found at frame 523.
+is found at frame 523, and at frame 1035 after the clear of 1024 cycles at four banks.
+
+At four banks the ``slot_head`` control runs on bank 3, since bank 5 does not exist. The
+mutant proof holds each ``QUEUE_DROPS`` counter's gate open in turn (``regs:N:counter_open``
+for word N, 0 to 3), since counter 9, which ``QUEUE_DROPS`` 4 reads at eight banks, does not
+exist.
 
 Notes
 -----
diff -ruN a/tests/gates/crossbar_miter.sv b/tests/gates/crossbar_miter.sv
--- a/tests/gates/crossbar_miter.sv	2026-12-21 18:47:15.906764619 +0000
+++ b/tests/gates/crossbar_miter.sv	2026-12-21 18:49:38.510292754 +0000
@@ -1,6 +1,7 @@
 // Release 1.2's crossbar and the gated crossbar on the same inputs.
 module crossbar_miter #(
   parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
   localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
 ) (
   input  logic                                rst_n,
@@ -8,7 +9,7 @@
   input  logic [PEAK_LANES-1:0][11:0]         lane_bin,
   input  logic [PEAK_LANES-1:0][16:0]         lane_intensity,
   input  logic                                acq_end,
-  input  logic [7:0][PEAK_LANES-1:0]          queue_accepted,
+  input  logic [BANKS-1:0][PEAK_LANES-1:0]    queue_accepted,
   output logic                                differ
 );
 
@@ -18,7 +19,7 @@
     logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity;
     logic                                merged_end;
     logic [2:0]                          ev_accepted;
-    logic [7:0][2:0]                     ev_queue_drop;
+    logic [BANKS-1:0][2:0]               ev_queue_drop;
   } seen_t;
 
   seen_t reference_seen;
diff -ruN a/tests/gates/narrow.tcl b/tests/gates/narrow.tcl
--- a/tests/gates/narrow.tcl	2026-12-21 18:47:15.906847746 +0000
+++ b/tests/gates/narrow.tcl	2026-12-21 18:50:46.126325845 +0000
@@ -1,12 +1,19 @@
 # Writes a copy of a gated unit with one clock gate enable narrowed, moved or opened: CHANGE SOURCE
-# TARGET.
-lassign $argv change source target
+# TARGET [BANK].
+lassign $argv change source target bank
+
+# The counter whose gate counter_open holds open: that of QUEUE_DROPS word BANK, or counter 9
+# (QUEUE_DROPS 4) without it, as in the eight-bank draw.
+set counter 9
+if {$bank ne ""} {
+  set counter [expr {5 + $bank}]
+}
 
 # CHANGES
 # Each is the exact text of the gated RTL and what takes its place. Every one but counter_open
 # drops loads that the ungated unit makes, so its proof must find a difference. counter_open is
-# the sign-off mutant that holds counter 9's gate open, which only clocks the counter with its
-# own value, so its proof must find none.
+# the sign-off mutant that holds a counter's gate open (counter 9 in the eight-bank draw), which
+# only clocks the counter with its own value, so its proof must find none.
 set changes {
   slot_head {
     "      .enable      (slot_write\[s\]),"
@@ -34,7 +41,7 @@
   }
   counter_open {
     "      .enable      (clear_counters || event_count\[i\] != 3'd0"
-    "      .enable      (i == 9 || clear_counters || event_count\[i\] != 3'd0"
+    "      .enable      (i == COUNTER || clear_counters || event_count\[i\] != 3'd0"
   }
   config_address {
     "    .enable      (write_access && address == SHOT_COUNT"
@@ -48,7 +55,7 @@
 }
 lassign [dict get $changes $change] original replacement
 set original [subst -nocommands -novariables $original]
-set replacement [subst -nocommands -novariables $replacement]
+set replacement [string map [list COUNTER $counter] [subst -nocommands -novariables $replacement]]
 
 set channel [open $source r]
 set text [read $channel]
diff -ruN a/tests/gates/prove.sh b/tests/gates/prove.sh
--- a/tests/gates/prove.sh	2026-12-21 18:47:15.919443799 +0000
+++ b/tests/gates/prove.sh	2026-12-21 18:51:06.519799070 +0000
@@ -8,6 +8,7 @@
 lanes=$2
 shift 2
 limit=${GATE_LIMIT_S:-900}
+banks=${GATE_BANK_COUNT:-8}
 
 fail() {
   echo "gate proofs: FAIL: $*"
@@ -19,6 +20,16 @@
   command -v "$tool" > /dev/null || fail "missing $tool"
 done
 [[ $lanes =~ ^[1-9][0-9]*$ ]] || fail "lane count '$lanes' is not a number"
+[[ $banks =~ ^[48]$ ]] || fail "bank count '$banks' is neither 8 nor 4"
+
+# At eight banks each unit is compared with release 1.2's as it stands, and at four with release
+# 1.2's given the four-bank change of the bank count, which only these copies have.
+reference=$here/reference
+bank_parameter=""
+if [ "$banks" != 8 ]; then
+  reference=$here/reference_four_banks
+  bank_parameter="-G BANKS=$banks"
+fi
 [ $# -gt 0 ] || fail "no proofs listed"
 
 # ONE COPY
@@ -32,23 +43,24 @@
   case $unit in
     queue_bank)
       top=queue_bank
-      parameters="-G PEAK_LANES=$lanes -G BANK=$bank"
+      parameters="-G PEAK_LANES=$lanes -G BANKS=$banks -G BANK=$bank"
       files="$here/sram_cut.sv $root/rtl/plumbago_bank.sv $rtl $here/queue_bank.sv"
       [ "$gated" = yes ] && defines="-D GATED_QUEUE"
+      [ -n "$bank_parameter" ] && defines="$defines -D BANK_COUNT"
       ;;
     crossbar)
       top=plumbago_crossbar
-      parameters="-G PEAK_LANES=$lanes"
+      parameters="-G PEAK_LANES=$lanes $bank_parameter"
       files=$rtl
       ;;
     readout)
       top=plumbago_readout
-      parameters=""
+      parameters="$bank_parameter"
       files=$rtl
       ;;
     regs)
       top=plumbago_regs
-      parameters="-G PEAK_LANES=$lanes"
+      parameters="-G PEAK_LANES=$lanes $bank_parameter"
       files="$rtl $root/rtl/plumbago_sync2.sv $root/rtl/plumbago_revision_bit.sv"
       ;;
     *)
@@ -79,8 +91,8 @@
 # in every cycle.
 prove() {
   local unit=$1 dir=$2
-  local parameters="-G PEAK_LANES=$lanes"
-  [ "$unit" = readout ] && parameters=""
+  local parameters="-G PEAK_LANES=$lanes -G BANKS=$banks"
+  [ "$unit" = readout ] && parameters="-G BANKS=$banks"
   # shellcheck disable=SC2086
   yosys -q -l "$dir/miter.log" -p "
     read_rtlil $dir/reference.il
@@ -105,7 +117,7 @@
   return 0
 }
 
-echo "gate proofs at $lanes peak lanes"
+echo "gate proofs at $lanes peak lanes and $banks banks"
 status=0
 for entry in "$@"; do
   IFS=: read -r unit bank change expect <<< "$entry"
@@ -119,12 +131,12 @@
   rtl=$root/rtl/$file
   if [ "$change" != gated ]; then
     rtl=$dir/$file
-    tclsh "$here/narrow.tcl" "$change" "$root/rtl/$file" "$rtl" 2> "$dir/narrow.log"
+    tclsh "$here/narrow.tcl" "$change" "$root/rtl/$file" "$rtl" "$bank" 2> "$dir/narrow.log"
   fi
 
   if [ ! -s "$rtl" ]; then
     verdict="no narrowed copy, see $dir/narrow.log"
-  elif ! copy "$unit" "$bank" "$here/reference/$file" reference "$dir" no \
+  elif ! copy "$unit" "$bank" "$reference/$file" reference "$dir" no \
        || ! copy "$unit" "$bank" "$rtl" gated "$dir" yes; then
     verdict="no copy of $unit, see $dir"
   elif ! prove "$unit" "$dir"; then
diff -ruN a/tests/gates/queue_bank.sv b/tests/gates/queue_bank.sv
--- a/tests/gates/queue_bank.sv	2026-12-21 18:47:15.906932926 +0000
+++ b/tests/gates/queue_bank.sv	2026-12-21 18:49:38.508993950 +0000
@@ -1,8 +1,10 @@
 // One bank's queue and read-modify-write pipeline, the unit for the proof of the queue's gates.
 module queue_bank #(
   parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
   parameter int BANK = 0,
-  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
+  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES),
+  localparam int ADDRESS_BITS = 12 - $clog2(BANKS)
 ) (
   input  logic                                core_clk,
   input  logic                                rst_n,
@@ -12,7 +14,7 @@
   input  logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
   input  logic                                op_valid,
   input  logic                                op_clear,
-  input  logic [8:0]                          op_address,
+  input  logic [ADDRESS_BITS-1:0]             op_address,
   input  logic                                cfg_test_pattern,
   input  logic [31:0]                         cfg_clear_value,
   output logic [PEAK_LANES-1:0]               accepted,
@@ -21,13 +23,16 @@
   output logic                                bank_busy
 );
 
-  logic                issue_valid;
-  logic [8:0]          issue_address;
-  logic [SUM_BITS-1:0] issue_increment;
+  logic                    issue_valid;
+  logic [ADDRESS_BITS-1:0] issue_address;
+  logic [SUM_BITS-1:0]     issue_increment;
 
-  // The ungated queue of release 1.2 has no scan enable.
+  // The ungated queue of release 1.2 has no scan enable, and its eight-bank copy no bank count.
   plumbago_bank_queue #(
     .PEAK_LANES (PEAK_LANES),
+`ifdef BANK_COUNT
+    .BANKS      (BANKS),
+`endif
     .BANK       (BANK)
   ) u_queue (
     .core_clk         (core_clk),
@@ -46,6 +51,7 @@
   );
 
   plumbago_bank #(
+    .BANKS    (BANKS),
     .BANK     (BANK),
     .SUM_BITS (SUM_BITS)
   ) u_bank (
diff -ruN a/tests/gates/queue_bank_miter.sv b/tests/gates/queue_bank_miter.sv
--- a/tests/gates/queue_bank_miter.sv	2026-12-21 18:47:15.906973675 +0000
+++ b/tests/gates/queue_bank_miter.sv	2026-12-21 18:49:59.571893342 +0000
@@ -1,7 +1,9 @@
 // Release 1.2's queue and the gated queue, each with its bank, on the same inputs and memory read data.
 module queue_bank_miter #(
   parameter int PEAK_LANES = 2,
-  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
+  parameter int BANKS = 8,
+  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES),
+  localparam int ADDRESS_BITS = 12 - $clog2(BANKS)
 ) (
   input  logic                                rst_n,
   input  logic [PEAK_LANES-1:0]               merged_valid,
@@ -9,7 +11,7 @@
   input  logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
   input  logic                                op_valid,
   input  logic                                op_clear,
-  input  logic [8:0]                          op_address,
+  input  logic [ADDRESS_BITS-1:0]             op_address,
   input  logic                                cfg_test_pattern,
   input  logic [31:0]                         cfg_clear_value,
   input  logic [31:0]                         sram_read_data,
@@ -17,15 +19,15 @@
 );
 
   typedef struct packed {
-    logic [PEAK_LANES-1:0] accepted;
-    logic                  queue_busy;
-    logic [31:0]           read_data;
-    logic                  bank_busy;
-    logic                  read_enable;
-    logic [8:0]            read_address;
-    logic                  write_enable;
-    logic [8:0]            write_address;
-    logic [31:0]           write_data;
+    logic [PEAK_LANES-1:0]   accepted;
+    logic                    queue_busy;
+    logic [31:0]             read_data;
+    logic                    bank_busy;
+    logic                    read_enable;
+    logic [ADDRESS_BITS-1:0] read_address;
+    logic                    write_enable;
+    logic [ADDRESS_BITS-1:0] write_address;
+    logic [31:0]             write_data;
   } seen_t;
 
   seen_t reference_seen;
diff -ruN a/tests/gates/readout_miter.sv b/tests/gates/readout_miter.sv
--- a/tests/gates/readout_miter.sv	2026-12-21 18:47:15.907021848 +0000
+++ b/tests/gates/readout_miter.sv	2026-12-21 18:49:45.828465853 +0000
@@ -1,28 +1,31 @@
 // Release 1.2's readout and the gated readout on the same inputs. Every output counts in every cycle.
-module readout_miter (
-  input  logic             rst_n,
-  input  logic             merged_end,
-  input  logic             fe_idle,
-  input  logic             read_start,
-  input  logic [7:0]       queue_busy,
-  input  logic [7:0]       bank_busy,
-  input  logic [7:0][31:0] bank_read_data,
-  input  logic             spec_ready,
-  output logic             differ
+module readout_miter #(
+  parameter int BANKS = 8,
+  localparam int ADDRESS_BITS = 12 - $clog2(BANKS)
+) (
+  input  logic                   rst_n,
+  input  logic                   merged_end,
+  input  logic                   fe_idle,
+  input  logic                   read_start,
+  input  logic [BANKS-1:0]       queue_busy,
+  input  logic [BANKS-1:0]       bank_busy,
+  input  logic [BANKS-1:0][31:0] bank_read_data,
+  input  logic                   spec_ready,
+  output logic                   differ
 );
 
   typedef struct packed {
-    logic        be_busy;
-    logic        readout_done;
-    logic        st_clearing;
-    logic        st_pass;
-    logic        ev_acq_done;
-    logic [7:0]  op_valid;
-    logic        op_clear;
-    logic [8:0]  op_address;
-    logic [31:0] spec_data;
-    logic        spec_valid;
-    logic        spec_last;
+    logic                    be_busy;
+    logic                    readout_done;
+    logic                    st_clearing;
+    logic                    st_pass;
+    logic                    ev_acq_done;
+    logic [BANKS-1:0]        op_valid;
+    logic                    op_clear;
+    logic [ADDRESS_BITS-1:0] op_address;
+    logic [31:0]             spec_data;
+    logic                    spec_valid;
+    logic                    spec_last;
   } seen_t;
 
   seen_t reference_seen;
diff -ruN a/tests/gates/reference_four_banks/plumbago_bank_queue.sv b/tests/gates/reference_four_banks/plumbago_bank_queue.sv
--- a/tests/gates/reference_four_banks/plumbago_bank_queue.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/gates/reference_four_banks/plumbago_bank_queue.sv	2026-12-21 18:49:38.278579544 +0000
@@ -0,0 +1,208 @@
+// Release 1.2 plumbago_bank_queue.sv with the four-bank change of the bank count, the reference of the gate proofs at four banks.
+// Eight-entry update queue of one bank, filled in lane order.
+module plumbago_bank_queue #(
+  parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
+  parameter int BANK = 0,
+  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES),
+  localparam int BANK_BITS = $clog2(BANKS),
+  localparam int ADDRESS_BITS = 12 - BANK_BITS
+) (
+  input  logic                                 core_clk,
+  input  logic                                 rst_n,
+
+  input  logic [PEAK_LANES-1:0]                merged_valid,
+  input  logic [PEAK_LANES-1:0][11:0]          merged_bin,
+  input  logic [PEAK_LANES-1:0][SUM_BITS-1:0]  merged_intensity,
+
+  output logic                                 issue_valid,
+  output logic [ADDRESS_BITS-1:0]              issue_address,
+  output logic [SUM_BITS-1:0]                  issue_increment,
+
+  output logic                                 busy,
+  output logic [PEAK_LANES-1:0]                accepted
+);
+
+  // Every cycle that holds an update issues one, so at most seven are held
+  // at the start of a cycle, and the eighth slot takes the one written while
+  // the head leaves.
+  logic [7:0][ADDRESS_BITS-1:0] entry_address;
+  logic [7:0][SUM_BITS-1:0]     entry_increment;
+  logic [2:0]                   head;
+  logic [7:0]                   tail;     // one-hot
+  logic [6:0]                   filled;   // thermometer: filled[j] while more than j updates are held
+  logic                         issue;
+
+  assign issue = filled[0];
+
+  // OFFER IN LANE ORDER
+
+  // Counts are kept as thermometers, so no adder sits between the merged
+  // lanes and the slot steering. offered_before[i][k]: more than k of the
+  // lanes below lane i are offered to this bank.
+  logic [PEAK_LANES-1:0]                 offered;
+  logic [PEAK_LANES-1:0][PEAK_LANES-1:0] offered_before;
+  logic [PEAK_LANES-1:0]                 offered_total;
+  logic [PEAK_LANES-1:0][PEAK_LANES-1:0] offered_as;      // lane i is the k-th offered
+  logic [PEAK_LANES-1:0]                 room;
+  logic [PEAK_LANES-1:0]                 position_taken;
+
+  // room[k]: a (k+1)-th update fits beside what the queue held at the start
+  // of the cycle, so the slot freed by this cycle's issue is not reused
+  always_comb begin
+    room[0] = 1'b1;
+    for (int k = 1; k < PEAK_LANES; k++) begin
+      room[k] = !filled[7 - k];
+    end
+  end
+
+  always_comb begin
+    logic [PEAK_LANES-1:0] running;
+
+    running = '0;
+    for (int i = 0; i < PEAK_LANES; i++) begin
+      offered[i] = merged_valid[i] && merged_bin[i][BANK_BITS-1:0] == BANK_BITS'(BANK);
+      offered_before[i] = running;
+      if (offered[i]) begin
+        running = {running[PEAK_LANES-2:0], 1'b1};
+      end
+    end
+    offered_total = running;
+
+    for (int k = 0; k < PEAK_LANES; k++) begin
+      for (int i = 0; i < PEAK_LANES; i++) begin
+        if (k == 0) begin
+          offered_as[k][i] = offered[i] && !offered_before[i][0];
+        end else begin
+          offered_as[k][i] = offered[i] && offered_before[i][k - 1] && !offered_before[i][k];
+        end
+      end
+      position_taken[k] = room[k] && offered_total[k];
+    end
+  end
+
+  always_comb begin
+    accepted = '0;
+    for (int k = 0; k < PEAK_LANES; k++) begin
+      if (position_taken[k]) begin
+        accepted = accepted | offered_as[k];
+      end
+    end
+  end
+
+  // SLOT STEERING
+
+  // Slot s is the k-th slot after the tail when tail[s-k] is set. The lane
+  // select of each slot is found first and then steers every bit.
+  logic [7:0]                       slot_write;
+  logic [7:0][PEAK_LANES-1:0]       slot_lane;
+  logic [7:0][ADDRESS_BITS-1:0]     slot_address;
+  logic [7:0][SUM_BITS-1:0]         slot_increment;
+
+  always_comb begin
+    for (int s = 0; s < 8; s++) begin
+      slot_write[s] = 1'b0;
+      slot_lane[s] = '0;
+      for (int k = 0; k < PEAK_LANES; k++) begin
+        if (tail[(s - k) & 7]) begin
+          slot_write[s] = slot_write[s] || position_taken[k];
+          slot_lane[s] = slot_lane[s] | offered_as[k];
+        end
+      end
+
+      slot_address[s] = '0;
+      slot_increment[s] = '0;
+      for (int i = 0; i < PEAK_LANES; i++) begin
+        if (slot_lane[s][i]) begin
+          slot_address[s] = slot_address[s] | merged_bin[i][11:BANK_BITS];
+          slot_increment[s] = slot_increment[s] | merged_intensity[i];
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    for (int s = 0; s < 8; s++) begin
+      if (slot_write[s]) begin
+        entry_address[s] <= slot_address[s];
+        entry_increment[s] <= slot_increment[s];
+      end
+    end
+  end
+
+  // POINTERS AND FILL
+
+  // position_taken is a thermometer too. Its edge gives the number of
+  // accepted updates as one-hot, which turns the tail, and the new fill is
+  // the old one less the issue, moved up by that number.
+  logic [PEAK_LANES:0] taken_exactly;
+  logic [7:0]          tail_next;
+  logic [6:0]          filled_after_issue;
+  logic [6:0]          filled_next;
+
+  always_comb begin
+    taken_exactly[0] = !position_taken[0];
+    for (int a = 1; a < PEAK_LANES; a++) begin
+      taken_exactly[a] = position_taken[a - 1] && !position_taken[a];
+    end
+    taken_exactly[PEAK_LANES] = position_taken[PEAK_LANES - 1];
+
+    tail_next = '0;
+    for (int a = 0; a <= PEAK_LANES; a++) begin
+      if (taken_exactly[a]) begin
+        tail_next = tail_next | 8'((tail << a) | (tail >> (8 - a)));
+      end
+    end
+  end
+
+  assign filled_after_issue = filled >> 1;
+
+  always_comb begin
+    for (int j = 0; j < 7; j++) begin
+      filled_next[j] = filled_after_issue[j];
+      for (int a = 1; a <= PEAK_LANES; a++) begin
+        if (position_taken[a - 1]) begin
+          if (j < a) begin
+            filled_next[j] = 1'b1;
+          end else if (filled_after_issue[j - a]) begin
+            filled_next[j] = 1'b1;
+          end
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      head <= 3'd0;
+      tail <= 8'd1;
+      filled <= 7'd0;
+    end else begin
+      if (issue) begin
+        head <= head + 3'd1;
+      end
+      tail <= tail_next;
+      filled <= filled_next;
+    end
+  end
+
+  // ISSUE REGISTER
+
+  // The head is registered here because the bank sits up to a millimetre
+  // away at the SRAM pin edge.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      issue_valid <= 1'b0;
+    end else begin
+      issue_valid <= issue;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    issue_address <= entry_address[head];
+    issue_increment <= entry_increment[head];
+  end
+
+  assign busy = issue || issue_valid;
+
+endmodule
diff -ruN a/tests/gates/reference_four_banks/plumbago_crossbar.sv b/tests/gates/reference_four_banks/plumbago_crossbar.sv
--- a/tests/gates/reference_four_banks/plumbago_crossbar.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/gates/reference_four_banks/plumbago_crossbar.sv	2026-12-21 18:49:38.278995740 +0000
@@ -0,0 +1,179 @@
+// Release 1.2 plumbago_crossbar.sv with the four-bank change of the bank count, the reference of the gate proofs at four banks.
+// Same-bin merge of one cycle's peak lanes, and the queue event counts.
+module plumbago_crossbar #(
+  parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
+  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)   // exact for PEAK_LANES 17-bit intensities
+) (
+  input  logic                                core_clk,
+  input  logic                                rst_n,
+
+  input  logic [PEAK_LANES-1:0]               lane_valid,
+  input  logic [PEAK_LANES-1:0][11:0]         lane_bin,
+  input  logic [PEAK_LANES-1:0][16:0]         lane_intensity,
+  input  logic                                acq_end,
+
+  output logic [PEAK_LANES-1:0]               merged_valid,
+  output logic [PEAK_LANES-1:0][11:0]         merged_bin,
+  output logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
+  output logic                                merged_end,
+
+  input  logic [BANKS-1:0][PEAK_LANES-1:0]    queue_accepted,
+  output logic [2:0]                          ev_accepted,
+  output logic [BANKS-1:0][2:0]               ev_queue_drop
+);
+
+  localparam int PAIRS = PEAK_LANES * (PEAK_LANES - 1) / 2;
+  localparam int BANK_BITS = $clog2(BANKS);
+
+  // Place of the lane pair (i, j), i < j, in the compare vector.
+  function automatic int pair(int i, int j);
+    return i * (2 * PEAK_LANES - i - 1) / 2 + j - i - 1;
+  endfunction
+
+  // SAME-BIN COMPARE
+
+  // The compare has a stage of its own because the masked sum after it
+  // would not fit the same cycle at the slow corner.
+  logic [PAIRS-1:0]      pair_same;
+  logic [PEAK_LANES-1:0] first_of_bin;
+
+  always_comb begin
+    pair_same = '0;
+    for (int i = 0; i < PEAK_LANES; i++) begin
+      for (int j = i + 1; j < PEAK_LANES; j++) begin
+        pair_same[pair(i, j)] = lane_valid[i] && lane_valid[j] && lane_bin[i] == lane_bin[j];
+      end
+    end
+
+    for (int i = 0; i < PEAK_LANES; i++) begin
+      first_of_bin[i] = lane_valid[i];
+      for (int j = 0; j < i; j++) begin
+        if (pair_same[pair(j, i)]) begin
+          first_of_bin[i] = 1'b0;
+        end
+      end
+    end
+  end
+
+  logic [PEAK_LANES-1:0]       compare_first;
+  logic [PAIRS-1:0]            compare_same;
+  logic [PEAK_LANES-1:0][11:0] compare_bin;
+  logic [PEAK_LANES-1:0][16:0] compare_intensity;
+  logic                        compare_end;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      compare_first <= '0;
+      compare_same <= '0;
+      compare_end <= 1'b0;
+    end else begin
+      compare_first <= first_of_bin;
+      compare_same <= pair_same;
+      compare_end <= acq_end;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    compare_bin <= lane_bin;
+    compare_intensity <= lane_intensity;
+  end
+
+  // MERGE INTO THE FIRST LANE
+
+  // A lane that has no earlier lane of its bin carries the sum of itself and
+  // every later lane of its bin.
+  logic [PEAK_LANES-1:0][SUM_BITS-1:0] bin_sum;
+
+  always_comb begin
+    for (int i = 0; i < PEAK_LANES; i++) begin
+      bin_sum[i] = SUM_BITS'(compare_intensity[i]);
+      for (int j = i + 1; j < PEAK_LANES; j++) begin
+        bin_sum[i] = bin_sum[i] + (compare_same[pair(i, j)] ? SUM_BITS'(compare_intensity[j]) : '0);
+      end
+    end
+  end
+
+  // MERGED LANES
+
+  logic [PAIRS-1:0] merged_same;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merged_valid <= '0;
+      merged_same <= '0;
+      merged_end <= 1'b0;
+    end else begin
+      merged_valid <= compare_first;
+      merged_same <= compare_same;
+      merged_end <= compare_end;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    merged_bin <= compare_bin;
+  end
+
+  // A later lane sums fewer lanes, so its register is narrower.
+  for (genvar i = 0; i < PEAK_LANES; i++) begin : g_sum
+    localparam int WIDTH = 17 + $clog2(PEAK_LANES - i);
+
+    logic [WIDTH-1:0] sum_q;
+
+    always_ff @(posedge core_clk) begin
+      sum_q <= WIDTH'(bin_sum[i]);
+    end
+
+    assign merged_intensity[i] = SUM_BITS'(sum_q);
+  end
+
+  // QUEUE EVENTS
+
+  // Each merged update reaches one queue, which tells whether it took it.
+  // Its peaks count as accepted, or as dropped at its bank.
+  logic [PEAK_LANES-1:0]      lane_accepted;
+  logic [PEAK_LANES-1:0][2:0] lane_peaks;
+  logic [2:0]                 accepted_total;
+  logic [BANKS-1:0][2:0]      dropped_total;
+
+  always_comb begin
+    logic [BANK_BITS-1:0] bank;
+
+    lane_accepted = '0;
+    for (int n = 0; n < BANKS; n++) begin
+      lane_accepted = lane_accepted | queue_accepted[n];
+    end
+
+    for (int i = 0; i < PEAK_LANES; i++) begin
+      lane_peaks[i] = 3'd1;
+      for (int j = i + 1; j < PEAK_LANES; j++) begin
+        lane_peaks[i] = lane_peaks[i] + 3'(merged_same[pair(i, j)]);
+      end
+    end
+
+    // At most PEAK_LANES peaks reach the queues in a cycle, so three bits hold each total.
+    accepted_total = 3'd0;
+    dropped_total = '0;
+    bank = '0;
+    for (int i = 0; i < PEAK_LANES; i++) begin
+      if (merged_valid[i] && lane_accepted[i]) begin
+        accepted_total = accepted_total + lane_peaks[i];
+      end
+      if (merged_valid[i] && !lane_accepted[i]) begin
+        bank = merged_bin[i][BANK_BITS-1:0];
+        dropped_total[bank] = dropped_total[bank] + lane_peaks[i];
+      end
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ev_accepted <= 3'd0;
+      ev_queue_drop <= '0;
+    end else begin
+      ev_accepted <= accepted_total;
+      ev_queue_drop <= dropped_total;
+    end
+  end
+
+endmodule
diff -ruN a/tests/gates/reference_four_banks/plumbago_readout.sv b/tests/gates/reference_four_banks/plumbago_readout.sv
--- a/tests/gates/reference_four_banks/plumbago_readout.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/gates/reference_four_banks/plumbago_readout.sv	2026-12-21 18:49:38.279433985 +0000
@@ -0,0 +1,258 @@
+// Release 1.2 plumbago_readout.sv with the four-bank change of the bank count, the reference of the gate proofs at four banks.
+// Clear, drain and readout sequencer with the spectrum link's output buffer.
+module plumbago_readout #(
+  parameter int BANKS = 8,
+  localparam int BANK_BITS = $clog2(BANKS),
+  localparam int ADDRESS_BITS = 12 - BANK_BITS
+) (
+  input  logic                 core_clk,
+  input  logic                 rst_n,
+
+  input  logic                 merged_end,
+  input  logic                 fe_idle,
+  input  logic                 read_start,
+  output logic                 be_busy,
+  output logic                 readout_done,
+  output logic                 st_clearing,
+  output logic                 st_pass,
+  output logic                 ev_acq_done,
+
+  input  logic [BANKS-1:0]           queue_busy,
+  input  logic [BANKS-1:0]           bank_busy,
+  output logic [BANKS-1:0]           op_valid,
+  output logic                       op_clear,
+  output logic [ADDRESS_BITS-1:0]    op_address,
+  input  logic [BANKS-1:0][31:0]     bank_read_data,
+
+  output logic [31:0]          spec_data,
+  output logic                 spec_valid,
+  output logic                 spec_last,
+  input  logic                 spec_ready
+);
+
+  // Words issued and not yet transferred never exceed this. A credit comes
+  // back the cycle after its word leaves, five cycles after its issue.
+  localparam logic [2:0] CREDITS = 3'd5;
+
+  typedef enum logic [1:0] {
+    STATE_CLEAR,
+    STATE_IDLE,
+    STATE_FLUSH,
+    STATE_PASS
+  } state_e;
+
+  state_e      state;
+  logic [11:0] step;
+  logic        issue_done;
+  logic [2:0]  credits;
+  logic        settled;
+  logic        drained;
+  logic        flush_to_pass;
+  logic        from_acquisition;
+  logic        op_read;
+  logic        op_last;
+  logic [BANK_BITS-1:0] op_bank;
+
+  // DRAIN DETECT
+
+  // Registered, so one cycle of the flush state passes before it is trusted.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drained <= 1'b0;
+    end else begin
+      drained <= queue_busy == '0 && bank_busy == '0 && op_valid == '0;
+    end
+  end
+
+  // ISSUE
+
+  logic transfer;
+  logic issue;
+
+  assign transfer = spec_valid && spec_ready;
+  assign issue = state == STATE_PASS && !issue_done && credits != 3'd0;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      credits <= CREDITS;
+    end else begin
+      credits <= credits - 3'(issue) + 3'(transfer);
+    end
+  end
+
+  // SEQUENCER
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      state <= STATE_CLEAR;
+      step <= 12'd0;
+      issue_done <= 1'b0;
+      settled <= 1'b0;
+      flush_to_pass <= 1'b0;
+      from_acquisition <= 1'b0;
+      op_valid <= '0;
+      op_clear <= 1'b0;
+      op_read <= 1'b0;
+      op_last <= 1'b0;
+      op_bank <= '0;
+      op_address <= '0;
+    end else begin
+      op_valid <= '0;
+      op_read <= 1'b0;
+
+      case (state)
+        STATE_CLEAR: begin
+          op_valid <= '1;
+          op_clear <= 1'b1;
+          op_address <= step[ADDRESS_BITS-1:0];
+          step <= step + 12'd1;
+          if (step[ADDRESS_BITS-1:0] == '1) begin
+            state <= STATE_FLUSH;
+            step <= 12'd0;
+            flush_to_pass <= 1'b0;
+          end
+        end
+
+        STATE_IDLE: begin
+          if (merged_end) begin
+            state <= STATE_FLUSH;
+            flush_to_pass <= 1'b1;
+            from_acquisition <= 1'b1;
+          end else if (read_start && fe_idle) begin
+            state <= STATE_FLUSH;
+            flush_to_pass <= 1'b1;
+            from_acquisition <= 1'b0;
+          end
+        end
+
+        STATE_FLUSH: begin
+          settled <= 1'b1;
+          if (settled && drained) begin
+            settled <= 1'b0;
+            state <= flush_to_pass ? STATE_PASS : STATE_IDLE;
+          end
+        end
+
+        default: begin
+          if (issue) begin
+            op_valid <= BANKS'(1) << step[BANK_BITS-1:0];
+            op_clear <= 1'b0;
+            op_read <= 1'b1;
+            op_bank <= step[BANK_BITS-1:0];
+            op_address <= step[11:BANK_BITS];
+            op_last <= step == 12'd4095;
+            step <= step + 12'd1;
+            if (step == 12'd4095) begin
+              issue_done <= 1'b1;
+            end
+          end
+          if (transfer && spec_last) begin
+            state <= STATE_IDLE;
+            issue_done <= 1'b0;
+          end
+        end
+      endcase
+    end
+  end
+
+  // READ LATENCY
+
+  // The bank holds the word in rd_q two cycles after the operation.
+  logic       fetch_read;
+  logic       fetch_last;
+  logic [BANK_BITS-1:0] fetch_bank;
+  logic       data_read;
+  logic       data_last;
+  logic [BANK_BITS-1:0] data_bank;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetch_read <= 1'b0;
+      data_read <= 1'b0;
+    end else begin
+      fetch_read <= op_read;
+      data_read <= fetch_read;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    fetch_last <= op_last;
+    fetch_bank <= op_bank;
+    data_last <= fetch_last;
+    data_bank <= fetch_bank;
+  end
+
+  // OUTPUT BUFFER
+
+  // Four words behind the output register take what is in flight when the
+  // receiver stops, one for each credit beyond the output register's own.
+  logic [3:0][31:0] buffer_data;
+  logic [3:0]       buffer_last;
+  logic [1:0]       buffer_read;
+  logic [1:0]       buffer_write;
+  logic [2:0]       buffer_count;
+  logic             out_free;
+  logic             pop;
+  logic             push;
+  logic [31:0]      incoming_data;
+
+  assign incoming_data = bank_read_data[data_bank];
+  assign out_free = !spec_valid || spec_ready;
+  assign pop = out_free && buffer_count != 3'd0;
+  assign push = data_read && !(out_free && buffer_count == 3'd0);
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      spec_valid <= 1'b0;
+      spec_data <= 32'd0;
+      spec_last <= 1'b0;
+      buffer_read <= 2'd0;
+      buffer_write <= 2'd0;
+      buffer_count <= 3'd0;
+    end else begin
+      if (out_free) begin
+        spec_valid <= pop || data_read;
+        if (pop) begin
+          spec_data <= buffer_data[buffer_read];
+          spec_last <= buffer_last[buffer_read];
+        end else if (data_read) begin
+          spec_data <= incoming_data;
+          spec_last <= data_last;
+        end
+      end
+      if (pop) begin
+        buffer_read <= buffer_read + 2'd1;
+      end
+      if (push) begin
+        buffer_write <= buffer_write + 2'd1;
+      end
+      buffer_count <= buffer_count - 3'(pop) + 3'(push);
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (push) begin
+      buffer_data[buffer_write] <= incoming_data;
+      buffer_last[buffer_write] <= data_last;
+    end
+  end
+
+  // PASS END
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      readout_done <= 1'b0;
+      ev_acq_done <= 1'b0;
+    end else begin
+      readout_done <= transfer && spec_last;
+      ev_acq_done <= transfer && spec_last && from_acquisition;
+    end
+  end
+
+  // STATUS
+
+  assign be_busy = state != STATE_IDLE;
+  assign st_clearing = state == STATE_CLEAR;
+  assign st_pass = (state == STATE_FLUSH || state == STATE_PASS) && flush_to_pass && !from_acquisition;
+
+endmodule
diff -ruN a/tests/gates/reference_four_banks/plumbago_regs.sv b/tests/gates/reference_four_banks/plumbago_regs.sv
--- a/tests/gates/reference_four_banks/plumbago_regs.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/gates/reference_four_banks/plumbago_regs.sv	2026-12-21 18:49:38.279749554 +0000
@@ -0,0 +1,260 @@
+// Release 1.2 plumbago_regs.sv with the four-bank change of the bank count, the reference of the gate proofs at four banks.
+// Register file, event counters and the core end of the APB handshake.
+module plumbago_regs #(
+  parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8
+) (
+  input  logic             core_clk,
+  input  logic             rst_n,
+
+  // handshake from the APB side
+  input  logic             request,
+  input  logic [9:0]       address,
+  input  logic             write,
+  input  logic [31:0]      write_data,
+  output logic             acknowledge,
+  output logic [31:0]      read_data,
+
+  // configuration
+  output logic             cfg_acq_en,
+  output logic             cfg_test_pattern,
+  output logic [15:0]      cfg_shot_count,
+  output logic [23:0]      cfg_window_start,
+  output logic [2:0]       cfg_bin_shift,
+  output logic [15:0]      cfg_peak_thresh,
+  output logic [11:0]      cfg_sat_code,
+  output logic [15:0]      cfg_gain_ratio,
+  output logic [3:0]       cfg_bl_shift,
+  output logic [11:0]      cfg_bl_thresh_hg,
+  output logic [11:0]      cfg_bl_thresh_lg,
+  output logic [31:0]      cfg_clear_value,
+  output logic             bl_write_hg,
+  output logic             bl_write_lg,
+  output logic [15:0]      bl_write_data,
+  output logic             read_start,
+  input  logic [15:0]      baseline_hg,
+  input  logic [15:0]      baseline_lg,
+
+  // status
+  input  logic             st_clearing,
+  input  logic             st_armed,
+  input  logic             st_acquiring,
+  input  logic             st_readout,
+  input  logic             st_pass,
+  input  logic [15:0]      st_shots,
+
+  // events
+  input  logic [2:0]       ev_accepted,
+  input  logic [2:0]       ev_lane_drop,
+  input  logic [2:0]       ev_window_drop,
+  input  logic [2:0]       ev_dead_drop,
+  input  logic             ev_acq_done,
+  input  logic [BANKS-1:0][2:0] ev_queue_drop
+);
+
+  localparam int COUNTERS = 5 + BANKS;
+
+  // word addresses
+  localparam logic [9:0] CTRL = 10'h000;
+  localparam logic [9:0] STATUS = 10'h001;
+  localparam logic [9:0] SHOT_COUNT = 10'h002;
+  localparam logic [9:0] WINDOW_START = 10'h003;
+  localparam logic [9:0] BIN_SHIFT = 10'h004;
+  localparam logic [9:0] PEAK_THRESH = 10'h005;
+  localparam logic [9:0] SAT_CODE = 10'h006;
+  localparam logic [9:0] GAIN_RATIO = 10'h007;
+  localparam logic [9:0] BL_SHIFT = 10'h008;
+  localparam logic [9:0] BL_THRESH_HG = 10'h009;
+  localparam logic [9:0] BL_THRESH_LG = 10'h00A;
+  localparam logic [9:0] BASELINE_HG = 10'h00B;
+  localparam logic [9:0] BASELINE_LG = 10'h00C;
+  localparam logic [9:0] CLEAR_VALUE = 10'h00D;
+  localparam logic [9:0] INFO = 10'h00E;
+  localparam logic [9:0] PEAKS_ACCEPTED = 10'h010;
+  localparam logic [9:0] QUEUE_DROPS = 10'h018;
+
+  logic                      request_sync;
+  logic                      request_seen_low;
+  logic                      access;
+  logic                      write_access;
+  logic                      clear_counters;
+  logic [3:0]                bl_shift_written;
+  logic [31:0]               status_word;
+  logic [31:0]               selected;
+  logic [COUNTERS-1:0][2:0]  event_count;
+  logic [COUNTERS-1:0][31:0] counter;
+
+  // HANDSHAKE
+  // Reset high and armed only by a low request, so that a request still high from before the
+  // core reset is never taken a second time.
+  plumbago_sync2 #(
+    .RESET_VALUE (1'b1)
+  ) u_request_sync (
+    .clk   (core_clk),
+    .rst_n (rst_n),
+    .d     (request),
+    .q     (request_sync)
+  );
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_seen_low <= 1'b0;
+    end else if (!request_sync) begin
+      request_seen_low <= 1'b1;
+    end
+  end
+
+  assign access = request_sync && request_seen_low && !acknowledge;
+  assign write_access = access && write;
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      acknowledge <= 1'b0;
+    end else if (access) begin
+      acknowledge <= 1'b1;
+    end else if (!request_sync) begin
+      acknowledge <= 1'b0;
+    end
+  end
+
+  // CONFIGURATION
+  always_comb begin
+    if (write_data[3:0] < 4'd4) begin
+      bl_shift_written = 4'd4;
+    end else if (write_data[3:0] > 4'd10) begin
+      bl_shift_written = 4'd10;
+    end else begin
+      bl_shift_written = write_data[3:0];
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_acq_en <= 1'b0;
+      cfg_test_pattern <= 1'b0;
+      cfg_shot_count <= 16'd1;
+      cfg_window_start <= 24'd0;
+      cfg_bin_shift <= 3'd0;
+      cfg_peak_thresh <= 16'h0040;
+      cfg_sat_code <= 12'hFC0;
+      cfg_gain_ratio <= 16'h4CCD;
+      cfg_bl_shift <= 4'd6;
+      cfg_bl_thresh_hg <= 12'd0;
+      cfg_bl_thresh_lg <= 12'd0;
+      cfg_clear_value <= 32'd0;
+    end else if (write_access) begin
+      case (address)
+        CTRL: begin
+          cfg_acq_en <= write_data[0];
+          cfg_test_pattern <= write_data[1];
+        end
+        SHOT_COUNT: cfg_shot_count <= write_data[15:0];
+        WINDOW_START: cfg_window_start <= write_data[23:0];
+        BIN_SHIFT: cfg_bin_shift <= write_data[2:0];
+        PEAK_THRESH: cfg_peak_thresh <= write_data[15:0];
+        SAT_CODE: cfg_sat_code <= write_data[11:0];
+        GAIN_RATIO: cfg_gain_ratio <= write_data[15:0];
+        BL_SHIFT: cfg_bl_shift <= bl_shift_written;
+        BL_THRESH_HG: cfg_bl_thresh_hg <= write_data[11:0];
+        BL_THRESH_LG: cfg_bl_thresh_lg <= write_data[11:0];
+        CLEAR_VALUE: cfg_clear_value <= write_data;
+        default: ;
+      endcase
+    end
+  end
+
+  // COMMAND PULSES
+  // READ_START written together with ACQ_EN set is refused here, the other refusals are the
+  // back end's.
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_start <= 1'b0;
+      bl_write_hg <= 1'b0;
+      bl_write_lg <= 1'b0;
+    end else begin
+      read_start <= write_access && address == CTRL && write_data[8] && !write_data[0];
+      bl_write_hg <= write_access && address == BASELINE_HG;
+      bl_write_lg <= write_access && address == BASELINE_LG;
+    end
+  end
+
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bl_write_data <= 16'd0;
+    end else if (write_access && (address == BASELINE_HG || address == BASELINE_LG)) begin
+      bl_write_data <= write_data[15:0];
+    end
+  end
+
+  // COUNTERS
+  // The clear takes effect in the cycle of the write and drops that cycle's events.
+  assign clear_counters = write_access && address == CTRL && write_data[9];
+
+  always_comb begin
+    event_count[0] = ev_accepted;
+    event_count[1] = ev_lane_drop;
+    event_count[2] = ev_window_drop;
+    event_count[3] = ev_dead_drop;
+    event_count[4] = {2'd0, ev_acq_done};
+    for (int n = 0; n < BANKS; n++) begin
+      event_count[5+n] = ev_queue_drop[n];
+    end
+  end
+
+  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
+    logic [32:0] sum;
+
+    assign sum = {1'b0, counter[i]} + {30'd0, event_count[i]};
+
+    always_ff @(posedge core_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        counter[i] <= 32'd0;
+      end else if (clear_counters) begin
+        counter[i] <= 32'd0;
+      end else if (sum[32]) begin
+        counter[i] <= 32'hFFFF_FFFF;
+      end else begin
+        counter[i] <= sum[31:0];
+      end
+    end
+  end
+
+  // READ
+  assign status_word = {st_shots, 12'd0, st_readout || st_pass, st_acquiring, st_armed, st_clearing};
+
+  always_comb begin
+    selected = 32'd0;
+    case (address)
+      CTRL: selected = {30'd0, cfg_test_pattern, cfg_acq_en};
+      STATUS: selected = status_word;
+      SHOT_COUNT: selected = {16'd0, cfg_shot_count};
+      WINDOW_START: selected = {8'd0, cfg_window_start};
+      BIN_SHIFT: selected = {29'd0, cfg_bin_shift};
+      PEAK_THRESH: selected = {16'd0, cfg_peak_thresh};
+      SAT_CODE: selected = {20'd0, cfg_sat_code};
+      GAIN_RATIO: selected = {16'd0, cfg_gain_ratio};
+      BL_SHIFT: selected = {28'd0, cfg_bl_shift};
+      BL_THRESH_HG: selected = {20'd0, cfg_bl_thresh_hg};
+      BL_THRESH_LG: selected = {20'd0, cfg_bl_thresh_lg};
+      BASELINE_HG: selected = {16'd0, baseline_hg};
+      BASELINE_LG: selected = {16'd0, baseline_lg};
+      CLEAR_VALUE: selected = cfg_clear_value;
+      INFO: selected = {29'd0, 3'(PEAK_LANES)};
+      default: begin
+        if (address >= PEAKS_ACCEPTED && address < PEAKS_ACCEPTED + 10'd5) begin
+          selected = counter[address[2:0]];
+        end else if (address >= QUEUE_DROPS && address < QUEUE_DROPS + 10'(BANKS)) begin
+          selected = counter[5 + address[2:0]];
+        end
+      end
+    endcase
+  end
+
+  // Held for the APB side while the acknowledge is high, so it needs no reset.
+  always_ff @(posedge core_clk) begin
+    if (access && !write) begin
+      read_data <= selected;
+    end
+  end
+
+endmodule
diff -ruN a/tests/gates/regs_miter.sv b/tests/gates/regs_miter.sv
--- a/tests/gates/regs_miter.sv	2026-12-21 18:47:15.919752847 +0000
+++ b/tests/gates/regs_miter.sv	2026-12-21 18:50:38.585707254 +0000
@@ -1,27 +1,28 @@
 // Release 1.2's register file and the gated register file on the same inputs. Every output counts in every cycle.
 module regs_miter #(
-  parameter int PEAK_LANES = 2
+  parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8
 ) (
-  input  logic            rst_n,
-  input  logic            request,
-  input  logic [9:0]      address,
-  input  logic            write,
-  input  logic [31:0]     write_data,
-  input  logic [15:0]     baseline_hg,
-  input  logic [15:0]     baseline_lg,
-  input  logic            st_clearing,
-  input  logic            st_armed,
-  input  logic            st_acquiring,
-  input  logic            st_readout,
-  input  logic            st_pass,
-  input  logic [15:0]     st_shots,
-  input  logic [2:0]      ev_accepted,
-  input  logic [2:0]      ev_lane_drop,
-  input  logic [2:0]      ev_window_drop,
-  input  logic [2:0]      ev_dead_drop,
-  input  logic            ev_acq_done,
-  input  logic [7:0][2:0] ev_queue_drop,
-  output logic            differ
+  input  logic                  rst_n,
+  input  logic                  request,
+  input  logic [9:0]            address,
+  input  logic                  write,
+  input  logic [31:0]           write_data,
+  input  logic [15:0]           baseline_hg,
+  input  logic [15:0]           baseline_lg,
+  input  logic                  st_clearing,
+  input  logic                  st_armed,
+  input  logic                  st_acquiring,
+  input  logic                  st_readout,
+  input  logic                  st_pass,
+  input  logic [15:0]           st_shots,
+  input  logic [2:0]            ev_accepted,
+  input  logic [2:0]            ev_lane_drop,
+  input  logic [2:0]            ev_window_drop,
+  input  logic [2:0]            ev_dead_drop,
+  input  logic                  ev_acq_done,
+  input  logic [BANKS-1:0][2:0] ev_queue_drop,
+  output logic                  differ
 );
 
   typedef struct packed {
diff -ruN a/tests/gates/sram_cut.sv b/tests/gates/sram_cut.sv
--- a/tests/gates/sram_cut.sv	2026-12-21 18:47:15.907399394 +0000
+++ b/tests/gates/sram_cut.sv	2026-12-21 18:49:38.508423101 +0000
@@ -1,12 +1,14 @@
 // The bank memory as a black box, so that a proof sees its pins and not its contents.
 (* blackbox *)
-module plumbago_sram (
-  input  logic        clk,
-  input  logic        read_enable,
-  input  logic [8:0]  read_address,
-  output logic [31:0] read_data,
-  input  logic        write_enable,
-  input  logic [8:0]  write_address,
-  input  logic [31:0] write_data
+module plumbago_sram #(
+  parameter int ADDRESS_BITS = 9
+) (
+  input  logic                    clk,
+  input  logic                    read_enable,
+  input  logic [ADDRESS_BITS-1:0] read_address,
+  output logic [31:0]             read_data,
+  input  logic                    write_enable,
+  input  logic [ADDRESS_BITS-1:0] write_address,
+  input  logic [31:0]             write_data
 );
 endmodule
