Release 1.2: a metal-programmable revision in ID[3:0] behind das_revision, ID 0x4441_5330, and the bench's tests for the second mutant draw's survivors (RTL and testbench against release 1.1)
diff --git a/rtl/das_registers.sv b/rtl/das_registers.sv
index af2da88..88b3d3b 100644
--- a/rtl/das_registers.sv
+++ b/rtl/das_registers.sv
@@ -27,7 +27,12 @@ module das_registers (
   input  logic [31:0]      window_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h4441_5301;
+  // identification: "DAS", then the base-layer and metal revisions
+  localparam logic [23:0] IDENTIFIER = 24'h44_4153;
+  localparam logic [3:0]  BASE_REVISION = 4'h3;
+  localparam logic [3:0]  METAL_REVISION = 4'h0;
+
+  logic [3:0]  metal_revision;
 
   logic [12:0] irq_enable;
   wire  [31:0] byte_mask;
@@ -38,6 +43,10 @@ module das_registers (
   logic [1:0]  channel;
   logic [1:0]  channel_register;
 
+  das_revision #(.REVISION(METAL_REVISION)) u_revision (
+    .revision (metal_revision)
+  );
+
   for (genvar b = 0; b < 4; b++) begin : g_byte
     assign byte_mask[8*b+:8] = {8{access_strobe[b]}};
   end
@@ -130,7 +139,7 @@ module das_registers (
       endcase
     end else if (access_address[12:5] == 8'd0) begin
       case (access_address[4:2])
-        3'd0: read_data = IDENTIFIER;
+        3'd0: read_data = {IDENTIFIER, BASE_REVISION, metal_revision};
         3'd1: read_data = {28'd0, control};
         3'd2: read_data = {19'd0, status};
         3'd3: read_data = {19'd0, irq_enable};
diff --git a/rtl/das_revision.sv b/rtl/das_revision.sv
new file mode 100644
index 0000000..33e7c0f
--- /dev/null
+++ b/rtl/das_revision.sv
@@ -0,0 +1,26 @@
+module das_revision #(
+  parameter logic [3:0] REVISION = 4'h0
+) (
+  output logic [3:0] revision
+);
+
+  // both tie cells of every bit stay in the layout, so that a metal-only
+  // change can move a bit to the other one
+  for (genvar k = 0; k < 4; k++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *)
+    sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    (* keep *)
+    sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    assign revision[k] = REVISION[k] ? high : low;
+  end
+
+endmodule
