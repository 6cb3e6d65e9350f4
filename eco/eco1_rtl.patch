diff -ruN a/rtl/plumbago.sv b/rtl/plumbago.sv
--- a/rtl/plumbago.sv	2026-12-21 05:16:20.144651459 +0000
+++ b/rtl/plumbago.sv	2026-12-21 05:16:27.204054271 +0000
@@ -5,6 +5,18 @@
 `else
   parameter int PEAK_LANES = 2
 `endif
+,
+`ifdef PLUMBAGO_SET  // the set that BLOCK_ID names, from the ECO configuration's design JSON
+  parameter int SET = `PLUMBAGO_SET
+`else
+  parameter int SET = 0
+`endif
+,
+`ifdef PLUMBAGO_METAL_REVISION  // the metal revision, stepped by a metal-only change
+  parameter int METAL_REVISION = `PLUMBAGO_METAL_REVISION
+`else
+  parameter int METAL_REVISION = 0
+`endif
 ) (
   input  logic        core_clk,
   input  logic        core_rst_n,
@@ -120,7 +132,9 @@
   );
 
   plumbago_regs #(
-    .PEAK_LANES (PEAK_LANES)
+    .PEAK_LANES     (PEAK_LANES),
+    .SET            (SET),
+    .METAL_REVISION (METAL_REVISION)
   ) u_regs (
     .core_clk         (core_clk),
     .rst_n            (core_sync_rst_n),
diff -ruN a/rtl/plumbago_regs.sv b/rtl/plumbago_regs.sv
--- a/rtl/plumbago_regs.sv	2026-12-21 05:16:20.145317736 +0000
+++ b/rtl/plumbago_regs.sv	2026-12-21 05:16:27.204459469 +0000
@@ -1,6 +1,8 @@
 // Register file, event counters and the core end of the APB handshake.
 module plumbago_regs #(
-  parameter int PEAK_LANES = 2
+  parameter int PEAK_LANES = 2,
+  parameter int SET = 0,
+  parameter int METAL_REVISION = 0
 ) (
   input  logic             core_clk,
   input  logic             rst_n,
@@ -69,6 +71,7 @@
   localparam logic [9:0] BASELINE_LG = 10'h00C;
   localparam logic [9:0] CLEAR_VALUE = 10'h00D;
   localparam logic [9:0] INFO = 10'h00E;
+  localparam logic [9:0] BLOCK_ID = 10'h00F;
   localparam logic [9:0] PEAKS_ACCEPTED = 10'h010;
   localparam logic [9:0] QUEUE_DROPS = 10'h018;
 
@@ -399,6 +402,21 @@
     assign counter[i] = count;
   end
 
+  // BLOCK IDENTIFICATION
+  // The base-layer revision is 1 from release 1.5 on. Each metal revision bit comes from a tie
+  // cell of its own, beside a tie cell of the other value.
+  localparam logic [7:0] BASE_REVISION = 8'd1;
+
+  logic [3:0] metal_revision;
+
+  for (genvar i = 0; i < 4; i++) begin : g_metal_revision
+    plumbago_revision_bit #(
+      .VALUE (METAL_REVISION[i])
+    ) u_bit (
+      .value (metal_revision[i])
+    );
+  end
+
   // READ
   assign status_word = {st_shots, 12'd0, st_readout || st_pass, st_acquiring, st_armed, st_clearing};
 
@@ -420,6 +438,7 @@
       BASELINE_LG: selected = {16'd0, baseline_lg};
       CLEAR_VALUE: selected = cfg_clear_value;
       INFO: selected = {29'd0, 3'(PEAK_LANES)};
+      BLOCK_ID: selected = {16'd0, BASE_REVISION, 4'(SET), metal_revision};
       default: begin
         if (address >= PEAKS_ACCEPTED && address < PEAKS_ACCEPTED + 10'd5) begin
           selected = counter[address[2:0]];
diff -ruN a/rtl/plumbago_revision_bit.sv b/rtl/plumbago_revision_bit.sv
--- a/rtl/plumbago_revision_bit.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/plumbago_revision_bit.sv	2026-12-21 05:16:26.962657968 +0000
@@ -0,0 +1,26 @@
+// One metal-programmable revision bit of BLOCK_ID: a tie-high and a tie-low cell side by side,
+// of which the one that VALUE names drives the bit and the other is left open. A metal-only
+// change moves the bit's net from one cell to the other, and sets VALUE to match in its RTL.
+// Both cells are kept by synthesis, so that the bit is never folded into the read mux.
+module plumbago_revision_bit #(
+  parameter bit VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  (* dont_touch = "true" *)
+  sg13g2_tiehi u_tie_hi (
+    .L_HI (high)
+  );
+
+  (* dont_touch = "true" *)
+  sg13g2_tielo u_tie_lo (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
