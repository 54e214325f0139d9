module das_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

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

  output logic        access,
  output logic        access_write,
  output logic [12:2] access_address,
  output logic [31:0] access_data,
  output logic [3:0]  access_strobe,
  input  logic        access_done,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    ACCEPT,
    EXECUTE,
    WAIT,
    RESPOND
  } state_t;

  state_t state;
  logic   start_write;
  logic   start_read;

  assign s_axi_bresp = 2'd0;
  assign s_axi_rresp = 2'd0;

  // one transfer at a time, a write ahead of a read
  assign start_write = enable & s_axi_awvalid & s_axi_wvalid;
  assign start_read = enable & s_axi_arvalid & ~s_axi_awvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      access        <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      s_axi_rdata   <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start_write) begin
            state         <= ACCEPT;
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
          end else if (start_read) begin
            state         <= ACCEPT;
            s_axi_arready <= 1'b1;
          end
        end
        ACCEPT: begin
          state         <= EXECUTE;
          access        <= 1'b1;
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          s_axi_arready <= 1'b0;
        end
        EXECUTE: begin
          state  <= WAIT;
          access <= 1'b0;
        end
        WAIT: begin
          if (access_done) begin
            state        <= RESPOND;
            s_axi_bvalid <= access_write;
            s_axi_rvalid <= ~access_write;
            s_axi_rdata  <= access_write ? 32'd0 : read_data;
          end
        end
        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state        <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // payload, held for the whole transfer. it has no reset, so a bus reset
  // never changes it under a code-window access in flight
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      access_write   <= s_axi_awvalid;
      access_address <= s_axi_awvalid ? s_axi_awaddr[12:2] : s_axi_araddr[12:2];
      access_data    <= s_axi_wdata;
      access_strobe  <= s_axi_wstrb;
    end
  end

endmodule
