module das_spectral_multiplier (
  input  logic        clk,
  input  logic        clk_pipeline,
  input  logic        clk_capture,
  input  logic        clk_operand,
  input  logic        rst_n,
  input  logic [63:0] code_data,
  input  logic        code_valid,
  input  logic        code_expected,
  input  logic [31:0] bank0_word,
  input  logic [31:0] bank1_word,
  input  logic        bank_select,
  input  logic        high_bin,
  output logic [31:0] product_word,
  output logic        saturated,
  output logic        code_missed
);

  // code word input registers
  logic        code_valid_q;
  logic [63:0] code_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid_q <= 1'b0;
    end else begin
      code_valid_q <= code_valid;
    end
  end

  always_ff @(posedge clk_capture) begin
    code_data_q <= code_data;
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
    if (reset_seen[1] && rst_n && code_valid_q) begin
      assert (code_expected)
        else $error("code_valid arrived without a request four cycles earlier");
    end
  end

  // a word that did not arrive multiplies by zero
  logic [63:0] code_word;

  assign code_missed = code_expected && !code_valid_q;
  assign code_word = code_data_q & {64{code_valid_q}};

  // per bin cr, cr+ci and cr-ci, for x times conj(c) over three products
  function automatic logic [49:0] bin_terms(logic [31:0] bin);
    logic signed [15:0] bin_real;
    logic signed [15:0] bin_imag;
    logic signed [16:0] bin_sum;
    logic signed [16:0] bin_difference;
    bin_real = bin[15:0];
    bin_imag = bin[31:16];
    bin_sum = 17'(bin_real) + 17'(bin_imag);
    bin_difference = 17'(bin_real) - 17'(bin_imag);
    return {bin_difference, bin_sum, bin_real};
  endfunction

  // bin w + 512 waits one cycle behind bin w
  logic [49:0] high_terms;

  always_ff @(posedge clk_operand) begin
    high_terms <= bin_terms(code_word[63:32]);
  end

  // stage 1, frame and code operands
  logic [31:0]        frame_word;
  logic signed [15:0] frame_real;
  logic signed [15:0] frame_imag;
  logic signed [16:0] frame_parts;
  logic signed [15:0] code_real;
  logic signed [16:0] code_sum;
  logic signed [16:0] code_difference;

  assign frame_word = bank_select ? bank1_word : bank0_word;

  always_ff @(posedge clk_pipeline) begin
    frame_real <= frame_word[15:0];
    frame_imag <= frame_word[31:16];
    frame_parts <= 17'(signed'(frame_word[15:0])) + 17'(signed'(frame_word[31:16]));
    {code_difference, code_sum, code_real} <= high_bin ? high_terms : bin_terms(code_word[31:0]);
  end

  // stage 2, k1 = cr(xr+xi), k2 = xr(cr+ci) and k3 = xi(cr-ci) over the code halves
  logic signed [7:0] real_high;
  logic signed [8:0] real_low;
  logic signed [8:0] sum_high;
  logic signed [8:0] sum_low;
  logic signed [8:0] difference_high;
  logic signed [8:0] difference_low;

  assign real_high = code_real[15:8];
  assign real_low = {1'b0, code_real[7:0]};
  assign sum_high = code_sum[16:8];
  assign sum_low = {1'b0, code_sum[7:0]};
  assign difference_high = code_difference[16:8];
  assign difference_low = {1'b0, code_difference[7:0]};

  logic signed [24:0] k1_high;
  logic signed [25:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [24:0] k3_low;

  always_ff @(posedge clk_pipeline) begin
    k1_high <= frame_parts * real_high;
    k1_low <= frame_parts * real_low;
    k2_high <= frame_real * sum_high;
    k2_low <= frame_real * sum_low;
    k3_high <= frame_imag * difference_high;
    k3_low <= frame_imag * difference_low;
  end

  // stage 3, full product with real part k1-k3 and imaginary part k1-k2
  logic signed [33:0] value_real;
  logic signed [33:0] value_imag;

  always_ff @(posedge clk_pipeline) begin
    value_real <= ((34'(k1_high) - 34'(k3_high)) <<< 8) + 34'(k1_low) - 34'(k3_low);
    value_imag <= ((34'(k1_high) - 34'(k2_high)) <<< 8) + 34'(k1_low) - 34'(k2_low);
  end

  // stage 4, rounded half up
  logic signed [18:0] rounded_real;
  logic signed [18:0] rounded_imag;

  always_ff @(posedge clk_pipeline) begin
    rounded_real <= 19'((value_real + 34'sd16384) >>> 15);
    rounded_imag <= 19'((value_imag + 34'sd16384) >>> 15);
  end

  // saturation to 16 bits
  function automatic logic [16:0] saturate(logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return {1'b1, 16'h7fff};
    end
    if (value < -19'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, value[15:0]};
  endfunction

  logic [16:0] out_real;
  logic [16:0] out_imag;

  assign out_real = saturate(rounded_real);
  assign out_imag = saturate(rounded_imag);
  assign product_word = {out_imag[15:0], out_real[15:0]};
  assign saturated = out_real[16] || out_imag[16];

endmodule
