module das_twiddle #(
  parameter int TWIDDLE_WIDTH = 12
) (
  input  logic                            clk,
  input  logic [8:0]                      exponent,
  input  logic                            inverse,
  input  logic                            negate,
  output logic signed [TWIDDLE_WIDTH-1:0] twiddle_real,
  output logic signed [TWIDDLE_WIDTH:0]   twiddle_difference,
  output logic signed [TWIDDLE_WIDTH:0]   twiddle_sum
);

  localparam int W = TWIDDLE_WIDTH;
  localparam int MAGNITUDE_WIDTH = W - 1;
  localparam int FRACTION = 64;

  // 2*pi/1024 with 64 fraction bits
  localparam logic [127:0] ANGLE_STEP = 128'h0192_1fb5_4442_d184;

  typedef logic [129*MAGNITUDE_WIDTH-1:0] octant_table_t;

  // twelve terms leave an error far below one part in 2^60 up to pi/4
  function automatic logic [127:0] series(int index, bit sine);
    logic [127:0] angle;
    logic [127:0] angle_squared;
    logic [127:0] term;
    logic [127:0] total;
    angle = index * ANGLE_STEP;
    angle_squared = (angle * angle) >> FRACTION;
    term = sine ? angle : (128'd1 << FRACTION);
    total = term;
    for (int n = 1; n <= 12; n++) begin
      term = ((term * angle_squared) >> FRACTION) / (sine ? (2 * n * (2 * n + 1)) : ((2 * n - 1) * 2 * n));
      total = (n % 2 == 1) ? (total - term) : (total + term);
    end
    return total;
  endfunction

  // entries g = 0 to 128 of A*cos or A*sin of 2*pi*g/1024, rounded half up. the sine entry
  // stands for T[256-g], and no entry lies within 1e-4 of a rounding tie for widths 12 to 18
  function automatic octant_table_t octant_table(bit sine);
    octant_table_t entries;
    logic [127:0]  amplitude;
    amplitude = (128'd1 << (W - 1)) - 128'd1;
    for (int g = 0; g <= 128; g++) begin
      entries[g*MAGNITUDE_WIDTH +: MAGNITUDE_WIDTH] = MAGNITUDE_WIDTH'((amplitude * series(g, sine) + (128'd1 << (FRACTION - 1))) >> FRACTION);
    end
    return entries;
  endfunction

  localparam octant_table_t COSINE = octant_table(1'b0);
  localparam octant_table_t SINE = octant_table(1'b1);

  // fold the exponent onto one octant
  logic [8:0] half_index;
  logic [7:0] octant_index;
  logic [7:0] fold_index;
  logic       fold_swap;
  logic       fold_real_negative;
  logic       fold_imag_negative;

  assign half_index = (exponent > 9'd256) ? (9'd0 - exponent) : exponent;
  assign octant_index = 8'((half_index > 9'd128) ? (9'd256 - half_index) : half_index);

  // forward twiddles take -sin, and a negated twiddle stands in for swapped operands
  always_ff @(posedge clk) begin
    fold_index <= octant_index;
    fold_swap <= half_index > 9'd128;
    fold_real_negative <= (exponent > 9'd256) ^ negate;
    fold_imag_negative <= !inverse ^ negate;
  end

  // table lookup
  logic [MAGNITUDE_WIDTH-1:0] magnitude_real;
  logic [MAGNITUDE_WIDTH-1:0] magnitude_imag;
  logic                       real_negative;
  logic                       imag_negative;

  always_ff @(posedge clk) begin
    magnitude_real <= fold_swap ? SINE[fold_index*MAGNITUDE_WIDTH +: MAGNITUDE_WIDTH] : COSINE[fold_index*MAGNITUDE_WIDTH +: MAGNITUDE_WIDTH];
    magnitude_imag <= fold_swap ? COSINE[fold_index*MAGNITUDE_WIDTH +: MAGNITUDE_WIDTH] : SINE[fold_index*MAGNITUDE_WIDTH +: MAGNITUDE_WIDTH];
    real_negative <= fold_real_negative;
    imag_negative <= fold_imag_negative;
  end

  // signs, and the sums that the three-multiplier product needs
  logic signed [W-1:0] signed_real;
  logic signed [W-1:0] signed_imag;

  assign signed_real = real_negative ? -W'({1'b0, magnitude_real}) : W'({1'b0, magnitude_real});
  assign signed_imag = imag_negative ? -W'({1'b0, magnitude_imag}) : W'({1'b0, magnitude_imag});

  always_ff @(posedge clk) begin
    twiddle_real <= signed_real;
    twiddle_difference <= (W+1)'(signed_imag) - (W+1)'(signed_real);
    twiddle_sum <= (W+1)'(signed_real) + (W+1)'(signed_imag);
  end

endmodule
