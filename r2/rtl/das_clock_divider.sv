module das_clock_divider (
  input  logic clk_core,
  input  logic rst_n,
  output logic clk_divided,
  output logic axi_phase
);

  logic running;
  logic divide;

  // divide starts one cycle after release, so axi_phase can lead its first rising edge
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      divide    <= 1'b0;
      axi_phase <= 1'b0;
    end else begin
      running   <= 1'b1;
      divide    <= running & ~divide;
      axi_phase <= ~running | divide;
    end
  end

  // the generated clock is defined on this buffer's output
  sg13g2_buf_8 u_clk_buf (
    .A (divide),
    .X (clk_divided)
  );

endmodule
