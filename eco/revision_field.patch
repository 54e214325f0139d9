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
diff --git a/tb/das_tb_pkg.sv b/tb/das_tb_pkg.sv
index bb41424..a8afe9d 100644
--- a/tb/das_tb_pkg.sv
+++ b/tb/das_tb_pkg.sv
@@ -17,7 +17,7 @@ package das_tb_pkg;
   localparam logic [12:0] ADDR_SAMPLE_INDEX = 13'h010;
   localparam logic [12:0] ADDR_CODE = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'h4441_5301;
+  localparam logic [31:0] ID_VALUE = 32'h4441_5330;
   localparam logic [31:0] SCALE_RESET = 32'h03FF_03FF;
   localparam logic [31:0] SCALE_MASK = 32'h03FF_03FF;
 
diff --git a/tb/das_top_tb.sv b/tb/das_top_tb.sv
index c334d67..3c50098 100644
--- a/tb/das_top_tb.sv
+++ b/tb/das_top_tb.sv
@@ -6,7 +6,7 @@ module das_top_tb;
   localparam int ERROR_LIMIT = 40;
   localparam int MISMATCH_REPORTS = 12;
 
-  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_TOGGLE, SINK_HOLD} sink_mode_t;
+  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_TOGGLE, SINK_HOLD, SINK_STOP} sink_mode_t;
 
   // dut ports
   logic        clk_core;
@@ -202,6 +202,9 @@ module das_top_tb;
   bit     read_active = 1'b0;
   int     axi_timeout_cycles = 6000;
   longint write_done_cycle = 0;
+  longint write_offer_cycle = 0;
+  logic [12:0] write_offer_address = '0;
+  logic [31:0] write_offer_data = '0;
   longint release_cycle = 0;
   logic [12:0] irq_enable_value = 13'h0000;
 
@@ -232,6 +235,7 @@ module das_top_tb;
     while (write_active) @(posedge clk_core);
     if (axi_abort || !rst_axi_n) return;
     write_active = 1'b1;
+    write_offer_cycle = core_cycle;
     address_taken = 1'b0;
     data_taken = 1'b0;
     response_waiting = 1'b0;
@@ -242,6 +246,9 @@ module das_top_tb;
       write_active = 1'b0;
       return;
     end
+    write_offer_cycle = core_cycle;
+    write_offer_address = address;
+    write_offer_data = data;
     s_axi_awaddr <= address;
     s_axi_awvalid <= 1'b1;
     s_axi_wdata <= data;
@@ -722,6 +729,7 @@ module das_top_tb;
       end
       SINK_TOGGLE: trc_ready <= !trc_ready;
       SINK_HOLD: trc_ready <= !(beat_index == 513 && core_cycle + 1 < release_edge);
+      SINK_STOP: trc_ready <= 1'b0;
       default: trc_ready <= 1'b1;
     endcase
   end
@@ -989,12 +997,34 @@ module das_top_tb;
     report_trace_rate();
   endtask
 
+  // a channel takes SCALE at the segment start of each trace, so the schedules are
+  // inverted while the trace runs and restored before the next segment start
+  int scale_changes = 0;
+
+  task automatic change_scale_in_traces(int k);
+    for (int j = 2; first_sample(k, j) + 480 < stream_end; j++) begin
+      wait (accepted >= first_sample(k, j) + 16);
+      write_register(addr_scale(k), ~config_words[2 * k] & SCALE_MASK);
+      wait (accepted >= first_sample(k, j) + 480);
+      write_register(addr_scale(k), config_words[2 * k]);
+      scale_changes++;
+    end
+  endtask
+
   task automatic run_backpressure();
     sink_mode = SINK_RANDOM;
     sink_percent = 60;
     start_run("workload", 4'b1111, 13'h10F0);
     irq_watch = 1'b1;
-    run_stream(first_sample(3, 4) + 1);
+    stream_end = first_sample(3, 4) + 1;
+    fork
+      change_scale_in_traces(0);
+      change_scale_in_traces(1);
+      change_scale_in_traces(2);
+      change_scale_in_traces(3);
+    join_none
+    run_stream(stream_end);
+    if (scale_changes != 8) report_error($sformatf("SCALE changed during %0d traces, expected 8", scale_changes));
     drain();
     check_trace_set();
     check_counters();
@@ -1175,6 +1205,7 @@ module das_top_tb;
     check_counters();
     if (traces_cut != 1) report_error($sformatf("reset_core: %0d traces cut by the reset, expected 1", traces_cut));
     test_mode_reset();
+    test_mode_gates();
   endtask
 
   // test mode: resets straight from the pins, clk_axi replaced by clk_core, clock gates open
@@ -1294,34 +1325,101 @@ module das_top_tb;
     check_counters();
   endtask
 
+  // in scan capture every clock gate of the top is open, so the skid buffer's output register
+  // loads at every edge and a beat held with trc_ready low is replaced by the next one; the
+  // trace is lost, so this comes last and the stream is no longer checked
+  task automatic test_mode_gates();
+    longint start;
+    int held_edges;
+    stream_end = first_sample(0, 3) + 1;
+    stream_on = 1'b1;
+    wait (accepted >= stream_end);
+    axi_monitor_on = 1'b0;
+    switch_test_mode(1'b1);
+    monitor_on = 1'b0;
+    sink_mode = SINK_STOP;
+    start = core_cycle;
+    while (trc_valid !== 1'b1 && core_cycle - start < 20000) @(posedge clk_core);
+    if (trc_valid !== 1'b1) begin
+      report_error("test mode: no trace of channel 0 sequence 3");
+    end else if (trc_data !== header_beat(0, 3)) begin
+      report_error($sformatf("test mode: first beat %016h, expected the header of channel 0 sequence 3", trc_data));
+    end else begin
+      held_edges = 0;
+      while (held_edges < 4 && trc_valid === 1'b1 && trc_data === header_beat(0, 3)) begin
+        @(posedge clk_core);
+        held_edges++;
+      end
+      if (held_edges >= 4) begin
+        report_error("test mode: the header stays at trc_data with trc_ready low, so the skid buffer's clock gate is closed with test_mode at 1");
+      end else begin
+        $display("test mode: the header held at trc_ready low is replaced after %0d core edge", held_edges);
+      end
+    end
+    sink_mode = SINK_ALWAYS;
+    start = core_cycle;
+    while ((trc_valid !== 1'b0 || core_cycle - last_take_cycle < 64) && core_cycle - start < 20000) begin
+      @(posedge clk_core);
+      if (trc_valid === 1'b1) last_take_cycle = core_cycle;
+    end
+    switch_test_mode(1'b0);
+    axi_monitor_on = 1'b1;
+  endtask
+
   task automatic run_reset_axi();
     int resume;
     int restart;
+    longint start;
+    longint reset_cycle;
+    logic [12:0] held_address;
+    logic [31:0] held_data;
     start_run("workload", 4'b1111, 13'h10F0);
     irq_watch = 1'b1;
     stream_end = first_sample(3, 5) + 1;
     stream_on = 1'b1;
 
-    // code reload under way while channel 0 computes its first trace
-    wait (accepted >= 1000);
+    // samples on consecutive clk_smp edges from channel 0's segment start to channel 1's, so
+    // that their multiply windows overlap
+    restart = first_sample(0, 2);
+    wait (accepted >= restart);
+    stream_gap = 1;
+    restart = first_sample(1, 2) + 8;
+    wait (accepted >= restart);
+    stream_gap = 8;
+
+    // a sample that arrives while only channel 1 runs its first forward stage delays channel 1
+    // alone, and the samples up to here put its code requests into the cycles that channel 0
+    // leaves free, so that the two fill every core cycle; FREQ is 0 from the reset until it is
+    // written again, so no sample may pass in between for the NCO phases to stay those of the model
+    restart = first_sample(1, 2) + 64;
+    wait (accepted >= restart);
+    stream_on = 1'b0;
+
+    // code reload under way while both channels multiply; a code write that has waited 64
+    // core cycles has long been taken by the code server, which waits for a free cycle
     fork
       load_code(0);
     join_none
-
-    // FREQ is 0 from the reset until it is written again, so no sample may pass
-    // in between for the NCO phases to stay those of the model
-    wait (accepted >= 1100);
-    stream_on = 1'b0;
-    repeat (3) @(posedge clk_smp);
+    wait (load_running);
+    start = core_cycle;
+    while (!(write_active && core_cycle - write_offer_cycle >= 64) && load_running && core_cycle - start < 20000) @(posedge clk_core);
+    if (!write_active || core_cycle - write_offer_cycle < 64) report_error("reset_axi: no code write waited for the code server");
+    held_address = write_offer_address;
+    held_data = write_offer_data;
     @(negedge clk_smp);
     if (!write_active) report_error("reset_axi: no code load at the reset");
     rst_axi_n = 1'b0;
+    reset_cycle = core_cycle;
     axi_abort = 1'b1;
     s_axi_awvalid <= 1'b0;
     s_axi_wvalid <= 1'b0;
     s_axi_bready <= 1'b0;
     s_axi_arvalid <= 1'b0;
     s_axi_rready <= 1'b0;
+
+    // the slave's payload follows the bus while it is in reset, so the bus now carries other data
+    s_axi_wdata <= ~held_data;
+    $display("rst_axi_n asserted while the write of %h to %h waits for the code server", held_data, held_address);
     irq_enable_value = '0;
     for (int k = 0; k < CHANNELS; k++) skip_from[k] = last_started(k, accepted) + 1;
     $display("rst_axi_n asserted at %0.3f ns with sample %0d next, code word %0d", $realtime, accepted, load_progress);
@@ -1347,6 +1445,11 @@ module das_top_tb;
       write_register(addr_freq(k), config_words[2 * k + 1]);
     end
     write_register(ADDR_IRQ_ENABLE, 32'h0000_10F0);
+
+    // a multiply window lasts about 1,030 cycles, so the waiting write has been carried out,
+    // with its own data, 2,000 cycles after the reset
+    while (core_cycle - reset_cycle < 2000) @(posedge clk_core);
+    expect_register(held_address, held_data, "code word written over rst_axi_n");
     fork
       load_code(resume);
     join_none
@@ -1466,6 +1569,8 @@ module das_top_tb;
     axi_ready_random = 1'b1;
 
     // reset values
+    read_register(ADDR_ID, read_value);
+    $display("ID reads %h: base-layer revision %0d, metal revision %0d", read_value, read_value[7:4], read_value[3:0]);
     expect_register(ADDR_ID, ID_VALUE, "ID");
     expect_register(ADDR_ID | 13'h3, ID_VALUE, "ID, address bits 1:0 set");
     expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
@@ -1665,10 +1770,12 @@ module das_top_tb;
 
   // clk_core is held at a chosen core edge after the W1C of bit 12 is offered, and one
   // sample is dropped while it is held, so the report lands one core cycle later each trial
-  task automatic race_trial(int offset, output bit set_after, output int report_edge);
+  task automatic race_trial(int offset, output bit set_after, output int report_edge,
+                            output int response_edge);
     logic [31:0] value;
     longint offer_cycle;
     stop_stream();
+    response_edge = -1;
     fork
       write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
       begin
@@ -1682,15 +1789,27 @@ module das_top_tb;
         fill_and_drop(1);
         release_core();
       end
+
+      // the edge at which bvalid rises
+      begin
+        longint start;
+        wait (s_axi_awvalid === 1'b1);
+        start = core_cycle;
+        while (response_edge < 0 && core_cycle - start < 64) begin
+          @(posedge clk_core);
+          if (s_axi_bvalid === 1'b1) response_edge = int'(core_cycle - start);
+        end
+      end
     join
 
-    // the write's response follows its effect, so a report that the clear removed came before the response
+    // the write has taken effect by the edge at which its response rises, so a report that the clear removed came before it
     repeat (REPORT_WAIT) @(posedge clk_core);
     read_register(ADDR_STATUS, value);
     set_after = value[OVERFLOW_BIT];
-    if (!set_after && offer_cycle + report_edge > write_done_cycle) begin
-      report_error($sformatf("race trial %0d: the report at core edge %0d after the W1C was offered is cleared, but the response came at edge %0d",
-                             offset, report_edge, write_done_cycle - offer_cycle));
+    if (response_edge < 0) report_error($sformatf("race trial %0d: bvalid did not rise within 64 core edges", offset));
+    if (!set_after && report_edge >= response_edge) begin
+      report_error($sformatf("race trial %0d: the report at core edge %0d after the W1C was offered is cleared, but bvalid rose at edge %0d",
+                             offset, report_edge, response_edge));
     end
     status_expect[OVERFLOW_BIT] = set_after;
     if (value !== 32'(status_expect)) report_error($sformatf("STATUS reads %h after race trial %0d, expected %h in bits 11 to 0", value, offset, status_expect));
@@ -1707,6 +1826,7 @@ module das_top_tb;
     logic [31:0] value;
     bit set_after [RACE_OFFSETS];
     int report_edge [RACE_OFFSETS];
+    int response_edge [RACE_OFFSETS];
     int first_set;
     int next;
     $display("clk_core is held low while the sample FIFO fills, because at its rate the read side empties the FIFO faster than clk_smp fills it");
@@ -1762,7 +1882,7 @@ module das_top_tb;
     for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
       next = accepted + 1;
       wait (accepted >= next);
-      race_trial(offset, set_after[offset], report_edge[offset]);
+      race_trial(offset, set_after[offset], report_edge[offset], response_edge[offset]);
     end
     first_set = -1;
     for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
@@ -1772,8 +1892,8 @@ module das_top_tb;
     if (first_set <= 0) begin
       report_error($sformatf("race trials do not span the clear: first trial with the bit set is %0d", first_set));
     end else begin
-      $display("race trials: a report at core edge %0d or later after the W1C is offered outlives it, one at edge %0d does not",
-               report_edge[first_set], report_edge[first_set - 1]);
+      $display("race trials: a report at core edge %0d or later after the W1C is offered outlives it, one at edge %0d does not; bvalid rises at edge %0d",
+               report_edge[first_set], report_edge[first_set - 1], response_edge[first_set]);
     end
 
     wait (accepted >= stream_end);
