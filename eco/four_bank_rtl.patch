diff -ruN a/rtl/plumbago.sv b/rtl/plumbago.sv
--- a/rtl/plumbago.sv	2026-12-21 17:44:06.991049856 +0000
+++ b/rtl/plumbago.sv	2026-12-21 17:52:08.887053711 +0000
@@ -6,6 +6,12 @@
   parameter int PEAK_LANES = 2
 `endif
 ,
+`ifdef PLUMBAGO_BANKS  // bank count of a variant, 8 or 4, from its design JSON
+  parameter int BANKS = `PLUMBAGO_BANKS
+`else
+  parameter int BANKS = 8
+`endif
+,
 `ifdef PLUMBAGO_SET  // the set that BLOCK_ID names, from the ECO configuration's design JSON
   parameter int SET = `PLUMBAGO_SET
 `else
@@ -93,7 +99,7 @@
   logic [2:0]                      ev_window_drop;
   logic [2:0]                      ev_dead_drop;
   logic                            ev_acq_done;
-  logic [7:0][2:0]                 ev_queue_drop;
+  logic [BANKS-1:0][2:0]           ev_queue_drop;
 
   // RESETS
   plumbago_reset_sync u_core_rst_sync (
@@ -133,6 +139,7 @@
 
   plumbago_regs #(
     .PEAK_LANES     (PEAK_LANES),
+    .BANKS          (BANKS),
     .SET            (SET),
     .METAL_REVISION (METAL_REVISION)
   ) u_regs (
@@ -220,7 +227,8 @@
 
   // BACK END
   plumbago_backend #(
-    .PEAK_LANES (PEAK_LANES)
+    .PEAK_LANES (PEAK_LANES),
+    .BANKS      (BANKS)
   ) u_backend (
     .core_clk         (core_clk),
     .rst_n            (core_sync_rst_n),
diff -ruN a/rtl/plumbago_backend.sv b/rtl/plumbago_backend.sv
--- a/rtl/plumbago_backend.sv	2026-12-21 17:44:06.984047859 +0000
+++ b/rtl/plumbago_backend.sv	2026-12-21 17:53:15.592687567 +0000
@@ -1,6 +1,7 @@
 // Back end: crossbar, bank queues, bank pipelines and the readout.
 module plumbago_backend #(
-  parameter int PEAK_LANES = 2
+  parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8
 ) (
   input  logic                             core_clk,
   input  logic                             rst_n,
@@ -22,7 +23,7 @@
   output logic                             st_clearing,
   output logic                             st_pass,
   output logic [2:0]                       ev_accepted,
-  output logic [7:0][2:0]                  ev_queue_drop,
+  output logic [BANKS-1:0][2:0]            ev_queue_drop,
   output logic                             ev_acq_done,
 
   output logic [31:0]                      spec_data,
@@ -32,6 +33,7 @@
 );
 
   localparam int SUM_BITS = 17 + $clog2(PEAK_LANES);
+  localparam int ADDRESS_BITS = 12 - $clog2(BANKS);
 
   // CROSSBAR
 
@@ -39,10 +41,11 @@
   logic [PEAK_LANES-1:0][11:0]         merged_bin;
   logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity;
   logic                                merged_end;
-  logic [7:0][PEAK_LANES-1:0]          queue_accepted;
+  logic [BANKS-1:0][PEAK_LANES-1:0]    queue_accepted;
 
   plumbago_crossbar #(
-    .PEAK_LANES (PEAK_LANES)
+    .PEAK_LANES (PEAK_LANES),
+    .BANKS      (BANKS)
   ) u_crossbar (
     .core_clk         (core_clk),
     .rst_n            (rst_n),
@@ -62,20 +65,21 @@
 
   // QUEUES AND BANKS
 
-  logic [7:0]        queue_busy;
-  logic [7:0]        bank_busy;
-  logic [7:0]        op_valid;
-  logic              op_clear;
-  logic [8:0]        op_address;
-  logic [7:0][31:0]  bank_read_data;
-
-  for (genvar n = 0; n < 8; n++) begin : g_queue
-    logic        issue_valid;
-    logic [8:0]  issue_address;
-    logic [SUM_BITS-1:0] issue_increment;
+  logic [BANKS-1:0]        queue_busy;
+  logic [BANKS-1:0]        bank_busy;
+  logic [BANKS-1:0]        op_valid;
+  logic                    op_clear;
+  logic [ADDRESS_BITS-1:0] op_address;
+  logic [BANKS-1:0][31:0]  bank_read_data;
+
+  for (genvar n = 0; n < BANKS; n++) begin : g_queue
+    logic                    issue_valid;
+    logic [ADDRESS_BITS-1:0] issue_address;
+    logic [SUM_BITS-1:0]     issue_increment;
 
     plumbago_bank_queue #(
       .PEAK_LANES (PEAK_LANES),
+      .BANKS      (BANKS),
       .BANK       (n)
     ) u_queue (
       .core_clk         (core_clk),
@@ -92,8 +96,9 @@
     );
   end
 
-  for (genvar n = 0; n < 8; n++) begin : g_bank
+  for (genvar n = 0; n < BANKS; n++) begin : g_bank
     plumbago_bank #(
+      .BANKS    (BANKS),
       .BANK     (n),
       .SUM_BITS (SUM_BITS)
     ) u_bank (
@@ -115,7 +120,9 @@
 
   // READOUT
 
-  plumbago_readout u_readout (
+  plumbago_readout #(
+    .BANKS (BANKS)
+  ) u_readout (
     .core_clk       (core_clk),
     .rst_n          (rst_n),
     .scan_en        (scan_en),
diff -ruN a/rtl/plumbago_bank.sv b/rtl/plumbago_bank.sv
--- a/rtl/plumbago_bank.sv	2026-12-21 17:44:06.984097717 +0000
+++ b/rtl/plumbago_bank.sv	2026-12-21 17:55:04.483456030 +0000
@@ -1,34 +1,37 @@
 // Read-modify-write pipeline of one bank around its two-port SRAM.
 module plumbago_bank #(
+  parameter int BANKS = 8,
   parameter int BANK = 0,
-  parameter int SUM_BITS = 19
+  parameter int SUM_BITS = 19,
+  localparam int BANK_BITS = $clog2(BANKS),
+  localparam int ADDRESS_BITS = 12 - BANK_BITS
 ) (
-  input  logic                core_clk,
-  input  logic                rst_n,
-  input  logic                scan_en,
-
-  input  logic                issue_valid,
-  input  logic [8:0]          issue_address,
-  input  logic [SUM_BITS-1:0] issue_increment,
-
-  input  logic                op_valid,
-  input  logic                op_clear,
-  input  logic [8:0]          op_address,
+  input  logic                    core_clk,
+  input  logic                    rst_n,
+  input  logic                    scan_en,
+
+  input  logic                    issue_valid,
+  input  logic [ADDRESS_BITS-1:0] issue_address,
+  input  logic [SUM_BITS-1:0]     issue_increment,
+
+  input  logic                    op_valid,
+  input  logic                    op_clear,
+  input  logic [ADDRESS_BITS-1:0] op_address,
 
-  input  logic                cfg_test_pattern,
-  input  logic [31:0]         cfg_clear_value,
+  input  logic                    cfg_test_pattern,
+  input  logic [31:0]             cfg_clear_value,
 
-  output logic [31:0]         read_data,
-  output logic                busy
+  output logic [31:0]             read_data,
+  output logic                    busy
 );
 
   // START
 
   // An update from the queue and an operation of the sequencer never meet,
   // because the sequencer runs only with the queues and the pipeline drained.
-  logic       start_valid;
-  logic       start_read;
-  logic [8:0] start_address;
+  logic                    start_valid;
+  logic                    start_read;
+  logic [ADDRESS_BITS-1:0] start_address;
 
   assign start_valid = issue_valid || op_valid;
   assign start_read = issue_valid || (op_valid && !op_clear);
@@ -53,11 +56,13 @@
 
   // MEMORY
 
-  logic [31:0] sram_read_data;
-  logic [8:0]  write_address;
-  logic [31:0] wr_q;
-
-  plumbago_sram u_sram (
+  logic [31:0]             sram_read_data;
+  logic [ADDRESS_BITS-1:0] write_address;
+  logic [31:0]             wr_q;
+
+  plumbago_sram #(
+    .ADDRESS_BITS (ADDRESS_BITS)
+  ) u_sram (
     .clk           (core_clk),
     .read_enable   (start_read),
     .read_address  (start_address),
@@ -69,10 +74,10 @@
 
   // FETCH STAGE
 
-  logic                fetch_update;
-  logic                fetch_clear;
-  logic [8:0]          fetch_address;
-  logic [SUM_BITS-1:0] fetch_increment;
+  logic                    fetch_update;
+  logic                    fetch_clear;
+  logic [ADDRESS_BITS-1:0] fetch_address;
+  logic [SUM_BITS-1:0]     fetch_increment;
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -96,12 +101,12 @@
   // The three older writes are compared while the read is still in the
   // macro, so the add stage gets one-hot selects and the older sum already
   // chosen.
-  logic [8:0]  add_address;
-  logic [8:0]  landed_address;
-  logic [31:0] landed_q;
-  logic        hit_add;
-  logic        hit_write;
-  logic        hit_landed;
+  logic [ADDRESS_BITS-1:0] add_address;
+  logic [ADDRESS_BITS-1:0] landed_address;
+  logic [31:0]             landed_q;
+  logic                    hit_add;
+  logic                    hit_write;
+  logic                    hit_landed;
 
   assign hit_add = add_valid && fetch_address == add_address;
   assign hit_write = write_valid && fetch_address == write_address;
@@ -112,7 +117,7 @@
   logic [31:0] pattern;
   logic [31:0] seed;
 
-  assign pattern = cfg_test_pattern ? {20'd0, fetch_address, 3'(BANK)} : 32'd0;
+  assign pattern = cfg_test_pattern ? {20'd0, fetch_address, BANK_BITS'(BANK)} : 32'd0;
   assign seed = fetch_clear ? 32'd0 : cfg_clear_value ^ pattern;
 
   // ADD STAGE
diff -ruN a/rtl/plumbago_bank_queue.sv b/rtl/plumbago_bank_queue.sv
--- a/rtl/plumbago_bank_queue.sv	2026-12-21 17:44:06.984146878 +0000
+++ b/rtl/plumbago_bank_queue.sv	2026-12-21 17:54:44.301128274 +0000
@@ -1,8 +1,11 @@
 // Eight-entry update queue of one bank, filled in lane order.
 module plumbago_bank_queue #(
   parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
   parameter int BANK = 0,
-  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)
+  localparam int SUM_BITS = 17 + $clog2(PEAK_LANES),
+  localparam int BANK_BITS = $clog2(BANKS),
+  localparam int ADDRESS_BITS = 12 - BANK_BITS
 ) (
   input  logic                                 core_clk,
   input  logic                                 rst_n,
@@ -13,7 +16,7 @@
   input  logic [PEAK_LANES-1:0][SUM_BITS-1:0]  merged_intensity,
 
   output logic                                 issue_valid,
-  output logic [8:0]                           issue_address,
+  output logic [ADDRESS_BITS-1:0]              issue_address,
   output logic [SUM_BITS-1:0]                  issue_increment,
 
   output logic                                 busy,
@@ -23,12 +26,12 @@
   // Every cycle that holds an update issues one, so at most seven are held
   // at the start of a cycle, and the eighth slot takes the one written while
   // the head leaves.
-  logic [7:0][8:0]          entry_address;
-  logic [7:0][SUM_BITS-1:0] entry_increment;
-  logic [2:0]               head;
-  logic [7:0]               tail;     // one-hot
-  logic [6:0]               filled;   // thermometer: filled[j] while more than j updates are held
-  logic                     issue;
+  logic [7:0][ADDRESS_BITS-1:0] entry_address;
+  logic [7:0][SUM_BITS-1:0]     entry_increment;
+  logic [2:0]                   head;
+  logic [7:0]                   tail;     // one-hot
+  logic [6:0]                   filled;   // thermometer: filled[j] while more than j updates are held
+  logic                         issue;
 
   assign issue = filled[0];
 
@@ -58,7 +61,7 @@
 
     running = '0;
     for (int i = 0; i < PEAK_LANES; i++) begin
-      offered[i] = merged_valid[i] && merged_bin[i][2:0] == 3'(BANK);
+      offered[i] = merged_valid[i] && merged_bin[i][BANK_BITS-1:0] == BANK_BITS'(BANK);
       offered_before[i] = running;
       if (offered[i]) begin
         running = {running[PEAK_LANES-2:0], 1'b1};
@@ -93,7 +96,7 @@
   // select of each slot is found first and then steers every bit.
   logic [7:0]                       slot_write;
   logic [7:0][PEAK_LANES-1:0]       slot_lane;
-  logic [7:0][8:0]                  slot_address;
+  logic [7:0][ADDRESS_BITS-1:0]     slot_address;
   logic [7:0][SUM_BITS-1:0]         slot_increment;
 
   always_comb begin
@@ -111,7 +114,7 @@
       slot_increment[s] = '0;
       for (int i = 0; i < PEAK_LANES; i++) begin
         if (slot_lane[s][i]) begin
-          slot_address[s] = slot_address[s] | merged_bin[i][11:3];
+          slot_address[s] = slot_address[s] | merged_bin[i][11:BANK_BITS];
           slot_increment[s] = slot_increment[s] | merged_intensity[i];
         end
       end
@@ -120,9 +123,9 @@
 
   // Each slot is clocked only in the cycle that writes it.
   for (genvar s = 0; s < 8; s++) begin : g_slot
-    logic                slot_clk;
-    logic [8:0]          address;
-    logic [SUM_BITS-1:0] increment;
+    logic                    slot_clk;
+    logic [ADDRESS_BITS-1:0] address;
+    logic [SUM_BITS-1:0]     increment;
 
     plumbago_clock_gate u_gate (
       .clk         (core_clk),
diff -ruN a/rtl/plumbago_crossbar.sv b/rtl/plumbago_crossbar.sv
--- a/rtl/plumbago_crossbar.sv	2026-12-21 17:44:06.984690125 +0000
+++ b/rtl/plumbago_crossbar.sv	2026-12-21 17:54:22.799536526 +0000
@@ -1,6 +1,7 @@
 // Same-bin merge of one cycle's peak lanes, and the queue event counts.
 module plumbago_crossbar #(
   parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
   localparam int SUM_BITS = 17 + $clog2(PEAK_LANES)   // exact for PEAK_LANES 17-bit intensities
 ) (
   input  logic                                core_clk,
@@ -17,12 +18,13 @@
   output logic [PEAK_LANES-1:0][SUM_BITS-1:0] merged_intensity,
   output logic                                merged_end,
 
-  input  logic [7:0][PEAK_LANES-1:0]          queue_accepted,
+  input  logic [BANKS-1:0][PEAK_LANES-1:0]    queue_accepted,
   output logic [2:0]                          ev_accepted,
-  output logic [7:0][2:0]                     ev_queue_drop
+  output logic [BANKS-1:0][2:0]               ev_queue_drop
 );
 
   localparam int PAIRS = PEAK_LANES * (PEAK_LANES - 1) / 2;
+  localparam int BANK_BITS = $clog2(BANKS);
 
   // Place of the lane pair (i, j), i < j, in the compare vector.
   function automatic int pair(int i, int j);
@@ -159,11 +161,13 @@
   logic [PEAK_LANES-1:0]      lane_accepted;
   logic [PEAK_LANES-1:0][2:0] lane_peaks;
   logic [2:0]                 accepted_total;
-  logic [7:0][2:0]            dropped_total;
+  logic [BANKS-1:0][2:0]      dropped_total;
 
   always_comb begin
+    logic [BANK_BITS-1:0] bank;
+
     lane_accepted = '0;
-    for (int n = 0; n < 8; n++) begin
+    for (int n = 0; n < BANKS; n++) begin
       lane_accepted = lane_accepted | queue_accepted[n];
     end
 
@@ -177,12 +181,14 @@
     // At most PEAK_LANES peaks reach the queues in a cycle, so three bits hold each total.
     accepted_total = 3'd0;
     dropped_total = '0;
+    bank = '0;
     for (int i = 0; i < PEAK_LANES; i++) begin
       if (merged_valid[i] && lane_accepted[i]) begin
         accepted_total = accepted_total + lane_peaks[i];
       end
       if (merged_valid[i] && !lane_accepted[i]) begin
-        dropped_total[merged_bin[i][2:0]] = dropped_total[merged_bin[i][2:0]] + lane_peaks[i];
+        bank = merged_bin[i][BANK_BITS-1:0];
+        dropped_total[bank] = dropped_total[bank] + lane_peaks[i];
       end
     end
   end
diff -ruN a/rtl/plumbago_readout.sv b/rtl/plumbago_readout.sv
--- a/rtl/plumbago_readout.sv	2026-12-21 17:44:06.984939779 +0000
+++ b/rtl/plumbago_readout.sv	2026-12-21 17:56:13.008629075 +0000
@@ -1,29 +1,33 @@
 // Clear, drain and readout sequencer with the spectrum link's output buffer.
-module plumbago_readout (
-  input  logic                 core_clk,
-  input  logic                 rst_n,
-  input  logic                 scan_en,
-
-  input  logic                 merged_end,
-  input  logic                 fe_idle,
-  input  logic                 read_start,
-  output logic                 be_busy,
-  output logic                 readout_done,
-  output logic                 st_clearing,
-  output logic                 st_pass,
-  output logic                 ev_acq_done,
-
-  input  logic [7:0]           queue_busy,
-  input  logic [7:0]           bank_busy,
-  output logic [7:0]           op_valid,
-  output logic                 op_clear,
-  output logic [8:0]           op_address,
-  input  logic [7:0][31:0]     bank_read_data,
-
-  output logic [31:0]          spec_data,
-  output logic                 spec_valid,
-  output logic                 spec_last,
-  input  logic                 spec_ready
+module plumbago_readout #(
+  parameter int BANKS = 8,
+  localparam int BANK_BITS = $clog2(BANKS),
+  localparam int ADDRESS_BITS = 12 - BANK_BITS
+) (
+  input  logic                    core_clk,
+  input  logic                    rst_n,
+  input  logic                    scan_en,
+
+  input  logic                    merged_end,
+  input  logic                    fe_idle,
+  input  logic                    read_start,
+  output logic                    be_busy,
+  output logic                    readout_done,
+  output logic                    st_clearing,
+  output logic                    st_pass,
+  output logic                    ev_acq_done,
+
+  input  logic [BANKS-1:0]        queue_busy,
+  input  logic [BANKS-1:0]        bank_busy,
+  output logic [BANKS-1:0]        op_valid,
+  output logic                    op_clear,
+  output logic [ADDRESS_BITS-1:0] op_address,
+  input  logic [BANKS-1:0][31:0]  bank_read_data,
+
+  output logic [31:0]             spec_data,
+  output logic                    spec_valid,
+  output logic                    spec_last,
+  input  logic                    spec_ready
 );
 
   // Words issued and not yet transferred never exceed this. A credit comes
@@ -37,17 +41,17 @@
     STATE_PASS
   } state_e;
 
-  state_e      state;
-  logic [11:0] step;
-  logic        issue_done;
-  logic [2:0]  credits;
-  logic        settled;
-  logic        drained;
-  logic        flush_to_pass;
-  logic        from_acquisition;
-  logic        op_read;
-  logic        op_last;
-  logic [2:0]  op_bank;
+  state_e               state;
+  logic [11:0]          step;
+  logic                 issue_done;
+  logic [2:0]           credits;
+  logic                 settled;
+  logic                 drained;
+  logic                 flush_to_pass;
+  logic                 from_acquisition;
+  logic                 op_read;
+  logic                 op_last;
+  logic [BANK_BITS-1:0] op_bank;
 
   // DRAIN DETECT
 
@@ -56,7 +60,7 @@
     if (!rst_n) begin
       drained <= 1'b0;
     end else begin
-      drained <= queue_busy == 8'd0 && bank_busy == 8'd0 && op_valid == 8'd0;
+      drained <= queue_busy == '0 && bank_busy == '0 && op_valid == '0;
     end
   end
 
@@ -86,23 +90,23 @@
       settled <= 1'b0;
       flush_to_pass <= 1'b0;
       from_acquisition <= 1'b0;
-      op_valid <= 8'd0;
+      op_valid <= '0;
       op_clear <= 1'b0;
       op_read <= 1'b0;
       op_last <= 1'b0;
-      op_bank <= 3'd0;
-      op_address <= 9'd0;
+      op_bank <= '0;
+      op_address <= '0;
     end else begin
-      op_valid <= 8'd0;
+      op_valid <= '0;
       op_read <= 1'b0;
 
       case (state)
         STATE_CLEAR: begin
-          op_valid <= 8'hFF;
+          op_valid <= '1;
           op_clear <= 1'b1;
-          op_address <= step[8:0];
+          op_address <= step[ADDRESS_BITS-1:0];
           step <= step + 12'd1;
-          if (step[8:0] == 9'd511) begin
+          if (step[ADDRESS_BITS-1:0] == '1) begin
             state <= STATE_FLUSH;
             step <= 12'd0;
             flush_to_pass <= 1'b0;
@@ -131,11 +135,11 @@
 
         default: begin
           if (issue) begin
-            op_valid <= 8'd1 << step[2:0];
+            op_valid <= BANKS'(1) << step[BANK_BITS-1:0];
             op_clear <= 1'b0;
             op_read <= 1'b1;
-            op_bank <= step[2:0];
-            op_address <= step[11:3];
+            op_bank <= step[BANK_BITS-1:0];
+            op_address <= step[11:BANK_BITS];
             op_last <= step == 12'd4095;
             step <= step + 12'd1;
             if (step == 12'd4095) begin
@@ -154,12 +158,12 @@
   // READ LATENCY
 
   // The bank holds the word in rd_q two cycles after the operation.
-  logic       fetch_read;
-  logic       fetch_last;
-  logic [2:0] fetch_bank;
-  logic       data_read;
-  logic       data_last;
-  logic [2:0] data_bank;
+  logic                 fetch_read;
+  logic                 fetch_last;
+  logic [BANK_BITS-1:0] fetch_bank;
+  logic                 data_read;
+  logic                 data_last;
+  logic [BANK_BITS-1:0] data_bank;
 
   always_ff @(posedge core_clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ruN a/rtl/plumbago_regs.sv b/rtl/plumbago_regs.sv
--- a/rtl/plumbago_regs.sv	2026-12-21 17:44:06.991453084 +0000
+++ b/rtl/plumbago_regs.sv	2026-12-21 17:56:57.133406308 +0000
@@ -1,59 +1,60 @@
 // Register file, event counters and the core end of the APB handshake.
 module plumbago_regs #(
   parameter int PEAK_LANES = 2,
+  parameter int BANKS = 8,
   parameter int SET = 0,
   parameter int METAL_REVISION = 0
 ) (
-  input  logic             core_clk,
-  input  logic             rst_n,
-  input  logic             scan_en,
+  input  logic                  core_clk,
+  input  logic                  rst_n,
+  input  logic                  scan_en,
 
   // handshake from the APB side
-  input  logic             request,
-  input  logic [9:0]       address,
-  input  logic             write,
-  input  logic [31:0]      write_data,
-  output logic             acknowledge,
-  output logic [31:0]      read_data,
+  input  logic                  request,
+  input  logic [9:0]            address,
+  input  logic                  write,
+  input  logic [31:0]           write_data,
+  output logic                  acknowledge,
+  output logic [31:0]           read_data,
 
   // configuration
-  output logic             cfg_acq_en,
-  output logic             cfg_test_pattern,
-  output logic [15:0]      cfg_shot_count,
-  output logic [23:0]      cfg_window_start,
-  output logic [2:0]       cfg_bin_shift,
-  output logic [15:0]      cfg_peak_thresh,
-  output logic [11:0]      cfg_sat_code,
-  output logic [15:0]      cfg_gain_ratio,
-  output logic [3:0]       cfg_bl_shift,
-  output logic [11:0]      cfg_bl_thresh_hg,
-  output logic [11:0]      cfg_bl_thresh_lg,
-  output logic [31:0]      cfg_clear_value,
-  output logic             bl_write_hg,
-  output logic             bl_write_lg,
-  output logic [15:0]      bl_write_data,
-  output logic             read_start,
-  input  logic [15:0]      baseline_hg,
-  input  logic [15:0]      baseline_lg,
+  output logic                  cfg_acq_en,
+  output logic                  cfg_test_pattern,
+  output logic [15:0]           cfg_shot_count,
+  output logic [23:0]           cfg_window_start,
+  output logic [2:0]            cfg_bin_shift,
+  output logic [15:0]           cfg_peak_thresh,
+  output logic [11:0]           cfg_sat_code,
+  output logic [15:0]           cfg_gain_ratio,
+  output logic [3:0]            cfg_bl_shift,
+  output logic [11:0]           cfg_bl_thresh_hg,
+  output logic [11:0]           cfg_bl_thresh_lg,
+  output logic [31:0]           cfg_clear_value,
+  output logic                  bl_write_hg,
+  output logic                  bl_write_lg,
+  output logic [15:0]           bl_write_data,
+  output logic                  read_start,
+  input  logic [15:0]           baseline_hg,
+  input  logic [15:0]           baseline_lg,
 
   // status
-  input  logic             st_clearing,
-  input  logic             st_armed,
-  input  logic             st_acquiring,
-  input  logic             st_readout,
-  input  logic             st_pass,
-  input  logic [15:0]      st_shots,
+  input  logic                  st_clearing,
+  input  logic                  st_armed,
+  input  logic                  st_acquiring,
+  input  logic                  st_readout,
+  input  logic                  st_pass,
+  input  logic [15:0]           st_shots,
 
   // events
-  input  logic [2:0]       ev_accepted,
-  input  logic [2:0]       ev_lane_drop,
-  input  logic [2:0]       ev_window_drop,
-  input  logic [2:0]       ev_dead_drop,
-  input  logic             ev_acq_done,
-  input  logic [7:0][2:0]  ev_queue_drop
+  input  logic [2:0]            ev_accepted,
+  input  logic [2:0]            ev_lane_drop,
+  input  logic [2:0]            ev_window_drop,
+  input  logic [2:0]            ev_dead_drop,
+  input  logic                  ev_acq_done,
+  input  logic [BANKS-1:0][2:0] ev_queue_drop
 );
 
-  localparam int COUNTERS = 13;
+  localparam int COUNTERS = 5 + BANKS;
 
   // word addresses
   localparam logic [9:0] CTRL = 10'h000;
@@ -366,7 +367,7 @@
     event_count[2] = ev_window_drop;
     event_count[3] = ev_dead_drop;
     event_count[4] = {2'd0, ev_acq_done};
-    for (int n = 0; n < 8; n++) begin
+    for (int n = 0; n < BANKS; n++) begin
       event_count[5+n] = ev_queue_drop[n];
     end
   end
@@ -442,7 +443,7 @@
       default: begin
         if (address >= PEAKS_ACCEPTED && address < PEAKS_ACCEPTED + 10'd5) begin
           selected = counter[address[2:0]];
-        end else if (address >= QUEUE_DROPS && address < QUEUE_DROPS + 10'd8) begin
+        end else if (address >= QUEUE_DROPS && address < QUEUE_DROPS + 10'(BANKS)) begin
           selected = counter[5 + address[2:0]];
         end
       end
diff -ruN a/rtl/plumbago_sram.sv b/rtl/plumbago_sram.sv
--- a/rtl/plumbago_sram.sv	2026-12-21 17:44:06.985106708 +0000
+++ b/rtl/plumbago_sram.sv	2026-12-21 17:52:34.405558979 +0000
@@ -1,52 +1,93 @@
 // One bank memory: a two-port SRAM macro, port A reading and port B writing.
-module plumbago_sram (
-  input  logic        clk,
-  input  logic        read_enable,
-  input  logic [8:0]  read_address,
-  output logic [31:0] read_data,
-  input  logic        write_enable,
-  input  logic [8:0]  write_address,
-  input  logic [31:0] write_data
+module plumbago_sram #(
+  parameter int ADDRESS_BITS = 9   // 9 for 512 words, 10 for 1024
+) (
+  input  logic                    clk,
+  input  logic                    read_enable,
+  input  logic [ADDRESS_BITS-1:0] read_address,
+  output logic [31:0]             read_data,
+  input  logic                    write_enable,
+  input  logic [ADDRESS_BITS-1:0] write_address,
+  input  logic [31:0]             write_data
 );
 
   logic [31:0] unused_b_dout;
 
   // BIST ports tied inactive, DLY tied high as the datasheet asks
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (read_enable),
-    .A_WEN       (1'b0),
-    .A_REN       (read_enable),
-    .A_ADDR      (read_address),
-    .A_DIN       (32'd0),
-    .A_DLY       (1'b1),
-    .A_DOUT      (read_data),
-    .A_BM        (32'd0),
-    .A_BIST_CLK  (1'b0),
-    .A_BIST_EN   (1'b0),
-    .A_BIST_MEN  (1'b0),
-    .A_BIST_WEN  (1'b0),
-    .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
-    .A_BIST_DIN  (32'd0),
-    .A_BIST_BM   (32'd0),
-    .B_CLK       (clk),
-    .B_MEN       (write_enable),
-    .B_WEN       (write_enable),
-    .B_REN       (1'b0),
-    .B_ADDR      (write_address),
-    .B_DIN       (write_data),
-    .B_DLY       (1'b1),
-    .B_DOUT      (unused_b_dout),
-    .B_BM        (32'hFFFF_FFFF),
-    .B_BIST_CLK  (1'b0),
-    .B_BIST_EN   (1'b0),
-    .B_BIST_MEN  (1'b0),
-    .B_BIST_WEN  (1'b0),
-    .B_BIST_REN  (1'b0),
-    .B_BIST_ADDR (9'd0),
-    .B_BIST_DIN  (32'd0),
-    .B_BIST_BM   (32'd0)
-  );
+  if (ADDRESS_BITS == 10) begin : g_macro
+    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
+      .A_CLK       (clk),
+      .A_MEN       (read_enable),
+      .A_WEN       (1'b0),
+      .A_REN       (read_enable),
+      .A_ADDR      (read_address),
+      .A_DIN       (32'd0),
+      .A_DLY       (1'b1),
+      .A_DOUT      (read_data),
+      .A_BM        (32'd0),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR (10'd0),
+      .A_BIST_DIN  (32'd0),
+      .A_BIST_BM   (32'd0),
+      .B_CLK       (clk),
+      .B_MEN       (write_enable),
+      .B_WEN       (write_enable),
+      .B_REN       (1'b0),
+      .B_ADDR      (write_address),
+      .B_DIN       (write_data),
+      .B_DLY       (1'b1),
+      .B_DOUT      (unused_b_dout),
+      .B_BM        (32'hFFFF_FFFF),
+      .B_BIST_CLK  (1'b0),
+      .B_BIST_EN   (1'b0),
+      .B_BIST_MEN  (1'b0),
+      .B_BIST_WEN  (1'b0),
+      .B_BIST_REN  (1'b0),
+      .B_BIST_ADDR (10'd0),
+      .B_BIST_DIN  (32'd0),
+      .B_BIST_BM   (32'd0)
+    );
+  end else begin : g_macro
+    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
+      .A_CLK       (clk),
+      .A_MEN       (read_enable),
+      .A_WEN       (1'b0),
+      .A_REN       (read_enable),
+      .A_ADDR      (read_address),
+      .A_DIN       (32'd0),
+      .A_DLY       (1'b1),
+      .A_DOUT      (read_data),
+      .A_BM        (32'd0),
+      .A_BIST_CLK  (1'b0),
+      .A_BIST_EN   (1'b0),
+      .A_BIST_MEN  (1'b0),
+      .A_BIST_WEN  (1'b0),
+      .A_BIST_REN  (1'b0),
+      .A_BIST_ADDR (9'd0),
+      .A_BIST_DIN  (32'd0),
+      .A_BIST_BM   (32'd0),
+      .B_CLK       (clk),
+      .B_MEN       (write_enable),
+      .B_WEN       (write_enable),
+      .B_REN       (1'b0),
+      .B_ADDR      (write_address),
+      .B_DIN       (write_data),
+      .B_DLY       (1'b1),
+      .B_DOUT      (unused_b_dout),
+      .B_BM        (32'hFFFF_FFFF),
+      .B_BIST_CLK  (1'b0),
+      .B_BIST_EN   (1'b0),
+      .B_BIST_MEN  (1'b0),
+      .B_BIST_WEN  (1'b0),
+      .B_BIST_REN  (1'b0),
+      .B_BIST_ADDR (9'd0),
+      .B_BIST_DIN  (32'd0),
+      .B_BIST_BM   (32'd0)
+    );
+  end
 
 endmodule
