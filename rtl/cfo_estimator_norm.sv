// Right shift of the 24-bit coarse vector into 18-bit parts.
module cfo_estimator_norm (
  input  logic signed [23:0] re_in,
  input  logic signed [23:0] im_in,
  output logic signed [17:0] re_out,
  output logic signed [17:0] im_out
);

  // FITS PER SHIFT
  // Shift s fits when bits 23 down to 17 + s of both parts equal the sign.
  logic [6:0] fits;

  always_comb begin
    for (int s = 0; s <= 6; s++) begin
      fits[s] = ((re_in >>> (17 + s)) == 24'sd0 || (re_in >>> (17 + s)) == -24'sd1)
             && ((im_in >>> (17 + s)) == 24'sd0 || (im_in >>> (17 + s)) == -24'sd1);
    end
  end

  // SMALLEST SHIFT
  logic [2:0] shift;

  always_comb begin
    shift = 3'd6;
    for (int s = 5; s >= 0; s--) begin
      if (fits[s]) begin
        shift = 3'(s);
      end
    end
  end

  assign re_out = 18'(re_in >>> shift);
  assign im_out = 18'(im_in >>> shift);

endmodule
