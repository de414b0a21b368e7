// Derotator NCO with the phase accumulator, the frequency word and the symbol phases of a beat.
module cfo_derotator_nco (
  input  logic        clk_dsp,
  input  logic        reset_dsp,
  input  logic        coarse_load,
  input  logic [23:0] coarse_word,
  input  logic [23:0] coarse_times3,
  input  logic [23:0] coarse_times5,
  input  logic [23:0] coarse_times7,
  input  logic        fine_load,
  input  logic [23:0] fine_word,
  input  logic [23:0] fine_times3,
  input  logic [23:0] fine_times5,
  input  logic [23:0] fine_times7,
  output logic [79:0] phase                   // lane k in bits 10k+9:10k
);

  // ACCUMULATOR AND WORD

  // The accumulator holds the phase of the beat after the one whose symbol phases are being
  // formed, so a load in this cycle takes effect two beats after the beat on the read bus.
  logic [23:0] accumulator;
  logic [23:0] word;
  logic [23:0] times3;
  logic [23:0] times5;
  logic [23:0] times7;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp || coarse_load) begin
      accumulator <= '0;
    end else begin
      accumulator <= accumulator + {word[20:0], 3'b000};
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      word <= '0;
      times3 <= '0;
      times5 <= '0;
      times7 <= '0;
    end else if (coarse_load) begin
      word <= coarse_word;
      times3 <= coarse_times3;
      times5 <= coarse_times5;
      times7 <= coarse_times7;
    end else if (fine_load) begin
      word <= fine_word;
      times3 <= fine_times3;
      times5 <= fine_times5;
      times7 <= fine_times7;
    end
  end

  // SYMBOL PHASES

  logic [23:0] multiple [8];
  logic [23:0] symbol_phase [8];

  always_comb begin
    multiple[0] = '0;
    multiple[1] = word;
    multiple[2] = {word[22:0], 1'b0};
    multiple[3] = times3;
    multiple[4] = {word[21:0], 2'b00};
    multiple[5] = times5;
    multiple[6] = {times3[22:0], 1'b0};
    multiple[7] = times7;
    for (int lane = 0; lane < 8; lane++) begin
      symbol_phase[lane] = accumulator + multiple[lane];
    end
  end

  always_ff @(posedge clk_dsp) begin
    for (int lane = 0; lane < 8; lane++) begin
      phase[10 * lane +: 10] <= symbol_phase[lane][23:14];
    end
  end

endmodule
