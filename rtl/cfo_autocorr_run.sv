// Plateau runs across beats, coarse vector accumulation and the event register.
module cfo_autocorr_run (
  input  logic         clk_dsp,
  input  logic         reset_dsp_autocorr,
  input  logic         h_phase,
  input  logic [7:0]   plateau,        // condition of lanes 0 to 7 of one beat
  input  logic [103:0] prefix_re,      // 13-bit p sums over lanes 0 to k, same beat
  input  logic [103:0] prefix_im,
  input  logic [22:0]  pilot_base,     // s_w of a run that ends at lane 0 of the beat
  input  logic [1:0]   lag_code,
  output logic         ev_valid,
  output logic [22:0]  ev_pos,
  output logic [23:0]  ev_vec_re,
  output logic [23:0]  ev_vec_im,
  output logic [1:0]   ev_lag,
  output logic         plateau_event
);

  logic signed [12:0] lane_prefix_re [8];
  logic signed [12:0] lane_prefix_im [8];
  logic               full;             // all 8 lanes meet the condition
  logic [2:0]         first_fail;
  logic [2:0]         last_fail;
  logic [3:0]         head_count;       // lanes before the first failure
  logic signed [12:0] head_re;
  logic signed [12:0] head_im;
  logic signed [12:0] tail_re;
  logic signed [12:0] tail_im;

  logic               full_q;
  logic [3:0]         head_count_q;
  logic [2:0]         tail_count_q;
  logic signed [12:0] head_re_q;
  logic signed [12:0] head_im_q;
  logic signed [12:0] tail_re_q;
  logic signed [12:0] tail_im_q;
  logic [22:0]        pilot_base_q;

  logic [4:0]         run_length;       // saturates at 16
  logic [4:0]         total_length;
  logic [23:0]        run_re;           // sum of p over the open run, wrapping
  logic [23:0]        run_im;
  logic [23:0]        total_re;
  logic [23:0]        total_im;
  logic               event_now;
  logic [22:0]        event_pos;

  logic               pending;
  logic [22:0]        pending_pos;
  logic [23:0]        pending_re;
  logic [23:0]        pending_im;
  logic [1:0]         pending_lag;
  logic               ev_valid_q;
  logic               plateau_event_q;

  for (genvar lane = 0; lane < 8; lane++) begin : gen_prefix
    assign lane_prefix_re[lane] = prefix_re[13 * lane +: 13];
    assign lane_prefix_im[lane] = prefix_im[13 * lane +: 13];
  end

  // HEAD AND TAIL OF THE BEAT

  // Only the run that reaches into the beat from the left (the head) and the
  // one that leaves it on the right (the tail) can be 16 symbols long.
  assign full = &plateau;

  always_comb begin
    first_fail = 3'd0;
    for (int lane = 7; lane >= 0; lane--) begin
      if (!plateau[lane]) begin
        first_fail = 3'(lane);
      end
    end
  end

  always_comb begin
    last_fail = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      if (!plateau[lane]) begin
        last_fail = 3'(lane);
      end
    end
  end

  assign head_count = full ? 4'd8 : {1'b0, first_fail};
  assign head_re = (head_count == 4'd0) ? 13'sd0 : lane_prefix_re[head_count[2:0] - 3'd1];
  assign head_im = (head_count == 4'd0) ? 13'sd0 : lane_prefix_im[head_count[2:0] - 3'd1];
  assign tail_re = lane_prefix_re[7] - lane_prefix_re[last_fail];
  assign tail_im = lane_prefix_im[7] - lane_prefix_im[last_fail];

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      full_q <= 1'b0;
      head_count_q <= 4'd0;
      tail_count_q <= 3'd0;
    end
    else begin
      full_q <= full;
      head_count_q <= head_count;
      tail_count_q <= 3'd7 - last_fail;
    end
  end

  always_ff @(posedge clk_dsp) begin
    head_re_q <= head_re;
    head_im_q <= head_im;
    tail_re_q <= tail_re;
    tail_im_q <= tail_im;
    pilot_base_q <= pilot_base;
  end

  // RUN ACCUMULATION

  assign total_length = run_length + 5'(head_count_q);
  assign total_re = run_re + 24'(head_re_q);
  assign total_im = run_im + 24'(head_im_q);
  assign event_now = ~full_q & (total_length >= 5'd16);
  assign event_pos = pilot_base_q + 23'(head_count_q);

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      run_length <= 5'd0;
      run_re <= '0;
      run_im <= '0;
    end
    else if (full_q) begin
      run_length <= (total_length >= 5'd16) ? 5'd16 : total_length;
      run_re <= total_re;
      run_im <= total_im;
    end
    else begin
      run_length <= 5'(tail_count_q);
      run_re <= 24'(tail_re_q);
      run_im <= 24'(tail_im_q);
    end
  end

  // EVENT REGISTER

  // The output changes only at clk_h edges. Runs that qualify end at least 17
  // symbols apart, so an event waits at most one cycle and never meets another.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_autocorr) begin
      pending <= 1'b0;
      ev_valid_q <= 1'b0;
      plateau_event_q <= 1'b0;
    end
    else begin
      pending <= event_now & ~h_phase;
      if (h_phase) begin
        ev_valid_q <= event_now | pending;
      end
      plateau_event_q <= event_now;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (event_now) begin
      pending_pos <= event_pos;
      pending_re <= total_re;
      pending_im <= total_im;
      pending_lag <= lag_code;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (h_phase & event_now) begin
      ev_pos <= event_pos;
      ev_vec_re <= total_re;
      ev_vec_im <= total_im;
      ev_lag <= lag_code;
    end
    else if (h_phase & pending) begin
      ev_pos <= pending_pos;
      ev_vec_re <= pending_re;
      ev_vec_im <= pending_im;
      ev_lag <= pending_lag;
    end
  end

  assign ev_valid = ev_valid_q & ~reset_dsp_autocorr;
  assign plateau_event = plateau_event_q & ~reset_dsp_autocorr;

  // CHECKS

  event_spacing: assert property (@(posedge clk_dsp) disable iff (reset_dsp_autocorr !== 1'b0) !(event_now && pending));

endmodule
