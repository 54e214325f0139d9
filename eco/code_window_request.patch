Release 1.3: a code-window access abandoned with its request, the assertion of the three-cycle rule, and metal revision 1, ID 0x4441_5331 (RTL and testbench against release 1.2)
diff --git a/rtl/das_code_server.sv b/rtl/das_code_server.sv
--- a/rtl/das_code_server.sv
+++ b/rtl/das_code_server.sv
@@ -43,6 +43,8 @@
   wire  [31:0]      window_mask;
   logic [3:0]       request_delayed;
   logic [3:0]       request_answered;
+  logic             window_request_delayed;
+  logic [1:0]       window_withdrawn;
 
   // channel port registers
   always_ff @(posedge clk or negedge rst_n) begin
@@ -94,7 +96,8 @@
         window_data_held    <= window_write_data;
         window_strobe_held  <= window_strobe;
       end
-      if (window_access) begin
+      // an access starts only while its request stands
+      if (window_access || !window_request) begin
         window_loaded <= 1'b0;
       end
       window_read_issued <= window_access & ~window_write_held;
@@ -102,10 +105,10 @@
       if (window_read_returned) begin
         window_read_data <= window_address_held[0] ? code_data[63:32] : code_data[31:0];
       end
-      if ((window_access && window_write_held) || window_read_returned) begin
-        window_acknowledge <= 1'b1;
-      end else if (!window_request) begin
+      if (!window_request) begin
         window_acknowledge <= 1'b0;
+      end else if ((window_access && window_write_held) || window_read_returned) begin
+        window_acknowledge <= 1'b1;
       end
     end
   end
@@ -160,6 +163,21 @@
     end
   end
 
+  // a read issued in the cycle of a withdrawal returns two cycles later, so a
+  // request withdrawn before its acknowledge must stay low for three cycles,
+  // or that read would acknowledge the next access
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      window_request_delayed <= 1'b0;
+      window_withdrawn       <= 2'd0;
+    end else begin
+      window_request_delayed <= window_request;
+      window_withdrawn       <= {window_withdrawn[0], window_request_delayed & ~window_request & ~window_acknowledge};
+      assert (!reset_seen[1] || $isunknown({window_request, window_withdrawn}) || !(window_request && |window_withdrawn))
+        else $error("window_request rose %0d cycles after it was withdrawn without an acknowledge", window_withdrawn[0] ? 1 : 2);
+    end
+  end
+
   // read data is registered with no logic ahead of it
   always_ff @(posedge clk) begin
     code_data <= memory_read_data;
diff --git a/rtl/das_registers.sv b/rtl/das_registers.sv
--- a/rtl/das_registers.sv
+++ b/rtl/das_registers.sv
@@ -30,7 +30,7 @@
   // identification: "DAS", then the base-layer and metal revisions
   localparam logic [23:0] IDENTIFIER = 24'h44_4153;
   localparam logic [3:0]  BASE_REVISION = 4'h3;
-  localparam logic [3:0]  METAL_REVISION = 4'h0;
+  localparam logic [3:0]  METAL_REVISION = 4'h1;
 
   logic [3:0]  metal_revision;
 
diff --git a/tb/das_tb_pkg.sv b/tb/das_tb_pkg.sv
--- a/tb/das_tb_pkg.sv
+++ b/tb/das_tb_pkg.sv
@@ -17,7 +17,7 @@
   localparam logic [12:0] ADDR_SAMPLE_INDEX = 13'h010;
   localparam logic [12:0] ADDR_CODE = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4441_5330;
+  localparam logic [31:0] ID_VALUE = 32'h4441_5331;
   localparam logic [31:0] SCALE_RESET = 32'h03FF_03FF;
   localparam logic [31:0] SCALE_MASK = 32'h03FF_03FF;
 
diff --git a/tb/das_top_tb.sv b/tb/das_top_tb.sv
--- a/tb/das_top_tb.sv
+++ b/tb/das_top_tb.sv
@@ -1373,6 +1373,10 @@
     longint reset_cycle;
     logic [12:0] held_address;
     logic [31:0] held_data;
+    logic [31:0] held_old;
+    logic [31:0] window_word;
+    longint axi_release_cycle;
+    bit done;
     start_run("workload", 4'b1111, 13'h10F0);
     irq_watch = 1'b1;
     stream_end = first_sample(3, 5) + 1;
@@ -1430,8 +1434,24 @@
     #2.0;
     rst_axi_n = 1'b1;
     axi_abort = 1'b0;
+    axi_release_cycle = core_cycle;
 
-    // an access in the first bus cycle after the release, then the reset values
+    // a code-window read of the waiting write's address at the release. That write may
+    // have landed in the core cycle in which its request fell, so its data is accepted
+    // as well as the old word
+    held_old = code[int'((held_address - ADDR_CODE) >> 3)][32 * int'(held_address[2]) +: 32];
+    axi_read(held_address, window_word, done);
+    if (!done) begin
+      report_error($sformatf("reset_axi: the code-window read of %h at the release of rst_axi_n was not completed", held_address));
+    end else if (window_word !== held_old && window_word !== held_data) begin
+      report_error($sformatf("reset_axi: the code-window read of %h at the release of rst_axi_n reads %h, expected the memory's %h or the waiting write's %h",
+                             held_address, window_word, held_old, held_data));
+    end
+    $display("code-window read of %h at the release of rst_axi_n: %h, transfer ended %0d core cycles after the release",
+             held_address, window_word, core_cycle - axi_release_cycle);
+    if (core_cycle - axi_release_cycle < 64) report_error("reset_axi: the code-window read at the release did not wait for the code server");
+
+    // then the reset values
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL after rst_axi_n");
     expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_axi_n");
     for (int k = 0; k < CHANNELS; k++) begin
@@ -1446,8 +1466,8 @@
     end
     write_register(ADDR_IRQ_ENABLE, 32'h0000_10F0);
 
-    // a multiply window lasts about 1,030 cycles, so the waiting write has been carried out,
-    // with its own data, 2,000 cycles after the reset
+    // a multiply window lasts about 1,030 cycles, so 2,000 cycles after the reset the waiting
+    // write has been abandoned or has landed with its own data
     while (core_cycle - reset_cycle < 2000) @(posedge clk_core);
     expect_register(held_address, held_data, "code word written over rst_axi_n");
     fork
