module das_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      held  <= 1'b0;
    end else begin
      stage <= 1'b1;
      held  <= stage;
    end
  end

  // scan takes the reset straight from the pin
  assign rst_n_sync = test_mode ? rst_n : held;

endmodule
