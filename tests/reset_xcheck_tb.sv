`timescale 1ns/1ps

module reset_xcheck_tb;

  // control outputs are judged from this many core cycles after a release
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 3000;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        rst_smp_n;
  logic [63:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [12:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [12:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        axi_phase;
  logic [63:0] trc_data;
  logic        trc_valid;
  logic        trc_last;
  logic        trc_ready = 1'b1;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [49:0] scan_in = '0;
  logic [49:0] scan_out;

  das_top dut (.*);

  // 115 MHz core clock, 40 MHz sample clock on its own phase
  always #4.3475 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #12.5 clk_smp = ~clk_smp;
  end

  // samples at 5 MS/s
  int sample_phase = 0;

  always @(posedge clk_smp) begin
    sample_phase <= (sample_phase + 1) % 8;
    smp_valid <= #1 (sample_phase == 7);
    if (sample_phase == 7) begin
      smp_data <= #1 smp_data + 64'h0103_0507_0B0D_1113;
    end
  end

  // every output except the two data buses
  string names [12] = '{"s_axi_awready", "s_axi_wready", "s_axi_bresp", "s_axi_bvalid", "s_axi_arready",
                        "s_axi_rresp", "s_axi_rvalid", "axi_phase", "trc_valid", "trc_last", "irq", "scan_out"};

  function automatic string unknown_outputs();
    logic [49:0] values [12];
    string found = "";
    values = '{s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
               s_axi_rresp, s_axi_rvalid, axi_phase, trc_valid, trc_last, irq, scan_out};
    for (int i = 0; i < 12; i++) begin
      if ($isunknown(values[i])) begin
        found = {found, " ", names[i]};
      end
    end
    return found;
  endfunction

  // judging starts SETTLE_CYCLES after the first release and never stops
  logic judging = 1'b0;
  int   errors = 0;
  int   judged = 0;
  int   unanswered = 0;
  int   cycles_since_release = 0;
  string phase = "power-on reset";

  always @(negedge clk_core) begin
    string found;
    found = unknown_outputs();
    cycles_since_release++;
    if (judging) begin
      judged++;
      if (found != "") begin
        errors++;
        if (errors < 10) begin
          $display("XCHECK unknown at %0.1f ns, %s, %0d core cycles after release:%s", $realtime, phase,
                   cycles_since_release, found);
        end
      end
    end
  end

  // the bus is driven one ns after the core edge that ends a bus cycle
  task automatic bus_edge();
    do begin
      @(posedge clk_core);
    end while (!axi_phase);
  endtask

  task automatic bus_write(input logic [12:0] address, input logic [31:0] data);
    bit address_taken = 0;
    bit data_taken = 0;
    bit done = 0;
    bus_edge();
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int edge_count = 0; edge_count < 64 && !done; edge_count++) begin
      bus_edge();
      address_taken |= s_axi_awready;
      data_taken |= s_axi_wready;
      done = s_axi_bvalid;
      #1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    if (!done) begin
      $display("XCHECK no response to a write of %h", address);
      unanswered++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read(input logic [12:0] address);
    bit done = 0;
    bus_edge();
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int edge_count = 0; edge_count < 64 && !done; edge_count++) begin
      bus_edge();
      done = s_axi_rvalid;
      #1;
      if (s_axi_arready) s_axi_arvalid = 1'b0;
    end
    if (!done) begin
      $display("XCHECK no response to a read of %h", address);
      unanswered++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic configure();
    bus_write(13'h004, 32'h0000_000F);
    bus_write(13'h00C, 32'h0000_0FFF);
    bus_read(13'h000);
    bus_read(13'h008);
  endtask

  task automatic release_after(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #2.9;
  endtask

  initial begin
    // power-on: every reset asserted from unknown, with the clocks running
    #1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_smp_n = 1'b0;
    release_after(8);
    rst_smp_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_core_n = 1'b1;
    cycles_since_release = 0;
    phase = "after power-on reset";
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    judging = 1'b1;
    configure();
    repeat (RUN_CYCLES) @(posedge clk_core);

    // each reset alone, asserted between clock edges
    phase = "rst_smp_n alone";
    release_after(1);
    rst_smp_n = 1'b0;
    release_after(8);
    rst_smp_n = 1'b1;
    cycles_since_release = 0;
    repeat (RUN_CYCLES) @(posedge clk_core);

    phase = "rst_core_n alone";
    release_after(1);
    rst_core_n = 1'b0;
    release_after(8);
    rst_core_n = 1'b1;
    cycles_since_release = 0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    bus_read(13'h010);
    repeat (RUN_CYCLES) @(posedge clk_core);

    phase = "rst_axi_n alone";
    release_after(1);
    rst_axi_n = 1'b0;
    release_after(8);
    rst_axi_n = 1'b1;
    cycles_since_release = 0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    configure();
    repeat (RUN_CYCLES) @(posedge clk_core);

    phase = "rst_core_n and rst_axi_n together";
    release_after(1);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    release_after(8);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    cycles_since_release = 0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    configure();
    repeat (RUN_CYCLES) @(posedge clk_core);

    $display("XCHECK %0d core cycles judged from %0d after the power-on release, %0d with an unknown control output",
             judged, SETTLE_CYCLES, errors);
    $display("XCHECK %0d bus transfers without a response", unanswered);
    if (errors == 0 && unanswered == 0 && judged > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
