// Burst buffer of 16 single-port macros with alternating write and read slots.
module cfo_buffer (
  input  logic         clk_dsp,
  input  logic         reset_dsp_buffer,
  input  logic [19:0]  beat_time,
  input  logic [8:0]   cfg_delay,
  input  logic [511:0] wr_word,
  input  logic         wr_valid,
  output logic [255:0] rd_beat,
  output logic [19:0]  rd_beat_time
);

  // A beat is in rd_beat exactly 2D + 6 cycles after it was in the input
  // register. Word w is written in the cycle with beat time 2w + 2, read
  // 2D + 1 cycles later, and its beats are in rd_beat three and four cycles
  // after the read cycle.
  localparam int LABEL_OFFSET = 6;

  logic [8:0]  delay_words;               // D clamped to 80..256
  logic [9:0]  label_lag;                 // 2D + 5, taken from the beat time one cycle early
  logic [8:0]  write_word;
  logic [8:0]  read_word;
  logic [8:0]  next_word;
  logic [3:0]  read_slot;                 // odd beat times, one copy per group
  logic [3:0]  word_load;
  logic [3:0]  first_beat;
  logic [7:0]  macro_addr [4];
  logic [3:0]  macro_bank;
  logic [3:0]  read_bank;
  logic        macro_ce [2][4];           // [bank][group]
  logic [63:0] macro_rdata [2][4][2];     // [bank][group][beat]
  logic [63:0] read_data [4][2];          // read register, [group][beat]

  // DELAY

  always_ff @(posedge clk_dsp) begin
    if (cfg_delay < 9'd80) begin
      delay_words <= 9'd80;
    end
    else if (cfg_delay > 9'd256) begin
      delay_words <= 9'd256;
    end
    else begin
      delay_words <= cfg_delay;
    end
  end

  assign label_lag = {delay_words, 1'b0} + 10'(LABEL_OFFSET - 1);

  // SLOT ADDRESSES

  // An odd beat time sets up the write of the word being gathered, an even one
  // the read of the word D behind the word written in that cycle (~D is -D - 1).
  assign write_word = beat_time[9:1];
  assign read_word = beat_time[9:1] + ~delay_words;
  assign next_word = beat_time[0] ? write_word : read_word;

  for (genvar group = 0; group < 4; group++) begin : gen_slot
    always_ff @(posedge clk_dsp) begin
      macro_addr[group] <= next_word[8:1];
      macro_bank[group] <= next_word[0];
      read_bank[group] <= macro_bank[group];
    end

    always_ff @(posedge clk_dsp) begin
      if (reset_dsp_buffer) begin
        read_slot[group] <= 1'b0;
        word_load[group] <= 1'b0;
        first_beat[group] <= 1'b0;
      end
      else begin
        read_slot[group] <= ~beat_time[0];
        word_load[group] <= read_slot[group];
        first_beat[group] <= word_load[group];
      end
    end

    // wr_valid and read_slot come from opposite values of one beat time bit,
    // so a write and a read never meet.
    for (genvar bank = 0; bank < 2; bank++) begin : gen_enable
      assign macro_ce[bank][group] = (macro_bank[group] == 1'(bank)) & (wr_valid | read_slot[group]);
    end
  end

  // MACROS

  cfo_sram_256x64 u_bank0_g0_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][0]),
    .we    (wr_valid),
    .addr  (macro_addr[0]),
    .wdata (wr_word[0 +: 64]),
    .rdata (macro_rdata[0][0][0])
  );

  cfo_sram_256x64 u_bank0_g0_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][0]),
    .we    (wr_valid),
    .addr  (macro_addr[0]),
    .wdata (wr_word[256 +: 64]),
    .rdata (macro_rdata[0][0][1])
  );

  cfo_sram_256x64 u_bank0_g1_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][1]),
    .we    (wr_valid),
    .addr  (macro_addr[1]),
    .wdata (wr_word[64 +: 64]),
    .rdata (macro_rdata[0][1][0])
  );

  cfo_sram_256x64 u_bank0_g1_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][1]),
    .we    (wr_valid),
    .addr  (macro_addr[1]),
    .wdata (wr_word[320 +: 64]),
    .rdata (macro_rdata[0][1][1])
  );

  cfo_sram_256x64 u_bank0_g2_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][2]),
    .we    (wr_valid),
    .addr  (macro_addr[2]),
    .wdata (wr_word[128 +: 64]),
    .rdata (macro_rdata[0][2][0])
  );

  cfo_sram_256x64 u_bank0_g2_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][2]),
    .we    (wr_valid),
    .addr  (macro_addr[2]),
    .wdata (wr_word[384 +: 64]),
    .rdata (macro_rdata[0][2][1])
  );

  cfo_sram_256x64 u_bank0_g3_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][3]),
    .we    (wr_valid),
    .addr  (macro_addr[3]),
    .wdata (wr_word[192 +: 64]),
    .rdata (macro_rdata[0][3][0])
  );

  cfo_sram_256x64 u_bank0_g3_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[0][3]),
    .we    (wr_valid),
    .addr  (macro_addr[3]),
    .wdata (wr_word[448 +: 64]),
    .rdata (macro_rdata[0][3][1])
  );

  cfo_sram_256x64 u_bank1_g0_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][0]),
    .we    (wr_valid),
    .addr  (macro_addr[0]),
    .wdata (wr_word[0 +: 64]),
    .rdata (macro_rdata[1][0][0])
  );

  cfo_sram_256x64 u_bank1_g0_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][0]),
    .we    (wr_valid),
    .addr  (macro_addr[0]),
    .wdata (wr_word[256 +: 64]),
    .rdata (macro_rdata[1][0][1])
  );

  cfo_sram_256x64 u_bank1_g1_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][1]),
    .we    (wr_valid),
    .addr  (macro_addr[1]),
    .wdata (wr_word[64 +: 64]),
    .rdata (macro_rdata[1][1][0])
  );

  cfo_sram_256x64 u_bank1_g1_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][1]),
    .we    (wr_valid),
    .addr  (macro_addr[1]),
    .wdata (wr_word[320 +: 64]),
    .rdata (macro_rdata[1][1][1])
  );

  cfo_sram_256x64 u_bank1_g2_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][2]),
    .we    (wr_valid),
    .addr  (macro_addr[2]),
    .wdata (wr_word[128 +: 64]),
    .rdata (macro_rdata[1][2][0])
  );

  cfo_sram_256x64 u_bank1_g2_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][2]),
    .we    (wr_valid),
    .addr  (macro_addr[2]),
    .wdata (wr_word[384 +: 64]),
    .rdata (macro_rdata[1][2][1])
  );

  cfo_sram_256x64 u_bank1_g3_b0 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][3]),
    .we    (wr_valid),
    .addr  (macro_addr[3]),
    .wdata (wr_word[192 +: 64]),
    .rdata (macro_rdata[1][3][0])
  );

  cfo_sram_256x64 u_bank1_g3_b1 (
    .clk   (clk_dsp),
    .ce    (macro_ce[1][3]),
    .we    (wr_valid),
    .addr  (macro_addr[3]),
    .wdata (wr_word[448 +: 64]),
    .rdata (macro_rdata[1][3][1])
  );

  // READ REGISTER AND READ BUS

  // The read register is loaded only in the cycle after a read, because the
  // next write slot changes the macro output again.
  for (genvar group = 0; group < 4; group++) begin : gen_read
    always_ff @(posedge clk_dsp) begin
      if (word_load[group]) begin
        read_data[group][0] <= read_bank[group] ? macro_rdata[1][group][0] : macro_rdata[0][group][0];
        read_data[group][1] <= read_bank[group] ? macro_rdata[1][group][1] : macro_rdata[0][group][1];
      end
    end

    always_ff @(posedge clk_dsp) begin
      rd_beat[64 * group +: 64] <= first_beat[group] ? read_data[group][0] : read_data[group][1];
    end
  end

  always_ff @(posedge clk_dsp) begin
    rd_beat_time <= beat_time - 20'(label_lag);
  end

  // CHECKS

  slots_apart: assert property (@(posedge clk_dsp) disable iff (reset_dsp_buffer !== 1'b0) !(wr_valid && (|read_slot)));

endmodule
