module das_reset_hold (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_hold
);

  logic [1:0] hold;

  // no asynchronous clear, so the reset lands on a clock edge
  always_ff @(posedge clk) begin
    hold <= {hold[0], rst_n};
  end

  assign rst_n_hold = test_mode ? rst_n : hold[1];

endmodule
