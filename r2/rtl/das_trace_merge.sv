module das_trace_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0][63:0] lag_data,
  input  logic [3:0]       lag_valid,
  input  logic [3:0]       lag_last,
  output logic [3:0]       lag_ready,
  input  logic [3:0]       status_readout,
  input  logic [3:0][15:0] status_sequence,
  input  logic [3:0]       status_saturated,
  input  logic [3:0]       status_late,
  input  logic [3:0]       status_code_miss,

  output logic [63:0]      beat_data,
  output logic             beat_last,
  output logic             beat_valid,
  input  logic             beat_ready
);

  localparam int DEPTH = 32;

  // beats still arriving after lag_ready falls: four in the port registers and
  // wires, one more at the edge the channel first sees it low, up to twelve
  // from the channel's pipeline, and the trailer, which therefore always
  // finds room
  localparam int HEADROOM = 18;

  typedef enum logic [1:0] {
    SELECT,
    STREAM,
    TRAILER
  } state_t;

  logic [3:0][63:0] in_lag_data;
  logic [3:0]       in_lag_valid;
  logic [3:0]       in_lag_last;
  logic [3:0]       in_readout;
  logic [3:0][15:0] in_sequence;
  logic [3:0]       in_saturated;
  logic [3:0]       in_late;
  logic [3:0]       in_code_miss;

  state_t           state;
  logic [1:0]       channel;
  logic [1:0]       candidate;
  logic [15:0]      candidate_sequence;
  logic [15:0]      trailer_sequence;
  logic [15:0]      header_sequence;
  logic [2:0]       trailer_flags;
  logic             trace_end;
  logic             room;

  logic             write;
  logic [63:0]      write_data;
  logic             write_last;
  logic             pop;
  logic             advance;
  logic             full;
  logic [4:0]       write_pointer;
  logic [DEPTH-1:0] read_select;
  logic [5:0]       count;
  wire  [DEPTH-1:0] entry_clk;
  wire  [64:0]      entries [DEPTH];
  logic             head_last;
  logic [63:0]      head_data;
  wire  [64:0]      head_tree [2*DEPTH-1];

  // channel port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_lag_valid <= 4'd0;
      in_lag_last  <= 4'd0;
      in_readout   <= 4'd0;
      in_saturated <= 4'd0;
      in_late      <= 4'd0;
      in_code_miss <= 4'd0;
      in_sequence  <= '0;
    end else begin
      in_lag_valid <= lag_valid;
      in_lag_last  <= lag_last;
      in_readout   <= status_readout;
      in_saturated <= status_saturated;
      in_late      <= status_late;
      in_code_miss <= status_code_miss;
      in_sequence  <= status_sequence;
    end
  end

  always_ff @(posedge clk) begin
    in_lag_data <= lag_data;
  end

  // lowest-numbered channel with a trace to send
  always_comb begin
    candidate = 2'd3;
    for (int k = 2; k >= 0; k--) begin
      if (in_readout[k]) begin
        candidate = 2'(k);
      end
    end
  end

  assign candidate_sequence = in_sequence[candidate];
  assign full = count == 6'(DEPTH);
  assign trace_end = in_lag_valid[channel] & in_lag_last[channel];
  assign room = count <= 6'(DEPTH - HEADROOM);

  // beat to queue: header, lag beat or trailer
  always_comb begin
    write = 1'b0;
    write_last = 1'b0;
    write_data = in_lag_data[channel];
    case (state)
      SELECT: begin
        write = |in_readout & ~full;
        write_data = {4'hA, 2'd0, candidate, 8'd0, candidate_sequence, 22'd0, candidate_sequence[0], candidate, 7'd0};
      end
      STREAM: begin
        write = in_lag_valid[channel];
      end
      default: begin
        write = 1'b1;
        write_last = 1'b1;
        write_data = {4'h5, 2'd0, channel, 8'd0, trailer_sequence, 29'd0, trailer_flags};
      end
    endcase
  end

  // trace sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= SELECT;
      channel          <= 2'd0;
      trailer_sequence <= 16'd0;
      trailer_flags    <= 3'd0;
      lag_ready        <= 4'd0;
    end else begin
      case (state)
        SELECT: begin
          if (|in_readout && !full) begin
            state   <= STREAM;
            channel <= candidate;
          end
        end
        STREAM: begin
          if (trace_end) begin
            state            <= TRAILER;
            trailer_sequence <= in_sequence[channel];
            trailer_flags    <= {in_code_miss[channel], in_late[channel], in_saturated[channel]};
          end
        end
        default: begin
          state <= SELECT;
        end
      endcase
      for (int k = 0; k < 4; k++) begin
        lag_ready[k] <= state == STREAM && channel == 2'(k) && !trace_end && room;
      end
    end
  end

  // merge fifo, with its head in a register so that the wire to the skid
  // buffer at the north pins has a cycle of its own
  assign advance = beat_valid & beat_ready;
  assign pop = (count != 6'd0) & (~beat_valid | advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_select   <= DEPTH'(1);
      count         <= 6'd0;
      beat_valid    <= 1'b0;
      beat_last     <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + 6'(write) - 6'(pop);
      if (pop) begin
        beat_valid <= 1'b1;
        beat_last  <= head_last;
      end else if (advance) begin
        beat_valid <= 1'b0;
        beat_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beat_data <= head_data;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    das_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 5'(i)),
      .test_enable (test_enable),
      .clk_gated   (entry_clk[i])
    );

    logic [64:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= {write_last, write_data};
    end

    assign entries[i] = entry;
  end

  // the read pointer is one-hot, so that each of its bits selects one entry
  // and the head needs no fanout tree of a binary pointer across all entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign head_tree[DEPTH-1+i] = entries[i] & {65{read_select[i]}};
  end

  // written as a balanced tree, because mapping keeps a chain of ors as it stands
  for (genvar n = 0; n < DEPTH - 1; n++) begin : g_head
    assign head_tree[n] = head_tree[2*n+1] | head_tree[2*n+2];
  end

  assign {head_last, head_data} = head_tree[0];

  // checks wait until the reset has held for two edges, since registers power up at random
  logic [1:0] reset_seen = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end else if (!reset_seen[1]) begin
      reset_seen <= 2'd0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (state == SELECT) begin
      header_sequence <= candidate_sequence;
    end
    if (reset_seen[1] && rst_n) begin
      assert (!(write && full))
        else $error("merge fifo overflow");
      assert ((in_lag_valid & ~(state == STREAM ? 4'(1 << channel) : 4'd0)) == 4'd0)
        else $error("lag beat from channel mask %b outside its turn", in_lag_valid);
      assert (!(state == STREAM && trace_end) || in_sequence[channel] == header_sequence)
        else $error("channel %0d ends sequence %0d under a header for %0d", channel, in_sequence[channel], header_sequence);
    end
  end

endmodule
