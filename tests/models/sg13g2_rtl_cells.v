module sg13g2_buf_8 (X, A);
  output X;
  input A;

  assign X = A;
endmodule

module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input A0, A1, S;

  assign X = S ? A1 : A0;
endmodule
