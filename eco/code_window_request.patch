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
 
