// Equalizer input register with its copies for the autocorrelator, the pilot search and the buffer.
module cfo_input (
  input  logic         clk_dsp,
  input  logic         reset_dsp_input,
  input  logic         i_eq_valid,
  input  logic [255:0] i_eq_data,
  input  logic         beat_parity_next,  // beat_time[0] in the next cycle
  output logic [255:0] in_beat,
  output logic [127:0] in_beat4,
  output logic [31:0]  in_signs,
  output logic [511:0] wr_word,
  output logic         wr_valid
);

  logic       take_beat;
  logic       write_strobe;
  logic [7:0] beat_parity;  // copies of beat_time[0], one per 64 bits of wr_word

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

  // SIGN BITS

  always_comb begin
    for (int field = 0; field < 32; field++) begin
      in_signs[field] = in_beat[8 * field + 7];
    end
  end

  // BEAT PARITY

  // The copies have no reset of their own, because they must follow beat_time through a
  // reset of clk_dsp alone. The clocks fold the full reset into beat_parity_next.
  always_ff @(posedge clk_dsp) begin
    beat_parity <= {8{beat_parity_next}};
  end

  // WORD GATHERING

  // Beat 2w fills the low half and beat 2w+1 the high half, so word w is
  // complete in the cycle after its odd beat.
  for (genvar slice = 0; slice < 4; slice++) begin : gen_gather
    always_ff @(posedge clk_dsp) begin
      if (!beat_parity[slice]) begin
        wr_word[64 * slice +: 64] <= in_beat[64 * slice +: 64];
      end
      if (beat_parity[slice + 4]) begin
        wr_word[256 + 64 * slice +: 64] <= in_beat[64 * slice +: 64];
      end
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp_input) begin
      write_strobe <= 1'b0;
    end
    else begin
      write_strobe <= beat_parity[4];
    end
  end

  assign wr_valid = write_strobe & ~reset_dsp_input;

endmodule
