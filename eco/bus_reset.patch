Release 1.5: every clk_core register of the top, the bus slave and the register file cleared on a clock edge, two flip-flops after their reset synchronizers, with the reset table's ready, valid and last outputs masked by the synchronizers from the assertion, and base-layer revision 6 for the new layout, ID 0x4441_5360 (RTL and testbench against release 1.4)
diff --git a/rtl/das_registers.sv b/rtl/das_registers.sv
--- a/rtl/das_registers.sv
+++ b/rtl/das_registers.sv
@@ -29,7 +29,7 @@ module das_registers (
 
   // identification: "DAS", then the base-layer and metal revisions
   localparam logic [23:0] IDENTIFIER = 24'h44_4153;
-  localparam logic [3:0]  BASE_REVISION = 4'h5;
+  localparam logic [3:0]  BASE_REVISION = 4'h6;
   localparam logic [3:0]  METAL_REVISION = 4'h0;
 
   logic [3:0]  metal_revision;
diff --git a/rtl/das_top.sv b/rtl/das_top.sv
--- a/rtl/das_top.sv
+++ b/rtl/das_top.sv
@@ -49,6 +49,14 @@ module das_top (
   wire              rst_axi_hold_n;
   wire              rst_smp_sync_n;
   wire              test_enable;
+  wire              awready;
+  wire              wready;
+  wire              bvalid;
+  wire              arready;
+  wire  [31:0]      rdata;
+  wire              rvalid;
+  wire              trace_last;
+  wire              trace_valid;
 
   wire  [63:0]      sample_word;
   wire              sample_valid;
@@ -157,7 +165,11 @@ module das_top (
     .rst_n_sync (rst_smp_sync_n)
   );
 
-  // assertion on a clock edge for the code memory and for bus registers read by the core
+  // every clk_core register of the top and the channels is cleared on a
+  // clock edge, two flip-flops after the synchronizer, so that none changes
+  // between the edges at which a register outside the core reset, the bus
+  // slave's read data among them, samples it. the channels take the
+  // synchronizer's output and hold it by two flip-flops of their own
   das_reset_hold u_hold_core (
     .clk        (clk_core),
     .rst_n      (rst_core_sync_n),
@@ -165,8 +177,10 @@ module das_top (
     .rst_n_hold (rst_core_hold_n)
   );
 
-  // clocked by clk_core, because clk_axi stands still while both resets are
-  // low and the bus registers must still be cleared then
+  // the bus slave and the register file are cleared on a clock edge in the
+  // same way, so that the register file never samples a transfer cut by the
+  // reset. clocked by clk_core, because clk_axi stands still while both
+  // resets are low and the bus registers must still be cleared then
   das_reset_hold u_hold_axi (
     .clk        (clk_core),
     .rst_n      (rst_axi_sync_n),
@@ -181,7 +195,7 @@ module das_top (
     .rst_smp_pin_n  (rst_smp_n),
     .rst_core_pin_n (rst_core_n),
     .rst_smp_n      (rst_smp_sync_n),
-    .rst_core_n     (rst_core_sync_n),
+    .rst_core_n     (rst_core_hold_n),
     .test_mode      (test_mode),
     .test_enable    (test_enable),
     .smp_data       (smp_data),
@@ -193,7 +207,7 @@ module das_top (
 
   das_segment_timing u_segment (
     .clk          (clk_core),
-    .rst_n        (rst_core_sync_n),
+    .rst_n        (rst_core_hold_n),
     .sample_valid (sample_valid),
     .sample_first (sample_first),
     .sample_index (sample_index)
@@ -202,7 +216,7 @@ module das_top (
   for (genvar k = 0; k < 4; k++) begin : g_nco
     das_nco u_nco (
       .clk          (clk_core),
-      .rst_n        (rst_core_sync_n),
+      .rst_n        (rst_core_hold_n),
       .frequency    (frequency[k]),
       .in_valid     (sample_valid),
       .in_first     (sample_first[k]),
@@ -251,7 +265,7 @@ module das_top (
   // trace stream
   das_trace_merge u_merge (
     .clk              (clk_core),
-    .rst_n            (rst_core_sync_n),
+    .rst_n            (rst_core_hold_n),
     .test_enable      (test_enable),
     .lag_data         (lag_data),
     .lag_valid        (lag_valid),
@@ -270,42 +284,46 @@ module das_top (
 
   das_skid_buffer u_skid (
     .clk             (clk_core),
-    .rst_n           (rst_core_sync_n),
+    .rst_n           (rst_core_hold_n),
     .test_enable     (test_enable),
     .in_data         (beat_data),
     .in_last         (beat_last),
     .in_valid        (beat_valid),
     .in_ready        (beat_ready),
     .trc_data        (trc_data),
-    .trc_last        (trc_last),
-    .trc_valid       (trc_valid),
+    .trc_last        (trace_last),
+    .trc_valid       (trace_valid),
     .trc_ready       (trc_ready),
     .trailer_taken   (trailer_taken),
     .trailer_channel (trailer_channel),
     .trailer_flags   (trailer_flags)
   );
 
+  // the reset table's outputs fall at the assertion of the pin
+  assign trc_valid = trace_valid & rst_core_sync_n;
+  assign trc_last = trace_last & rst_core_sync_n;
+
   // registers
   das_axi_slave u_axi (
     .clk            (clk_axi),
-    .rst_n          (rst_axi_sync_n),
+    .rst_n          (rst_axi_hold_n),
     .enable         (rst_axi_hold_n),
     .s_axi_awaddr   (s_axi_awaddr),
     .s_axi_awvalid  (s_axi_awvalid),
-    .s_axi_awready  (s_axi_awready),
+    .s_axi_awready  (awready),
     .s_axi_wdata    (s_axi_wdata),
     .s_axi_wstrb    (s_axi_wstrb),
     .s_axi_wvalid   (s_axi_wvalid),
-    .s_axi_wready   (s_axi_wready),
+    .s_axi_wready   (wready),
     .s_axi_bresp    (s_axi_bresp),
-    .s_axi_bvalid   (s_axi_bvalid),
+    .s_axi_bvalid   (bvalid),
     .s_axi_bready   (s_axi_bready),
     .s_axi_araddr   (s_axi_araddr),
     .s_axi_arvalid  (s_axi_arvalid),
-    .s_axi_arready  (s_axi_arready),
-    .s_axi_rdata    (s_axi_rdata),
+    .s_axi_arready  (arready),
+    .s_axi_rdata    (rdata),
     .s_axi_rresp    (s_axi_rresp),
-    .s_axi_rvalid   (s_axi_rvalid),
+    .s_axi_rvalid   (rvalid),
     .s_axi_rready   (s_axi_rready),
     .access         (access),
     .access_write   (access_write),
@@ -316,6 +334,13 @@ module das_top (
     .read_data      (read_data)
   );
 
+  assign s_axi_awready = awready & rst_axi_sync_n;
+  assign s_axi_wready = wready & rst_axi_sync_n;
+  assign s_axi_bvalid = bvalid & rst_axi_sync_n;
+  assign s_axi_arready = arready & rst_axi_sync_n;
+  assign s_axi_rdata = rdata & {32{rst_axi_sync_n}};
+  assign s_axi_rvalid = rvalid & rst_axi_sync_n;
+
   das_registers u_regs (
     .clk                (clk_axi),
     .rst_n              (rst_axi_hold_n),
@@ -343,7 +368,7 @@ module das_top (
 
   das_event_counters u_counters (
     .clk             (clk_core),
-    .rst_n           (rst_core_sync_n),
+    .rst_n           (rst_core_hold_n),
     .axi_phase       (axi_phase),
     .trailer_taken   (trailer_taken),
     .trailer_channel (trailer_channel),
@@ -357,7 +382,7 @@ module das_top (
 
   das_channel_config u_config (
     .clk           (clk_core),
-    .rst_n         (rst_core_sync_n),
+    .rst_n         (rst_core_hold_n),
     .control       (control),
     .scale_forward (scale_forward),
     .scale_inverse (scale_inverse),
diff --git a/tb/das_tb_pkg.sv b/tb/das_tb_pkg.sv
--- a/tb/das_tb_pkg.sv
+++ b/tb/das_tb_pkg.sv
@@ -17,7 +17,7 @@ package das_tb_pkg;
   localparam logic [12:0] ADDR_SAMPLE_INDEX = 13'h010;
   localparam logic [12:0] ADDR_CODE = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4441_5350;
+  localparam logic [31:0] ID_VALUE = 32'h4441_5360;
   localparam logic [31:0] SCALE_RESET = 32'h03FF_03FF;
   localparam logic [31:0] SCALE_MASK = 32'h03FF_03FF;
 
