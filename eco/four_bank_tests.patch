diff -ruN a/tests/xcheck/plumbago_xcheck_tb.sv b/tests/xcheck/plumbago_xcheck_tb.sv
--- a/tests/xcheck/plumbago_xcheck_tb.sv	2026-12-21 17:48:00.778718110 +0000
+++ b/tests/xcheck/plumbago_xcheck_tb.sv	2026-12-21 18:31:26.656703304 +0000
@@ -83,6 +83,9 @@
     end
   end
 
+  logic [31:0] read_data;     // of the last transfer
+  logic        read_error;
+
   task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
     int wait_cycles;
     @(posedge apb_pclk);
@@ -103,11 +106,32 @@
     if (wait_cycles >= 100) begin
       $error("APB transfer to %h did not complete", address);
     end
+    read_data = apb_prdata;
+    read_error = apb_pslverr;
     #1;
     apb_psel = 1'b0;
     apb_penable = 1'b0;
   endtask
 
+  int clear_misses = 0;
+
+  // Shot starts and READ_START are ignored during the clear after a core reset, and its
+  // length follows the bank count (512 cycles at eight banks, 1024 at four). The bench
+  // therefore reads STATUS until an OKAY read shows CLEARING low, rather than wait a fixed
+  // count. A read refused around the release carries a zero word and does not count.
+  task automatic wait_clear();
+    int polls;
+    polls = 0;
+    do begin
+      apb_transfer(1'b0, 12'h004, 32'd0);
+      polls++;
+    end while ((read_error !== 1'b0 || read_data[0] !== 1'b0) && polls < 400);
+    if (read_error !== 1'b0 || read_data[0] !== 1'b0) begin
+      clear_misses++;
+      $display("XCHECK no OKAY read of STATUS with CLEARING low in %0d reads", polls);
+    end
+  endtask
+
   task automatic shot_start();
     @(posedge core_clk);
     adc_shot_start <= #1 1'b1;
@@ -132,8 +156,9 @@
     checking = 1'b1;
 
     // acquisition of two shots and its whole readout
+    wait_clear();
     configure();
-    repeat (600) @(posedge core_clk);
+    repeat (100) @(posedge core_clk);
     shot_start();
     repeat (100) @(posedge core_clk);
     shot_start();
@@ -155,8 +180,7 @@
         core_rst_n = 1'b1;
       end
     join
-    apb_transfer(1'b0, 12'h004, 32'd0);
-    repeat (700) @(posedge core_clk);
+    wait_clear();
 
     // APB reset alone during a write, access in the first cycle after it ends
     configure();
@@ -185,6 +209,8 @@
              valid_cycles, last_words, ready_cycles);
     if (unknown_cycles != 0) begin
       $error("XCHECK FAIL: unknown control outputs after reset");
+    end else if (clear_misses != 0) begin
+      $error("XCHECK FAIL: STATUS.CLEARING stayed high after %0d of the resets", clear_misses);
     end else if (last_words < 2 || ready_cycles < 10) begin
       $error("XCHECK FAIL: the run did not reach two readout passes and the APB transfers");
     end else begin
