module das_sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_first,
  input  logic        cfg_enable,
  input  logic        busy,
  output logic        trace_start,
  output logic [15:0] trace_sequence,
  output logic        trace_older_buffer,
  output logic        segment_late,
  output logic        write_pending,
  output logic [8:0]  write_address,
  output logic        write_buffer,
  input  logic        write_grant,
  output logic [15:0] raw_write_data
);

  // port registers
  logic [15:0] sample_data_q;
  logic        sample_valid_q;
  logic        sample_first_q;
  logic        cfg_enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_first_q <= 1'b0;
      cfg_enable_q <= 1'b0;
    end else begin
      sample_valid_q <= sample_valid;
      sample_first_q <= sample_first;
      cfg_enable_q <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    sample_data_q <= sample_data;
  end

  // segments
  logic        segment_start;
  logic [1:0]  halves_filled;
  logic        filling_buffer;
  logic [8:0]  sample_count;
  logic [15:0] sequence_count;
  logic        trace_due;
  logic        accept;
  logic [8:0]  sample_address;
  logic        sample_buffer;

  assign segment_start = sample_valid_q && sample_first_q;
  assign trace_due = segment_start && cfg_enable_q && (halves_filled == 2'd2);
  assign trace_start = trace_due && !busy;
  assign segment_late = trace_due && busy;
  assign trace_sequence = sequence_count;
  assign trace_older_buffer = !filling_buffer;

  // writing begins at the first segment start after enable
  assign accept = sample_valid_q && cfg_enable_q && (segment_start || (halves_filled != 2'd0));
  assign sample_address = segment_start ? 9'd0 : sample_count;
  assign sample_buffer = segment_start ? !filling_buffer : filling_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halves_filled <= 2'd0;
      filling_buffer <= 1'b0;
      sample_count <= 9'd0;
      sequence_count <= 16'd0;
    end else begin
      if (!cfg_enable_q) begin
        halves_filled <= 2'd0;
      end else if (segment_start && (halves_filled != 2'd2)) begin
        halves_filled <= halves_filled + 2'd1;
      end
      if (segment_start) begin
        filling_buffer <= !filling_buffer;
        sequence_count <= sequence_count + 16'd1;
      end
      if (sample_valid_q) begin
        sample_count <= sample_address + 9'd1;
      end
    end
  end

  // a sample waits here until the first stage has read the address it overwrites.
  // one entry is enough, because the read index keeps pace with samples two cycles apart
  logic [15:0] held_data;
  logic [8:0]  held_address;
  logic        held_buffer;
  logic        held_valid;

  always_ff @(posedge clk) begin
    if (accept) begin
      held_data <= sample_data_q;
      held_address <= sample_address;
      held_buffer <= sample_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept || (held_valid && !write_grant);
    end
  end


  // checks wait until the reset has held for two edges, since registers power up at random
  logic [1:0] reset_seen = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[0], 1'b1};
    end else if (!reset_seen[1]) begin
      reset_seen <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen[1] && rst_n && accept) begin
      assert (!held_valid || write_grant)
        else $error("sample %0d arrived before the held sample %0d was written", sample_address, held_address);
    end
  end

  assign write_pending = held_valid;
  assign write_address = held_address;
  assign write_buffer = held_buffer;

  // raw buffer data pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_write_data <= 16'd0;
    end else if (write_grant) begin
      raw_write_data <= held_data;
    end
  end

endmodule
