module das_clock_mux (
  input  logic clk_divided,
  input  logic clk_core,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_divided),
    .A1 (clk_core),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
