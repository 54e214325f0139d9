module workload_span;

  das_top_tb bench ();

  longint cycle = 0;
  logic [2:0] phase [4];

  always @(posedge bench.dut.clk_core) begin
    cycle <= cycle + 1;
  end

  // sequencer phase of each channel, printed where it changes
  initial for (int k = 0; k < 4; k++) phase[k] = 0;

  always @(posedge bench.dut.clk_core) begin
    if (bench.dut.u_ch0.u_sequencer.phase != phase[0]) $display("SPAN ch0 cycle %0d time %0t phase %0d", cycle, $time, bench.dut.u_ch0.u_sequencer.phase);
    if (bench.dut.u_ch1.u_sequencer.phase != phase[1]) $display("SPAN ch1 cycle %0d time %0t phase %0d", cycle, $time, bench.dut.u_ch1.u_sequencer.phase);
    if (bench.dut.u_ch2.u_sequencer.phase != phase[2]) $display("SPAN ch2 cycle %0d time %0t phase %0d", cycle, $time, bench.dut.u_ch2.u_sequencer.phase);
    if (bench.dut.u_ch3.u_sequencer.phase != phase[3]) $display("SPAN ch3 cycle %0d time %0t phase %0d", cycle, $time, bench.dut.u_ch3.u_sequencer.phase);
    phase[0] <= bench.dut.u_ch0.u_sequencer.phase;
    phase[1] <= bench.dut.u_ch1.u_sequencer.phase;
    phase[2] <= bench.dut.u_ch2.u_sequencer.phase;
    phase[3] <= bench.dut.u_ch3.u_sequencer.phase;
  end

endmodule
