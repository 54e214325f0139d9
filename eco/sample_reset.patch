Release 1.4: the sample FIFO's read side on a copy of the sample reset asserted on a clk_core edge, the drop count shut off by the sample reset ahead of the pointers' clear, and base-layer revision 5 for the new layout, ID 0x4441_5350 (RTL and testbench against release 1.3)
diff --git a/rtl/das_registers.sv b/rtl/das_registers.sv
--- a/rtl/das_registers.sv
+++ b/rtl/das_registers.sv
@@ -29,8 +29,8 @@
 
   // identification: "DAS", then the base-layer and metal revisions
   localparam logic [23:0] IDENTIFIER = 24'h44_4153;
-  localparam logic [3:0]  BASE_REVISION = 4'h3;
-  localparam logic [3:0]  METAL_REVISION = 4'h1;
+  localparam logic [3:0]  BASE_REVISION = 4'h5;
+  localparam logic [3:0]  METAL_REVISION = 4'h0;
 
   logic [3:0]  metal_revision;
 
diff --git a/rtl/das_sample_fifo.sv b/rtl/das_sample_fifo.sv
--- a/rtl/das_sample_fifo.sv
+++ b/rtl/das_sample_fifo.sv
@@ -16,6 +16,7 @@
 
   logic       core_in_smp_n;
   logic       smp_in_core_n;
+  logic       smp_in_core_hold_n;
   logic       write_rst_n;
   logic       read_rst_n;
   logic [3:0] write_binary;
@@ -55,8 +56,17 @@
     .rst_n_sync (smp_in_core_n)
   );
 
+  // the read side feeds core logic that the sample reset leaves running, so
+  // it takes a copy of that reset asserted on a clk_core edge
+  das_reset_hold u_hold_smp_core (
+    .clk        (clk_core),
+    .rst_n      (smp_in_core_n),
+    .test_mode  (test_mode),
+    .rst_n_hold (smp_in_core_hold_n)
+  );
+
   assign write_rst_n = rst_smp_n & core_in_smp_n;
-  assign read_rst_n = rst_core_n & smp_in_core_n;
+  assign read_rst_n = rst_core_n & smp_in_core_hold_n;
 
   // write side
   assign full = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
@@ -135,8 +145,10 @@
   end
 
   // overflow report, a two-phase handshake into the core domain
-  // full is 0 while the write side is in reset, so no drop is counted there
-  assign drop = smp_valid & full;
+  // the two pointers clear through different buffers and can read as full
+  // between their clears, so a drop counts only while the sample reset's
+  // synchronizer, ahead of both clears, is high
+  assign drop = smp_valid & full & rst_smp_n;
   assign overflow_idle = overflow_request == overflow_acknowledge_smp;
 
   // the request side is cleared by the core reset alone, so that a sample
diff --git a/tb/das_tb_pkg.sv b/tb/das_tb_pkg.sv
--- a/tb/das_tb_pkg.sv
+++ b/tb/das_tb_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [12:0] ADDR_SAMPLE_INDEX = 13'h010;
   localparam logic [12:0] ADDR_CODE = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4441_5331;
+  localparam logic [31:0] ID_VALUE = 32'h4441_5350;
   localparam logic [31:0] SCALE_RESET = 32'h03FF_03FF;
   localparam logic [31:0] SCALE_MASK = 32'h03FF_03FF;
 
