// Shifts the derotated beats so the earliest hypothesis starts on lane 0, and forms the QPSK lane terms.
module cfo_xcorr_align (
  input  logic         clk_dsp,
  input  logic [223:0] xc_sample,             // lane k: X I, X Q, Y I, Y Q of 7 bits from bit 28k
  input  logic [2:0]   shift,                 // symbols taken from the previous beat
  output logic [255:0] lane_terms             // lane k, polarization p: I + Q and Q - I from bit 32k + 16p
);

  // WINDOW OF 15 SYMBOLS

  // Lane 0 of the previous beat is never taken, since the shift is at most 7.
  logic [195:0] previous;
  logic [419:0] window;
  logic [223:0] aligned;

  always_ff @(posedge clk_dsp) begin
    previous <= xc_sample[223:28];
  end

  assign window = {xc_sample, previous};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      aligned[28 * lane +: 28] = window[28 * (lane + 7 - int'(shift)) +: 28];
    end
  end

  // LANE TERMS

  // Every product with a QPSK symbol is one of these two sums or its negative.
  logic [255:0] terms;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int pol = 0; pol < 2; pol++) begin
        terms[32 * lane + 16 * pol +: 8] =
            8'(signed'(aligned[28 * lane + 14 * pol +: 7]))
          + 8'(signed'(aligned[28 * lane + 14 * pol + 7 +: 7]));
        terms[32 * lane + 16 * pol + 8 +: 8] =
            8'(signed'(aligned[28 * lane + 14 * pol + 7 +: 7]))
          - 8'(signed'(aligned[28 * lane + 14 * pol +: 7]));
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    lane_terms <= terms;
  end

endmodule
