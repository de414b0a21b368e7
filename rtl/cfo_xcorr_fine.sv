// Fine vector C2X conj(C1X) + C2Y conj(C1Y) of the chosen hypothesis, normalized to 18-bit parts.
module cfo_xcorr_fine (
  input  logic        clk_dsp,
  input  logic [67:0] first_sums,             // C1: X re, X im, Y re, Y im of 17 bits
  input  logic [67:0] second_sums,            // C2 in the same order
  output logic [17:0] vector_re,
  output logic [17:0] vector_im
);

  // PRODUCTS

  logic signed [16:0] first [4];
  logic signed [16:0] second [4];
  logic signed [33:0] real_product [4];
  logic signed [33:0] imag_product [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      first[part] = first_sums[17 * part +: 17];
      second[part] = second_sums[17 * part +: 17];
    end
  end

  // Parts 0 and 1 are re and im of X, 2 and 3 of Y.
  always_ff @(posedge clk_dsp) begin
    for (int pol = 0; pol < 2; pol++) begin
      real_product[2 * pol] <= second[2 * pol] * first[2 * pol];
      real_product[2 * pol + 1] <= second[2 * pol + 1] * first[2 * pol + 1];
      imag_product[2 * pol] <= second[2 * pol + 1] * first[2 * pol];
      imag_product[2 * pol + 1] <= second[2 * pol] * first[2 * pol + 1];
    end
  end

  // SUMS

  logic signed [35:0] vector_sum_re;
  logic signed [35:0] vector_sum_im;

  always_ff @(posedge clk_dsp) begin
    vector_sum_re <= 36'(real_product[0]) + 36'(real_product[1]) + 36'(real_product[2]) + 36'(real_product[3]);
    vector_sum_im <= 36'(imag_product[0]) - 36'(imag_product[1]) + 36'(imag_product[2]) - 36'(imag_product[3]);
  end

  // NORMALIZATION

  // Bit 17 + i of either part differing from its sign needs a shift of i + 1.
  logic [17:0] spread;
  logic [4:0]  shift;

  always_comb begin
    spread = (vector_sum_re[34:17] ^ {18{vector_sum_re[35]}})
           | (vector_sum_im[34:17] ^ {18{vector_sum_im[35]}});
    shift = '0;
    for (int bit_index = 0; bit_index < 18; bit_index++) begin
      if (spread[bit_index]) begin
        shift = 5'(bit_index + 1);
      end
    end
  end

  assign vector_re = 18'(vector_sum_re >>> shift);
  assign vector_im = 18'(vector_sum_im >>> shift);

endmodule
