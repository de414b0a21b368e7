// Lag product and power of one dual-polarization symbol in 4-bit samples.
module cfo_autocorr_product (
  input  logic [15:0] sample,          // r4[n]: X I, X Q, Y I, Y Q from the low end
  input  logic [15:0] lagged,          // r4[n - L]
  output logic [9:0]  product_re,
  output logic [9:0]  product_im,
  output logic [9:0]  power            // never negative
);

  logic signed [3:0] x_i;
  logic signed [3:0] x_q;
  logic signed [3:0] y_i;
  logic signed [3:0] y_q;
  logic signed [3:0] x_i_lag;
  logic signed [3:0] x_q_lag;
  logic signed [3:0] y_i_lag;
  logic signed [3:0] y_q_lag;
  logic signed [8:0] x_real;          // -112 to 128
  logic signed [8:0] x_imag;
  logic signed [8:0] y_real;
  logic signed [8:0] y_imag;
  logic signed [8:0] x_power;         // 0 to 128
  logic signed [8:0] y_power;

  assign x_i = sample[3:0];
  assign x_q = sample[7:4];
  assign y_i = sample[11:8];
  assign y_q = sample[15:12];
  assign x_i_lag = lagged[3:0];
  assign x_q_lag = lagged[7:4];
  assign y_i_lag = lagged[11:8];
  assign y_q_lag = lagged[15:12];

  // r4[n] conj(r4[n - L]) summed over both polarizations
  assign x_real = x_i * x_i_lag + x_q * x_q_lag;
  assign x_imag = x_q * x_i_lag - x_i * x_q_lag;
  assign y_real = y_i * y_i_lag + y_q * y_q_lag;
  assign y_imag = y_q * y_i_lag - y_i * y_q_lag;
  assign x_power = x_i * x_i + x_q * x_q;
  assign y_power = y_i * y_i + y_q * y_q;

  assign product_re = 10'(x_real) + 10'(y_real);
  assign product_im = 10'(x_imag) + 10'(y_imag);
  assign power = 10'(x_power) + 10'(y_power);

endmodule
