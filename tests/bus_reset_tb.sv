`timescale 1ns/1ps

module bus_reset_tb;

  localparam realtime CORE_PERIOD = 8.695;
  localparam realtime SMP_PERIOD = 25.0;
  localparam realtime RESET_LENGTH = 300.0;
  localparam realtime SETTLE = 0.01;
  localparam realtime REFILL = 2000.0;
  localparam int SAMPLE_GAP = 2;
  localparam int BUS_EDGES = 64;
  localparam int TRACE_WAIT_CYCLES = 50000;

  localparam logic [12:0] ADDRESS_ID = 13'h000;
  localparam logic [12:0] ADDRESS_CONTROL = 13'h004;
  localparam logic [12:0] ADDRESS_STATUS = 13'h008;
  localparam logic [12:0] ADDRESS_SAMPLE_INDEX = 13'h010;
  localparam logic [12:0] ADDRESS_SCALE = 13'h100;
  localparam logic [12:0] ADDRESS_TRACES = 13'h108;
  localparam logic [12:0] ADDRESS_DROPS = 13'h10C;

  localparam logic [31:0] SCALE_OLD = 32'h0033_00CC;
  localparam logic [31:0] SCALE_NEW = 32'h0155_02AA;
  localparam logic [9:0]  SCALE_RESET = 10'h3ff;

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

  // clocks
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #(SMP_PERIOD / 2) clk_smp = ~clk_smp;
  end

  // samples at four times the nominal rate, so that traces end late and DROPS counts
  int smp_edges = 0;

  always @(posedge clk_smp) begin
    smp_edges++;
    smp_valid <= #1 smp_edges % SAMPLE_GAP == 0;
    if (smp_edges % SAMPLE_GAP == 0) begin
      smp_data <= #1 smp_data + 64'h0103_0507_0B0D_1113;
    end
  end

  realtime core_edge = -1.0;
  realtime axi_edge = -1.0;
  realtime axi_period = 0.0;

  always @(posedge clk_core) core_edge = $realtime;
  always @(posedge dut.clk_axi) axi_edge = $realtime;

  function automatic bit same_time(input realtime first, input realtime second);
    return first - second < 0.0005 && second - first < 0.0005;
  endfunction

  // errors, counted by kind
  int    errors = 0;
  bit    judging = 1'b0;
  string phase = "power-on reset";
  string kinds [$];
  int    kind_counts [$];

  function automatic void fail(input string kind, input string message);
    int position;
    errors++;
    position = -1;
    for (int i = 0; i < kinds.size() && position < 0; i++) begin
      if (kinds[i] == kind) begin
        position = i;
      end
    end
    if (position < 0) begin
      kinds.push_back(kind);
      kind_counts.push_back(0);
      position = kinds.size() - 1;
    end
    kind_counts[position]++;
    if (errors <= 200) begin
      $display("ERROR %s: %s", phase, message);
    end
  endfunction

  // a change between edges while the sampling register is out of reset. a
  // combinational signal can change twice in one time step, and is reported once
  string   watched [$];
  int      watched_changes [$];
  realtime watched_failure [$];

  function automatic int watch_position(input string name);
    for (int i = 0; i < watched.size(); i++) begin
      if (watched[i] == name) begin
        return i;
      end
    end
    watched.push_back(name);
    watched_changes.push_back(0);
    watched_failure.push_back(-1.0);
    return watched.size() - 1;
  endfunction

  function automatic void edge_change(input string name, input string clock, input realtime last_edge,
                                      input string sampler, input logic sampler_rst_n);
    int position;
    if (!judging) begin
      return;
    end
    position = watch_position(name);
    watched_changes[position]++;
    if (sampler_rst_n !== 1'b0 && $realtime != last_edge && $realtime != watched_failure[position]) begin
      watched_failure[position] = $realtime;
      fail(name, $sformatf("%s changed at %0.3f ns, %0.3f ns after the %s edge at %0.3f ns, with %s %b",
                     name, $realtime, $realtime - last_edge, clock, last_edge, sampler, sampler_rst_n));
    end
  endfunction

  // slave outputs that the register file samples
  always @(dut.u_axi.access) edge_change("u_axi.access", "clk_axi", axi_edge, "u_regs.rst_n", dut.u_regs.rst_n);
  always @(dut.u_axi.access_write) edge_change("u_axi.access_write", "clk_axi", axi_edge, "u_regs.rst_n", dut.u_regs.rst_n);
  always @(dut.u_axi.access_address) edge_change("u_axi.access_address", "clk_axi", axi_edge, "u_regs.rst_n", dut.u_regs.rst_n);
  always @(dut.u_axi.access_data) edge_change("u_axi.access_data", "clk_axi", axi_edge, "u_regs.rst_n", dut.u_regs.rst_n);
  always @(dut.u_axi.access_strobe) edge_change("u_axi.access_strobe", "clk_axi", axi_edge, "u_regs.rst_n", dut.u_regs.rst_n);

  // core registers that the slave reads
  always @(dut.u_segment.sample_index) edge_change("u_segment.sample_index", "clk_core", core_edge, "u_axi.rst_n", dut.u_axi.rst_n);
  always @(dut.u_counters.status) edge_change("u_counters.status", "clk_core", core_edge, "u_axi.rst_n", dut.u_axi.rst_n);
  always @(dut.u_counters.traces) edge_change("u_counters.traces", "clk_core", core_edge, "u_axi.rst_n", dut.u_axi.rst_n);
  always @(dut.u_counters.drops) edge_change("u_counters.drops", "clk_core", core_edge, "u_axi.rst_n", dut.u_axi.rst_n);
  always @(dut.u_regs.read_data) edge_change("u_regs.read_data", "clk_core", core_edge, "u_axi.rst_n", dut.u_axi.rst_n);

  // logic that feeds them
  always @(dut.u_fifo.sample_valid) edge_change("u_fifo.sample_valid", "clk_core", core_edge, "u_segment.rst_n", dut.u_segment.rst_n);
  always @(dut.u_skid.trailer_taken) edge_change("u_skid.trailer_taken", "clk_core", core_edge, "u_counters.rst_n", dut.u_counters.rst_n);
  always @(dut.u_skid.trailer_channel) edge_change("u_skid.trailer_channel", "clk_core", core_edge, "u_counters.rst_n", dut.u_counters.rst_n);
  always @(dut.u_skid.trailer_flags) edge_change("u_skid.trailer_flags", "clk_core", core_edge, "u_counters.rst_n", dut.u_counters.rst_n);
  always @(dut.u_fifo.overflow) edge_change("u_fifo.overflow", "clk_core", core_edge, "u_counters.rst_n", dut.u_counters.rst_n);

  // the SCALE register of channel 0 from the assertion of rst_axi_n to its release
  bit scale_window = 1'b0;
  bit scale_cleared = 1'b0;
  bit scale_made = 1'b0;

  function automatic logic [31:0] scale_value();
    return {6'd0, dut.u_regs.scale_inverse[0], 6'd0, dut.u_regs.scale_forward[0]};
  endfunction

  // judged once the time step has settled, so that a write and a clear at one edge count once
  task automatic check_scale();
    logic [31:0] value;
    #(SETTLE);
    value = scale_value();
    if (scale_cleared) begin
      if (value !== {6'd0, SCALE_RESET, 6'd0, SCALE_RESET}) begin
        fail("scale", $sformatf("SCALE of channel 0 is %h at %0.3f ns after u_regs was cleared, not its reset value 03ff03ff",
                       value, $realtime));
      end
    end else if (value === SCALE_NEW) begin
      scale_made = 1'b1;
    end else if (value !== SCALE_OLD) begin
      fail("scale", $sformatf("SCALE of channel 0 is %h at %0.3f ns, neither the old %h nor the written %h",
                     value, $realtime, SCALE_OLD, SCALE_NEW));
    end
  endtask

  always @(negedge dut.u_regs.rst_n) begin
    if (scale_window) begin
      scale_cleared = 1'b1;
    end
  end

  always @(dut.u_regs.scale_forward or dut.u_regs.scale_inverse or dut.u_regs.rst_n) begin
    if (scale_window) begin
      fork
        check_scale();
      join_none
    end
  end

  // ready and valid outputs of the slave from the assertion to the fourth clk_axi edge after the release
  bit      port_window = 1'b0;
  realtime axi_asserted = 0.0;
  int      axi_high_edges = 0;
  bit      first_watch = 1'b0;
  int      first_transfer_edge = 0;

  function automatic void check_bus_ports();
    string since;
    since = $sformatf("%0d clk_axi edges after its release", axi_high_edges);
    if (rst_axi_n !== 1'b1) begin
      since = "while it is asserted";
    end
    if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'd0) begin
      fail("bus ports", $sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b at %0.3f ns, %0.3f ns after the assertion of rst_axi_n, %s",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid,
                     $realtime, $realtime - axi_asserted, since));
    end
  endfunction

  always @(s_axi_awready or s_axi_wready or s_axi_arready or s_axi_bvalid or s_axi_rvalid) begin
    if (port_window) begin
      check_bus_ports();
    end
  end

  always @(posedge dut.clk_axi) begin
    if (rst_axi_n === 1'b1) begin
      axi_high_edges++;
    end else begin
      axi_high_edges = 0;
    end
    if (port_window && rst_axi_n === 1'b1 && axi_high_edges >= 4) begin
      port_window = 1'b0;
    end
    if (first_watch && s_axi_awvalid && s_axi_awready) begin
      first_transfer_edge = axi_high_edges;
      first_watch = 1'b0;
    end
  end

  // trc_valid from the assertion of rst_core_n to its release
  bit      trace_window = 1'b0;
  realtime core_asserted = 0.0;

  function automatic void check_trace_port();
    if (trc_valid !== 1'b0) begin
      fail("trc_valid", $sformatf("trc_valid is %b at %0.3f ns, %0.3f ns after the assertion of rst_core_n",
                     trc_valid, $realtime, $realtime - core_asserted));
    end
  endfunction

  always @(trc_valid) begin
    if (trace_window) begin
      check_trace_port();
    end
  end

  // the values of the register under read from the assertion to the edge that loads
  // the read data. at zero delay clk_axi rises a few delta cycles after clk_core, so
  // the slave can take the value that the register takes at that edge, and the
  // window closes just after it
  logic [12:0] read_address = '0;
  bit          read_window = 1'b0;
  logic [31:0] held_values [$];

  function automatic logic [31:0] register_value(input logic [12:0] address);
    int channel;
    channel = (address - ADDRESS_SCALE) / 32;
    if (address == ADDRESS_STATUS) begin
      return {19'd0, dut.u_counters.status};
    end else if (address == ADDRESS_SAMPLE_INDEX) begin
      return dut.u_segment.sample_index;
    end else if (address[4:0] == ADDRESS_TRACES[4:0]) begin
      return dut.u_counters.traces[channel];
    end else begin
      return dut.u_counters.drops[channel];
    end
  endfunction

  always @(dut.u_segment.sample_index or dut.u_counters.status or dut.u_counters.traces or dut.u_counters.drops) begin
    if (read_window) begin
      held_values.push_back(register_value(read_address));
    end
  end

  // bus master, driving after the core edge at which axi_phase goes to 1
  bit bus_abort = 1'b0;

  task automatic bus_write(input logic [12:0] address, input logic [31:0] data, output bit done);
    bit address_taken;
    bit data_taken;
    done = 1'b0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    @(posedge axi_phase);
    #1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int count = 0; count < BUS_EDGES && !done && !bus_abort; count++) begin
      @(posedge clk_core);
      address_taken |= s_axi_awvalid & s_axi_awready;
      data_taken |= s_axi_wvalid & s_axi_wready;
      done = s_axi_bvalid & s_axi_bready;
      @(posedge axi_phase);
      #1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic bus_read(input logic [12:0] address, output logic [31:0] data, output bit done);
    done = 1'b0;
    data = 'x;
    @(posedge axi_phase);
    #1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int count = 0; count < BUS_EDGES && !done && !bus_abort; count++) begin
      @(posedge clk_core);
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid = 1'b0;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        done = 1'b1;
      end
      @(posedge axi_phase);
      #1;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_checked(input logic [12:0] address, input logic [31:0] data);
    bit done;
    bus_write(address, data, done);
    if (!done) begin
      fail("sequence", $sformatf("no response to the write of %h to %h", data, address));
    end
  endtask

  task automatic read_checked(input logic [12:0] address, output logic [31:0] data);
    bit done;
    bus_read(address, data, done);
    if (!done) begin
      fail("sequence", $sformatf("no response to the read of %h", address));
    end
  endtask

  task automatic drop_bus_inputs();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic release_after_edge();
    @(posedge clk_core);
    #2.9;
  endtask

  // rst_axi_n alone in the cycle of the write's access strobe, or of its awready and wready
  task automatic bus_reset_trial(input realtime before_edge, input bit in_ready_cycle);
    bit          done;
    logic [31:0] data;
    realtime     start_edge;
    int          errors_before;
    string       cycle;
    string       outcome;
    errors_before = errors;
    cycle = in_ready_cycle ? "awready and wready" : "access strobe";
    phase = $sformatf("rst_axi_n alone, %0.3f ns before the edge that ends the %s cycle", before_edge, cycle);
    write_checked(ADDRESS_SCALE, SCALE_OLD);
    scale_made = 1'b0;
    scale_cleared = 1'b0;

    fork
      bus_write(ADDRESS_SCALE, SCALE_NEW, done);
      begin
        if (in_ready_cycle) begin
          @(posedge s_axi_awready);
        end else begin
          @(posedge dut.u_axi.access);
        end
        start_edge = $realtime;
        #(axi_period - before_edge);
        if (in_ready_cycle ? {s_axi_awready, s_axi_wready} !== 2'b11 : dut.u_axi.access !== 1'b1) begin
          fail("sequence", $sformatf("the slave is not in the %s cycle where the trial asserts rst_axi_n", cycle));
        end
        if (scale_value() !== SCALE_OLD) begin
          fail("sequence", $sformatf("SCALE of channel 0 is %h before the assertion, not the old %h", scale_value(), SCALE_OLD));
        end
        axi_asserted = $realtime;
        rst_axi_n = 1'b0;
        scale_window = 1'b1;
        port_window = 1'b1;
        bus_abort = 1'b1;
        drop_bus_inputs();
        #(SETTLE);
        check_bus_ports();
        @(posedge dut.clk_axi);
        if (!same_time($realtime, start_edge + axi_period)) begin
          fail("sequence", $sformatf("the clk_axi edge after the assertion came at %0.3f ns, not at %0.3f ns",
                         $realtime, start_edge + axi_period));
        end
      end
    join
    bus_abort = 1'b0;

    #(axi_asserted + RESET_LENGTH - $realtime);
    release_after_edge();
    scale_window = 1'b0;
    #(SETTLE);
    if (!scale_cleared) begin
      fail("scale", "u_regs was not cleared while rst_axi_n was asserted");
    end else if (scale_value() !== {6'd0, SCALE_RESET, 6'd0, SCALE_RESET}) begin
      fail("scale", $sformatf("SCALE of channel 0 is %h at the release, not its reset value 03ff03ff", scale_value()));
    end

    // a write offered from the first bus cycle after the release
    rst_axi_n = 1'b1;
    first_transfer_edge = 0;
    first_watch = 1'b1;
    write_checked(ADDRESS_SCALE, SCALE_NEW);
    first_watch = 1'b0;
    if (port_window) begin
      fail("sequence", "the port check did not end at the fourth clk_axi edge after the release");
      port_window = 1'b0;
    end
    if (first_transfer_edge != 5) begin
      fail("bus ports", $sformatf("the first write after the release was taken at clk_axi edge %0d with the pin high, not at the fifth",
                     first_transfer_edge));
    end
    read_checked(ADDRESS_SCALE, data);
    if (data !== SCALE_NEW) begin
      fail("scale", $sformatf("SCALE of channel 0 reads %h after the write that followed the release, not %h", data, SCALE_NEW));
    end
    write_checked(ADDRESS_CONTROL, 32'h0000_000F);
    outcome = "not made";
    if (scale_made) begin
      outcome = "made";
    end
    $display("TRIAL %s: asserted at %0.3f ns, write %s, then cleared, first write after the release taken at edge %0d, errors %0d",
             phase, axi_asserted, outcome, first_transfer_edge, errors - errors_before);
  endtask

  // rst_core_n alone in the slave's WAIT cycle of a read of a core register
  task automatic core_reset_trial(input logic [12:0] address, input string name, input realtime before_edge,
                                  input bit needs_value, input bit needs_trace);
    bit          done;
    logic [31:0] data;
    logic [31:0] value_before;
    logic        trace_before;
    realtime     start_edge;
    int          errors_before;
    string       held_text;
    string       outcome;
    bit          found;
    errors_before = errors;
    phase = $sformatf("rst_core_n alone, %0.3f ns before the edge that loads %s", before_edge, name);
    read_address = address;

    fork
      bus_read(address, data, done);
      begin
        @(negedge dut.u_axi.access);
        start_edge = $realtime;
        #(axi_period - before_edge);
        if (dut.u_axi.state !== 3'd3 || dut.u_axi.access_write !== 1'b0 || dut.u_axi.access_address !== address[12:2]) begin
          fail("sequence", $sformatf("the slave is not waiting on the read of %h where the trial asserts rst_core_n", address));
        end
        value_before = register_value(address);
        trace_before = trc_valid;
        if (needs_value && value_before == 0) begin
          fail("sequence", $sformatf("%s is 0 where the trial asserts rst_core_n", name));
        end
        if (needs_trace && trace_before !== 1'b1) begin
          fail("sequence", "no trace is being sent where the trial asserts rst_core_n");
        end
        held_values = '{value_before};
        core_asserted = $realtime;
        rst_core_n = 1'b0;
        read_window = 1'b1;
        trace_window = 1'b1;
        #(SETTLE);
        check_trace_port();
        @(posedge dut.clk_axi);
        if (!same_time($realtime, start_edge + axi_period)) begin
          fail("sequence", $sformatf("the clk_axi edge after the assertion came at %0.3f ns, not at %0.3f ns",
                         $realtime, start_edge + axi_period));
        end
        #(SETTLE);
        read_window = 1'b0;
      end
    join

    // the read returns a whole value that the register held
    held_text = "";
    found = 1'b0;
    foreach (held_values[i]) begin
      held_text = {held_text, $sformatf(" %h", held_values[i])};
      found |= data === held_values[i];
    end
    if (!done) begin
      fail("sequence", $sformatf("no response to the read of %s", name));
    end else if (!found) begin
      fail("read", $sformatf("s_axi_rdata %h for %s, where the register held%s from the assertion to the load",
                     data, name, held_text));
    end
    outcome = "a later count";
    if (data === value_before) begin
      outcome = "the value at the assertion";
    end else if (data === 32'd0) begin
      outcome = "the cleared value";
    end

    #(core_asserted + RESET_LENGTH - $realtime);
    if (register_value(address) !== 32'd0) begin
      fail("cleared", $sformatf("%s is %h while rst_core_n is asserted, not 0", name, register_value(address)));
    end
    release_after_edge();
    rst_core_n = 1'b1;
    trace_window = 1'b0;
    #(REFILL);
    $display("TRIAL %s: asserted at %0.3f ns, value %h with trc_valid %b, read %h (%s), errors %0d",
             phase, core_asserted, value_before, trace_before, data, outcome, errors - errors_before);
  endtask

  // offsets before the edge that ends the cycle under test
  realtime offsets [7] = '{1.5, 0.2, 4.0, 8.0, 9.5, 13.0, 17.0};

  initial begin
    logic [31:0] data;
    int          channel;
    int          cycles;
    bit          header;

    #1;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_smp_n = 1'b0;
    repeat (8) @(posedge clk_core);
    #2.9;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_smp_n = 1'b1;
    repeat (16) @(posedge clk_core);
    @(posedge dut.clk_axi);
    axi_period = $realtime;
    @(posedge dut.clk_axi);
    axi_period = $realtime - axi_period;
    judging = 1'b1;

    phase = "after power-on reset";
    read_checked(ADDRESS_ID, data);
`ifdef EXPECTED_ID
    if (data !== `EXPECTED_ID) begin
      fail("sequence", $sformatf("ID reads %h, not %h: this is not the release under test", data, `EXPECTED_ID));
    end
    $display("ID %h, expected %h", data, `EXPECTED_ID);
`else
    $display("ID %h, not compared", data);
`endif
    write_checked(ADDRESS_CONTROL, 32'h0000_000F);

    foreach (offsets[i]) begin
      bus_reset_trial(offsets[i], 1'b0);
    end
    bus_reset_trial(1.5, 1'b1);

    // a channel whose trace has been counted, then the header of the next trace
    phase = "waiting for a counted trace";
    channel = -1;
    for (cycles = 0; cycles < TRACE_WAIT_CYCLES && channel < 0; cycles++) begin
      @(posedge clk_core);
      for (int k = 0; k < 4 && channel < 0; k++) begin
        if (dut.u_counters.traces[k] != 0 && dut.u_counters.drops[k] != 0) begin
          channel = k;
        end
      end
    end
    if (channel < 0) begin
      fail("sequence", $sformatf("no channel counted a trace and a drop within %0d core cycles", TRACE_WAIT_CYCLES));
      channel = 0;
    end
    header = 1'b0;
    for (cycles = 0; cycles < TRACE_WAIT_CYCLES && !header; cycles++) begin
      @(posedge clk_core);
      header = trc_valid === 1'b1 && trc_ready === 1'b1 && trc_data[63:60] === 4'hA;
    end
    if (!header) begin
      fail("sequence", $sformatf("no trace header within %0d core cycles", TRACE_WAIT_CYCLES));
    end
    repeat (16) @(posedge clk_core);
    $display("channel %0d: TRACES %0d, DROPS %0d, STATUS %h at %0.3f ns", channel, dut.u_counters.traces[channel],
             dut.u_counters.drops[channel], dut.u_counters.status, $realtime);

    core_reset_trial(ADDRESS_TRACES + 13'(32 * channel), $sformatf("TRACES of channel %0d", channel), 1.5, 1'b1, 1'b1);
    core_reset_trial(ADDRESS_DROPS + 13'(32 * channel), $sformatf("DROPS of channel %0d", channel), 1.5, 1'b0, 1'b0);
    core_reset_trial(ADDRESS_STATUS, "STATUS", 1.5, 1'b0, 1'b0);
    foreach (offsets[i]) begin
      core_reset_trial(ADDRESS_SAMPLE_INDEX, "SAMPLE_INDEX", offsets[i], 1'b1, 1'b0);
    end

    phase = "end";
    foreach (watched[i]) begin
      $display("CHANGES %0d of %s judged", watched_changes[i], watched[i]);
    end
    if (errors == 0) begin
      $display("BUS RESET PASS at %0.3f ns", $realtime);
    end else begin
      for (int i = 0; i < kinds.size(); i++) begin
        $display("ERRORS %0d of kind %s", kind_counts[i], kinds[i]);
      end
      $display("BUS RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BUS RESET FAIL: the sequence did not end");
    $finish;
  end

endmodule
