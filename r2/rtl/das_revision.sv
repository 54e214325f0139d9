module das_revision #(
  parameter logic [3:0] REVISION = 4'h0
) (
  output logic [3:0] revision
);

  // both tie cells of every bit stay in the layout, so that a metal-only
  // change can move a bit to the other one
  for (genvar k = 0; k < 4; k++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[k] = REVISION[k] ? high : low;
  end

endmodule
