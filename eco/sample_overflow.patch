Release 1.1: report samples dropped at the full sample FIFO in STATUS[12] and IRQ_ENABLE[12] (RTL and testbench against release 1.0)
diff --git a/rtl/das_event_counters.sv b/rtl/das_event_counters.sv
index 2db097a..156aad4 100644
--- a/rtl/das_event_counters.sv
+++ b/rtl/das_event_counters.sv
@@ -6,16 +6,17 @@ module das_event_counters (
   input  logic             trailer_taken,
   input  logic [1:0]       trailer_channel,
   input  logic [2:0]       trailer_flags,
-  input  logic [11:0]      status_clear,
+  input  logic [12:0]      status_clear,
+  input  logic             sample_overflow,
 
-  output logic [11:0]      status,
+  output logic [12:0]      status,
   output wire  [3:0][31:0] traces,
   output wire  [3:0][31:0] drops
 );
 
   wire  [3:0]  taken;
-  wire  [11:0] status_set;
-  logic [11:0] status_clear_once;
+  wire  [12:0] status_set;
+  logic [12:0] status_clear_once;
 
   for (genvar k = 0; k < 4; k++) begin : g_channel
     assign taken[k] = trailer_taken && trailer_channel == 2'(k);
@@ -24,12 +25,14 @@ module das_event_counters (
     assign status_set[8+k] = taken[k] & trailer_flags[2];
   end
 
+  assign status_set[12] = sample_overflow;
+
   // the clear strobe lasts a whole bus cycle, so it acts only in the core cycle that ends it
-  assign status_clear_once = axi_phase ? status_clear : 12'd0;
+  assign status_clear_once = axi_phase ? status_clear : 13'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      status <= 12'd0;
+      status <= 13'd0;
     end else begin
       status <= (status & ~status_clear_once) | status_set;
     end
diff --git a/rtl/das_registers.sv b/rtl/das_registers.sv
index 28829ae..af2da88 100644
--- a/rtl/das_registers.sv
+++ b/rtl/das_registers.sv
@@ -10,7 +10,7 @@ module das_registers (
   output logic             access_done,
   output logic [31:0]      read_data,
 
-  input  logic [11:0]      status,
+  input  logic [12:0]      status,
   input  logic [3:0][31:0] traces,
   input  logic [3:0][31:0] drops,
   input  logic [31:0]      sample_index,
@@ -19,7 +19,7 @@ module das_registers (
   output logic [3:0][9:0]  scale_forward,
   output logic [3:0][9:0]  scale_inverse,
   output logic [3:0][31:0] frequency,
-  output logic [11:0]      status_clear,
+  output logic [12:0]      status_clear,
   output logic             irq,
 
   output logic             window_request,
@@ -29,7 +29,7 @@ module das_registers (
 
   localparam logic [31:0] IDENTIFIER = 32'h4441_5301;
 
-  logic [11:0] irq_enable;
+  logic [12:0] irq_enable;
   wire  [31:0] byte_mask;
   logic        write;
   logic        window_select;
@@ -53,23 +53,23 @@ module das_registers (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       control       <= 4'd0;
-      irq_enable    <= 12'd0;
+      irq_enable    <= 13'd0;
       scale_forward <= {4{10'h3ff}};
       scale_inverse <= {4{10'h3ff}};
       frequency     <= '0;
-      status_clear  <= 12'd0;
+      status_clear  <= 13'd0;
     end else begin
-      status_clear <= 12'd0;
+      status_clear <= 13'd0;
       if (write && access_address[12:5] == 8'd0) begin
         case (access_address[4:2])
           3'd1: begin
             control <= (control & ~byte_mask[3:0]) | (access_data[3:0] & byte_mask[3:0]);
           end
           3'd2: begin
-            status_clear <= access_data[11:0] & byte_mask[11:0];
+            status_clear <= access_data[12:0] & byte_mask[12:0];
           end
           3'd3: begin
-            irq_enable <= (irq_enable & ~byte_mask[11:0]) | (access_data[11:0] & byte_mask[11:0]);
+            irq_enable <= (irq_enable & ~byte_mask[12:0]) | (access_data[12:0] & byte_mask[12:0]);
           end
           default: begin
           end
@@ -132,8 +132,8 @@ module das_registers (
       case (access_address[4:2])
         3'd0: read_data = IDENTIFIER;
         3'd1: read_data = {28'd0, control};
-        3'd2: read_data = {20'd0, status};
-        3'd3: read_data = {20'd0, irq_enable};
+        3'd2: read_data = {19'd0, status};
+        3'd3: read_data = {19'd0, irq_enable};
         3'd4: read_data = sample_index;
         default: read_data = 32'd0;
       endcase
diff --git a/rtl/das_sample_fifo.sv b/rtl/das_sample_fifo.sv
index 9ba3fef..a438196 100644
--- a/rtl/das_sample_fifo.sv
+++ b/rtl/das_sample_fifo.sv
@@ -10,7 +10,8 @@ module das_sample_fifo (
   input  logic [63:0] smp_data,
   input  logic        smp_valid,
   output logic [63:0] sample_word,
-  output logic        sample_valid
+  output logic        sample_valid,
+  output logic        overflow
 );
 
   logic       core_in_smp_n;
@@ -31,6 +32,13 @@ module das_sample_fifo (
   logic [3:0] write_gray_core;
   logic       empty;
   logic       pop;
+  logic       drop;
+  logic       overflow_idle;
+  logic       overflow_request;
+  logic       overflow_pending;
+  logic       overflow_acknowledge_smp;
+  logic       overflow_request_core;
+  logic       overflow_acknowledge;
 
   // each side also sees the other side's reset
   das_reset_sync u_rst_core_smp (
@@ -126,4 +134,48 @@ module das_sample_fifo (
     end
   end
 
+  // overflow report, a two-phase handshake into the core domain
+  // full is 0 while the write side is in reset, so no drop is counted there
+  assign drop = smp_valid & full;
+  assign overflow_idle = overflow_request == overflow_acknowledge_smp;
+
+  // the request side is cleared by the core reset alone, so that a sample
+  // reset cannot take back a report that the core side has not yet seen
+  always_ff @(posedge clk_smp or negedge core_in_smp_n) begin
+    if (!core_in_smp_n) begin
+      overflow_request <= 1'b0;
+      overflow_pending <= 1'b0;
+    end else begin
+      if (overflow_idle && (drop || overflow_pending)) begin
+        overflow_request <= ~overflow_request;
+      end
+      overflow_pending <= ~overflow_idle & (drop | overflow_pending);
+    end
+  end
+
+  das_sync u_sync_overflow_request (
+    .clk   (clk_core),
+    .rst_n (rst_core_n),
+    .d     (overflow_request),
+    .q     (overflow_request_core)
+  );
+
+  // on the core reset alone like the status flags, not on the read side's reset
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      overflow_acknowledge <= 1'b0;
+    end else begin
+      overflow_acknowledge <= overflow_request_core;
+    end
+  end
+
+  assign overflow = overflow_request_core ^ overflow_acknowledge;
+
+  das_sync u_sync_overflow_acknowledge (
+    .clk   (clk_smp),
+    .rst_n (core_in_smp_n),
+    .d     (overflow_acknowledge),
+    .q     (overflow_acknowledge_smp)
+  );
+
 endmodule
diff --git a/rtl/das_top.sv b/rtl/das_top.sv
index 95d165c..622dd6f 100644
--- a/rtl/das_top.sv
+++ b/rtl/das_top.sv
@@ -52,6 +52,7 @@ module das_top (
 
   wire  [63:0]      sample_word;
   wire              sample_valid;
+  wire              sample_overflow;
   wire  [3:0]       sample_first;
   wire  [31:0]      sample_index;
   wire  [3:0][15:0] channel_sample_data;
@@ -102,8 +103,8 @@ module das_top (
   wire  [3:0][9:0]  scale_forward;
   wire  [3:0][9:0]  scale_inverse;
   wire  [3:0][31:0] frequency;
-  wire  [11:0]      status;
-  wire  [11:0]      status_clear;
+  wire  [12:0]      status;
+  wire  [12:0]      status_clear;
   wire  [3:0][31:0] traces;
   wire  [3:0][31:0] drops;
   wire              window_request;
@@ -186,7 +187,8 @@ module das_top (
     .smp_data       (smp_data),
     .smp_valid      (smp_valid),
     .sample_word    (sample_word),
-    .sample_valid   (sample_valid)
+    .sample_valid   (sample_valid),
+    .overflow       (sample_overflow)
   );
 
   das_segment_timing u_segment (
@@ -347,6 +349,7 @@ module das_top (
     .trailer_channel (trailer_channel),
     .trailer_flags   (trailer_flags),
     .status_clear    (status_clear),
+    .sample_overflow (sample_overflow),
     .status          (status),
     .traces          (traces),
     .drops           (drops)
diff --git a/tb/das_tb_pkg.sv b/tb/das_tb_pkg.sv
index e26749a..bb41424 100644
--- a/tb/das_tb_pkg.sv
+++ b/tb/das_tb_pkg.sv
@@ -6,6 +6,8 @@ package das_tb_pkg;
   localparam int TRACE_BEATS = 514;
   localparam int TRACES_MAX = 8;
   localparam int LAGS = 1024;
+  localparam int FIFO_DEPTH = 8;
+  localparam int OVERFLOW_BIT = 12;
 
   // register map
   localparam logic [12:0] ADDR_ID = 13'h000;
diff --git a/tb/das_top_tb.sv b/tb/das_top_tb.sv
index 9eeeb55..c334d67 100644
--- a/tb/das_top_tb.sv
+++ b/tb/das_top_tb.sv
@@ -122,15 +122,18 @@ module das_top_tb;
   // clocks
   real core_period_ns = 8.695;
   real core_half_ns = 4.348;
+  bit  core_hold = 1'b0;
+  bit  smp_hold = 1'b0;
 
-  // core edges fall on even picoseconds and sample clock edges on odd ones, so the two never coincide
+  // core edges fall on even picoseconds and sample clock edges on odd ones, so the two never coincide;
+  // a held clock stays low and skips whole half periods, which keeps its edges on that grid
   initial begin
     clk_core = 1'b0;
     void'($value$plusargs("period_ns=%f", core_period_ns));
     core_half_ns = real'(2 * int'(core_period_ns * 250.0)) / 1000.0;
     forever begin
       #(core_half_ns);
-      clk_core = ~clk_core;
+      if (clk_core || !core_hold) clk_core = ~clk_core;
     end
   end
 
@@ -138,11 +141,33 @@ module das_top_tb;
     clk_smp = 1'b0;
     #5.001;
     forever begin
-      clk_smp = ~clk_smp;
+      if (clk_smp || !smp_hold) clk_smp = ~clk_smp;
       #12.5;
     end
   end
 
+  task automatic hold_core();
+    @(posedge clk_core);
+    core_hold = 1'b1;
+    @(negedge clk_core);
+  endtask
+
+  task automatic release_core();
+    core_hold = 1'b0;
+    @(posedge clk_core);
+  endtask
+
+  task automatic hold_smp();
+    @(posedge clk_smp);
+    smp_hold = 1'b1;
+    @(negedge clk_smp);
+  endtask
+
+  task automatic release_smp();
+    smp_hold = 1'b0;
+    @(posedge clk_smp);
+  endtask
+
   // bus phase
   // axi_edge tells whether the coming clk_core edge is a rising clk_axi edge; it is
   // learned from axi_phase after power-on and then kept by counting, and axi_phase
@@ -178,7 +203,7 @@ module das_top_tb;
   int     axi_timeout_cycles = 6000;
   longint write_done_cycle = 0;
   longint release_cycle = 0;
-  logic [11:0] irq_enable_value = 12'h000;
+  logic [12:0] irq_enable_value = 13'h0000;
 
   // a transfer that ends at a drive edge leaves that edge to the next one
   realtime drive_edge_free = -1.0;
@@ -331,7 +356,7 @@ module das_top_tb;
     if (!done) report_error($sformatf("write to %h was not completed", address));
     if (done && address == ADDR_IRQ_ENABLE) begin
       for (int b = 0; b < 4; b++) begin
-        if (strobe[b]) irq_enable_value = (irq_enable_value & ~(12'hFF << (8 * b))) | (12'(data) & (12'hFF << (8 * b)));
+        if (strobe[b]) irq_enable_value = (irq_enable_value & ~(13'hFF << (8 * b))) | (13'(data) & (13'hFF << (8 * b)));
       end
     end
   endtask
@@ -388,7 +413,9 @@ module das_top_tb;
 
   // sample stream
   // a sample offered at a clk_smp edge is accepted from the third edge on at which
-  // both rst_smp_n and rst_core_n are high, and an earlier one is offered again
+  // both rst_smp_n and rst_core_n are high, and an earlier one is offered again;
+  // with clk_core held the FIFO fills, and an offer beyond its depth is dropped and
+  // offered again, so the traces still follow the case file
   bit     stream_on = 1'b0;
   int     stream_end = 0;
   int     stream_gap = 8;
@@ -400,6 +427,9 @@ module das_top_tb;
   int     smp_high_edges = 0;
   int     accepted = 0;
   int     offers_dropped = 0;
+  int     flood_offers = 0;
+  int     held_words = 0;
+  int     overflow_drops = 0;
   longint last_accept_cycle = 0;
   realtime sample_time [SAMPLES_MAX];
 
@@ -411,16 +441,23 @@ module das_top_tb;
     end
     if (!rst_core_n) accepted = 0;
     if (smp_valid) begin
-      if (smp_high_edges >= 3) begin
+      if (smp_high_edges < 3) begin
+        offers_dropped++;
+      end else if (core_hold && held_words >= FIFO_DEPTH) begin
+        overflow_drops++;
+      end else begin
         if (accepted < SAMPLES_MAX) sample_time[accepted] = $realtime;
         accepted++;
         last_accept_cycle = core_cycle;
-      end else begin
-        offers_dropped++;
+        if (core_hold) held_words++;
       end
     end
     if (stream_wait > 0) stream_wait--;
-    if (stream_on && stream_wait == 0 && accepted < stream_end) begin
+    if (flood_offers > 0 && accepted < stream_end) begin
+      smp_valid <= 1'b1;
+      smp_data <= samples[accepted % SAMPLES_MAX];
+      flood_offers--;
+    end else if (stream_on && stream_wait == 0 && accepted < stream_end) begin
       smp_valid <= 1'b1;
       smp_data <= samples[accepted % SAMPLES_MAX];
       stream_wait = stream_gap;
@@ -472,7 +509,7 @@ module das_top_tb;
   bit     last_late [CHANNELS];
   bit     received [CHANNELS][16];
   bit     received_good [CHANNELS][16];
-  logic [11:0] status_expect = '0;
+  logic [12:0] status_expect = '0;
 
   // segments from skip_from to skip_to - 1 start no trace, because the channel is off
   int     skip_from [CHANNELS];
@@ -629,7 +666,7 @@ module das_top_tb;
     release_edge = HOLD_FOREVER;
     trailer_take_cycle = core_cycle;
     if (flags[1]) late_taken[k]++;
-    status_expect = status_expect | (12'(flags[0]) << k) | (12'(flags[1]) << (4 + k)) | (12'(flags[2]) << (8 + k));
+    status_expect = status_expect | (13'(flags[0]) << k) | (13'(flags[1]) << (4 + k)) | (13'(flags[2]) << (8 + k));
     last_sequence[k] = j;
     last_late[k] = flags[1];
     if (j < 16) begin
@@ -786,7 +823,7 @@ module das_top_tb;
     end
   endtask
 
-  task automatic write_configuration(logic [11:0] irq_enable);
+  task automatic write_configuration(logic [12:0] irq_enable);
     for (int k = 0; k < CHANNELS; k++) begin
       write_register(addr_scale(k), config_words[2 * k]);
       write_register(addr_freq(k), config_words[2 * k + 1]);
@@ -796,7 +833,7 @@ module das_top_tb;
     repeat (8) @(posedge clk_core);
   endtask
 
-  task automatic start_run(string name, logic [3:0] mask, logic [11:0] irq_enable);
+  task automatic start_run(string name, logic [3:0] mask, logic [12:0] irq_enable);
     channel_mask = mask;
     load_case(name);
     power_on_reset();
@@ -881,6 +918,16 @@ module das_top_tb;
     end
   endtask
 
+  // runs that expect no interrupt enable the overflow bit and watch irq in every cycle
+  bit irq_watch = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (irq_watch && irq !== 1'b0) begin
+      report_error($sformatf("irq is %0b in a run that drops no sample and expects no interrupt", irq));
+      irq_watch = 1'b0;
+    end
+  end
+
   task automatic check_irq(string where);
     logic expected;
     repeat (8) @(posedge clk_core);
@@ -933,7 +980,8 @@ module das_top_tb;
 
   // runs
   task automatic run_workload();
-    start_run("workload", 4'b1111, 12'h000);
+    start_run("workload", 4'b1111, 13'h1000);
+    irq_watch = 1'b1;
     run_stream(first_sample(3, 7) + 1);
     drain();
     check_trace_set();
@@ -944,7 +992,8 @@ module das_top_tb;
   task automatic run_backpressure();
     sink_mode = SINK_RANDOM;
     sink_percent = 60;
-    start_run("workload", 4'b1111, 12'h0F0);
+    start_run("workload", 4'b1111, 13'h10F0);
+    irq_watch = 1'b1;
     run_stream(first_sample(3, 4) + 1);
     drain();
     check_trace_set();
@@ -955,7 +1004,7 @@ module das_top_tb;
     drops_allowed = 1'b1;
     sink_mode = SINK_RANDOM;
     sink_percent = 25;
-    start_run("workload", 4'b1111, 12'h0F0);
+    start_run("workload", 4'b1111, 13'h10F0);
     run_stream(first_sample(3, 5) + 1);
     drain();
     check_trace_set();
@@ -968,7 +1017,8 @@ module das_top_tb;
   task automatic run_toggle_ready();
     drops_allowed = 1'b1;
     sink_mode = SINK_TOGGLE;
-    start_run("workload", 4'b0011, 12'h000);
+    start_run("workload", 4'b0011, 13'h1000);
+    irq_watch = 1'b1;
     run_stream(first_sample(1, 3) + 1);
     drain();
     check_trace_set();
@@ -977,7 +1027,7 @@ module das_top_tb;
 
   task automatic run_saturate();
     int saturating;
-    start_run("saturate", 4'b1111, 12'h000);
+    start_run("saturate", 4'b1111, 13'h1000);
     saturating = 0;
     for (int k = 0; k < CHANNELS; k++) begin
       if (expect_beats[k * EXPECT_SIZE + TRACE_BEATS - 1][0]) saturating++;
@@ -993,15 +1043,17 @@ module das_top_tb;
     check_irq("IRQ_ENABLE 0");
 
     // enabled
-    write_register(ADDR_IRQ_ENABLE, 32'h0000_000F);
-    check_irq("IRQ_ENABLE 00F");
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_100F);
+    check_irq("IRQ_ENABLE 100F");
     wait (accepted >= stream_end);
     drain();
     check_trace_set();
     check_counters();
     if (status_expect[3:0] == 4'h0) report_error("no trace saturated in the saturate run");
 
-    // clear
+    // a clear of the overflow bit alone, then of the others
+    write_register(ADDR_STATUS, 32'h0000_1000);
+    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after W1C of bit 12 alone");
     write_register(ADDR_STATUS, 32'h0000_0FFF);
     status_expect = '0;
     expect_register(ADDR_STATUS, 32'h0, "STATUS after W1C");
@@ -1013,7 +1065,8 @@ module das_top_tb;
   task automatic run_reflector();
     reflector_run = 1'b1;
     past_case_file = 1'b1;
-    start_run("reflector", 4'b1111, 12'h000);
+    start_run("reflector", 4'b1111, 13'h1000);
+    irq_watch = 1'b1;
     run_stream(first_sample(0, 8) + 1);
     drain();
     check_trace_set();
@@ -1021,7 +1074,8 @@ module das_top_tb;
   endtask
 
   task automatic run_reset_smp();
-    start_run("workload", 4'b1111, 12'h000);
+    start_run("workload", 4'b1111, 13'h1000);
+    irq_watch = 1'b1;
     stream_end = first_sample(3, 3) + 1;
     stream_on = 1'b1;
 
@@ -1057,7 +1111,8 @@ module das_top_tb;
     int probe;
     logic [31:0] value;
     bit done;
-    start_run("workload", 4'b1111, 12'h000);
+    start_run("workload", 4'b1111, 13'h1000);
+    irq_watch = 1'b1;
     stream_end = SAMPLES_MAX;
     stream_on = 1'b1;
 
@@ -1242,7 +1297,8 @@ module das_top_tb;
   task automatic run_reset_axi();
     int resume;
     int restart;
-    start_run("workload", 4'b1111, 12'h0F0);
+    start_run("workload", 4'b1111, 13'h10F0);
+    irq_watch = 1'b1;
     stream_end = first_sample(3, 5) + 1;
     stream_on = 1'b1;
 
@@ -1290,7 +1346,7 @@ module das_top_tb;
       write_register(addr_scale(k), config_words[2 * k]);
       write_register(addr_freq(k), config_words[2 * k + 1]);
     end
-    write_register(ADDR_IRQ_ENABLE, 32'h0000_00F0);
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_10F0);
     fork
       load_code(resume);
     join_none
@@ -1461,7 +1517,7 @@ module das_top_tb;
     write_register(ADDR_CONTROL, 32'h0, 4'hF);
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
-    expect_register(ADDR_IRQ_ENABLE, 32'h0000_0FFF, "IRQ_ENABLE");
+    expect_register(ADDR_IRQ_ENABLE, 32'h0000_1FFF, "IRQ_ENABLE");
     write_register(ADDR_IRQ_ENABLE, 32'h0, 4'h2);
     expect_register(ADDR_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE, byte 1 cleared");
     write_register(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
@@ -1518,7 +1574,7 @@ module das_top_tb;
     expect_register(addr_code(200, 0), code[200][31:0], "code word 200 restored");
 
     // traffic
-    write_configuration(12'h00F);
+    write_configuration(13'h100F);
     axi_ready_random = 1'b0;
     sink_mode = SINK_HOLD;
     release_edge = HOLD_FOREVER;
@@ -1542,6 +1598,332 @@ module das_top_tb;
     expect_register(ADDR_SAMPLE_INDEX, accepted, "SAMPLE_INDEX");
   endtask
 
+  // sample overflow
+  // the FIFO never fills while clk_core runs at its rate, because the read side takes a
+  // word every second core cycle, so these steps hold clk_core low while clk_smp offers
+
+  // a report and the pending one after it have both arrived within this many core cycles
+  localparam int REPORT_WAIT = 48;
+  localparam int RACE_OFFSETS = 16;
+
+  task automatic stop_stream();
+    stream_on = 1'b0;
+    repeat (6) @(posedge clk_smp);
+  endtask
+
+  // with the FIFO empty and clk_core held, the first FIFO_DEPTH offers fill it and every later one is a drop
+  task automatic fill_and_drop(int drops);
+    int drops_before;
+    if (!core_hold) report_error("fill_and_drop with clk_core running");
+
+    // the write side sees the last read pointer after two edges
+    repeat (3) @(posedge clk_smp);
+    @(negedge clk_smp);
+    held_words = 0;
+    drops_before = overflow_drops;
+    flood_offers = FIFO_DEPTH + drops;
+    repeat (FIFO_DEPTH + drops + 1) @(posedge clk_smp);
+    @(negedge clk_smp);
+    if (held_words != FIFO_DEPTH || overflow_drops - drops_before != drops) begin
+      report_error($sformatf("offers with clk_core held: %0d words taken and %0d dropped, expected %0d and %0d",
+                             held_words, overflow_drops - drops_before, FIFO_DEPTH, drops));
+    end
+  endtask
+
+  task automatic overflow_episode(int drops);
+    stop_stream();
+    hold_core();
+    fill_and_drop(drops);
+    release_core();
+    $display("%0d samples dropped at %0.3f ns with clk_core held, sample %0d next", drops, $realtime, accepted);
+  endtask
+
+  // the held words reach the channels two core cycles apart, so the stream then waits
+  // out the time that they take at the nominal rate
+  task automatic resume_stream();
+    @(negedge clk_smp);
+    stream_wait = FIFO_DEPTH * stream_gap;
+    stream_on = 1'b1;
+  endtask
+
+  task automatic expect_overflow(string where);
+    repeat (REPORT_WAIT) @(posedge clk_core);
+    status_expect[OVERFLOW_BIT] = 1'b1;
+    expect_register(ADDR_STATUS, 32'(status_expect), {"STATUS ", where});
+    check_irq(where);
+  endtask
+
+  // the bit is cleared once and nothing left in the crossing sets it again
+  task automatic clear_overflow(string where);
+    write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
+    status_expect[OVERFLOW_BIT] = 1'b0;
+    expect_register(ADDR_STATUS, 32'(status_expect), {"STATUS after W1C of bit 12, ", where});
+    check_irq({"W1C of bit 12, ", where});
+    repeat (200) @(posedge clk_core);
+    expect_register(ADDR_STATUS, 32'(status_expect), {"STATUS 200 cycles after W1C of bit 12, ", where});
+  endtask
+
+  // clk_core is held at a chosen core edge after the W1C of bit 12 is offered, and one
+  // sample is dropped while it is held, so the report lands one core cycle later each trial
+  task automatic race_trial(int offset, output bit set_after, output int report_edge);
+    logic [31:0] value;
+    longint offer_cycle;
+    stop_stream();
+    fork
+      write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
+      begin
+        wait (s_axi_awvalid === 1'b1);
+        offer_cycle = core_cycle;
+        repeat (offset) @(posedge clk_core);
+        hold_core();
+
+        // the drop comes with clk_core stopped, so its report sets the bit at the third edge after the restart
+        report_edge = int'(core_cycle - offer_cycle) + 3;
+        fill_and_drop(1);
+        release_core();
+      end
+    join
+
+    // the write's response follows its effect, so a report that the clear removed came before the response
+    repeat (REPORT_WAIT) @(posedge clk_core);
+    read_register(ADDR_STATUS, value);
+    set_after = value[OVERFLOW_BIT];
+    if (!set_after && offer_cycle + report_edge > write_done_cycle) begin
+      report_error($sformatf("race trial %0d: the report at core edge %0d after the W1C was offered is cleared, but the response came at edge %0d",
+                             offset, report_edge, write_done_cycle - offer_cycle));
+    end
+    status_expect[OVERFLOW_BIT] = set_after;
+    if (value !== 32'(status_expect)) report_error($sformatf("STATUS reads %h after race trial %0d, expected %h in bits 11 to 0", value, offset, status_expect));
+    check_irq($sformatf("race trial %0d", offset));
+    if (set_after) begin
+      write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
+      status_expect[OVERFLOW_BIT] = 1'b0;
+      expect_register(ADDR_STATUS, 32'(status_expect), $sformatf("STATUS after W1C in race trial %0d", offset));
+    end
+    resume_stream();
+  endtask
+
+  task automatic run_overflow();
+    logic [31:0] value;
+    bit set_after [RACE_OFFSETS];
+    int report_edge [RACE_OFFSETS];
+    int first_set;
+    int next;
+    $display("clk_core is held low while the sample FIFO fills, because at its rate the read side empties the FIFO faster than clk_smp fills it");
+    start_run("workload", 4'b1111, 13'h0000);
+    stream_end = first_sample(3, 4) + 1;
+    stream_on = 1'b1;
+
+    // one drop in mid-traffic, first with the interrupt disabled
+    wait (accepted >= 1100);
+    overflow_episode(1);
+    expect_overflow("after one drop, IRQ_ENABLE 0");
+    resume_stream();
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_1000);
+    expect_register(ADDR_IRQ_ENABLE, 32'h0000_1000, "IRQ_ENABLE with bit 12 written");
+    check_irq("after one drop, IRQ_ENABLE 1000");
+
+    // a clear of every other bit leaves bit 12
+    write_register(ADDR_STATUS, 32'h0000_0FFF);
+    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after W1C of bits 11 to 0");
+    check_irq("W1C of bits 11 to 0");
+    clear_overflow("one drop");
+
+    // two and three drops with clk_core held: the second waits in the pending flip-flop
+    for (int drops = 2; drops <= 3; drops++) begin
+      wait (accepted >= 1100 + 130 * (drops - 1));
+      overflow_episode(drops);
+      expect_overflow($sformatf("after %0d drops with clk_core held", drops));
+      resume_stream();
+      clear_overflow($sformatf("%0d drops", drops));
+    end
+
+    // W1C just after the first report arrives, with clk_smp held so that the second is still in flight
+    wait (accepted >= 1490);
+    stop_stream();
+    hold_core();
+    fill_and_drop(2);
+    hold_smp();
+    release_core();
+    $display("2 samples dropped at %0.3f ns with clk_core held, clk_smp held after them", $realtime);
+    value = '0;
+    for (int poll = 0; poll < 8 && !value[OVERFLOW_BIT]; poll++) read_register(ADDR_STATUS, value);
+    if (!value[OVERFLOW_BIT]) report_error("STATUS bit 12 not set by the first of two reports");
+    write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
+    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after W1C with the second report held");
+    check_irq("W1C with the second report held");
+    release_smp();
+    expect_overflow("after the second report, which followed the W1C");
+    resume_stream();
+    clear_overflow("second report");
+
+    // drop and W1C meeting: the report moves one core cycle a trial across the clear, and from
+    // the first trial that leaves the bit set, every later one must too
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      next = accepted + 1;
+      wait (accepted >= next);
+      race_trial(offset, set_after[offset], report_edge[offset]);
+    end
+    first_set = -1;
+    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
+      if (set_after[offset] && first_set < 0) first_set = offset;
+      if (!set_after[offset] && first_set >= 0) report_error($sformatf("race trial %0d clears the bit, but trial %0d left it set", offset, first_set));
+    end
+    if (first_set <= 0) begin
+      report_error($sformatf("race trials do not span the clear: first trial with the bit set is %0d", first_set));
+    end else begin
+      $display("race trials: a report at core edge %0d or later after the W1C is offered outlives it, one at edge %0d does not",
+               report_edge[first_set], report_edge[first_set - 1]);
+    end
+
+    wait (accepted >= stream_end);
+    drain();
+    check_trace_set();
+    check_counters();
+    $display("%0d samples dropped in all", overflow_drops);
+  endtask
+
+  task automatic run_overflow_reset();
+    int next;
+    $display("clk_core is held low while the sample FIFO fills, because at its rate the read side empties the FIFO faster than clk_smp fills it");
+    start_run("reflector", 4'b1111, 13'h1000);
+    irq_watch = 1'b1;
+    stream_end = first_sample(3, 5) + 1;
+    stream_on = 1'b1;
+
+    // rst_core_n alone, with a report in the crossing and a second drop pending
+    wait (accepted >= 1100);
+    stop_stream();
+    hold_core();
+    fill_and_drop(2);
+    rst_core_n = 1'b0;
+    $display("rst_core_n asserted at %0.3f ns with clk_core held and two drops in the crossing", $realtime);
+    release_core();
+    repeat (3) @(posedge clk_smp);
+
+    // a sample at the first clk_smp edge after the release is refused, and is no drop
+    @(negedge clk_smp);
+    offers_dropped = 0;
+    stream_wait = 0;
+    stream_on = 1'b1;
+    @(posedge clk_smp);
+    #5.0;
+    rst_core_n = 1'b1;
+
+    // an access in the first bus cycle after the release
+    expect_register(ADDR_STATUS, 32'h0, "STATUS in the first bus cycle after rst_core_n");
+    repeat (200) @(posedge clk_core);
+    expect_register(ADDR_STATUS, 32'h0, "STATUS 200 cycles after rst_core_n");
+    if (offers_dropped != 1) report_error($sformatf("overflow_reset: %0d samples refused after rst_core_n, expected 1", offers_dropped));
+
+    // rst_smp_n alone in the clk_smp cycle after a drop, before clk_core has seen the report
+    wait (accepted >= 1100);
+    irq_watch = 1'b0;
+    stop_stream();
+    hold_core();
+    fill_and_drop(1);
+    rst_smp_n = 1'b0;
+    $display("rst_smp_n asserted at %0.3f ns, one clk_smp half cycle after a drop, with clk_core held", $realtime);
+
+    // the words in the FIFO are lost, so the stream offers them again
+    accepted -= held_words;
+    held_words = 0;
+    release_core();
+
+    // one sample offered in reset and one at the first edge after the release, both refused
+    offers_dropped = 0;
+    @(negedge clk_smp);
+    stream_wait = 0;
+    stream_on = 1'b1;
+    repeat (2) @(posedge clk_smp);
+    @(negedge clk_smp);
+    stream_wait = 0;
+    @(posedge clk_smp);
+    #5.0;
+    rst_smp_n = 1'b1;
+    repeat (3) @(posedge clk_smp);
+    if (offers_dropped != 2) report_error($sformatf("overflow_reset: %0d samples refused around rst_smp_n, expected 2", offers_dropped));
+    expect_overflow("after rst_smp_n in the cycle after a drop");
+    clear_overflow("after rst_smp_n");
+    irq_watch = 1'b1;
+
+    // rst_smp_n alone with no drop, now that the report has left 1 in the core side's
+    // registers, asserted 3.5 cycles after a sample once it has left the FIFO
+    next = accepted + 1;
+    wait (accepted >= next);
+    repeat (3) @(posedge clk_smp);
+    @(negedge clk_smp);
+    rst_smp_n = 1'b0;
+    repeat (4) @(posedge clk_smp);
+    #5.0;
+    rst_smp_n = 1'b1;
+    repeat (REPORT_WAIT) @(posedge clk_core);
+    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after rst_smp_n with no drop");
+
+    // rst_axi_n alone with a report in the crossing and one pending; FREQ is 0 in this
+    // case, so the NCOs do not see the reset
+    wait (accepted >= 1360);
+    irq_watch = 1'b0;
+    stop_stream();
+    hold_core();
+    fill_and_drop(2);
+    rst_axi_n = 1'b0;
+    axi_abort = 1'b1;
+    irq_enable_value = '0;
+    for (int k = 0; k < CHANNELS; k++) skip_from[k] = last_started(k, accepted) + 1;
+    $display("rst_axi_n asserted at %0.3f ns with clk_core held and two drops in the crossing", $realtime);
+    release_core();
+    repeat (16) @(posedge clk_core);
+    #2.0;
+    rst_axi_n = 1'b1;
+    axi_abort = 1'b0;
+
+    // an access in the first bus cycle after the release
+    status_expect[OVERFLOW_BIT] = 1'b1;
+    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS in the first bus cycle after rst_axi_n");
+    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_axi_n");
+    check_irq("after rst_axi_n, IRQ_ENABLE 0");
+
+    // configuration again, and the channels on with the stream stopped
+    for (int k = 0; k < CHANNELS; k++) begin
+      write_register(addr_scale(k), config_words[2 * k]);
+      write_register(addr_freq(k), config_words[2 * k + 1]);
+    end
+    write_register(ADDR_IRQ_ENABLE, 32'h0000_1000);
+    check_irq("after rst_axi_n, IRQ_ENABLE 1000");
+    write_register(ADDR_CONTROL, 32'(channel_mask));
+    repeat (8) @(posedge clk_core);
+    for (int k = 0; k < CHANNELS; k++) begin
+      skip_to[k] = (accepted <= 128 * k) ? 2 : (accepted - 128 * k + 511) / 512 + 2;
+      $display("channel %0d: traces %0d to %0d not started, next is %0d", k, skip_from[k], skip_to[k] - 1, skip_to[k]);
+    end
+    clear_overflow("after rst_axi_n");
+    irq_watch = 1'b1;
+    resume_stream();
+
+    wait (accepted >= stream_end);
+    drain();
+    check_trace_set();
+    check_counters();
+
+    // rst_core_n again, now with three reports taken, so that the acknowledge is 1 and the request in the crossing 0
+    stream_end = accepted + 2 * FIFO_DEPTH;
+    stop_stream();
+    hold_core();
+    fill_and_drop(1);
+    rst_core_n = 1'b0;
+    $display("rst_core_n asserted at %0.3f ns with clk_core held and a drop in the crossing, after an odd number of reports", $realtime);
+    release_core();
+    repeat (8) @(posedge clk_core);
+    #1.0;
+    rst_core_n = 1'b1;
+    expect_register(ADDR_STATUS, 32'h0, "STATUS in the first bus cycle after the second rst_core_n");
+    repeat (200) @(posedge clk_core);
+    expect_register(ADDR_STATUS, 32'h0, "STATUS 200 cycles after the second rst_core_n");
+    check_irq("after the second rst_core_n");
+    $display("%0d samples dropped in all", overflow_drops);
+  endtask
+
   // watchdog
   bit watchdog_armed = 1'b0;
 
@@ -1592,6 +1974,8 @@ module das_top_tb;
       "reset_axi": run_reset_axi();
       "registers": run_registers();
       "reflector": run_reflector();
+      "overflow": run_overflow();
+      "overflow_reset": run_overflow_reset();
       default: report_error({"unknown run ", test_name});
     endcase
     finish_run();
