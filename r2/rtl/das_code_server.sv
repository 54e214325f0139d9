module das_code_server (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      code_req,
  input  logic [3:0][8:0] code_addr,
  output logic [63:0]     code_data,
  output logic [3:0]      code_valid,

  input  logic            window_request,
  input  logic            window_write,
  input  logic [9:0]      window_address,
  input  logic [31:0]     window_write_data,
  input  logic [3:0]      window_strobe,
  output logic            window_acknowledge,
  output logic [31:0]     window_read_data,

  output logic            memory_enable,
  output logic            memory_write,
  output logic            memory_read,
  output logic [8:0]      memory_address,
  output logic [63:0]     memory_write_data,
  output logic [63:0]     memory_bit_mask,
  input  logic [63:0]     memory_read_data
);

  logic [3:0]       request;
  logic [3:0][8:0]  request_address;
  logic [3:0]       grant;
  logic             channel_access;
  logic [8:0]       channel_address;
  logic [3:0]       grant_read;

  logic             window_loaded;
  logic             window_write_held;
  logic [9:0]       window_address_held;
  logic [31:0]      window_data_held;
  logic [3:0]       window_strobe_held;
  logic             window_access;
  logic             window_read_issued;
  logic             window_read_returned;
  logic             window_busy;
  wire  [31:0]      window_mask;
  logic [3:0]       request_delayed;
  logic [3:0]       request_answered;
  logic             window_request_delayed;
  logic [1:0]       window_withdrawn;

  // channel port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request         <= 4'd0;
      request_address <= '0;
    end else begin
      request         <= code_req;
      request_address <= code_addr;
    end
  end

  // fixed priority, lowest channel first
  assign grant[0] = request[0];
  assign grant[1] = request[1] & ~request[0];
  assign grant[2] = request[2] & ~|request[1:0];
  assign grant[3] = request[3] & ~|request[2:0];
  assign channel_access = |request;

  always_comb begin
    channel_address = request_address[3];
    for (int k = 2; k >= 0; k--) begin
      if (request[k]) begin
        channel_address = request_address[k];
      end
    end
  end

  // code window accesses take a cycle that no channel uses
  assign window_access = window_loaded & ~channel_access;
  assign window_busy = window_loaded | window_read_issued | window_read_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_loaded        <= 1'b0;
      window_write_held    <= 1'b0;
      window_address_held  <= 10'd0;
      window_data_held     <= 32'd0;
      window_strobe_held   <= 4'd0;
      window_read_issued   <= 1'b0;
      window_read_returned <= 1'b0;
      window_acknowledge   <= 1'b0;
      window_read_data     <= 32'd0;
    end else begin
      if (window_request && !window_acknowledge && !window_busy) begin
        window_loaded       <= 1'b1;
        window_write_held   <= window_write;
        window_address_held <= window_address;
        window_data_held    <= window_write_data;
        window_strobe_held  <= window_strobe;
      end
      // an access starts only while its request stands
      if (window_access || !window_request) begin
        window_loaded <= 1'b0;
      end
      window_read_issued <= window_access & ~window_write_held;
      window_read_returned <= window_read_issued;
      if (window_read_returned) begin
        window_read_data <= window_address_held[0] ? code_data[63:32] : code_data[31:0];
      end
      if (!window_request) begin
        window_acknowledge <= 1'b0;
      end else if ((window_access && window_write_held) || window_read_returned) begin
        window_acknowledge <= 1'b1;
      end
    end
  end

  // memory pins
  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign window_mask[8*b+:8] = {8{window_strobe_held[b]}};
  end

  assign memory_enable = channel_access | window_access;
  assign memory_write = window_access & window_write_held;
  assign memory_read = channel_access | (window_access & ~window_write_held);
  assign memory_address = channel_access ? channel_address : window_address_held[9:1];
  assign memory_write_data = {window_data_held, window_data_held};
  assign memory_bit_mask = window_address_held[0] ? {window_mask, 32'd0} : {32'd0, window_mask};

  // grant follows the read through the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_read <= 4'd0;
      code_valid <= 4'd0;
    end else begin
      grant_read <= grant;
      code_valid <= grant_read;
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

  // checks that a code word reaches the channel pin three cycles after its request left it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed  <= 4'd0;
      request_answered <= 4'd0;
    end else begin
      request_delayed  <= request;
      request_answered <= request_delayed;
      assert (!reset_seen[1] || $isunknown(request_answered) || code_valid == (request_answered & -request_answered))
        else $error("code_valid %b does not answer the requests %b of three cycles before", code_valid, request_answered);
      assert (!reset_seen[1] || $isunknown(code_valid) || (code_valid & (code_valid - 4'd1)) == 4'd0)
        else $error("code_valid %b names more than one channel", code_valid);
    end
  end

  // a read issued in the cycle of a withdrawal returns two cycles later, so a
  // request withdrawn before its acknowledge must stay low for three cycles,
  // or that read would acknowledge the next access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_request_delayed <= 1'b0;
      window_withdrawn       <= 2'd0;
    end else begin
      window_request_delayed <= window_request;
      window_withdrawn       <= {window_withdrawn[0], window_request_delayed & ~window_request & ~window_acknowledge};
      assert (!reset_seen[1] || $isunknown({window_request, window_withdrawn}) || !(window_request && |window_withdrawn))
        else $error("window_request rose %0d cycles after it was withdrawn without an acknowledge", window_withdrawn[0] ? 1 : 2);
    end
  end

  // read data is registered with no logic ahead of it
  always_ff @(posedge clk) begin
    code_data <= memory_read_data;
  end

endmodule
