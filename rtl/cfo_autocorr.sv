// Coarse autocorrelator at the preamble lag, with plateau detection and the coarse vector.
module cfo_autocorr (
  input  logic         clk_dsp,
  input  logic         reset_dsp_autocorr,
  input  logic [19:0]  beat_time,      // beat time of in_beat4
  input  logic         h_phase,
  input  logic [127:0] in_beat4,
  input  logic [1:0]   cfg_lag,        // L = 8 << cfg_lag
  input  logic [2:0]   cfg_threshold,  // 0 acts as 1
  input  logic [11:0]  cfg_min_power,
  output logic         ev_valid,
  output logic [22:0]  ev_pos,
  output logic [23:0]  ev_vec_re,
  output logic [23:0]  ev_vec_im,
  output logic [1:0]   ev_lag,
  output logic         plateau_event
);

  // A beat in in_beat4 reaches the run stage this many cycles later: delay
  // line, products, two sum stages, two detection stages.
  localparam int RUN_DELAY = 6;

  logic [1:0]   lag_code;
  logic [2:0]   threshold;
  logic [11:0]  min_power;
  logic [127:0] history [8];           // beats B - 1 to B - 8
  logic [127:0] lagged;                // beat B - L/8, beside history[0]
  logic [79:0]  product_re;
  logic [79:0]  product_im;
  logic [79:0]  power;
  logic [79:0]  product_re_q;
  logic [79:0]  product_im_q;
  logic [79:0]  power_q;
  logic [111:0] window_re;
  logic [111:0] window_im;
  logic [111:0] window_power;
  logic [103:0] prefix_re;
  logic [103:0] prefix_im;
  logic [103:0] prefix_re_delay [2];
  logic [103:0] prefix_im_delay [2];
  logic [7:0]   plateau;
  logic [RUN_DELAY-1:0] settled;       // bit k: k + 1 beats taken since the reset
  logic [7:0]   plateau_taken;
  logic [22:0]  pilot_base;

  // SETTINGS

  always_ff @(posedge clk_dsp) begin
    lag_code <= cfg_lag;
    threshold <= (cfg_threshold == 3'd0) ? 3'd1 : cfg_threshold;
    min_power <= cfg_min_power;
  end

  // LAG DELAY LINE

  // The delay line reads as zero samples after a reset, and the products are
  // taken from it, so the sums start from zero history.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      for (int beat = 0; beat < 8; beat++) begin
        history[beat] <= '0;
      end
    end
    else begin
      history[0] <= in_beat4;
      for (int beat = 1; beat < 8; beat++) begin
        history[beat] <= history[beat - 1];
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    case (lag_code)
      2'd0: lagged <= history[0];
      2'd1: lagged <= history[1];
      2'd2: lagged <= history[3];
      default: lagged <= history[7];
    endcase
  end

  // LAG PRODUCTS

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane
    cfo_autocorr_product u_product (
      .sample     (history[0][16 * lane +: 16]),
      .lagged     (lagged[16 * lane +: 16]),
      .product_re (product_re[10 * lane +: 10]),
      .product_im (product_im[10 * lane +: 10]),
      .power      (power[10 * lane +: 10])
    );
  end

  always_ff @(posedge clk_dsp) begin
    product_re_q <= product_re;
    product_im_q <= product_im;
    power_q <= power;
  end

  // SLIDING SUMS

  cfo_autocorr_window u_window_re (
    .clk_dsp            (clk_dsp),
    .reset_dsp_autocorr (reset_dsp_autocorr),
    .lane_value         (product_re_q),
    .window_sum         (window_re),
    .prefix_sum         (prefix_re)
  );

  cfo_autocorr_window u_window_im (
    .clk_dsp            (clk_dsp),
    .reset_dsp_autocorr (reset_dsp_autocorr),
    .lane_value         (product_im_q),
    .window_sum         (window_im),
    .prefix_sum         (prefix_im)
  );

  // The power window's prefix sums have no user.
  cfo_autocorr_window u_window_power (
    .clk_dsp            (clk_dsp),
    .reset_dsp_autocorr (reset_dsp_autocorr),
    .lane_value         (power_q),
    .window_sum         (window_power),
    .prefix_sum         ()
  );

  // PLATEAU CONDITION

  for (genvar lane = 0; lane < 8; lane++) begin : gen_detect
    cfo_autocorr_detect u_detect (
      .clk_dsp            (clk_dsp),
      .reset_dsp_autocorr (reset_dsp_autocorr),
      .window_re          (window_re[14 * lane +: 14]),
      .window_im          (window_im[14 * lane +: 14]),
      .window_power       (window_power[14 * lane +: 14]),
      .threshold          (threshold),
      .min_power          (min_power),
      .plateau            (plateau[lane])
    );
  end

  // RUNS AND EVENTS

  // Beats that were in the pipeline when the reset ended carry no condition,
  // so no run starts before the first beat after the reset, and registers
  // that the reset did not reach cannot start one either.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      settled <= '0;
    end
    else begin
      settled <= {settled[RUN_DELAY-2:0], 1'b1};
    end
  end

  assign plateau_taken = settled[RUN_DELAY-1] ? plateau : 8'd0;

  // The prefix sums wait two cycles for the detection stages.
  always_ff @(posedge clk_dsp) begin
    prefix_re_delay[0] <= prefix_re;
    prefix_im_delay[0] <= prefix_im;
    prefix_re_delay[1] <= prefix_re_delay[0];
    prefix_im_delay[1] <= prefix_im_delay[0];
  end

  // s_w = n_e - (16 - 2T) with n_e = 8B + first failing lane. The base is
  // registered, so it is taken from the beat time one cycle early.
  always_ff @(posedge clk_dsp) begin
    pilot_base <= {beat_time - 20'(RUN_DELAY - 1), 3'b000} - 23'd16 + 23'({threshold, 1'b0});
  end

  cfo_autocorr_run u_run (
    .clk_dsp            (clk_dsp),
    .reset_dsp_autocorr (reset_dsp_autocorr),
    .h_phase            (h_phase),
    .plateau            (plateau_taken),
    .prefix_re          (prefix_re_delay[1]),
    .prefix_im          (prefix_im_delay[1]),
    .pilot_base         (pilot_base),
    .lag_code           (lag_code),
    .ev_valid           (ev_valid),
    .ev_pos             (ev_pos),
    .ev_vec_re          (ev_vec_re),
    .ev_vec_im          (ev_vec_im),
    .ev_lag             (ev_lag),
    .plateau_event      (plateau_event)
  );

endmodule
