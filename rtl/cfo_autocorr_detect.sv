// Plateau condition of one symbol position from its 16-symbol sums.
module cfo_autocorr_detect (
  input  logic        clk_dsp,
  input  logic        reset_dsp_autocorr,
  input  logic [13:0] window_re,
  input  logic [13:0] window_im,
  input  logic [13:0] window_power,   // never negative
  input  logic [2:0]  threshold,      // T, 1 to 7
  input  logic [11:0] min_power,
  output logic        plateau
);

  logic [13:0] magnitude_re;
  logic [13:0] magnitude_im;
  logic [12:0] larger;
  logic [12:0] smaller;
  logic [15:0] weighted_power;        // T x E
  logic        power_ok;
  logic [13:0] magnitude;
  logic        condition;

  // ABSOLUTE VALUES AND POWER

  assign magnitude_re = window_re[13] ? -window_re : window_re;
  assign magnitude_im = window_im[13] ? -window_im : window_im;

  always_ff @(posedge clk_dsp) begin
    if (magnitude_re >= magnitude_im) begin
      larger <= magnitude_re[12:0];
      smaller <= magnitude_im[12:0];
    end
    else begin
      larger <= magnitude_im[12:0];
      smaller <= magnitude_re[12:0];
    end
    weighted_power <= 16'(threshold) * 16'(window_power[12:0]);
    power_ok <= window_power[12:0] >= 13'(min_power);
  end

  // MAGNITUDE ESTIMATE AND CONDITION

  assign magnitude = 14'(larger) + 14'(smaller >> 2) + 14'(smaller >> 3);
  assign condition = ({magnitude, 3'b000} >= 17'(weighted_power)) & power_ok;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      plateau <= 1'b0;
    end
    else begin
      plateau <= condition;
    end
  end

endmodule
