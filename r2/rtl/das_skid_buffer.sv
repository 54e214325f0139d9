module das_skid_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,

  output logic [63:0] trc_data,
  output logic        trc_last,
  output logic        trc_valid,
  input  logic        trc_ready,

  output logic        trailer_taken,
  output logic [1:0]  trailer_channel,
  output logic [2:0]  trailer_flags
);

  logic        spill_valid;
  logic [63:0] spill_data;
  logic        spill_last;
  logic        push;
  logic        take;
  logic        load_output;
  logic        load_spill;
  logic        output_clk;
  logic        spill_clk;

  // the upstream side sees only registers, never trc_ready
  assign in_ready = ~spill_valid;
  assign push = in_valid & ~spill_valid;
  assign take = trc_valid & trc_ready;
  assign load_output = ~trc_valid | trc_ready;
  assign load_spill = push & ~load_output;

  // trc_ready has little of the cycle left, so it only enables two clock
  // gates instead of selecting every data bit
  das_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_output),
    .test_enable (test_enable),
    .clk_gated   (output_clk)
  );

  das_clock_gate u_gate_spill (
    .clk         (clk),
    .enable      (load_spill),
    .test_enable (test_enable),
    .clk_gated   (spill_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= ~load_output & (spill_valid | push);
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      trc_valid <= 1'b0;
      trc_last  <= 1'b0;
    end else begin
      trc_valid <= spill_valid | push;
      trc_last  <= spill_valid ? spill_last : push & in_last;
    end
  end

  always_ff @(posedge output_clk) begin
    trc_data <= spill_valid ? spill_data : in_data;
  end

  always_ff @(posedge spill_clk) begin
    spill_data <= in_data;
    spill_last <= in_last;
  end

  // a trailer taken by the sink, for the counters and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trailer_taken <= 1'b0;
    end else begin
      trailer_taken <= take & trc_last;
    end
  end

  always_ff @(posedge clk) begin
    trailer_channel <= trc_data[57:56];
    trailer_flags   <= trc_data[2:0];
  end

endmodule
