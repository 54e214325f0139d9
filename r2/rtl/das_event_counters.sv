module das_event_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             axi_phase,

  input  logic             trailer_taken,
  input  logic [1:0]       trailer_channel,
  input  logic [2:0]       trailer_flags,
  input  logic [12:0]      status_clear,
  input  logic             sample_overflow,

  output logic [12:0]      status,
  output wire  [3:0][31:0] traces,
  output wire  [3:0][31:0] drops
);

  wire  [3:0]  taken;
  wire  [12:0] status_set;
  logic [12:0] status_clear_once;

  for (genvar k = 0; k < 4; k++) begin : g_channel
    assign taken[k] = trailer_taken && trailer_channel == 2'(k);
    assign status_set[k] = taken[k] & trailer_flags[0];
    assign status_set[4+k] = taken[k] & trailer_flags[1];
    assign status_set[8+k] = taken[k] & trailer_flags[2];
  end

  assign status_set[12] = sample_overflow;

  // the clear strobe lasts a whole bus cycle, so it acts only in the core cycle that ends it
  assign status_clear_once = axi_phase ? status_clear : 13'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= 13'd0;
    end else begin
      status <= (status & ~status_clear_once) | status_set;
    end
  end

  // counters in two halves, with a register flagging the lower half at all
  // ones so that the upper half's increment does not wait for the carry chain
  for (genvar k = 0; k < 4; k++) begin : g_counter
    logic        count_trace;
    logic        count_drop;
    logic        trace_carry;
    logic        drop_carry;
    logic [31:0] trace_count;
    logic [31:0] drop_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count_trace <= 1'b0;
        count_drop  <= 1'b0;
        trace_carry <= 1'b0;
        drop_carry  <= 1'b0;
        trace_count <= 32'd0;
        drop_count  <= 32'd0;
      end else begin
        count_trace <= taken[k];
        count_drop  <= status_set[4+k];
        if (count_trace) begin
          trace_count <= {trace_count[31:16] + 16'(trace_carry), trace_count[15:0] + 16'd1};
          trace_carry <= trace_count[15:0] == 16'hfffe;
        end
        if (count_drop) begin
          drop_count <= {drop_count[31:16] + 16'(drop_carry), drop_count[15:0] + 16'd1};
          drop_carry <= drop_count[15:0] == 16'hfffe;
        end
      end
    end

    assign traces[k] = trace_count;
    assign drops[k] = drop_count;
  end

endmodule
