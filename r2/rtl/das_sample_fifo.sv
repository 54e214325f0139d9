module das_sample_fifo (
  input  logic        clk_smp,
  input  logic        clk_core,
  input  logic        rst_smp_pin_n,
  input  logic        rst_core_pin_n,
  input  logic        rst_smp_n,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic [63:0] smp_data,
  input  logic        smp_valid,
  output logic [63:0] sample_word,
  output logic        sample_valid,
  output logic        overflow
);

  logic       core_in_smp_n;
  logic       smp_in_core_n;
  logic       smp_in_core_hold_n;
  logic       write_rst_n;
  logic       read_rst_n;
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] read_gray_smp;
  logic       full;
  logic       push;
  wire  [7:0] word_clk;
  wire  [63:0] words [8];
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] write_gray_core;
  logic       empty;
  logic       pop;
  logic       drop;
  logic       overflow_idle;
  logic       overflow_request;
  logic       overflow_pending;
  logic       overflow_acknowledge_smp;
  logic       overflow_request_core;
  logic       overflow_acknowledge;

  // each side also sees the other side's reset
  das_reset_sync u_rst_core_smp (
    .clk        (clk_smp),
    .rst_n      (rst_core_pin_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_in_smp_n)
  );

  das_reset_sync u_rst_smp_core (
    .clk        (clk_core),
    .rst_n      (rst_smp_pin_n),
    .test_mode  (test_mode),
    .rst_n_sync (smp_in_core_n)
  );

  // the read side feeds core logic that the sample reset leaves running, so
  // it takes a copy of that reset asserted on a clk_core edge
  das_reset_hold u_hold_smp_core (
    .clk        (clk_core),
    .rst_n      (smp_in_core_n),
    .test_mode  (test_mode),
    .rst_n_hold (smp_in_core_hold_n)
  );

  assign write_rst_n = rst_smp_n & core_in_smp_n;
  assign read_rst_n = rst_core_n & smp_in_core_hold_n;

  // write side
  assign full = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign push = smp_valid & ~full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_smp or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_word
    das_clock_gate u_gate (
      .clk         (clk_smp),
      .enable      (push && write_binary[2:0] == 3'(i)),
      .test_enable (test_enable),
      .clk_gated   (word_clk[i])
    );

    logic [63:0] word;

    always_ff @(posedge word_clk[i]) begin
      word <= smp_data;
    end

    assign words[i] = word;
  end

  // pointer crossings
  das_sync #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk   (clk_core),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  das_sync #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clk   (clk_smp),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  // read side, at most one word every second cycle
  assign empty = read_gray == write_gray_core;
  assign pop = ~empty & ~sample_valid;
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge clk_core or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary  <= 4'd0;
      read_gray    <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= pop;
      if (pop) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      sample_word <= words[read_binary[2:0]];
    end
  end

  // overflow report, a two-phase handshake into the core domain
  // the two pointers clear through different buffers and can read as full
  // between their clears, so a drop counts only while the sample reset's
  // synchronizer, ahead of both clears, is high
  assign drop = smp_valid & full & rst_smp_n;
  assign overflow_idle = overflow_request == overflow_acknowledge_smp;

  // the request side is cleared by the core reset alone, so that a sample
  // reset cannot take back a report that the core side has not yet seen
  always_ff @(posedge clk_smp or negedge core_in_smp_n) begin
    if (!core_in_smp_n) begin
      overflow_request <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      if (overflow_idle && (drop || overflow_pending)) begin
        overflow_request <= ~overflow_request;
      end
      overflow_pending <= ~overflow_idle & (drop | overflow_pending);
    end
  end

  das_sync u_sync_overflow_request (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (overflow_request),
    .q     (overflow_request_core)
  );

  // on the core reset alone like the status flags, not on the read side's reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow_acknowledge <= 1'b0;
    end else begin
      overflow_acknowledge <= overflow_request_core;
    end
  end

  assign overflow = overflow_request_core ^ overflow_acknowledge;

  das_sync u_sync_overflow_acknowledge (
    .clk   (clk_smp),
    .rst_n (core_in_smp_n),
    .d     (overflow_acknowledge),
    .q     (overflow_acknowledge_smp)
  );

endmodule
