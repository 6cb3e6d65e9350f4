diff -ruN a/tb/cells/sg13g2_tiehi.v b/tb/cells/sg13g2_tiehi.v
--- a/tb/cells/sg13g2_tiehi.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cells/sg13g2_tiehi.v	2026-12-21 06:53:42.204140799 +0000
@@ -0,0 +1,9 @@
+// Own model of the kit's tie-high cell, for the project's own simulations of the ECO copy, whose
+// BLOCK_ID revision bits instantiate it.
+module sg13g2_tiehi (
+  output L_HI
+);
+
+  assign L_HI = 1'b1;
+
+endmodule
diff -ruN a/tb/cells/sg13g2_tielo.v b/tb/cells/sg13g2_tielo.v
--- a/tb/cells/sg13g2_tielo.v	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/cells/sg13g2_tielo.v	2026-12-21 06:53:42.204192747 +0000
@@ -0,0 +1,9 @@
+// Own model of the kit's tie-low cell, for the project's own simulations of the ECO copy, whose
+// BLOCK_ID revision bits instantiate it.
+module sg13g2_tielo (
+  output L_LO
+);
+
+  assign L_LO = 1'b0;
+
+endmodule
diff -ruN a/tb/plumbago_model.sv b/tb/plumbago_model.sv
--- a/tb/plumbago_model.sv	2026-12-21 06:53:42.200656588 +0000
+++ b/tb/plumbago_model.sv	2026-12-21 06:53:42.204398842 +0000
@@ -28,6 +28,7 @@
   localparam logic [11:0] ADDRESS_BASELINE_LG = 12'h030;
   localparam logic [11:0] ADDRESS_CLEAR_VALUE = 12'h034;
   localparam logic [11:0] ADDRESS_INFO = 12'h038;
+  localparam logic [11:0] ADDRESS_BLOCK_ID = 12'h03C;
   localparam logic [11:0] ADDRESS_PEAKS_ACCEPTED = 12'h040;
   localparam logic [11:0] ADDRESS_LANE_DROPS = 12'h044;
   localparam logic [11:0] ADDRESS_WINDOW_DROPS = 12'h048;
@@ -35,6 +36,22 @@
   localparam logic [11:0] ADDRESS_ACQ_DONE = 12'h050;
   localparam logic [11:0] ADDRESS_QUEUE_DROPS = 12'h060;
 
+  // BLOCK_ID FIELDS
+  // The set and the metal revision come from the defines that set them in the RTL.
+`ifdef PLUMBAGO_SET
+  localparam int BLOCK_SET = `PLUMBAGO_SET;
+`else
+  localparam int BLOCK_SET = 0;
+`endif
+`ifdef PLUMBAGO_METAL_REVISION
+  localparam int BLOCK_METAL_REVISION = `PLUMBAGO_METAL_REVISION;
+`else
+  localparam int BLOCK_METAL_REVISION = 0;
+`endif
+  localparam int BLOCK_BASE_REVISION = 1;
+  localparam logic [31:0] BLOCK_ID_VALUE = {16'd0, 8'(BLOCK_BASE_REVISION), 4'(BLOCK_SET),
+                                            4'(BLOCK_METAL_REVISION)};
+
   // CTRL BITS
   localparam int CTRL_ACQ_EN = 0;
   localparam int CTRL_TEST_PATTERN = 1;
@@ -396,6 +413,7 @@
         ADDRESS_BASELINE_LG: return baseline_lg;
         ADDRESS_CLEAR_VALUE: return clear_value;
         ADDRESS_INFO: return lanes;
+        ADDRESS_BLOCK_ID: return BLOCK_ID_VALUE;
         ADDRESS_PEAKS_ACCEPTED: return peaks_accepted;
         ADDRESS_LANE_DROPS: return lane_drops;
         ADDRESS_WINDOW_DROPS: return window_drops;
diff -ruN a/tb/plumbago_tb.f b/tb/plumbago_tb.f
--- a/tb/plumbago_tb.f	2026-12-21 06:53:42.200752818 +0000
+++ b/tb/plumbago_tb.f	2026-12-21 06:53:42.204242750 +0000
@@ -1,4 +1,6 @@
 # testbench files after the RTL of design.json and the kit's SRAM models
 tb/cells/sg13g2_slgcp_1.v
+tb/cells/sg13g2_tiehi.v
+tb/cells/sg13g2_tielo.v
 tb/plumbago_model.sv
 tb/plumbago_tb.sv
diff -ruN a/tb/plumbago_tb.sv b/tb/plumbago_tb.sv
--- a/tb/plumbago_tb.sv	2026-12-21 06:53:42.200801058 +0000
+++ b/tb/plumbago_tb.sv	2026-12-21 06:53:45.308933026 +0000
@@ -488,13 +488,13 @@
     apb_pwrite = 1'b0;
   endtask
 
-  // A write cut by the APB reset 5 ns before edge cut_edge after its setup phase, which is
-  // taken at an edge whose count modulo five is phase. The master reacts late, so it keeps
+  // A write cut by the APB reset 5 ns (and early_ns more) before edge cut_edge after its setup
+  // phase, which is taken at an edge whose count modulo five is phase. The master reacts late, so it keeps
   // selecting the slave for 9 ns while its address and data bits move towards
   // other_address and other_data, a few bits every nanosecond. The reset is left low.
   task automatic apb_cut_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [11:0] other_address, input logic [31:0] other_data,
-                               input int cut_edge, input int phase);
+                               input int cut_edge, input int phase, input real early_ns = 0.0);
     logic [11:0] moving;
     int address_bit;
     do begin
@@ -510,7 +510,7 @@
     @(posedge apb_pclk);
     #1;
     apb_penable = 1'b1;
-    #(2.0 * apb_half_period_ns * cut_edge - 6.0);
+    #(2.0 * apb_half_period_ns * cut_edge - 6.0 - early_ns);
     apb_hold_at_reset = 1'b1;
     apb_presetn = 1'b0;
 
@@ -529,10 +529,11 @@
         address_bit++;
       end
     end
+    // The select falls, and the write bit and the moved address and data stay on the bus until
+    // the next transfer, as the protocol allows while the select is low.
     #0.5;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
-    apb_pwrite = 1'b0;
     apb_hold_at_reset = 1'b0;
   endtask
 
@@ -574,6 +575,7 @@
       ADDRESS_BASELINE_LG: return "BASELINE_LG";
       ADDRESS_CLEAR_VALUE: return "CLEAR_VALUE";
       ADDRESS_INFO: return "INFO";
+      ADDRESS_BLOCK_ID: return "BLOCK_ID";
       ADDRESS_PEAKS_ACCEPTED: return "PEAKS_ACCEPTED";
       ADDRESS_LANE_DROPS: return "LANE_DROPS";
       ADDRESS_WINDOW_DROPS: return "WINDOW_DROPS";
@@ -647,7 +649,7 @@
           checks = '{ADDRESS_CTRL, ADDRESS_SHOT_COUNT, ADDRESS_WINDOW_START, ADDRESS_BIN_SHIFT,
                      ADDRESS_PEAK_THRESH, ADDRESS_SAT_CODE, ADDRESS_GAIN_RATIO, ADDRESS_BL_SHIFT,
                      ADDRESS_BL_THRESH_HG, ADDRESS_BL_THRESH_LG, ADDRESS_BASELINE_HG,
-                     ADDRESS_BASELINE_LG, ADDRESS_CLEAR_VALUE, ADDRESS_INFO};
+                     ADDRESS_BASELINE_LG, ADDRESS_CLEAR_VALUE, ADDRESS_INFO, ADDRESS_BLOCK_ID};
         end
       endcase
       if (error || cut) begin
@@ -842,6 +844,53 @@
     end
   endtask
 
+  // BLOCK_ID AFTER A RESET
+  bit ident_printed;
+
+  // One read of BLOCK_ID. An error must carry a zero word, and an OKAY read must give the
+  // value of the set's defines: a zero there is a block from before release 1.5.
+  task automatic block_id_read(input string label, output bit error);
+    logic [31:0] data;
+    bit cut;
+    apb_transfer(1'b0, ADDRESS_BLOCK_ID, 32'd0, data, error, cut, 1'b1);
+    if (cut) begin
+      fail($sformatf("%s: BLOCK_ID read cut", label));
+      error = 1'b0;
+    end else if (error) begin
+      if (data !== 32'd0) begin
+        fail($sformatf("%s: BLOCK_ID read ended with an error and word %h", label, data));
+      end
+    end else begin
+      if (!ident_printed) begin
+        $display("FIGURE ident %0d", data);
+        ident_printed = 1'b1;
+      end
+      if (data === 32'd0) begin
+        fail($sformatf("%s: BLOCK_ID reads 0, a block from before release 1.5", label));
+      end else if (data !== BLOCK_ID_VALUE) begin
+        fail($sformatf("%s: BLOCK_ID expected %h got %h (base revision %0d, set %0d, metal %0d)",
+                       label, BLOCK_ID_VALUE, data, data[15:8], data[7:4], data[3:0]));
+      end
+    end
+  endtask
+
+  // Reads BLOCK_ID until a read ends OKAY. The caller is just past an APB edge. Refusals
+  // are accepted only where the core side may still be in reset.
+  task automatic block_id_until_okay(input string label, input bit refusal_allowed);
+    bit error;
+    int refused;
+    refused = 0;
+    do begin
+      block_id_read(label, error);
+      refused += int'(error);
+    end while (error && refusal_allowed && refused <= 6);
+    if (error) begin
+      fail($sformatf("%s: BLOCK_ID read refused %0d times", label, refused));
+    end else begin
+      $display("%s: BLOCK_ID read OKAY after %0d refusals", label, refused);
+    end
+  endtask
+
   // START OF EVERY RUN
 
   task automatic reset_values_check();
@@ -883,8 +932,10 @@
     apb_presetn = 1'b1;
     core_rst_n = 1'b1;
     released_at = core_cycles;
-    // a transfer within 3 APB cycles of the release may end either way
-    repeat (4) @(posedge apb_pclk);
+    // the core side refuses transfers until it sees the release, three APB edges later
+    block_id_until_okay("start", 1'b1);
+    register_write(ADDRESS_BLOCK_ID, ~BLOCK_ID_VALUE);
+    register_check(ADDRESS_BLOCK_ID);
     register_read(ADDRESS_INFO, info);
     if (info < 2 || info > 4) begin
       fail($sformatf("INFO gives %0d peak lanes", info));
@@ -1585,6 +1636,7 @@
                                   input bit write, input logic [31:0] data);
     logic [31:0] read_data;
     bit error;
+    bit first_error;
     bit cut;
     longint released_at;
 
@@ -1612,17 +1664,22 @@
     end
     repeat (3) @(posedge apb_pclk);
 
-    // an access in the first cycle after the reset ends
+    // a BLOCK_ID read in the first cycle after the reset ends, then a write while the core
+    // side may still refuse it. BLOCK_ID is read again after the check of the write, so that
+    // the check's guard closes before the test's next shot start.
     @(posedge apb_pclk);
     #1;
     core_rst_n = 1'b1;
     released_at = core_cycles;
+    block_id_read("core reset", first_error);
     apb_transfer(1'b1, ADDRESS_SHOT_COUNT, 32'd13, read_data, error, cut, 1'b1);
     if (!error) begin
       model.write_register(ADDRESS_SHOT_COUNT, 32'd13);
     end
-    $display("core reset: write in the first cycle after the release ended with error %b", error);
+    $display("core reset: BLOCK_ID read in the first cycle after the release ended with error %b, the write after it with error %b",
+             first_error, error);
     register_check(ADDRESS_SHOT_COUNT);
+    block_id_until_okay("core reset", 1'b1);
     wait_clear(released_at);
     watch_spec_quiet = 1'b0;
     check_counters();
@@ -1680,8 +1737,8 @@
   // TEST: APB RESET
   task automatic apb_reset_pulse(input int cut_after_ns, input logic [11:0] address,
                                  input bit write, input logic [31:0] data,
-                                 input logic [11:0] first_address, input bit first_write,
-                                 input logic [31:0] first_data);
+                                 input logic [11:0] next_address, input bit next_write,
+                                 input logic [31:0] next_data);
     logic [31:0] read_data;
     bit error;
     bit cut;
@@ -1704,25 +1761,30 @@
     @(posedge apb_pclk);
     #1;
     apb_presetn = 1'b1;
-    apb_transfer(first_write, first_address, first_data, read_data, error, cut, 1'b1);
+
+    // BLOCK_ID first, then the access of the case back to back
+    block_id_until_okay("APB reset", 1'b0);
+    apb_transfer(next_write, next_address, next_data, read_data, error, cut, 1'b1);
     if (error || cut) begin
-      fail($sformatf("first access after the APB reset ended with error %b cut %b", error, cut));
+      fail($sformatf("access after BLOCK_ID after the APB reset ended with error %b cut %b",
+                     error, cut));
     end
-    if (!first_write) begin
-      if ((read_data & model.read_mask(first_address))
-          !== (model.read_register(first_address) & model.read_mask(first_address))) begin
-        fail($sformatf("first read after the APB reset: %h expected %h got %h", first_address,
-                       model.read_register(first_address), read_data));
+    if (!next_write) begin
+      if ((read_data & model.read_mask(next_address))
+          !== (model.read_register(next_address) & model.read_mask(next_address))) begin
+        fail($sformatf("read after BLOCK_ID after the APB reset: %h expected %h got %h",
+                       next_address, model.read_register(next_address), read_data));
       end
     end else begin
-      model.write_register(first_address, first_data);
+      model.write_register(next_address, next_data);
     end
   endtask
 
-  // The cut write of apb_cut_write, then the reset's release and a read of the written
-  // register as the first access after it. The write is either done with its own data or
-  // not done, and no other register changes.
-  task automatic apb_reset_holding(input int cut_edge, input int phase, input int turn);
+  // The cut write of apb_cut_write, then the reset's release, a BLOCK_ID read as the first
+  // access after it and a read of the written register. The write is either done with its
+  // own data or not done, and no other register changes.
+  task automatic apb_reset_holding(input int cut_edge, input int phase, input int turn,
+                                   input real early_ns = 0.0);
     logic [11:0] address;
     logic [11:0] other_address;
     logic [31:0] data;
@@ -1739,22 +1801,24 @@
     end
     data = 32'h0000_0200 + 32'(turn);
     old_value = model.read_register(address);
-    apb_cut_write(address, data, other_address, 32'hA5A5_5A5A ^ 32'(turn), cut_edge, phase);
+    apb_cut_write(address, data, other_address, 32'hA5A5_5A5A ^ 32'(turn), cut_edge, phase, early_ns);
     repeat (3) @(posedge apb_pclk);
     @(posedge apb_pclk);
     #1;
     apb_presetn = 1'b1;
+    block_id_until_okay("APB reset, select held", 1'b0);
     apb_transfer(1'b0, address, 32'd0, read_data, error, cut, 1'b1);
     if (error || cut) begin
-      fail($sformatf("first access after the APB reset ended with error %b cut %b", error, cut));
+      fail($sformatf("read after BLOCK_ID after the APB reset ended with error %b cut %b",
+                     error, cut));
     end else if (read_data == data) begin
       model.write_register(address, data);
     end else if (read_data != old_value) begin
       fail($sformatf("%s after a write cut at edge %0d: %h, neither the write's %h nor the old %h",
                      register_name(address), cut_edge, read_data, data, old_value));
     end
-    $display("APB reset 5 ns before edge %0d of a write, phase %0d, select held: the write %s",
-             cut_edge, phase, read_data == data ? "was done" : "was not done");
+    $display("APB reset %0.1f ns before edge %0d of a write, phase %0d, select held: the write %s",
+             5.0 + early_ns, cut_edge, phase, read_data == data ? "was done" : "was not done");
     check_configuration();
   endtask
 
@@ -1806,6 +1870,14 @@
       apb_reset_holding(1 + turn % 3, turn / 3, turn);
     end
 
+    // and cut earlier before the first edge, in steps of 1.5 ns, so that some cuts fall while
+    // the core is still synchronizing the request, whatever the core period and the drift of
+    // the two clocks against each other over the run
+    for (int step = 1; step <= 8; step++) begin
+      quiet(8);
+      apb_reset_holding(1, step % 5, 15 + step, 1.5 * step);
+    end
+
     // and an acquisition after them all
     configure(1, 0, 2);
     arm();
@@ -2486,6 +2558,7 @@
     apb_hold_at_reset = 1'b0;
     apb_edges = 0;
     ctrl_shadow = 32'd0;
+    ident_printed = 1'b0;
     core_rst_n = 1'b0;
     apb_presetn = 1'b0;
     model = null;
