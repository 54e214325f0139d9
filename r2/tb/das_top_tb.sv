module das_top_tb;

  import das_tb_pkg::*;

  localparam int EXPECT_SIZE = TRACE_BEATS * TRACES_MAX;
  localparam int ERROR_LIMIT = 40;
  localparam int MISMATCH_REPORTS = 12;

  typedef enum int {SINK_ALWAYS, SINK_RANDOM, SINK_TOGGLE, SINK_HOLD, SINK_STOP} sink_mode_t;

  // dut ports
  logic        clk_core;
  logic        clk_smp;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        rst_smp_n;
  logic [63:0] smp_data;
  logic        smp_valid;
  logic [12:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [12:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic        axi_phase;
  logic [63:0] trc_data;
  logic        trc_valid;
  logic        trc_last;
  logic        trc_ready;
  logic        irq;
  logic        test_mode;
  logic        scan_en;
  logic [49:0] scan_in;
  logic [49:0] scan_out;

  das_top dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .rst_smp_n     (rst_smp_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .axi_phase     (axi_phase),
    .trc_data      (trc_data),
    .trc_valid     (trc_valid),
    .trc_last      (trc_last),
    .trc_ready     (trc_ready),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string      test_name = "";
  logic [3:0] channel_mask = 4'b0000;
  bit         drops_allowed = 1'b0;
  bit         reflector_run = 1'b0;
  bit         past_case_file = 1'b0;
  real        watchdog_ns = 4.0e6;

  // case data
  logic [63:0] samples [SAMPLES_MAX];
  logic [63:0] code [CODE_WORDS];
  logic [31:0] config_words [8];
  logic [63:0] trace_file [EXPECT_SIZE];
  logic [63:0] expect_beats [CHANNELS * EXPECT_SIZE];
  int          traces_in_file [CHANNELS];

  int errors = 0;
  int mismatches = 0;
  int mismatch_reports = 0;

  function automatic void finish_run();
    if (errors == 0 && mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d lag beats differ", errors, mismatches);
    end
    $finish;
  endfunction

  function automatic void report_error(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT) begin
      $display("error limit reached, run stopped");
      finish_run();
    end
  endfunction

  // clocks
  real core_period_ns = 8.695;
  real core_half_ns = 4.348;
  bit  core_hold = 1'b0;
  bit  smp_hold = 1'b0;

  // core edges fall on even picoseconds and sample clock edges on odd ones, so the two never coincide;
  // a held clock stays low and skips whole half periods, which keeps its edges on that grid
  initial begin
    clk_core = 1'b0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_half_ns = real'(2 * int'(core_period_ns * 250.0)) / 1000.0;
    forever begin
      #(core_half_ns);
      if (clk_core || !core_hold) clk_core = ~clk_core;
    end
  end

  initial begin
    clk_smp = 1'b0;
    #5.001;
    forever begin
      if (clk_smp || !smp_hold) clk_smp = ~clk_smp;
      #12.5;
    end
  end

  task automatic hold_core();
    @(posedge clk_core);
    core_hold = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic release_core();
    core_hold = 1'b0;
    @(posedge clk_core);
  endtask

  task automatic hold_smp();
    @(posedge clk_smp);
    smp_hold = 1'b1;
    @(negedge clk_smp);
  endtask

  task automatic release_smp();
    smp_hold = 1'b0;
    @(posedge clk_smp);
  endtask

  // bus phase
  // axi_edge tells whether the coming clk_core edge is a rising clk_axi edge; it is
  // learned from axi_phase after power-on and then kept by counting, and axi_phase
  // must follow it through a reset of either domain alone
  logic  axi_edge = 1'b0;
  bit    phase_known = 1'b0;
  bit    phase_learn = 1'b0;
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (phase_known) begin
      if ((rst_core_n || rst_axi_n) && axi_phase !== axi_edge) begin
        report_error($sformatf("axi_phase is %0b, out of step with the divided clock", axi_phase));
      end
      axi_edge <= !axi_edge;
    end else if (phase_learn && axi_phase === 1'b1) begin
      phase_known <= 1'b1;
      axi_edge <= 1'b0;
    end
  end

  function automatic bit axi_edge_at(longint now, logic now_is_edge, longint edge_number);
    return ((edge_number - now) % 2 == 0) ? now_is_edge : !now_is_edge;
  endfunction

  // AXI4-Lite master
  bit     axi_abort = 1'b0;
  bit     axi_ready_random = 1'b0;
  logic [31:0] axi_random_state = 32'h2545_F491;
  bit     write_active = 1'b0;
  bit     read_active = 1'b0;
  int     axi_timeout_cycles = 6000;
  longint write_done_cycle = 0;
  longint write_offer_cycle = 0;
  logic [12:0] write_offer_address = '0;
  logic [31:0] write_offer_data = '0;
  longint release_cycle = 0;
  logic [12:0] irq_enable_value = 13'h0000;

  // a transfer that ends at a drive edge leaves that edge to the next one
  realtime drive_edge_free = -1.0;

  task automatic wait_drive_edge();
    if (phase_known && $realtime == drive_edge_free) return;
    do begin
      @(posedge clk_core);
    end while (!phase_known || axi_edge !== 1'b0);
  endtask

  function automatic logic next_response_ready();
    if (!axi_ready_random) return 1'b1;
    axi_random_state = xorshift(axi_random_state);
    return axi_random_state[3:0] > 4'd5;
  endfunction

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output bit done);
    bit address_taken;
    bit data_taken;
    bit response_waiting;
    logic [1:0] response_seen;
    int cycles;
    done = 1'b0;
    while (write_active) @(posedge clk_core);
    if (axi_abort || !rst_axi_n) return;
    write_active = 1'b1;
    write_offer_cycle = core_cycle;
    address_taken = 1'b0;
    data_taken = 1'b0;
    response_waiting = 1'b0;
    response_seen = 2'b00;
    cycles = 0;
    wait_drive_edge();
    if (axi_abort) begin
      write_active = 1'b0;
      return;
    end
    write_offer_cycle = core_cycle;
    write_offer_address = address;
    write_offer_data = data;
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= !axi_ready_random;
    forever begin
      @(posedge clk_core);
      cycles++;
      if (axi_abort) break;
      if (axi_edge) begin
        if (response_waiting && (!s_axi_bvalid || s_axi_bresp !== response_seen)) begin
          report_error($sformatf("write to %h: bvalid or bresp changed before the response was taken", address));
        end
        if (s_axi_bvalid && !(address_taken && data_taken)) begin
          report_error($sformatf("write to %h: bvalid before the address and data were taken", address));
        end
        if (s_axi_bvalid && s_axi_bready && address_taken && data_taken) begin
          if (s_axi_bresp !== 2'b00) report_error($sformatf("write to %h: bresp %0d", address, s_axi_bresp));
          done = 1'b1;
          write_done_cycle = core_cycle;
        end
        response_waiting = s_axi_bvalid && !s_axi_bready;
        response_seen = s_axi_bresp;
        if (s_axi_awvalid && s_axi_awready) address_taken = 1'b1;
        if (s_axi_wvalid && s_axi_wready) data_taken = 1'b1;
      end else begin
        if (address_taken) s_axi_awvalid <= 1'b0;
        if (data_taken) s_axi_wvalid <= 1'b0;
        if (done) begin
          s_axi_bready <= 1'b0;
          drive_edge_free = $realtime;
          break;
        end
        if (address_taken && data_taken) s_axi_bready <= next_response_ready();
      end
      if (cycles > axi_timeout_cycles) begin
        report_error($sformatf("write to %h: no response within %0d core cycles", address, axi_timeout_cycles));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        s_axi_bready <= 1'b0;
        break;
      end
    end
    write_active = 1'b0;
  endtask

  task automatic axi_read(input logic [12:0] address, output logic [31:0] data, output bit done);
    bit address_taken;
    bit response_waiting;
    logic [33:0] response_seen;
    int cycles;
    done = 1'b0;
    data = 32'h0;
    while (read_active) @(posedge clk_core);
    if (axi_abort || !rst_axi_n) return;
    read_active = 1'b1;
    address_taken = 1'b0;
    response_waiting = 1'b0;
    response_seen = '0;
    cycles = 0;
    wait_drive_edge();
    if (axi_abort) begin
      read_active = 1'b0;
      return;
    end
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= !axi_ready_random;
    forever begin
      @(posedge clk_core);
      cycles++;
      if (axi_abort) break;
      if (axi_edge) begin
        if (response_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== response_seen)) begin
          report_error($sformatf("read of %h: rvalid or rdata changed before the data was taken", address));
        end
        if (s_axi_rvalid && !address_taken) begin
          report_error($sformatf("read of %h: rvalid before the address was taken", address));
        end
        if (s_axi_rvalid && s_axi_rready && address_taken) begin
          if (s_axi_rresp !== 2'b00) report_error($sformatf("read of %h: rresp %0d", address, s_axi_rresp));
          data = s_axi_rdata;
          done = 1'b1;
        end
        response_waiting = s_axi_rvalid && !s_axi_rready;
        response_seen = {s_axi_rresp, s_axi_rdata};
        if (s_axi_arvalid && s_axi_arready) address_taken = 1'b1;
      end else begin
        if (address_taken) s_axi_arvalid <= 1'b0;
        if (done) begin
          s_axi_rready <= 1'b0;
          drive_edge_free = $realtime;
          break;
        end
        if (address_taken) s_axi_rready <= next_response_ready();
      end
      if (cycles > axi_timeout_cycles) begin
        report_error($sformatf("read of %h: no data within %0d core cycles", address, axi_timeout_cycles));
        s_axi_arvalid <= 1'b0;
        s_axi_rready <= 1'b0;
        break;
      end
    end
    read_active = 1'b0;
  endtask

  task automatic write_register(input logic [12:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    bit done;
    axi_write(address, data, strobe, done);
    if (!done) report_error($sformatf("write to %h was not completed", address));
    if (done && address == ADDR_IRQ_ENABLE) begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) irq_enable_value = (irq_enable_value & ~(13'hFF << (8 * b))) | (13'(data) & (13'hFF << (8 * b)));
      end
    end
  endtask

  task automatic read_register(input logic [12:0] address, output logic [31:0] data);
    bit done;
    axi_read(address, data, done);
    if (!done) report_error($sformatf("read of %h was not completed", address));
  endtask

  task automatic expect_register(input logic [12:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    bit done;
    axi_read(address, value, done);
    if (!done) begin
      report_error($sformatf("read of %s (%h) was not completed", name, address));
    end else if (value !== expected) begin
      report_error($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  // slave outputs around rst_axi_n
  int axi_reset_edges = 0;
  int axi_release_edges = 0;
  bit axi_reset_long = 1'b0;
  bit axi_monitor_on = 1'b0;

  always @(posedge clk_core) begin
    if (axi_monitor_on && phase_known && axi_edge) begin
      if (!rst_axi_n) begin
        axi_reset_edges++;
        axi_release_edges = 0;
        if (axi_reset_edges >= 3) begin
          axi_reset_long = 1'b1;
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
            report_error("an AXI4-Lite ready or valid output is 1 while rst_axi_n is asserted");
          end
          if (irq) report_error("irq is 1 while rst_axi_n is asserted");
        end
      end else begin
        axi_reset_edges = 0;
        axi_release_edges++;
        if (axi_reset_long && axi_release_edges <= 2) begin
          if ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready)) begin
            report_error($sformatf("AXI4-Lite transfer taken at clk_axi edge %0d after the release of rst_axi_n", axi_release_edges));
          end
        end
        if (axi_release_edges > 2) axi_reset_long = 1'b0;
        if (s_axi_bvalid && !write_active) report_error("bvalid with no write outstanding");
        if (s_axi_rvalid && !read_active) report_error("rvalid with no read outstanding");
      end
    end
  end

  // sample stream
  // a sample offered at a clk_smp edge is accepted from the third edge on at which
  // both rst_smp_n and rst_core_n are high, and an earlier one is offered again;
  // with clk_core held the FIFO fills, and an offer beyond its depth is dropped and
  // offered again, so the traces still follow the case file
  bit     stream_on = 1'b0;
  int     stream_end = 0;
  int     stream_gap = 8;
  int     stream_wait = 0;
  bit     stream_bursts = 1'b0;
  int     burst_position = 0;
  localparam int BURST_GROUP = 15;
  int     burst_gaps [BURST_GROUP] = '{1, 1, 1, 1, 1, 1, 1, 6, 1, 6, 2, 6, 3, 6, 0};
  int     smp_high_edges = 0;
  int     accepted = 0;
  int     offers_dropped = 0;
  int     flood_offers = 0;
  int     held_words = 0;
  int     overflow_drops = 0;
  longint last_accept_cycle = 0;
  realtime sample_time [SAMPLES_MAX];

  always @(posedge clk_smp) begin
    if (rst_smp_n && rst_core_n) begin
      if (smp_high_edges < 1000) smp_high_edges++;
    end else begin
      smp_high_edges = 0;
    end
    if (!rst_core_n) accepted = 0;
    if (smp_valid) begin
      if (smp_high_edges < 3) begin
        offers_dropped++;
      end else if (core_hold && held_words >= FIFO_DEPTH) begin
        overflow_drops++;
      end else begin
        if (accepted < SAMPLES_MAX) sample_time[accepted] = $realtime;
        accepted++;
        last_accept_cycle = core_cycle;
        if (core_hold) held_words++;
      end
    end
    if (stream_wait > 0) stream_wait--;
    if (flood_offers > 0 && accepted < stream_end) begin
      smp_valid <= 1'b1;
      smp_data <= samples[accepted % SAMPLES_MAX];
      flood_offers--;
    end else if (stream_on && stream_wait == 0 && accepted < stream_end) begin
      smp_valid <= 1'b1;
      smp_data <= samples[accepted % SAMPLES_MAX];
      stream_wait = stream_gap;

      // a group of fifteen at the same mean rate: eight on consecutive edges, then
      // single samples one to three edges after a pause, which the write side sees
      // with exactly one word in flight; fifteen is odd, so the groups move through
      // every pointer value
      if (stream_bursts) begin
        stream_wait = (burst_position == BURST_GROUP - 1) ? BURST_GROUP * stream_gap - 37 : burst_gaps[burst_position];
        burst_position = (burst_position + 1) % BURST_GROUP;
      end
    end else begin
      smp_valid <= 1'b0;
    end
  end

  // trace stream checker and sink
  sink_mode_t sink_mode = SINK_ALWAYS;
  int     sink_percent = 100;
  logic [31:0] sink_state = 32'h6A09_E667;
  localparam longint HOLD_FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
  longint release_edge = HOLD_FOREVER;
  bit     trailer_waiting = 1'b0;
  bit     monitor_on = 1'b0;

  int     beat_index = 0;
  int     trace_channel = 0;
  int     trace_sequence = 0;
  int     trace_slot = -1;
  bit     trace_good = 1'b0;
  int     trace_mismatches = 0;
  bit     resync = 1'b0;
  bit     prev_wait = 1'b0;
  logic [63:0] prev_data = '0;
  logic   prev_last = 1'b0;
  longint peak_value = 0;
  int     peak_lag = 0;
  bit     peak_tie = 1'b0;

  int     beats_taken = 0;
  int     traces_cut = 0;
  longint last_take_cycle = 0;
  longint trailer_take_cycle = 0;
  int     trailers_total = 0;
  int     trailers_taken [CHANNELS];
  int     late_taken [CHANNELS];
  int     last_sequence [CHANNELS];
  bit     last_late [CHANNELS];
  bit     received [CHANNELS][16];
  bit     received_good [CHANNELS][16];
  logic [12:0] status_expect = '0;

  // segments from skip_from to skip_to - 1 start no trace, because the channel is off
  int     skip_from [CHANNELS];
  int     skip_to [CHANNELS];

  function automatic int next_sequence(int k);
    int j;
    j = (last_sequence[k] < 0) ? 2 : last_sequence[k] + (last_late[k] ? 2 : 1);
    if (j >= skip_from[k] && j < skip_to[k]) j = skip_to[k];
    return j;
  endfunction

  function automatic bit skipped(int k, int j);
    return j >= skip_from[k] && j < skip_to[k];
  endfunction

  task automatic clear_trace_records();
    for (int k = 0; k < CHANNELS; k++) begin
      trailers_taken[k] = 0;
      late_taken[k] = 0;
      last_sequence[k] = -1;
      last_late[k] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        received[k][j] = 1'b0;
        received_good[k][j] = 1'b0;
      end
    end
    status_expect = '0;
  endtask

  task automatic take_header(logic [63:0] data, logic last);
    int k;
    int j;
    k = int'(data[57:56]);
    j = int'(data[47:32]);
    if (last) report_error($sformatf("trc_last on a header beat %016h", data));
    if (data !== header_beat(k, j)) begin
      report_error($sformatf("expected a header, seen %016h (a header of channel %0d sequence %0d is %016h)",
                             data, k, j, header_beat(k, j)));
      resync = !last;
      return;
    end
    if (!channel_mask[k]) report_error($sformatf("trace from channel %0d, which is not enabled", k));
    if (j != next_sequence(k)) begin
      if (last_sequence[k] < 0) begin
        report_error($sformatf("first trace of channel %0d has sequence number %0d, expected %0d", k, j, next_sequence(k)));
      end else begin
        report_error($sformatf("channel %0d: sequence number %0d follows %0d (late mark %0b), expected %0d",
                               k, j, last_sequence[k], last_late[k], next_sequence(k)));
      end
    end
    trace_channel = k;
    trace_sequence = j;
    trace_slot = j - 2;
    if (trace_slot < 0 || trace_slot >= traces_in_file[k]) begin
      if (!(past_case_file && trace_slot >= 0)) report_error($sformatf("channel %0d trace %0d has no expected data", k, j));
      trace_slot = -1;
    end
    trace_good = (trace_slot >= 0);
    trace_mismatches = 0;
    peak_value = -1;
    peak_lag = 0;
    peak_tie = 1'b0;
    beat_index = 1;
  endtask

  task automatic note_peak(int lag, logic [31:0] value);
    longint power;
    power = magnitude(value);
    if (power > peak_value) begin
      peak_value = power;
      peak_lag = lag;
      peak_tie = 1'b0;
    end else if (power == peak_value) begin
      peak_tie = 1'b1;
    end
  endtask

  task automatic take_lag(logic [63:0] data, logic last);
    int beat;
    logic [63:0] expected;
    beat = beat_index - 1;
    if (last) begin
      report_error($sformatf("trc_last on lag beat %0d of channel %0d trace %0d", beat, trace_channel, trace_sequence));
    end
    if (trace_slot >= 0) begin
      expected = expect_beats[trace_channel * EXPECT_SIZE + trace_slot * TRACE_BEATS + 1 + beat];
      if (data !== expected) begin
        trace_good = 1'b0;
        trace_mismatches++;
        mismatches++;
        if (mismatch_reports < MISMATCH_REPORTS) begin
          mismatch_reports++;
          $display("BENCH FAIL at %0.3f ns: channel %0d trace %0d beat %0d (lags %0d and %0d): expected %016h, seen %016h",
                   $realtime, trace_channel, trace_sequence, beat, beat, beat + 512, expected, data);
        end
      end
    end
    if (reflector_run) begin
      note_peak(beat, data[31:0]);
      note_peak(beat + 512, data[63:32]);
    end
    beat_index++;
  endtask

  task automatic take_trailer(logic [63:0] data, logic last);
    int k;
    int j;
    logic [2:0] flags;
    logic [63:0] expected;
    int bin_lag;
    k = trace_channel;
    j = trace_sequence;
    flags = data[2:0];
    if (!last) report_error($sformatf("no trc_last on the trailer of channel %0d trace %0d", k, j));
    if (data !== trailer_beat(k, j, flags)) begin
      report_error($sformatf("channel %0d trace %0d: trailer %016h, expected the form %016h",
                             k, j, data, trailer_beat(k, j, flags)));
      trace_good = 1'b0;
    end
    if (trace_slot >= 0) begin
      expected = expect_beats[k * EXPECT_SIZE + trace_slot * TRACE_BEATS + TRACE_BEATS - 1];
      if (expected !== trailer_beat(k, j, {expected[2], 1'b0, expected[0]})) begin
        report_error($sformatf("case file: trailer of channel %0d trace %0d is %016h", k, j, expected));
      end
      if (flags[0] !== expected[0]) begin
        report_error($sformatf("channel %0d trace %0d: saturated bit %0b, expected %0b", k, j, flags[0], expected[0]));
        trace_good = 1'b0;
      end
      if (flags[2] !== expected[2]) begin
        report_error($sformatf("channel %0d trace %0d: code miss bit %0b, expected %0b", k, j, flags[2], expected[2]));
        trace_good = 1'b0;
      end
    end
    if (trace_slot < 0 && past_case_file && (flags[0] || flags[2])) begin
      report_error($sformatf("channel %0d trace %0d: flags %03b past the case file, where no trace saturates or misses a code word", k, j, flags));
    end
    if (flags[1] && !drops_allowed) begin
      report_error($sformatf("channel %0d trace %0d carries the late mark, with a sink above the least acceptance rate", k, j));
    end
    if (trace_mismatches > 0) begin
      report_error($sformatf("channel %0d trace %0d: %0d of 512 lag beats differ", k, j, trace_mismatches));
    end
    if (reflector_run) begin
      bin_lag = (100 - start_index(k, j) + LAGS) % LAGS;
      if (peak_lag != bin_lag || peak_tie) begin
        report_error($sformatf("channel %0d trace %0d: largest magnitude at lag %0d, tied %0b, expected lag %0d (bin 100, start index %0d)",
                               k, j, peak_lag, peak_tie, bin_lag, start_index(k, j)));
        trace_good = 1'b0;
      end
    end
    trailers_total++;
    trailers_taken[k]++;
    release_edge = HOLD_FOREVER;
    trailer_take_cycle = core_cycle;
    if (flags[1]) late_taken[k]++;
    status_expect = status_expect | (13'(flags[0]) << k) | (13'(flags[1]) << (4 + k)) | (13'(flags[2]) << (8 + k));
    last_sequence[k] = j;
    last_late[k] = flags[1];
    if (j < 16) begin
      received[k][j] = 1'b1;
      received_good[k][j] = trace_good;
    end
    beat_index = 0;
  endtask

  task automatic take_beat(logic [63:0] data, logic last);
    beats_taken++;
    last_take_cycle = core_cycle;
    if (resync) begin
      if (last) resync = 1'b0;
    end else if (beat_index == 0) begin
      take_header(data, last);
    end else if (beat_index <= 512) begin
      take_lag(data, last);
    end else begin
      take_trailer(data, last);
    end
  endtask

  always @(posedge clk_core) begin
    if (monitor_on) begin
      if (!rst_core_n) begin
        if (trc_valid) report_error("trc_valid is 1 while rst_core_n is asserted");
        if (beat_index != 0) traces_cut++;
        if (beat_index != 0 || trailers_total != 0) clear_trace_records();
        beat_index = 0;
        resync = 1'b0;
        prev_wait = 1'b0;
        trailers_total = 0;
      end else begin
        if (prev_wait) begin
          if (!trc_valid) begin
            report_error("trc_valid fell before the beat was taken");
          end else if (trc_data !== prev_data || trc_last !== prev_last) begin
            report_error($sformatf("beat changed from %016h to %016h before it was taken", prev_data, trc_data));
          end
        end
        if (trc_valid && trc_ready) take_beat(trc_data, trc_last);
        prev_wait = trc_valid && !trc_ready;
        prev_data = trc_data;
        prev_last = trc_last;
      end
    end
    trailer_waiting = (beat_index == 513) && trc_valid && !trc_ready;
    case (sink_mode)
      SINK_RANDOM: begin
        sink_state = xorshift(sink_state);
        trc_ready <= (sink_state % 100) < sink_percent;
      end
      SINK_TOGGLE: trc_ready <= !trc_ready;
      SINK_HOLD: trc_ready <= !(beat_index == 513 && core_cycle + 1 < release_edge);
      SINK_STOP: trc_ready <= 1'b0;
      default: trc_ready <= 1'b1;
    endcase
  end

  // case files
  function automatic bit file_missing(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error({"missing case file ", path});
      return 1'b1;
    end
    $fclose(fd);
    return 1'b0;
  endfunction

  task automatic load_case(string name);
    string folder;
    string path;
    folder = {"tests/cases/", name, "/"};
    if (file_missing({folder, "samples.hex"}) || file_missing({folder, "code.hex"}) || file_missing({folder, "config.hex"})) begin
      finish_run();
      return;
    end
    for (int n = 0; n < SAMPLES_MAX; n++) samples[n] = '0;
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "code.hex"}, code);
    $readmemh({folder, "config.hex"}, config_words);
    for (int k = 0; k < CHANNELS; k++) begin
      path = {folder, $sformatf("trace%0d.hex", k)};
      if (file_missing(path)) begin
        finish_run();
        return;
      end
      for (int i = 0; i < EXPECT_SIZE; i++) trace_file[i] = '1;
      $readmemh(path, trace_file);
      traces_in_file[k] = 0;
      for (int t = 0; t < TRACES_MAX; t++) begin
        if (trace_file[t * TRACE_BEATS] === header_beat(k, t + 2) && traces_in_file[k] == t) traces_in_file[k]++;
      end
      if (traces_in_file[k] == 0) begin
        report_error({"no trace of the expected form in ", path});
        finish_run();
        return;
      end
      for (int i = 0; i < EXPECT_SIZE; i++) expect_beats[k * EXPECT_SIZE + i] = trace_file[i];
    end
    $display("case %s: %0d, %0d, %0d and %0d expected traces", name,
             traces_in_file[0], traces_in_file[1], traces_in_file[2], traces_in_file[3]);
  endtask

  // steps shared by the runs
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_smp_n = 1'b0;
    repeat (16) @(posedge clk_core);
    @(negedge clk_smp);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_smp_n = 1'b1;
    repeat (4) @(posedge clk_core);
    phase_learn = 1'b1;
    monitor_on = 1'b1;
    repeat (40) @(posedge clk_core);
    if (!phase_known) begin
      report_error("axi_phase never rose after reset");
      finish_run();
    end
    axi_monitor_on = 1'b1;
  endtask

  int load_progress = 0;
  bit load_running = 1'b0;

  task automatic load_code(input int first_word);
    bit done;
    load_running = 1'b1;
    load_progress = first_word;
    // writes go first at the slave, so a load leaves a gap for any read that waits
    for (int w = first_word; w < CODE_WORDS; w++) begin
      for (int half = 0; half < 2; half++) begin
        while (read_active) @(posedge clk_core);
        axi_write(addr_code(w, half), code[w][32 * half +: 32], 4'hF, done);
        if (!done) break;
      end
      if (!done) break;
      load_progress = w + 1;
    end
    load_running = 1'b0;
  endtask

  task automatic check_code(int count, int stride, int offset);
    int w;
    for (int i = 0; i < count; i++) begin
      w = (offset + i * stride) % CODE_WORDS;
      expect_register(addr_code(w, 0), code[w][31:0], $sformatf("code word %0d, bins %0d", w, w));
      expect_register(addr_code(w, 1), code[w][63:32], $sformatf("code word %0d, bins %0d", w, w + 512));
    end
  endtask

  task automatic write_configuration(logic [12:0] irq_enable);
    for (int k = 0; k < CHANNELS; k++) begin
      write_register(addr_scale(k), config_words[2 * k]);
      write_register(addr_freq(k), config_words[2 * k + 1]);
    end
    write_register(ADDR_IRQ_ENABLE, 32'(irq_enable));
    write_register(ADDR_CONTROL, 32'(channel_mask));
    repeat (8) @(posedge clk_core);
  endtask

  task automatic start_run(string name, logic [3:0] mask, logic [12:0] irq_enable);
    channel_mask = mask;
    load_case(name);
    power_on_reset();
    load_code(0);
    if (load_progress != CODE_WORDS) report_error("code load stopped");
    $display("code loaded at %0.3f ns", $realtime);
    check_code(8, 67, 5);
    write_configuration(irq_enable);
  endtask

  task automatic run_stream(int count);
    stream_end = count;
    stream_on = 1'b1;
    wait (accepted >= stream_end);
  endtask

  function automatic bit all_traces_in();
    for (int k = 0; k < CHANNELS; k++) begin
      if (channel_mask[k]) begin
        for (int j = 2; j <= last_started(k, accepted); j++) begin
          if (!received[k][j] && !skipped(k, j)) return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // waits for the traces of the samples sent; a run that may drop waits for the stream to fall idle
  task automatic drain();
    longint start;
    start = core_cycle;
    forever begin
      @(posedge clk_core);
      if (!drops_allowed && all_traces_in() && beat_index == 0) break;
      if (drops_allowed && core_cycle - last_accept_cycle > 16000 && beat_index == 0 && core_cycle - last_take_cycle > 2000) break;
      if (core_cycle - start > 60000) begin
        report_error("the trace stream did not finish");
        break;
      end
    end
    repeat (64) @(posedge clk_core);
  endtask

  task automatic check_trace_set();
    int top;
    for (int k = 0; k < CHANNELS; k++) begin
      top = last_started(k, accepted);
      if (!channel_mask[k]) begin
        if (trailers_taken[k] != 0) report_error($sformatf("channel %0d is not enabled but sent traces", k));
        continue;
      end
      for (int j = 0; j < 16; j++) begin
        if (received[k][j] && (j < 2 || j > top || skipped(k, j))) begin
          report_error($sformatf("channel %0d sent trace %0d, which its samples do not start", k, j));
        end
      end
      if (!drops_allowed) begin
        for (int j = 2; j <= top; j++) begin
          if (!received[k][j] && !skipped(k, j)) report_error($sformatf("channel %0d trace %0d was not sent", k, j));
        end
      end else if (top >= 2) begin
        if (!(last_sequence[k] == top || (last_sequence[k] == top - 1 && last_late[k]))) begin
          report_error($sformatf("channel %0d: last trace sent is %0d, but traces up to %0d were started",
                                 k, last_sequence[k], top));
        end
      end
      $display("channel %0d: %0d traces sent, %0d with the late mark, last sequence number %0d",
               k, trailers_taken[k], late_taken[k], last_sequence[k]);
    end
  endtask

  task automatic wait_quiet();
    longint start;
    start = core_cycle;
    forever begin
      @(posedge clk_core);
      if (beat_index == 0 && !trc_valid && core_cycle - last_take_cycle > 32) break;
      if (core_cycle - start > 20000) begin
        report_error("the trace stream never fell quiet");
        break;
      end
    end
  endtask

  // runs that expect no interrupt enable the overflow bit and watch irq in every cycle
  bit irq_watch = 1'b0;

  always @(posedge clk_core) begin
    if (irq_watch && irq !== 1'b0) begin
      report_error($sformatf("irq is %0b in a run that drops no sample and expects no interrupt", irq));
      irq_watch = 1'b0;
    end
  end

  task automatic check_irq(string where);
    logic expected;
    repeat (8) @(posedge clk_core);
    expected = |(status_expect & irq_enable_value);
    if (irq !== expected) begin
      report_error($sformatf("%s: irq is %0b with STATUS %h and IRQ_ENABLE %h", where, irq, status_expect, irq_enable_value));
    end
  endtask

  task automatic check_counters();
    wait_quiet();
    for (int k = 0; k < CHANNELS; k++) begin
      expect_register(addr_traces(k), trailers_taken[k], $sformatf("TRACES of channel %0d", k));
      expect_register(addr_drops(k), late_taken[k], $sformatf("DROPS of channel %0d", k));
    end
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS");
    expect_register(ADDR_SAMPLE_INDEX, accepted, "SAMPLE_INDEX");
    check_irq("end of run");
  endtask

  // complete traces of the slowest channel in steady state, over the time the stream took to deliver their new samples
  task automatic report_trace_rate();
    real slowest;
    real rate;
    int last;
    int count;
    realtime span;
    slowest = 1.0e12;
    for (int k = 0; k < CHANNELS; k++) begin
      if (!channel_mask[k]) continue;
      last = last_started(k, accepted);
      if (last > traces_in_file[k] + 1) last = traces_in_file[k] + 1;
      if (last < 4) begin
        report_error($sformatf("channel %0d: too few traces for a steady-state rate", k));
        return;
      end
      count = 0;
      for (int j = 3; j <= last; j++) begin
        if (received_good[k][j]) count++;
      end
      span = sample_time[first_sample(k, last) - 1] - sample_time[first_sample(k, 2) - 1];
      rate = real'(count) / (span * 1.0e-9);
      $display("channel %0d: %0d of %0d steady-state traces complete and correct over %0.1f ns, %0.3f Hz",
               k, count, last - 2, span, rate);
      if (rate < slowest) slowest = rate;
    end
    $display("FIGURE trace_rate_hz %0.3f", slowest);
    if (slowest < 9765.0) report_error($sformatf("trace rate %0.3f Hz is below 9765 Hz", slowest));
  endtask

  // runs
  task automatic run_workload();
    start_run("workload", 4'b1111, 13'h1000);
    irq_watch = 1'b1;
    run_stream(first_sample(3, 7) + 1);
    drain();
    check_trace_set();
    check_counters();
    report_trace_rate();
  endtask

  // a channel takes SCALE at the segment start of each trace, so the schedules are
  // inverted while the trace runs and restored before the next segment start
  int scale_changes = 0;

  task automatic change_scale_in_traces(int k);
    for (int j = 2; first_sample(k, j) + 480 < stream_end; j++) begin
      wait (accepted >= first_sample(k, j) + 16);
      write_register(addr_scale(k), ~config_words[2 * k] & SCALE_MASK);
      wait (accepted >= first_sample(k, j) + 480);
      write_register(addr_scale(k), config_words[2 * k]);
      scale_changes++;
    end
  endtask

  task automatic run_backpressure();
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    start_run("workload", 4'b1111, 13'h10F0);
    irq_watch = 1'b1;
    stream_end = first_sample(3, 4) + 1;
    fork
      change_scale_in_traces(0);
      change_scale_in_traces(1);
      change_scale_in_traces(2);
      change_scale_in_traces(3);
    join_none
    run_stream(stream_end);
    if (scale_changes != 8) report_error($sformatf("SCALE changed during %0d traces, expected 8", scale_changes));
    drain();
    check_trace_set();
    check_counters();
  endtask

  task automatic run_slow_sink();
    drops_allowed = 1'b1;
    sink_mode = SINK_RANDOM;
    sink_percent = 25;
    start_run("workload", 4'b1111, 13'h10F0);
    run_stream(first_sample(3, 5) + 1);
    drain();
    check_trace_set();
    for (int k = 0; k < CHANNELS; k++) begin
      if (late_taken[k] == 0) report_error($sformatf("channel %0d dropped no segment with a sink at 25%%", k));
    end
    check_counters();
  endtask

  task automatic run_toggle_ready();
    drops_allowed = 1'b1;
    sink_mode = SINK_TOGGLE;
    start_run("workload", 4'b0011, 13'h1000);
    irq_watch = 1'b1;
    run_stream(first_sample(1, 3) + 1);
    drain();
    check_trace_set();
    check_counters();
  endtask

  task automatic run_saturate();
    int saturating;
    start_run("saturate", 4'b1111, 13'h1000);
    saturating = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      if (expect_beats[k * EXPECT_SIZE + TRACE_BEATS - 1][0]) saturating++;
    end
    if (saturating == 0) report_error("the saturate case has no saturating first trace");
    stream_end = first_sample(3, 2) + 1;
    stream_on = 1'b1;

    // flag with the interrupt disabled
    wait (trailers_total >= 1);
    repeat (16) @(posedge clk_core);
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after the first trace");
    check_irq("IRQ_ENABLE 0");

    // enabled
    write_register(ADDR_IRQ_ENABLE, 32'h0000_100F);
    check_irq("IRQ_ENABLE 100F");
    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();
    if (status_expect[3:0] == 4'h0) report_error("no trace saturated in the saturate run");

    // a clear of the overflow bit alone, then of the others
    write_register(ADDR_STATUS, 32'h0000_1000);
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after W1C of bit 12 alone");
    write_register(ADDR_STATUS, 32'h0000_0FFF);
    status_expect = '0;
    expect_register(ADDR_STATUS, 32'h0, "STATUS after W1C");
    check_irq("after W1C");
  endtask

  // channel 0 runs on to sequence number 8, past the case file, where its trace
  // is checked by the position of its peak alone
  task automatic run_reflector();
    reflector_run = 1'b1;
    past_case_file = 1'b1;
    start_run("reflector", 4'b1111, 13'h1000);
    irq_watch = 1'b1;
    run_stream(first_sample(0, 8) + 1);
    drain();
    check_trace_set();
    check_counters();
  endtask

  task automatic run_reset_smp();
    start_run("workload", 4'b1111, 13'h1000);
    irq_watch = 1'b1;
    stream_end = first_sample(3, 3) + 1;
    stream_on = 1'b1;

    // assert 3.5 cycles after a sample, once it has left the FIFO
    wait (accepted >= 1100);
    repeat (3) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    $display("rst_smp_n asserted at %0.3f ns with sample %0d next", $realtime, accepted);

    // one sample offered in reset and one at the first edge after the release, both dropped
    stream_wait = 0;
    repeat (2) @(posedge clk_smp);
    @(negedge clk_smp);
    stream_wait = 0;
    @(posedge clk_smp);
    #5.0;
    rst_smp_n = 1'b1;
    repeat (3) @(posedge clk_smp);
    if (offers_dropped != 2) report_error($sformatf("reset_smp: %0d samples dropped around the reset, expected 2", offers_dropped));

    // the FIFO holds several words at a time from here on
    burst_position = 0;
    stream_bursts = 1'b1;

    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();
  endtask

  task automatic run_reset_core();
    int probe;
    logic [31:0] value;
    bit done;
    start_run("workload", 4'b1111, 13'h1000);
    irq_watch = 1'b1;
    stream_end = SAMPLES_MAX;
    stream_on = 1'b1;

    // code reload under way during the first trace burst
    wait (beats_taken >= 1);
    fork
      load_code(0);
    join_none
    wait (beats_taken >= 150);
    @(negedge clk_smp);
    if (beat_index == 0 || !write_active) report_error("reset_core: no trace burst or code load at the reset");
    probe = load_progress;
    rst_core_n = 1'b0;
    $display("rst_core_n asserted at %0.3f ns, at beat %0d of channel %0d trace %0d, code word %0d",
             $realtime, beat_index, trace_channel, trace_sequence, probe);
    repeat (3) @(posedge clk_smp);

    // a sample at the first edge after the release, dropped by the synchronizer
    @(negedge clk_smp);
    stream_wait = 0;
    stream_end = first_sample(3, 2) + 1;
    offers_dropped = 0;
    @(posedge clk_smp);
    #5.0;
    rst_core_n = 1'b1;
    release_cycle = core_cycle;

    // the code write that waits: the core leaves reset at the second edge with the pin
    // high and the memory's registers two edges later, so u_code can take the write at
    // the sixth edge and its answer is seen at the seventh at the earliest
    if (!write_active) report_error("reset_core: no code write waits over the release");
    fork
      begin
        longint earlier;
        earlier = write_done_cycle;
        wait (write_done_cycle != earlier);
        if (write_done_cycle - release_cycle + 1 < 7) begin
          report_error($sformatf("reset_core: the waiting code write is answered at clk_core edge %0d after the release",
                                 write_done_cycle - release_cycle + 1));
        end
      end
    join_none

    // an access in the first bus cycle after the release
    axi_read(addr_code(probe, 0), value, done);
    if (!done) begin
      report_error("reset_core: code read after the release not completed");
    end else if (value !== code[probe][31:0]) begin
      report_error($sformatf("reset_core: code word %0d reads %h after the core reset, expected %h",
                             probe, value, code[probe][31:0]));
    end
    if (offers_dropped == 0) report_error("reset_core: no sample offered before the write side left reset");
    wait (!load_running);
    if (load_progress != CODE_WORDS) report_error("reset_core: code load not completed");
    check_code(16, 31, probe);

    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();
    if (traces_cut != 1) report_error($sformatf("reset_core: %0d traces cut by the reset, expected 1", traces_cut));
    test_mode_reset();
    test_mode_gates();
  endtask

  // test mode: resets straight from the pins, clk_axi replaced by clk_core, clock gates open
  task automatic switch_test_mode(logic value);
    // clk_core and the divided clock are both low at this edge, so clk_axi does not glitch
    do begin
      @(negedge clk_core);
    end while (axi_edge !== 1'b1);
    test_mode = value;
  endtask

  // in test mode the slave runs on clk_core, so the bus is driven and read at the
  // falling edges like a tester does, clear of the rising edges of both clocks
  task automatic test_mode_write(logic [12:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit done;
    logic address_ready;
    logic data_ready;
    logic response_valid;
    address_taken = 1'b0;
    data_taken = 1'b0;
    done = 1'b0;
    @(negedge clk_core);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    for (int cycle = 0; cycle < 32 && !done; cycle++) begin
      address_ready = s_axi_awready;
      data_ready = s_axi_wready;
      response_valid = s_axi_bvalid;
      @(negedge clk_core);
      if (response_valid && !(address_taken && data_taken)) report_error($sformatf("test mode: bvalid before the write to %h was taken", address));
      if (response_valid && address_taken && data_taken) done = 1'b1;
      if (s_axi_awvalid && address_ready) begin
        address_taken = 1'b1;
        s_axi_awvalid = 1'b0;
      end
      if (s_axi_wvalid && data_ready) begin
        data_taken = 1'b1;
        s_axi_wvalid = 1'b0;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (!done) report_error($sformatf("test mode: write to %h not answered within 32 core cycles", address));
  endtask

  task automatic test_mode_expect(logic [12:0] address, logic [31:0] expected, string name);
    bit address_taken;
    bit done;
    logic address_ready;
    logic response_valid;
    logic [31:0] response_data;
    address_taken = 1'b0;
    done = 1'b0;
    @(negedge clk_core);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    for (int cycle = 0; cycle < 32 && !done; cycle++) begin
      address_ready = s_axi_arready;
      response_valid = s_axi_rvalid;
      response_data = s_axi_rdata;
      @(negedge clk_core);
      if (response_valid && !address_taken) report_error($sformatf("test mode: rvalid before the read of %s was taken", name));
      if (response_valid && address_taken) begin
        done = 1'b1;
        if (response_data !== expected) report_error($sformatf("test mode: %s reads %h, expected %h", name, response_data, expected));
      end
      if (s_axi_arvalid && address_ready) begin
        address_taken = 1'b1;
        s_axi_arvalid = 1'b0;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!done) report_error($sformatf("test mode: read of %s not answered within 32 core cycles", name));
  endtask

  // rst_core_n in test mode while channel 0 computes, then a fresh start from sample 0
  task automatic test_mode_reset();
    axi_monitor_on = 1'b0;
    switch_test_mode(1'b1);
    test_mode_expect(ADDR_ID, ID_VALUE, "ID");
    test_mode_write(addr_freq(3), ~config_words[7]);
    test_mode_expect(addr_freq(3), ~config_words[7], "FREQ of channel 3");
    test_mode_write(addr_freq(3), config_words[7]);
    test_mode_expect(addr_freq(3), config_words[7], "FREQ of channel 3, restored");

    stream_end = first_sample(0, 3) + 64;
    stream_on = 1'b1;
    wait (accepted >= stream_end);
    stream_on = 1'b0;
    repeat (200) @(posedge clk_core);
    @(negedge clk_smp);
    rst_core_n = 1'b0;
    $display("rst_core_n asserted in test mode at %0.3f ns, channel 0 computing trace 3", $realtime);
    repeat (8) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;

    // the synchronizers are bypassed, so the write side takes samples at once; the
    // stream waits for three edges to keep to the functional rule that the bench counts by
    repeat (4) @(posedge clk_smp);
    stream_end = first_sample(3, 2) + 1;
    stream_on = 1'b1;
    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    switch_test_mode(1'b0);
    axi_monitor_on = 1'b1;
    check_counters();
  endtask

  // in scan capture every clock gate of the top is open, so the skid buffer's output register
  // loads at every edge and a beat held with trc_ready low is replaced by the next one; the
  // trace is lost, so this comes last and the stream is no longer checked
  task automatic test_mode_gates();
    longint start;
    int held_edges;
    stream_end = first_sample(0, 3) + 1;
    stream_on = 1'b1;
    wait (accepted >= stream_end);
    axi_monitor_on = 1'b0;
    switch_test_mode(1'b1);
    monitor_on = 1'b0;
    sink_mode = SINK_STOP;
    start = core_cycle;
    while (trc_valid !== 1'b1 && core_cycle - start < 20000) @(posedge clk_core);
    if (trc_valid !== 1'b1) begin
      report_error("test mode: no trace of channel 0 sequence 3");
    end else if (trc_data !== header_beat(0, 3)) begin
      report_error($sformatf("test mode: first beat %016h, expected the header of channel 0 sequence 3", trc_data));
    end else begin
      held_edges = 0;
      while (held_edges < 4 && trc_valid === 1'b1 && trc_data === header_beat(0, 3)) begin
        @(posedge clk_core);
        held_edges++;
      end
      if (held_edges >= 4) begin
        report_error("test mode: the header stays at trc_data with trc_ready low, so the skid buffer's clock gate is closed with test_mode at 1");
      end else begin
        $display("test mode: the header held at trc_ready low is replaced after %0d core edge", held_edges);
      end
    end
    sink_mode = SINK_ALWAYS;
    start = core_cycle;
    while ((trc_valid !== 1'b0 || core_cycle - last_take_cycle < 64) && core_cycle - start < 20000) begin
      @(posedge clk_core);
      if (trc_valid === 1'b1) last_take_cycle = core_cycle;
    end
    switch_test_mode(1'b0);
    axi_monitor_on = 1'b1;
  endtask

  task automatic run_reset_axi();
    int resume;
    int restart;
    longint start;
    longint reset_cycle;
    logic [12:0] held_address;
    logic [31:0] held_data;
    logic [31:0] held_old;
    logic [31:0] window_word;
    longint axi_release_cycle;
    bit done;
    start_run("workload", 4'b1111, 13'h10F0);
    irq_watch = 1'b1;
    stream_end = first_sample(3, 5) + 1;
    stream_on = 1'b1;

    // samples on consecutive clk_smp edges from channel 0's segment start to channel 1's, so
    // that their multiply windows overlap
    restart = first_sample(0, 2);
    wait (accepted >= restart);
    stream_gap = 1;
    restart = first_sample(1, 2) + 8;
    wait (accepted >= restart);
    stream_gap = 8;

    // a sample that arrives while only channel 1 runs its first forward stage delays channel 1
    // alone, and the samples up to here put its code requests into the cycles that channel 0
    // leaves free, so that the two fill every core cycle; FREQ is 0 from the reset until it is
    // written again, so no sample may pass in between for the NCO phases to stay those of the model
    restart = first_sample(1, 2) + 64;
    wait (accepted >= restart);
    stream_on = 1'b0;

    // code reload under way while both channels multiply; a code write that has waited 64
    // core cycles has long been taken by the code server, which waits for a free cycle
    fork
      load_code(0);
    join_none
    wait (load_running);
    start = core_cycle;
    while (!(write_active && core_cycle - write_offer_cycle >= 64) && load_running && core_cycle - start < 20000) @(posedge clk_core);
    if (!write_active || core_cycle - write_offer_cycle < 64) report_error("reset_axi: no code write waited for the code server");
    held_address = write_offer_address;
    held_data = write_offer_data;
    @(negedge clk_smp);
    if (!write_active) report_error("reset_axi: no code load at the reset");
    rst_axi_n = 1'b0;
    reset_cycle = core_cycle;
    axi_abort = 1'b1;
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;

    // the slave's payload follows the bus while it is in reset, so the bus now carries other data
    s_axi_wdata <= ~held_data;
    $display("rst_axi_n asserted while the write of %h to %h waits for the code server", held_data, held_address);
    irq_enable_value = '0;
    for (int k = 0; k < CHANNELS; k++) skip_from[k] = last_started(k, accepted) + 1;
    $display("rst_axi_n asserted at %0.3f ns with sample %0d next, code word %0d", $realtime, accepted, load_progress);
    repeat (16) @(posedge clk_core);
    wait (!load_running && !write_active && !read_active);
    resume = load_progress;
    @(posedge clk_core);
    #2.0;
    rst_axi_n = 1'b1;
    axi_abort = 1'b0;
    axi_release_cycle = core_cycle;

    // a code-window read of the waiting write's address at the release. That write may
    // have landed in the core cycle in which its request fell, so its data is accepted
    // as well as the old word
    held_old = code[int'((held_address - ADDR_CODE) >> 3)][32 * int'(held_address[2]) +: 32];
    axi_read(held_address, window_word, done);
    if (!done) begin
      report_error($sformatf("reset_axi: the code-window read of %h at the release of rst_axi_n was not completed", held_address));
    end else if (window_word !== held_old && window_word !== held_data) begin
      report_error($sformatf("reset_axi: the code-window read of %h at the release of rst_axi_n reads %h, expected the memory's %h or the waiting write's %h",
                             held_address, window_word, held_old, held_data));
    end
    $display("code-window read of %h at the release of rst_axi_n: %h, transfer ended %0d core cycles after the release",
             held_address, window_word, core_cycle - axi_release_cycle);
    if (core_cycle - axi_release_cycle < 64) report_error("reset_axi: the code-window read at the release did not wait for the code server");

    // then the reset values
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after rst_axi_n");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_axi_n");
    for (int k = 0; k < CHANNELS; k++) begin
      expect_register(addr_scale(k), SCALE_RESET, $sformatf("SCALE of channel %0d after rst_axi_n", k));
      expect_register(addr_freq(k), 32'h0, $sformatf("FREQ of channel %0d after rst_axi_n", k));
    end

    // schedules and frequency words again, with the channels left off
    for (int k = 0; k < CHANNELS; k++) begin
      write_register(addr_scale(k), config_words[2 * k]);
      write_register(addr_freq(k), config_words[2 * k + 1]);
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0000_10F0);

    // a multiply window lasts about 1,030 cycles, so 2,000 cycles after the reset the waiting
    // write has been abandoned or has landed with its own data
    while (core_cycle - reset_cycle < 2000) @(posedge clk_core);
    expect_register(held_address, held_data, "code word written over rst_axi_n");
    fork
      load_code(resume);
    join_none
    stream_on = 1'b1;

    // channels 1 to 3 pass a segment start while off and must not start a trace
    restart = first_sample(3, 2) + 2;
    wait (accepted >= restart);
    stream_on = 1'b0;
    repeat (3) @(posedge clk_smp);
    @(negedge clk_smp);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL before it is written again");
    write_register(ADDR_CONTROL, 32'(channel_mask));
    repeat (8) @(posedge clk_core);
    for (int k = 0; k < CHANNELS; k++) begin
      skip_to[k] = (accepted <= 128 * k) ? 2 : (accepted - 128 * k + 511) / 512 + 2;
      $display("channel %0d: traces %0d to %0d not started, next is %0d", k, skip_from[k], skip_to[k] - 1, skip_to[k]);
    end
    stream_on = 1'b1;

    wait (!load_running);
    if (load_progress != CODE_WORDS) report_error("reset_axi: code load not completed after the reset");
    check_code(16, 31, resume);
    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();
  endtask

  // one trailer: read the counters while it is held, release it on a chosen
  // phase of clk_axi, before or after a write of 1 to its STATUS bit
  task automatic trailer_trial(int trial);
    int k;
    logic [31:0] value;
    longint now;
    logic now_edge;
    longint take;
    bit want_edge;
    bit early;
    k = trace_channel;
    want_edge = trial[0];
    early = !trial[1];
    repeat (8) @(posedge clk_core);
    expect_register(addr_traces(k), trailers_taken[k], $sformatf("TRACES of channel %0d with its trailer held", k));
    read_register(ADDR_STATUS, value);
    if (value[k] && !status_expect[k]) begin
      $display("note: the saturated bit of channel %0d is set before its trailer is taken", k);
      early = 1'b1;
      status_expect[k] = 1'b1;
    end else if (value !== 32'(status_expect)) begin
      report_error($sformatf("STATUS reads %h with a trailer held, expected %h", value, status_expect));
    end
    check_irq("trailer held");

    if (!early) begin
      write_register(ADDR_STATUS, 32'(1) << k);
      status_expect[k] = 1'b0;
    end
    @(posedge clk_core);
    now = core_cycle;
    now_edge = axi_edge;
    take = now + 2;
    if (axi_edge_at(now, now_edge, take) != want_edge) take++;
    release_edge = take;
    wait (beat_index == 0);
    if (trailer_take_cycle != take) report_error($sformatf("trailer taken at edge %0d, released for %0d", trailer_take_cycle, take));
    repeat (8) @(posedge clk_core);
    if (early) begin
      write_register(ADDR_STATUS, 32'(1) << k);
      status_expect[k] = 1'b0;
      $display("trial %0d: channel %0d trailer taken before the write of 1 to its STATUS bit, clk_axi edge %0b", trial, k, want_edge);
    end else begin
      $display("trial %0d: channel %0d trailer taken after the write of 1 to its STATUS bit, clk_axi edge %0b", trial, k, want_edge);
    end
    expect_register(addr_traces(k), trailers_taken[k], $sformatf("TRACES of channel %0d after its trailer", k));
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after the trial");
    check_irq("after the trial");
    if (status_expect[k]) begin
      write_register(ADDR_STATUS, 32'(1) << k);
      status_expect[k] = 1'b0;
    end
  endtask

  // code-window reads and same-value writes while the channels read the code
  bit code_traffic = 1'b0;
  bit code_traffic_running = 1'b0;

  task automatic code_traffic_loop();
    int w;
    int half;
    logic [31:0] value;
    logic [31:0] expected;
    bit done;
    w = 0;
    code_traffic_running = 1'b1;
    while (code_traffic) begin
      half = w % 2;
      expected = code[w][32 * half +: 32];
      axi_read(addr_code(w, half), value, done);
      if (done && value !== expected) begin
        report_error($sformatf("code word %0d half %0d reads %h during traffic, expected %h", w, half, value, expected));
      end
      axi_write(addr_code(w, half), expected, 4'hF, done);
      w = (w + 7) % CODE_WORDS;
      repeat (6) @(posedge clk_core);
    end
    code_traffic_running = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] read_value;
    bit write_done;
    bit read_done;
    channel_mask = 4'b1111;
    load_case("saturate");
    power_on_reset();
    axi_ready_random = 1'b1;

    // reset values
    read_register(ADDR_ID, read_value);
    $display("ID reads %h: base-layer revision %0d, metal revision %0d", read_value, read_value[7:4], read_value[3:0]);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_ID | 13'h3, ID_VALUE, "ID, address bits 1:0 set");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    expect_register(ADDR_SAMPLE_INDEX, 32'h0, "SAMPLE_INDEX");
    for (int k = 0; k < CHANNELS; k++) begin
      expect_register(addr_scale(k), SCALE_RESET, $sformatf("SCALE of channel %0d", k));
      expect_register(addr_freq(k), 32'h0, $sformatf("FREQ of channel %0d", k));
      expect_register(addr_traces(k), 32'h0, $sformatf("TRACES of channel %0d", k));
      expect_register(addr_drops(k), 32'h0, $sformatf("DROPS of channel %0d", k));
    end

    // unmapped addresses read 0 and ignore writes
    expect_register(13'h014, 32'h0, "unmapped 014");
    expect_register(13'h0FC, 32'h0, "unmapped 0FC");
    expect_register(13'h110, 32'h0, "unmapped 110");
    expect_register(13'h180, 32'h0, "unmapped 180");
    expect_register(13'h800, 32'h0, "unmapped 800");
    expect_register(13'hFFC, 32'h0, "unmapped FFC");
    write_register(13'h014, 32'hFFFF_FFFF);
    write_register(13'h110, 32'hFFFF_FFFF);
    write_register(13'h180, 32'hFFFF_FFFF);
    write_register(13'hFFC, 32'hFFFF_FFFF);
    expect_register(13'h014, 32'h0, "unmapped 014 after a write");
    expect_register(13'h110, 32'h0, "unmapped 110 after a write");
    expect_register(13'h180, 32'h0, "unmapped 180 after a write");
    expect_register(addr_scale(0), SCALE_RESET, "SCALE of channel 0 after unmapped writes");
    expect_register(addr_freq(3), 32'h0, "FREQ of channel 3 after unmapped writes");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after unmapped writes");

    // read-only registers ignore writes
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_SAMPLE_INDEX, 32'hFFFF_FFFF);
    write_register(addr_traces(1), 32'hFFFF_FFFF);
    write_register(addr_drops(2), 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_SAMPLE_INDEX, 32'h0, "SAMPLE_INDEX after a write");
    expect_register(addr_traces(1), 32'h0, "TRACES of channel 1 after a write");
    expect_register(addr_drops(2), 32'h0, "DROPS of channel 2 after a write");

    // writable bits and byte strobes
    write_register(ADDR_CONTROL, 32'hFFFF_FFF0, 4'hF);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writing 1s above bit 3");
    write_register(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hE);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL, byte 0 not strobed");
    write_register(ADDR_CONTROL, 32'h0000_0005, 4'h1);
    expect_register(ADDR_CONTROL, 32'h5, "CONTROL");
    write_register(ADDR_CONTROL, 32'h0, 4'hF);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF, 4'hF);
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_1FFF, "IRQ_ENABLE");
    write_register(ADDR_IRQ_ENABLE, 32'h0, 4'h2);
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_00FF, "IRQ_ENABLE, byte 1 cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h0, 4'hF);
    write_register(addr_scale(3), 32'hFFFF_FFFF, 4'hF);
    expect_register(addr_scale(3), SCALE_MASK, "SCALE of channel 3, all written");
    write_register(addr_scale(3), 32'h0000_0000, 4'h4);
    expect_register(addr_scale(3), 32'h0300_03FF, "SCALE of channel 3, byte 2 cleared");
    write_register(addr_scale(3), 32'h0000_0000, 4'h9);
    expect_register(addr_scale(3), 32'h0000_0300, "SCALE of channel 3, bytes 3 and 0 cleared");
    write_register(addr_scale(3), 32'h0155_02AA, 4'hF);
    expect_register(addr_scale(3), 32'h0155_02AA, "SCALE of channel 3");
    for (int b = 0; b < 4; b++) begin
      write_register(addr_freq(2), 32'h8877_6655, 4'(1 << b));
    end
    expect_register(addr_freq(2), 32'h8877_6655, "FREQ of channel 2, built byte by byte");
    write_register(addr_freq(2), 32'h1122_3344, 4'h6);
    expect_register(addr_freq(2), 32'h8822_3355, "FREQ of channel 2, bytes 1 and 2");
    write_register(addr_freq(1), 32'hDEAD_BEEF, 4'hF);
    expect_register(addr_freq(1), 32'hDEAD_BEEF, "FREQ of channel 1");
    expect_register(addr_freq(0), 32'h0, "FREQ of channel 0 untouched");
    expect_register(addr_scale(1), SCALE_RESET, "SCALE of channel 1 untouched");

    // write and read offered in the same cycle: the write is served first
    fork
      axi_write(addr_freq(3), 32'h0BAD_F00D, 4'hF, write_done);
      axi_read(addr_freq(3), read_value, read_done);
    join
    if (!write_done || !read_done) report_error("write and read offered together: not completed");
    else if (read_value !== 32'h0BAD_F00D) report_error($sformatf("read offered with a write returns %h, expected 0BADF00D", read_value));

    // code window
    load_code(0);
    if (load_progress != CODE_WORDS) report_error("code load stopped");
    check_code(64, 37, 3);
    expect_register(addr_code(9, 1) | 13'h2, code[9][63:32], "code word 9 high half, address bits 1:0 set");
    fork
      axi_write(addr_code(200, 0), ~code[200][31:0], 4'hF, write_done);
      axi_read(addr_code(200, 0), read_value, read_done);
    join
    if (!write_done || !read_done) report_error("code write and read offered together: not completed");
    else if (read_value !== ~code[200][31:0]) begin
      report_error($sformatf("code read offered with a write returns %h, expected %h", read_value, ~code[200][31:0]));
    end
    for (int i = 0; i < 16; i++) begin
      write_register(addr_code(300 + i, i % 2), ~code[300 + i][32 * (i % 2) +: 32]);
      expect_register(addr_code(300 + i, i % 2), ~code[300 + i][32 * (i % 2) +: 32], $sformatf("code word %0d, changed", 300 + i));
      expect_register(addr_code(301 + i, i % 2), code[301 + i][32 * (i % 2) +: 32], $sformatf("code word %0d", 301 + i));
      write_register(addr_code(300 + i, i % 2), code[300 + i][32 * (i % 2) +: 32]);
      expect_register(addr_code(300 + i, i % 2), code[300 + i][32 * (i % 2) +: 32], $sformatf("code word %0d, restored", 300 + i));
    end
    write_register(addr_code(200, 0), code[200][31:0], 4'h3);
    expect_register(addr_code(200, 0), {~code[200][31:16], code[200][15:0]}, "code word 200, lower bytes strobed");
    write_register(addr_code(200, 0), code[200][31:0], 4'hC);
    expect_register(addr_code(200, 0), code[200][31:0], "code word 200 restored");

    // traffic
    write_configuration(13'h100F);
    axi_ready_random = 1'b0;
    sink_mode = SINK_HOLD;
    release_edge = HOLD_FOREVER;
    stream_end = first_sample(3, 3) + 1;
    stream_on = 1'b1;
    code_traffic = 1'b1;
    fork
      code_traffic_loop();
    join_none
    for (int trial = 0; trial < 8; trial++) begin
      wait (trailer_waiting);
      trailer_trial(trial);
    end
    sink_mode = SINK_ALWAYS;
    code_traffic = 1'b0;
    wait (!code_traffic_running);
    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();
    expect_register(ADDR_SAMPLE_INDEX, accepted, "SAMPLE_INDEX");
  endtask

  // sample overflow
  // the FIFO never fills while clk_core runs at its rate, because the read side takes a
  // word every second core cycle, so these steps hold clk_core low while clk_smp offers

  // a report and the pending one after it have both arrived within this many core cycles
  localparam int REPORT_WAIT = 48;
  localparam int RACE_OFFSETS = 16;

  task automatic stop_stream();
    stream_on = 1'b0;
    repeat (6) @(posedge clk_smp);
  endtask

  // with the FIFO empty and clk_core held, the first FIFO_DEPTH offers fill it and every later one is a drop
  task automatic fill_and_drop(int drops);
    int drops_before;
    if (!core_hold) report_error("fill_and_drop with clk_core running");

    // the write side sees the last read pointer after two edges
    repeat (3) @(posedge clk_smp);
    @(negedge clk_smp);
    held_words = 0;
    drops_before = overflow_drops;
    flood_offers = FIFO_DEPTH + drops;
    repeat (FIFO_DEPTH + drops + 1) @(posedge clk_smp);
    @(negedge clk_smp);
    if (held_words != FIFO_DEPTH || overflow_drops - drops_before != drops) begin
      report_error($sformatf("offers with clk_core held: %0d words taken and %0d dropped, expected %0d and %0d",
                             held_words, overflow_drops - drops_before, FIFO_DEPTH, drops));
    end
  endtask

  task automatic overflow_episode(int drops);
    stop_stream();
    hold_core();
    fill_and_drop(drops);
    release_core();
    $display("%0d samples dropped at %0.3f ns with clk_core held, sample %0d next", drops, $realtime, accepted);
  endtask

  // the held words reach the channels two core cycles apart, so the stream then waits
  // out the time that they take at the nominal rate
  task automatic resume_stream();
    @(negedge clk_smp);
    stream_wait = FIFO_DEPTH * stream_gap;
    stream_on = 1'b1;
  endtask

  task automatic expect_overflow(string where);
    repeat (REPORT_WAIT) @(posedge clk_core);
    status_expect[OVERFLOW_BIT] = 1'b1;
    expect_register(ADDR_STATUS, 32'(status_expect), {"STATUS ", where});
    check_irq(where);
  endtask

  // the bit is cleared once and nothing left in the crossing sets it again
  task automatic clear_overflow(string where);
    write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
    status_expect[OVERFLOW_BIT] = 1'b0;
    expect_register(ADDR_STATUS, 32'(status_expect), {"STATUS after W1C of bit 12, ", where});
    check_irq({"W1C of bit 12, ", where});
    repeat (200) @(posedge clk_core);
    expect_register(ADDR_STATUS, 32'(status_expect), {"STATUS 200 cycles after W1C of bit 12, ", where});
  endtask

  // clk_core is held at a chosen core edge after the W1C of bit 12 is offered, and one
  // sample is dropped while it is held, so the report lands one core cycle later each trial
  task automatic race_trial(int offset, output bit set_after, output int report_edge,
                            output int response_edge);
    logic [31:0] value;
    longint offer_cycle;
    stop_stream();
    response_edge = -1;
    fork
      write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
      begin
        wait (s_axi_awvalid === 1'b1);
        offer_cycle = core_cycle;
        repeat (offset) @(posedge clk_core);
        hold_core();

        // the drop comes with clk_core stopped, so its report sets the bit at the third edge after the restart
        report_edge = int'(core_cycle - offer_cycle) + 3;
        fill_and_drop(1);
        release_core();
      end

      // the edge at which bvalid rises
      begin
        longint start;
        wait (s_axi_awvalid === 1'b1);
        start = core_cycle;
        while (response_edge < 0 && core_cycle - start < 64) begin
          @(posedge clk_core);
          if (s_axi_bvalid === 1'b1) response_edge = int'(core_cycle - start);
        end
      end
    join

    // the write has taken effect by the edge at which its response rises, so a report that the clear removed came before it
    repeat (REPORT_WAIT) @(posedge clk_core);
    read_register(ADDR_STATUS, value);
    set_after = value[OVERFLOW_BIT];
    if (response_edge < 0) report_error($sformatf("race trial %0d: bvalid did not rise within 64 core edges", offset));
    if (!set_after && report_edge >= response_edge) begin
      report_error($sformatf("race trial %0d: the report at core edge %0d after the W1C was offered is cleared, but bvalid rose at edge %0d",
                             offset, report_edge, response_edge));
    end
    status_expect[OVERFLOW_BIT] = set_after;
    if (value !== 32'(status_expect)) report_error($sformatf("STATUS reads %h after race trial %0d, expected %h in bits 11 to 0", value, offset, status_expect));
    check_irq($sformatf("race trial %0d", offset));
    if (set_after) begin
      write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
      status_expect[OVERFLOW_BIT] = 1'b0;
      expect_register(ADDR_STATUS, 32'(status_expect), $sformatf("STATUS after W1C in race trial %0d", offset));
    end
    resume_stream();
  endtask

  task automatic run_overflow();
    logic [31:0] value;
    bit set_after [RACE_OFFSETS];
    int report_edge [RACE_OFFSETS];
    int response_edge [RACE_OFFSETS];
    int first_set;
    int next;
    $display("clk_core is held low while the sample FIFO fills, because at its rate the read side empties the FIFO faster than clk_smp fills it");
    start_run("workload", 4'b1111, 13'h0000);
    stream_end = first_sample(3, 4) + 1;
    stream_on = 1'b1;

    // one drop in mid-traffic, first with the interrupt disabled
    wait (accepted >= 1100);
    overflow_episode(1);
    expect_overflow("after one drop, IRQ_ENABLE 0");
    resume_stream();
    write_register(ADDR_IRQ_ENABLE, 32'h0000_1000);
    expect_register(ADDR_IRQ_ENABLE, 32'h0000_1000, "IRQ_ENABLE with bit 12 written");
    check_irq("after one drop, IRQ_ENABLE 1000");

    // a clear of every other bit leaves bit 12
    write_register(ADDR_STATUS, 32'h0000_0FFF);
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after W1C of bits 11 to 0");
    check_irq("W1C of bits 11 to 0");
    clear_overflow("one drop");

    // two and three drops with clk_core held: the second waits in the pending flip-flop
    for (int drops = 2; drops <= 3; drops++) begin
      wait (accepted >= 1100 + 130 * (drops - 1));
      overflow_episode(drops);
      expect_overflow($sformatf("after %0d drops with clk_core held", drops));
      resume_stream();
      clear_overflow($sformatf("%0d drops", drops));
    end

    // W1C just after the first report arrives, with clk_smp held so that the second is still in flight
    wait (accepted >= 1490);
    stop_stream();
    hold_core();
    fill_and_drop(2);
    hold_smp();
    release_core();
    $display("2 samples dropped at %0.3f ns with clk_core held, clk_smp held after them", $realtime);
    value = '0;
    for (int poll = 0; poll < 8 && !value[OVERFLOW_BIT]; poll++) read_register(ADDR_STATUS, value);
    if (!value[OVERFLOW_BIT]) report_error("STATUS bit 12 not set by the first of two reports");
    write_register(ADDR_STATUS, 32'(1) << OVERFLOW_BIT);
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after W1C with the second report held");
    check_irq("W1C with the second report held");
    release_smp();
    expect_overflow("after the second report, which followed the W1C");
    resume_stream();
    clear_overflow("second report");

    // drop and W1C meeting: the report moves one core cycle a trial across the clear, and from
    // the first trial that leaves the bit set, every later one must too
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      next = accepted + 1;
      wait (accepted >= next);
      race_trial(offset, set_after[offset], report_edge[offset], response_edge[offset]);
    end
    first_set = -1;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      if (set_after[offset] && first_set < 0) first_set = offset;
      if (!set_after[offset] && first_set >= 0) report_error($sformatf("race trial %0d clears the bit, but trial %0d left it set", offset, first_set));
    end
    if (first_set <= 0) begin
      report_error($sformatf("race trials do not span the clear: first trial with the bit set is %0d", first_set));
    end else begin
      $display("race trials: a report at core edge %0d or later after the W1C is offered outlives it, one at edge %0d does not; bvalid rises at edge %0d",
               report_edge[first_set], report_edge[first_set - 1], response_edge[first_set]);
    end

    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();
    $display("%0d samples dropped in all", overflow_drops);
  endtask

  task automatic run_overflow_reset();
    int next;
    $display("clk_core is held low while the sample FIFO fills, because at its rate the read side empties the FIFO faster than clk_smp fills it");
    start_run("reflector", 4'b1111, 13'h1000);
    irq_watch = 1'b1;
    stream_end = first_sample(3, 5) + 1;
    stream_on = 1'b1;

    // rst_core_n alone, with a report in the crossing and a second drop pending
    wait (accepted >= 1100);
    stop_stream();
    hold_core();
    fill_and_drop(2);
    rst_core_n = 1'b0;
    $display("rst_core_n asserted at %0.3f ns with clk_core held and two drops in the crossing", $realtime);
    release_core();
    repeat (3) @(posedge clk_smp);

    // a sample at the first clk_smp edge after the release is refused, and is no drop
    @(negedge clk_smp);
    offers_dropped = 0;
    stream_wait = 0;
    stream_on = 1'b1;
    @(posedge clk_smp);
    #5.0;
    rst_core_n = 1'b1;

    // an access in the first bus cycle after the release
    expect_register(ADDR_STATUS, 32'h0, "STATUS in the first bus cycle after rst_core_n");
    repeat (200) @(posedge clk_core);
    expect_register(ADDR_STATUS, 32'h0, "STATUS 200 cycles after rst_core_n");
    if (offers_dropped != 1) report_error($sformatf("overflow_reset: %0d samples refused after rst_core_n, expected 1", offers_dropped));

    // rst_smp_n alone in the clk_smp cycle after a drop, before clk_core has seen the report
    wait (accepted >= 1100);
    irq_watch = 1'b0;
    stop_stream();
    hold_core();
    fill_and_drop(1);
    rst_smp_n = 1'b0;
    $display("rst_smp_n asserted at %0.3f ns, one clk_smp half cycle after a drop, with clk_core held", $realtime);

    // the words in the FIFO are lost, so the stream offers them again
    accepted -= held_words;
    held_words = 0;
    release_core();

    // one sample offered in reset and one at the first edge after the release, both refused
    offers_dropped = 0;
    @(negedge clk_smp);
    stream_wait = 0;
    stream_on = 1'b1;
    repeat (2) @(posedge clk_smp);
    @(negedge clk_smp);
    stream_wait = 0;
    @(posedge clk_smp);
    #5.0;
    rst_smp_n = 1'b1;
    repeat (3) @(posedge clk_smp);
    if (offers_dropped != 2) report_error($sformatf("overflow_reset: %0d samples refused around rst_smp_n, expected 2", offers_dropped));
    expect_overflow("after rst_smp_n in the cycle after a drop");
    clear_overflow("after rst_smp_n");
    irq_watch = 1'b1;

    // rst_smp_n alone with no drop, now that the report has left 1 in the core side's
    // registers, asserted 3.5 cycles after a sample once it has left the FIFO
    next = accepted + 1;
    wait (accepted >= next);
    repeat (3) @(posedge clk_smp);
    @(negedge clk_smp);
    rst_smp_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    #5.0;
    rst_smp_n = 1'b1;
    repeat (REPORT_WAIT) @(posedge clk_core);
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS after rst_smp_n with no drop");

    // rst_axi_n alone with a report in the crossing and one pending; FREQ is 0 in this
    // case, so the NCOs do not see the reset
    wait (accepted >= 1360);
    irq_watch = 1'b0;
    stop_stream();
    hold_core();
    fill_and_drop(2);
    rst_axi_n = 1'b0;
    axi_abort = 1'b1;
    irq_enable_value = '0;
    for (int k = 0; k < CHANNELS; k++) skip_from[k] = last_started(k, accepted) + 1;
    $display("rst_axi_n asserted at %0.3f ns with clk_core held and two drops in the crossing", $realtime);
    release_core();
    repeat (16) @(posedge clk_core);
    #2.0;
    rst_axi_n = 1'b1;
    axi_abort = 1'b0;

    // an access in the first bus cycle after the release
    status_expect[OVERFLOW_BIT] = 1'b1;
    expect_register(ADDR_STATUS, 32'(status_expect), "STATUS in the first bus cycle after rst_axi_n");
    expect_register(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after rst_axi_n");
    check_irq("after rst_axi_n, IRQ_ENABLE 0");

    // configuration again, and the channels on with the stream stopped
    for (int k = 0; k < CHANNELS; k++) begin
      write_register(addr_scale(k), config_words[2 * k]);
      write_register(addr_freq(k), config_words[2 * k + 1]);
    end
    write_register(ADDR_IRQ_ENABLE, 32'h0000_1000);
    check_irq("after rst_axi_n, IRQ_ENABLE 1000");
    write_register(ADDR_CONTROL, 32'(channel_mask));
    repeat (8) @(posedge clk_core);
    for (int k = 0; k < CHANNELS; k++) begin
      skip_to[k] = (accepted <= 128 * k) ? 2 : (accepted - 128 * k + 511) / 512 + 2;
      $display("channel %0d: traces %0d to %0d not started, next is %0d", k, skip_from[k], skip_to[k] - 1, skip_to[k]);
    end
    clear_overflow("after rst_axi_n");
    irq_watch = 1'b1;
    resume_stream();

    wait (accepted >= stream_end);
    drain();
    check_trace_set();
    check_counters();

    // rst_core_n again, now with three reports taken, so that the acknowledge is 1 and the request in the crossing 0
    stream_end = accepted + 2 * FIFO_DEPTH;
    stop_stream();
    hold_core();
    fill_and_drop(1);
    rst_core_n = 1'b0;
    $display("rst_core_n asserted at %0.3f ns with clk_core held and a drop in the crossing, after an odd number of reports", $realtime);
    release_core();
    repeat (8) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    expect_register(ADDR_STATUS, 32'h0, "STATUS in the first bus cycle after the second rst_core_n");
    repeat (200) @(posedge clk_core);
    expect_register(ADDR_STATUS, 32'h0, "STATUS 200 cycles after the second rst_core_n");
    check_irq("after the second rst_core_n");
    $display("%0d samples dropped in all", overflow_drops);
  endtask

  // watchdog
  bit watchdog_armed = 1'b0;

  initial begin
    wait (watchdog_armed);
    #(watchdog_ns);
    report_error($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_smp_n = 1'b0;
    smp_data = '0;
    smp_valid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    trc_ready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_trace_records();
    for (int k = 0; k < CHANNELS; k++) begin
      skip_from[k] = 1000;
      skip_to[k] = 1000;
    end
    for (int n = 0; n < SAMPLES_MAX; n++) sample_time[n] = 0.0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_armed = 1'b1;
    $display("run %s, clk_core %0.3f ns, clk_smp 25.000 ns", test_name, 2.0 * core_half_ns);
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "slow_sink": run_slow_sink();
      "toggle_ready": run_toggle_ready();
      "saturate": run_saturate();
      "reset_smp": run_reset_smp();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "registers": run_registers();
      "reflector": run_reflector();
      "overflow": run_overflow();
      "overflow_reset": run_overflow_reset();
      default: report_error({"unknown run ", test_name});
    endcase
    finish_run();
  end

endmodule
