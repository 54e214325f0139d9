module das_channel_config (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      control,
  input  logic [3:0][9:0] scale_forward,
  input  logic [3:0][9:0] scale_inverse,
  output logic [3:0]      cfg_enable,
  output logic [3:0][9:0] cfg_scale_fwd,
  output logic [3:0][9:0] cfg_scale_inv
);

  // channel port registers, loaded every cycle from the bus-side registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 4'd0;
      cfg_scale_fwd <= {4{10'h3ff}};
      cfg_scale_inv <= {4{10'h3ff}};
    end else begin
      cfg_enable    <= control;
      cfg_scale_fwd <= scale_forward;
      cfg_scale_inv <= scale_inverse;
    end
  end

endmodule
