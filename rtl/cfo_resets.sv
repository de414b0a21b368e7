// Reset synchronizers and registered reset trees for every clock domain.
module cfo_resets (
  input  logic clk_dsp,
  input  logic clk_h,
  input  logic clk_q,
  input  logic clk_ring,
  input  logic rst_dsp_n,
  input  logic rst_h_n,
  input  logic rst_q_n,
  input  logic rst_ring_n,
  input  logic phase_set,
  output logic all_reset,  // clk_dsp: all three datapath resets asserted
  output logic hq_reset,   // clk_dsp: rst_h_n and rst_q_n both asserted
  output logic reset_dsp_input,
  output logic reset_dsp_autocorr,
  output logic reset_dsp_search,
  output logic reset_dsp_buffer,
  output logic reset_dsp_derotator,
  output logic reset_dsp_xcorr,
  output logic reset_dsp_gearbox,
  output logic reset_dsp_ring,
  output logic reset_dsp_estimator,  // read by the estimator on clk_h edges
  output logic reset_h_estimator,
  output logic reset_h_ring,
  output logic reset_h_derotator,    // read by the derotator on clk_dsp edges
  output logic reset_h_xcorr,        // read by the cross-correlator on clk_dsp edges
  output logic reset_q_gearbox,
  output logic reset_ring
);

  // SYNCHRONIZERS

  logic dsp_synced;
  logic h_synced;
  logic q_synced;
  logic ring_synced;

  cfo_reset_sync u_sync_dsp (
    .clk     (clk_dsp),
    .reset_n (rst_dsp_n),
    .reset   (dsp_synced)
  );

  cfo_reset_sync u_sync_h (
    .clk     (clk_h),
    .reset_n (rst_h_n),
    .reset   (h_synced)
  );

  cfo_reset_sync u_sync_q (
    .clk     (clk_q),
    .reset_n (rst_q_n),
    .reset   (q_synced)
  );

  cfo_reset_sync u_sync_ring (
    .clk     (clk_ring),
    .reset_n (rst_ring_n),
    .reset   (ring_synced)
  );

  // CLK_DSP TREE

  logic dsp_root;

  always_ff @(posedge clk_dsp) begin
    dsp_root <= dsp_synced;
    reset_dsp_input <= dsp_root;
    reset_dsp_autocorr <= dsp_root;
    reset_dsp_search <= dsp_root;
    reset_dsp_buffer <= dsp_root;
    reset_dsp_derotator <= dsp_root;
    reset_dsp_xcorr <= dsp_root;
    reset_dsp_gearbox <= dsp_root;
    reset_dsp_ring <= dsp_root;
    reset_dsp_estimator <= dsp_root;
  end

  // The clk_h and clk_q synchronizer outputs are read on clk_dsp edges, which include
  // every clk_h and clk_q edge, so these are ordinary synchronous paths.
  always_ff @(posedge clk_dsp) begin
    all_reset <= dsp_synced & h_synced & q_synced;
    hq_reset <= h_synced & q_synced;
  end

  // CLK_H TREE

  // The divided-clock trees stay asserted until a strobe has set the divider phase.
  logic h_root;

  always_ff @(posedge clk_h) begin
    h_root <= h_synced | ~phase_set;
    reset_h_estimator <= h_root;
    reset_h_ring <= h_root;
    reset_h_derotator <= h_root;
    reset_h_xcorr <= h_root;
  end

  // CLK_Q TREE

  logic q_root;

  always_ff @(posedge clk_q) begin
    q_root <= q_synced | ~phase_set;
    reset_q_gearbox <= q_root;
  end

  // CLK_RING TREE

  logic ring_root;

  always_ff @(posedge clk_ring) begin
    ring_root <= ring_synced;
    reset_ring <= ring_root;
  end

endmodule
