// Scan clock muxes, the clk_dsp divider with its clock gates, and the beat time.
module cfo_clocks (
  input  logic        clk_dsp_in,
  input  logic        clk_ring_in,
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        i_eq_sync,
  input  logic        all_reset,     // rst_dsp_n, rst_h_n and rst_q_n all asserted
  input  logic        hq_reset,      // rst_h_n and rst_q_n both asserted
  output logic        clk_dsp,
  output logic        clk_h,
  output logic        clk_q,
  output logic        clk_ring,
  output logic [19:0] beat_time,
  output logic        beat_parity_next,  // beat_time[0] of the next cycle
  output logic        h_phase,
  output logic        q_phase,
  output logic        phase_set,
  output logic        strobe_error
);

  // CLOCK MUXES

  cfo_clock_mux u_mux_dsp (
    .clk_a   (clk_dsp_in),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_dsp)
  );

  cfo_clock_mux u_mux_ring (
    .clk_a   (clk_ring_in),
    .clk_b   (clk_scan),
    .select  (test_mode),
    .clk_out (clk_ring)
  );

  // STROBE

  logic [1:0] divider;       // bit 0 is the clk_h gate enable
  logic       all_reset_previous;
  logic       divider_restart;
  logic       strobe_agrees;
  logic       strobe_obeyed;
  logic [1:0] divider_next;

  // The divider restarts when a full reset begins and again when it ends. The second
  // restart gives a known phase after power-up, while the divided-clock leaves are still
  // held for want of a strobe.
  assign divider_restart = all_reset ^ all_reset_previous;
  assign strobe_agrees = divider == 2'd2;
  assign strobe_obeyed = i_eq_sync & (~phase_set | (hq_reset & ~strobe_agrees));

  always_comb begin
    if (strobe_obeyed) begin
      divider_next = 2'd3;
    end else if (divider_restart) begin
      divider_next = 2'd0;
    end else begin
      divider_next = divider + 2'd1;
    end
  end

  // DIVIDER

  // The divider has no reset of its own, so the divided clocks keep running through a
  // full reset and their reset trees see edges.
  always_ff @(posedge clk_dsp) begin
    all_reset_previous <= all_reset;
    divider <= divider_next;
    q_phase <= &divider_next;
  end

  assign h_phase = divider[0];

  // BEAT TIME

  always_ff @(posedge clk_dsp) begin
    if (all_reset) begin
      beat_time <= '0;
      phase_set <= 1'b0;
      strobe_error <= 1'b0;
    end else begin
      if (strobe_obeyed) begin
        beat_time <= '1;
      end else if (phase_set) begin
        beat_time <= beat_time + 20'd1;
      end
      if (strobe_obeyed) begin
        phase_set <= 1'b1;
      end
      strobe_error <= i_eq_sync & phase_set & ~hq_reset & ~strobe_agrees;
    end
  end

  // The input stage registers its own copies of the parity from this, so that no single
  // beat_time flop drives the 512 word-gathering enables across the die.
  always_comb begin
    if (all_reset) begin
      beat_parity_next = 1'b0;
    end else if (strobe_obeyed) begin
      beat_parity_next = 1'b1;
    end else begin
      beat_parity_next = beat_time[0] ^ phase_set;
    end
  end

  // CLOCK GATES

  cfo_clock_gate u_gate_h (
    .clk         (clk_dsp),
    .enable      (h_phase),
    .test_enable (test_mode),
    .clk_gated   (clk_h)
  );

  cfo_clock_gate u_gate_q (
    .clk         (clk_dsp),
    .enable      (q_phase),
    .test_enable (test_mode),
    .clk_gated   (clk_q)
  );

  // CHECKS

  beat_time_follows_divider : assert property (
    @(posedge clk_dsp) disable iff (all_reset !== 1'b0) phase_set |-> beat_time[1:0] == divider
  );

  beat_parity_next_matches : assert property (
    @(posedge clk_dsp) disable iff (all_reset !== 1'b0) beat_time[0] == $past(beat_parity_next)
  );

  q_phase_inside_h_phase : assert property (
    @(posedge clk_dsp) disable iff (all_reset !== 1'b0) q_phase |-> h_phase
  );

endmodule
