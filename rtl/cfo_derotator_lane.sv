// Derotator lane with its sine and cosine tables, two complex multipliers and rounding.
module cfo_derotator_lane (
  input  logic        clk_dsp,
  input  logic [9:0]  phase,                  // symbol phase bits 23:14, same beat as sample
  input  logic [31:0] sample,
  output logic [27:0] xc_sample,
  output logic [23:0] soft_sample
);

  // QUARTER TABLES

  // pi in units of 2^-30
  localparam longint PI_Q30 = 64'd3373259426;

  // Entry j holds round(255 cos(2 pi j / 1024)), or the sine, from a Taylor series in 64-bit
  // fixed point. Its error is far below the 0.0017 by which the nearest entry misses a half.
  function automatic logic [2047:0] quarter_table(input logic of_sine);
    longint angle;
    longint square;
    longint term;
    longint sum;
    logic [2047:0] entries;
    for (int index = 0; index < 256; index++) begin
      angle = PI_Q30 * index / 512;
      square = (angle * angle) >>> 30;
      term = of_sine ? angle : 64'sd1 <<< 30;
      sum = term;
      for (int n = 1; n < 12; n++) begin
        term = -((term * square) >>> 30) / (of_sine ? (2 * n) * (2 * n + 1) : (2 * n - 1) * (2 * n));
        sum = sum + term;
      end
      entries[8 * index +: 8] = 8'((255 * sum + (64'sd1 <<< 29)) >>> 30);
    end
    return entries;
  endfunction

  localparam logic [2047:0] COS_TABLE = quarter_table(1'b0);
  localparam logic [2047:0] SIN_TABLE = quarter_table(1'b1);

  // TABLE STAGE

  logic [7:0] cos_entry;
  logic [7:0] sin_entry;
  logic [7:0] cos_magnitude;
  logic [7:0] sin_magnitude;
  logic       cos_negative;
  logic       sin_negative;

  always_comb begin
    cos_entry = COS_TABLE[8 * phase[7:0] +: 8];
    sin_entry = SIN_TABLE[8 * phase[7:0] +: 8];
    cos_magnitude = phase[8] ? sin_entry : cos_entry;
    sin_magnitude = phase[8] ? cos_entry : sin_entry;
    cos_negative = phase[9] ^ phase[8];
    sin_negative = phase[9];
  end

  // The table stage stops at the one's complement. The missing +1 of a negative value comes
  // back in the products as one more addend, which keeps the increment out of this stage.
  logic signed [8:0] cosine;                  // cos - cosine_negative
  logic signed [8:0] sine;                    // sin - sine_negative
  logic              cosine_negative;
  logic              sine_negative;
  logic [31:0]       sample_table;

  always_ff @(posedge clk_dsp) begin
    cosine <= {1'b0, cos_magnitude} ^ {9{cos_negative}};
    sine <= {1'b0, sin_magnitude} ^ {9{sin_negative}};
    cosine_negative <= cos_negative;
    sine_negative <= sin_negative;
    sample_table <= sample;
  end

  // PRODUCTS

  logic signed [7:0]  x_re [2];
  logic signed [7:0]  x_im [2];
  logic signed [15:0] re_cos [2];
  logic signed [15:0] im_sin [2];
  logic signed [15:0] im_cos [2];
  logic signed [15:0] re_sin [2];

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      x_re[pol] = sample_table[16 * pol +: 8];
      x_im[pol] = sample_table[16 * pol + 8 +: 8];
    end
  end

  // The products fit 16 bits, since |x| <= 128 and |cos|, |sin| <= 255.
  always_ff @(posedge clk_dsp) begin
    for (int pol = 0; pol < 2; pol++) begin
      re_cos[pol] <= x_re[pol] * cosine + (cosine_negative ? 16'(x_re[pol]) : 16'sd0);
      im_sin[pol] <= x_im[pol] * sine + (sine_negative ? 16'(x_im[pol]) : 16'sd0);
      im_cos[pol] <= x_im[pol] * cosine + (cosine_negative ? 16'(x_im[pol]) : 16'sd0);
      re_sin[pol] <= x_re[pol] * sine + (sine_negative ? 16'(x_re[pol]) : 16'sd0);
    end
  end

  // SUMS

  logic signed [16:0] y_re [2];
  logic signed [16:0] y_im [2];
  logic [7:0]         top_re [2];   // y bits 16:9
  logic [7:0]         top_im [2];

  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      y_re[pol] = 17'(re_cos[pol]) + 17'(im_sin[pol]);
      y_im[pol] = 17'(im_cos[pol]) - 17'(re_sin[pol]);
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int pol = 0; pol < 2; pol++) begin
      top_re[pol] <= y_re[pol][16:9];
      top_im[pol] <= y_im[pol][16:9];
    end
  end

  // Truncation y >>> 10 for the cross-correlator
  always_comb begin
    for (int pol = 0; pol < 2; pol++) begin
      xc_sample[14 * pol +: 7] = top_re[pol][7:1];
      xc_sample[14 * pol + 7 +: 7] = top_im[pol][7:1];
    end
  end

  // ROUNDING

  // (y + 512) >>> 10 is y >>> 10 plus bit 9 of y, in -64 to 64.
  function automatic logic [5:0] round_soft(input logic [7:0] top);
    logic signed [7:0] truncated;
    logic signed [7:0] rounded;
    truncated = {top[7], top[7:1]};
    rounded = truncated + 8'(top[0]);
    if (rounded > 8'sd31) begin
      return 6'sd31;
    end
    if (rounded < -8'sd31) begin
      return -6'sd31;
    end
    return rounded[5:0];
  endfunction

  always_ff @(posedge clk_dsp) begin
    for (int pol = 0; pol < 2; pol++) begin
      soft_sample[12 * pol +: 6] <= round_soft(top_re[pol]);
      soft_sample[12 * pol + 6 +: 6] <= round_soft(top_im[pol]);
    end
  end

endmodule
