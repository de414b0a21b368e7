// Equalizer input register, 4-bit copy for the autocorrelator and word gathering for the buffer.
module cfo_input (
  input  logic         clk_dsp,
  input  logic         reset_dsp_input,
  input  logic         i_eq_valid,
  input  logic [255:0] i_eq_data,
  input  logic [19:0]  beat_time,     // beat time of in_beat
  output logic [255:0] in_beat,
  output logic [127:0] in_beat4,
  output logic [511:0] wr_word,
  output logic         wr_valid
);

  logic take_beat;
  logic write_strobe;

  // INPUT REGISTER

  // An invalid beat, or any beat while in reset, enters as zeros.
  assign take_beat = i_eq_valid & ~reset_dsp_input;

  always_ff @(posedge clk_dsp) begin
    in_beat <= take_beat ? i_eq_data : '0;
  end

  // 4-BIT COPY

  // r4 = r8 >>> 4 is the top nibble of every byte.
  always_comb begin
    for (int field = 0; field < 32; field++) begin
      in_beat4[4 * field +: 4] = in_beat[8 * field + 4 +: 4];
    end
  end

  // WORD GATHERING

  // Beat 2w fills the low half and beat 2w+1 the high half, so word w is
  // complete in the cycle after its odd beat.
  always_ff @(posedge clk_dsp) begin
    if (beat_time[0]) begin
      wr_word[511:256] <= in_beat;
    end
    else begin
      wr_word[255:0] <= in_beat;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_input) begin
      write_strobe <= 1'b0;
    end
    else begin
      write_strobe <= beat_time[0];
    end
  end

  assign wr_valid = write_strobe & ~reset_dsp_input;

endmodule
