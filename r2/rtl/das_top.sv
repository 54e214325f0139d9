module das_top (
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_core_n,
  input  logic        rst_axi_n,
  input  logic        rst_smp_n,

  input  logic [63:0] smp_data,
  input  logic        smp_valid,

  input  logic [12:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [12:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        axi_phase,

  output logic [63:0] trc_data,
  output logic        trc_valid,
  output logic        trc_last,
  input  logic        trc_ready,

  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [49:0] scan_in,
  output logic [49:0] scan_out
);

  wire              clk_divided;
  wire              clk_axi;
  wire              rst_divider_n;
  wire              rst_core_sync_n;
  wire              rst_core_hold_n;
  wire              rst_axi_sync_n;
  wire              rst_axi_hold_n;
  wire              rst_smp_sync_n;
  wire              test_enable;
  wire              awready;
  wire              wready;
  wire              bvalid;
  wire              arready;
  wire  [31:0]      rdata;
  wire              rvalid;
  wire              trace_last;
  wire              trace_valid;

  wire  [63:0]      sample_word;
  wire              sample_valid;
  wire              sample_overflow;
  wire  [3:0]       sample_first;
  wire  [31:0]      sample_index;
  wire  [3:0][15:0] channel_sample_data;
  wire  [3:0]       channel_sample_valid;
  wire  [3:0]       channel_sample_first;

  wire  [3:0]       code_req;
  wire  [3:0][8:0]  code_addr;
  wire  [63:0]      code_data;
  wire  [3:0]       code_valid;
  wire              memory_enable;
  wire              memory_write;
  wire              memory_read;
  wire  [8:0]       memory_address;
  wire  [63:0]      memory_write_data;
  wire  [63:0]      memory_bit_mask;
  wire  [63:0]      memory_read_data;

  wire  [3:0][63:0] lag_data;
  wire  [3:0]       lag_valid;
  wire  [3:0]       lag_last;
  wire  [3:0]       lag_ready;
  wire  [3:0]       status_readout;
  wire  [3:0][15:0] status_sequence;
  wire  [3:0]       status_saturated;
  wire  [3:0]       status_late;
  wire  [3:0]       status_code_miss;
  wire  [63:0]      beat_data;
  wire              beat_last;
  wire              beat_valid;
  wire              beat_ready;
  wire              trailer_taken;
  wire  [1:0]       trailer_channel;
  wire  [2:0]       trailer_flags;

  wire  [3:0]       cfg_enable;
  wire  [3:0][9:0]  cfg_scale_fwd;
  wire  [3:0][9:0]  cfg_scale_inv;

  wire              access;
  wire              access_write;
  wire  [12:2]      access_address;
  wire  [31:0]      access_data;
  wire  [3:0]       access_strobe;
  wire              access_done;
  wire  [31:0]      read_data;
  wire  [3:0]       control;
  wire  [3:0][9:0]  scale_forward;
  wire  [3:0][9:0]  scale_inverse;
  wire  [3:0][31:0] frequency;
  wire  [12:0]      status;
  wire  [12:0]      status_clear;
  wire  [3:0][31:0] traces;
  wire  [3:0][31:0] drops;
  wire              window_request;
  wire              window_acknowledge;
  wire  [31:0]      window_read_data;

  assign test_enable = scan_en | test_mode;

  // bus clock from the core clock, stopped only while both core and bus resets are low
  das_reset_sync u_rst_divider (
    .clk        (clk_core),
    .rst_n      (rst_core_n | rst_axi_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_divider_n)
  );

  das_clock_divider u_clk_div (
    .clk_core    (clk_core),
    .rst_n       (rst_divider_n),
    .clk_divided (clk_divided),
    .axi_phase   (axi_phase)
  );

  das_clock_mux u_clk_mux (
    .clk_divided (clk_divided),
    .clk_core    (clk_core),
    .test_mode   (test_mode),
    .clk_out     (clk_axi)
  );

  // resets
  das_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_core_sync_n)
  );

  das_reset_sync u_rst_axi (
    .clk        (clk_axi),
    .rst_n      (rst_axi_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_axi_sync_n)
  );

  das_reset_sync u_rst_smp (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_smp_sync_n)
  );

  // every clk_core register of the top and the channels is cleared on a
  // clock edge, two flip-flops after the synchronizer, so that none changes
  // between the edges at which a register outside the core reset, the bus
  // slave's read data among them, samples it. the channels take the
  // synchronizer's output and hold it by two flip-flops of their own
  das_reset_hold u_hold_core (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .test_mode  (test_mode),
    .rst_n_hold (rst_core_hold_n)
  );

  // the bus slave and the register file are cleared on a clock edge in the
  // same way, so that the register file never samples a transfer cut by the
  // reset. clocked by clk_core, because clk_axi stands still while both
  // resets are low and the bus registers must still be cleared then
  das_reset_hold u_hold_axi (
    .clk        (clk_core),
    .rst_n      (rst_axi_sync_n),
    .test_mode  (test_mode),
    .rst_n_hold (rst_axi_hold_n)
  );

  // sample path
  das_sample_fifo u_fifo (
    .clk_smp        (clk_smp),
    .clk_core       (clk_core),
    .rst_smp_pin_n  (rst_smp_n),
    .rst_core_pin_n (rst_core_n),
    .rst_smp_n      (rst_smp_sync_n),
    .rst_core_n     (rst_core_hold_n),
    .test_mode      (test_mode),
    .test_enable    (test_enable),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .sample_word    (sample_word),
    .sample_valid   (sample_valid),
    .overflow       (sample_overflow)
  );

  das_segment_timing u_segment (
    .clk          (clk_core),
    .rst_n        (rst_core_hold_n),
    .test_enable  (test_enable),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_index (sample_index)
  );

  for (genvar k = 0; k < 4; k++) begin : g_nco
    das_nco u_nco (
      .clk          (clk_core),
      .rst_n        (rst_core_hold_n),
      .test_enable  (test_enable),
      .frequency    (frequency[k]),
      .in_valid     (sample_valid),
      .in_first     (sample_first[k]),
      .in_data      (sample_word[16*k+:16]),
      .sample_valid (channel_sample_valid[k]),
      .sample_first (channel_sample_first[k]),
      .sample_data  (channel_sample_data[k])
    );
  end

  // code spectrum
  das_code_server u_server (
    .clk                (clk_core),
    .rst_n              (rst_core_hold_n),
    .code_req           (code_req),
    .code_addr          (code_addr),
    .code_data          (code_data),
    .code_valid         (code_valid),
    .window_request     (window_request),
    .window_write       (access_write),
    .window_address     (access_address[11:2]),
    .window_write_data  (access_data),
    .window_strobe      (access_strobe),
    .window_acknowledge (window_acknowledge),
    .window_read_data   (window_read_data),
    .memory_enable      (memory_enable),
    .memory_write       (memory_write),
    .memory_read        (memory_read),
    .memory_address     (memory_address),
    .memory_write_data  (memory_write_data),
    .memory_bit_mask    (memory_bit_mask),
    .memory_read_data   (memory_read_data)
  );

  das_sram_code u_code (
    .clk        (clk_core),
    .enable     (memory_enable),
    .write      (memory_write),
    .read       (memory_read),
    .address    (memory_address),
    .write_data (memory_write_data),
    .bit_mask   (memory_bit_mask),
    .read_data  (memory_read_data)
  );

  // trace stream
  das_trace_merge u_merge (
    .clk              (clk_core),
    .rst_n            (rst_core_hold_n),
    .test_enable      (test_enable),
    .lag_data         (lag_data),
    .lag_valid        (lag_valid),
    .lag_last         (lag_last),
    .lag_ready        (lag_ready),
    .status_readout   (status_readout),
    .status_sequence  (status_sequence),
    .status_saturated (status_saturated),
    .status_late      (status_late),
    .status_code_miss (status_code_miss),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready)
  );

  das_skid_buffer u_skid (
    .clk             (clk_core),
    .rst_n           (rst_core_hold_n),
    .test_enable     (test_enable),
    .in_data         (beat_data),
    .in_last         (beat_last),
    .in_valid        (beat_valid),
    .in_ready        (beat_ready),
    .trc_data        (trc_data),
    .trc_last        (trace_last),
    .trc_valid       (trace_valid),
    .trc_ready       (trc_ready),
    .trailer_taken   (trailer_taken),
    .trailer_channel (trailer_channel),
    .trailer_flags   (trailer_flags)
  );

  // the reset table's outputs fall at the assertion of the pin
  assign trc_valid = trace_valid & rst_core_sync_n;
  assign trc_last = trace_last & rst_core_sync_n;

  // registers
  das_axi_slave u_axi (
    .clk            (clk_axi),
    .rst_n          (rst_axi_hold_n),
    .enable         (rst_axi_hold_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (arready),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (s_axi_rready),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_strobe  (access_strobe),
    .access_done    (access_done),
    .read_data      (read_data)
  );

  assign s_axi_awready = awready & rst_axi_sync_n;
  assign s_axi_wready = wready & rst_axi_sync_n;
  assign s_axi_bvalid = bvalid & rst_axi_sync_n;
  assign s_axi_arready = arready & rst_axi_sync_n;
  assign s_axi_rdata = rdata & {32{rst_axi_sync_n}};
  assign s_axi_rvalid = rvalid & rst_axi_sync_n;

  das_registers u_regs (
    .clk                (clk_axi),
    .rst_n              (rst_axi_hold_n),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_strobe      (access_strobe),
    .access_done        (access_done),
    .read_data          (read_data),
    .status             (status),
    .traces             (traces),
    .drops              (drops),
    .sample_index       (sample_index),
    .control            (control),
    .scale_forward      (scale_forward),
    .scale_inverse      (scale_inverse),
    .frequency          (frequency),
    .status_clear       (status_clear),
    .irq                (irq),
    .window_request     (window_request),
    .window_acknowledge (window_acknowledge),
    .window_read_data   (window_read_data)
  );

  das_event_counters u_counters (
    .clk             (clk_core),
    .rst_n           (rst_core_hold_n),
    .axi_phase       (axi_phase),
    .trailer_taken   (trailer_taken),
    .trailer_channel (trailer_channel),
    .trailer_flags   (trailer_flags),
    .status_clear    (status_clear),
    .sample_overflow (sample_overflow),
    .status          (status),
    .traces          (traces),
    .drops           (drops)
  );

  das_channel_config u_config (
    .clk           (clk_core),
    .rst_n         (rst_core_hold_n),
    .control       (control),
    .scale_forward (scale_forward),
    .scale_inverse (scale_inverse),
    .cfg_enable    (cfg_enable),
    .cfg_scale_fwd (cfg_scale_fwd),
    .cfg_scale_inv (cfg_scale_inv)
  );

  // channels: north-west, north-east, south-west, south-east
  das_channel u_ch0 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .sample_data      (channel_sample_data[0]),
    .sample_valid     (channel_sample_valid[0]),
    .sample_first     (channel_sample_first[0]),
    .code_req         (code_req[0]),
    .code_addr        (code_addr[0]),
    .code_data        (code_data),
    .code_valid       (code_valid[0]),
    .lag_data         (lag_data[0]),
    .lag_valid        (lag_valid[0]),
    .lag_last         (lag_last[0]),
    .lag_ready        (lag_ready[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_scale_fwd    (cfg_scale_fwd[0]),
    .cfg_scale_inv    (cfg_scale_inv[0]),
    .status_readout   (status_readout[0]),
    .status_sequence  (status_sequence[0]),
    .status_saturated (status_saturated[0]),
    .status_late      (status_late[0]),
    .status_code_miss (status_code_miss[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  das_channel u_ch1 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .sample_data      (channel_sample_data[1]),
    .sample_valid     (channel_sample_valid[1]),
    .sample_first     (channel_sample_first[1]),
    .code_req         (code_req[1]),
    .code_addr        (code_addr[1]),
    .code_data        (code_data),
    .code_valid       (code_valid[1]),
    .lag_data         (lag_data[1]),
    .lag_valid        (lag_valid[1]),
    .lag_last         (lag_last[1]),
    .lag_ready        (lag_ready[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_scale_fwd    (cfg_scale_fwd[1]),
    .cfg_scale_inv    (cfg_scale_inv[1]),
    .status_readout   (status_readout[1]),
    .status_sequence  (status_sequence[1]),
    .status_saturated (status_saturated[1]),
    .status_late      (status_late[1]),
    .status_code_miss (status_code_miss[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  das_channel u_ch2 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .sample_data      (channel_sample_data[2]),
    .sample_valid     (channel_sample_valid[2]),
    .sample_first     (channel_sample_first[2]),
    .code_req         (code_req[2]),
    .code_addr        (code_addr[2]),
    .code_data        (code_data),
    .code_valid       (code_valid[2]),
    .lag_data         (lag_data[2]),
    .lag_valid        (lag_valid[2]),
    .lag_last         (lag_last[2]),
    .lag_ready        (lag_ready[2]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_scale_fwd    (cfg_scale_fwd[2]),
    .cfg_scale_inv    (cfg_scale_inv[2]),
    .status_readout   (status_readout[2]),
    .status_sequence  (status_sequence[2]),
    .status_saturated (status_saturated[2]),
    .status_late      (status_late[2]),
    .status_code_miss (status_code_miss[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  das_channel u_ch3 (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_sync_n),
    .sample_data      (channel_sample_data[3]),
    .sample_valid     (channel_sample_valid[3]),
    .sample_first     (channel_sample_first[3]),
    .code_req         (code_req[3]),
    .code_addr        (code_addr[3]),
    .code_data        (code_data),
    .code_valid       (code_valid[3]),
    .lag_data         (lag_data[3]),
    .lag_valid        (lag_valid[3]),
    .lag_last         (lag_last[3]),
    .lag_ready        (lag_ready[3]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_scale_fwd    (cfg_scale_fwd[3]),
    .cfg_scale_inv    (cfg_scale_inv[3]),
    .status_readout   (status_readout[3]),
    .status_sequence  (status_sequence[3]),
    .status_saturated (status_saturated[3]),
    .status_late      (status_late[3]),
    .status_code_miss (status_code_miss[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // the top's own chains are inserted after synthesis
  assign scan_out[49:32] = 18'd0;

endmodule
