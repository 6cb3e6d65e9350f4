diff -ruN a/tests/gates/prove.sh b/tests/gates/prove.sh
--- a/tests/gates/prove.sh	2026-12-21 05:18:29.328035619 +0000
+++ b/tests/gates/prove.sh	2026-12-21 05:18:29.542751682 +0000
@@ -49,7 +49,7 @@
     regs)
       top=plumbago_regs
       parameters="-G PEAK_LANES=$lanes"
-      files="$rtl $root/rtl/plumbago_sync2.sv"
+      files="$rtl $root/rtl/plumbago_sync2.sv $root/rtl/plumbago_revision_bit.sv"
       ;;
     *)
       return 1
@@ -58,7 +58,8 @@
   # shellcheck disable=SC2086
   yosys -q -l "$dir/$name.log" -p "
     read_slang --top $top $parameters $defines --ignore-assertions $files \
-      $root/tb/cells/sg13g2_slgcp_1.v $root/rtl/plumbago_clock_gate.sv
+      $root/tb/cells/sg13g2_slgcp_1.v $root/tb/cells/sg13g2_tiehi.v $root/tb/cells/sg13g2_tielo.v \
+      $root/rtl/plumbago_clock_gate.sv
     hierarchy -top $top
     proc
     flatten
diff -ruN a/tests/gates/regs_miter.sv b/tests/gates/regs_miter.sv
--- a/tests/gates/regs_miter.sv	2026-12-21 05:18:29.328923491 +0000
+++ b/tests/gates/regs_miter.sv	2026-12-21 05:18:29.543195012 +0000
@@ -48,13 +48,20 @@
   seen_t reference_seen;
   seen_t gated_seen;
 
+  // The ECO eco1 adds BLOCK_ID at word 0x00F, which release 1.2's copy lacks, so a read of that
+  // word is presented to both copies as a read of the unmapped word 0x3FF. Writes to word 0x00F
+  // reach both as they are, and both must ignore them.
+  logic [9:0] address_seen;
+
+  assign address_seen = (!write && address == 10'h00F) ? 10'h3FF : address;
+
   // Both copies run on the global clock of the proof. Their core_clk only opens the latches of
   // the clock gates, and held low it leaves them open, so each gate acts as its enable.
   reference u_reference (
     .core_clk         (1'b0),
     .rst_n            (rst_n),
     .request          (request),
-    .address          (address),
+    .address          (address_seen),
     .write            (write),
     .write_data       (write_data),
     .acknowledge      (reference_seen.acknowledge),
@@ -95,7 +102,7 @@
     .core_clk         (1'b0),
     .rst_n            (rst_n),
     .request          (request),
-    .address          (address),
+    .address          (address_seen),
     .write            (write),
     .write_data       (write_data),
     .acknowledge      (gated_seen.acknowledge),
