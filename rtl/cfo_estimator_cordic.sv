// Shared CORDIC pipeline of the estimator with separate fine and coarse exits.
module cfo_estimator_cordic #(
  parameter int FIELDS = 49
) (
  input  logic               clk_h,
  input  logic               reset,
  input  logic               flush,

  input  logic               fine_valid,
  input  logic signed [17:0] fine_re,
  input  logic signed [17:0] fine_im,
  input  logic [3:0]         fine_tag,
  input  logic               fine_overrun,
  input  logic [3:0]         fine_hypothesis,

  input  logic               coarse_valid,
  input  logic signed [17:0] coarse_re,
  input  logic signed [17:0] coarse_im,
  input  logic [3:0]         coarse_tag,
  input  logic [1:0]         coarse_lag,
  input  logic [FIELDS-1:0]  coarse_fields,
  output logic               coarse_accept,

  output logic               entry_fine,
  output logic [3:0]         entry_tag,
  input  logic               entry_accept,

  output logic [3:0]         lookup_tag,
  input  logic [15:0]        lookup_angle,
  input  logic [1:0]         lookup_lag,
  input  logic [1:0]         lookup_pilots,

  output logic               fine_stage_busy,
  output logic               fine_done,
  output logic               fine_aborted,
  output logic [23:0]        fine_word,
  output logic [3:0]         fine_exit_tag,
  output logic [3:0]         fine_exit_hypothesis,

  output logic               coarse_exit,
  output logic [3:0]         coarse_exit_tag,
  output logic [15:0]        coarse_exit_angle,
  output logic               coarse_done,
  output logic [23:0]        coarse_word,
  output logic [3:0]         coarse_tag_out,
  output logic [FIELDS-1:0]  coarse_fields_out
);

  // Coarse requests carry the lag code and the burst fields, and fine
  // requests the overrun flag and the hypothesis in the low bits.
  localparam int META = FIELDS + 2;

  // WORD SCALING
  function automatic logic [23:0] coarse_scale(input logic [15:0] angle, input logic [1:0] lag);
    logic signed [23:0] wide;
    wide = 24'(signed'(angle));
    return wide <<< (3'd5 - 3'(lag));
  endfunction

  function automatic logic [23:0] fine_scale(input logic [15:0] angle, input logic [1:0] pilots);
    logic signed [23:0] wide;
    wide = 24'(signed'(angle));
    case (pilots)
      2'd0: return wide <<< 2;
      2'd1: return wide <<< 1;
      default: return wide;
    endcase
  endfunction

  // ENTRY
  // fv_* comes from a clk_dsp register, and a path from it is timed at one
  // clk_dsp period, so only the selection and the pre-fold lie before the
  // entry register. An offered fine vector takes the entry, and a waiting
  // coarse request goes in the next free cycle. The fine vector goes on when
  // its tag is accepted, which keeps the table lookup off the entry mux.
  logic signed [17:0] select_re;
  logic signed [17:0] select_im;
  logic        [17:0] fold_x;
  logic signed [18:0] fold_y;
  logic               fold_flag;
  logic               entry_valid;
  logic [META-1:0]    entry_meta;
  logic        [17:0] entry_x;         // 0 to 2^17 after the pre-fold
  logic signed [18:0] entry_y;
  logic               entry_fold;

  assign coarse_accept = coarse_valid && !fine_valid;
  assign select_re = fine_valid ? fine_re : coarse_re;
  assign select_im = fine_valid ? fine_im : coarse_im;

  cfo_estimator_fold u_fold (
    .x_in   (select_re),
    .y_in   (select_im),
    .x_out  (fold_x),
    .y_out  (fold_y),
    .folded (fold_flag)
  );

  always_ff @(posedge clk_h) begin
    if (reset || flush) begin
      entry_valid <= 1'b0;
      entry_fine <= 1'b0;
    end else begin
      entry_valid <= fine_valid || coarse_valid;
      entry_fine <= fine_valid;
    end
  end

  always_ff @(posedge clk_h) begin
    entry_x <= fold_x;
    entry_y <= fold_y;
    entry_fold <= fold_flag;
    entry_tag <= fine_valid ? fine_tag : coarse_tag;
    entry_meta <= fine_valid ? META'({fine_hypothesis, fine_overrun}) : {coarse_fields, coarse_lag};
  end

  // STAGE REGISTERS
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic               fine_1;
  logic               fine_2;
  logic [3:0]         tag_1;
  logic [3:0]         tag_2;
  logic [3:0]         tag_3;
  logic [3:0]         tag_4;
  logic [3:0]         tag_5;
  logic [META-1:0]    meta_1;
  logic [META-1:0]    meta_2;
  logic [META-1:0]    meta_3;
  logic [META-1:0]    meta_4;
  logic [META-1:0]    meta_5;
  logic signed [20:0] x_1;
  logic signed [20:0] x_2;
  logic signed [20:0] x_3;
  logic signed [20:0] x_4;
  logic signed [20:0] y_1;
  logic signed [20:0] y_2;
  logic signed [20:0] y_3;
  logic signed [20:0] y_4;
  logic               y_negative_5;
  logic        [15:0] z_1;
  logic        [15:0] z_2;
  logic        [15:0] z_3;
  logic        [15:0] z_4;
  logic        [15:0] z_5;

  // ROTATIONS
  logic signed [20:0] x_after_2;
  logic signed [20:0] y_after_2;
  logic        [15:0] z_after_2;
  logic signed [20:0] x_after_5;
  logic signed [20:0] y_after_5;
  logic        [15:0] z_after_5;
  logic signed [20:0] x_after_7;
  logic signed [20:0] y_after_7;
  logic        [15:0] z_after_7;
  logic signed [20:0] x_after_10;
  logic signed [20:0] y_after_10;
  logic        [15:0] z_after_10;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] y_after_13;       // only the sign is read
  /* verilator lint_on UNUSEDSIGNAL */
  logic        [15:0] z_after_13;

  cfo_estimator_rotations #(
    .FIRST (0),
    .COUNT (3)
  ) u_stage_1 (
    .x_in  (21'(entry_x)),
    .y_in  (21'(entry_y)),
    .z_in  (entry_fold ? 16'h8000 : 16'h0000),
    .x_out (x_after_2),
    .y_out (y_after_2),
    .z_out (z_after_2)
  );

  cfo_estimator_rotations #(
    .FIRST (3),
    .COUNT (3)
  ) u_stage_2 (
    .x_in  (x_1),
    .y_in  (y_1),
    .z_in  (z_1),
    .x_out (x_after_5),
    .y_out (y_after_5),
    .z_out (z_after_5)
  );

  cfo_estimator_rotations #(
    .FIRST (6),
    .COUNT (2)
  ) u_stage_3 (
    .x_in  (x_2),
    .y_in  (y_2),
    .z_in  (z_2),
    .x_out (x_after_7),
    .y_out (y_after_7),
    .z_out (z_after_7)
  );

  cfo_estimator_rotations #(
    .FIRST (8),
    .COUNT (3)
  ) u_stage_4 (
    .x_in  (x_3),
    .y_in  (y_3),
    .z_in  (z_3),
    .x_out (x_after_10),
    .y_out (y_after_10),
    .z_out (z_after_10)
  );

  // The x of rotation 13 is never read, since rotation 14 needs only the sign of y.
  /* verilator lint_off PINCONNECTEMPTY */
  cfo_estimator_rotations #(
    .FIRST (11),
    .COUNT (3)
  ) u_stage_5 (
    .x_in  (x_4),
    .y_in  (y_4),
    .z_in  (z_4),
    .x_out (),
    .y_out (y_after_13),
    .z_out (z_after_13)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // STAGE CONTROL
  always_ff @(posedge clk_h) begin
    if (reset || flush) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      fine_1 <= 1'b0;
      fine_2 <= 1'b0;
    end else begin
      valid_1 <= entry_valid && (!entry_fine || entry_accept);
      valid_2 <= valid_1;
      valid_3 <= valid_2 && !fine_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      fine_1 <= entry_fine;
      fine_2 <= fine_1;
    end
  end

  // STAGE DATA
  always_ff @(posedge clk_h) begin
    tag_1 <= entry_tag;
    meta_1 <= entry_meta;
    x_1 <= x_after_2;
    y_1 <= y_after_2;
    z_1 <= z_after_2;
    tag_2 <= tag_1;
    meta_2 <= meta_1;
    x_2 <= x_after_5;
    y_2 <= y_after_5;
    z_2 <= z_after_5;
    tag_3 <= tag_2;
    meta_3 <= meta_2;
    x_3 <= x_after_7;
    y_3 <= y_after_7;
    z_3 <= z_after_7;
    tag_4 <= tag_3;
    meta_4 <= meta_3;
    x_4 <= x_after_10;
    y_4 <= y_after_10;
    z_4 <= z_after_10;
    tag_5 <= tag_4;
    meta_5 <= meta_4;
    y_negative_5 <= y_after_13[20];
    z_5 <= z_after_13;
  end

  assign fine_stage_busy = valid_1 && fine_1;

  // STAGE 3, FINE EXIT
  // The fine exit shares the stage 3 registers, which load every cycle.
  logic fine_in_stage;

  assign lookup_tag = tag_2;
  assign fine_in_stage = valid_2 && fine_2;

  always_ff @(posedge clk_h) begin
    if (reset || flush) begin
      fine_done <= 1'b0;
      fine_aborted <= 1'b0;
    end else begin
      fine_done <= fine_in_stage && !meta_2[0];
      fine_aborted <= fine_in_stage && meta_2[0];
    end
  end

  always_ff @(posedge clk_h) begin
    fine_word <= coarse_scale(lookup_angle, lookup_lag) + fine_scale(z_after_7, lookup_pilots);
  end

  assign fine_exit_tag = tag_3;
  assign fine_exit_hypothesis = meta_3[4:1];

  // STAGE 6, COARSE EXIT
  // A_14 is 1, and A_15 rounds to zero, so rotation 15 is left out.
  logic [15:0] coarse_angle;

  assign coarse_angle = y_negative_5 ? z_5 - 16'd1 : z_5 + 16'd1;
  assign coarse_exit = valid_5;
  assign coarse_exit_tag = tag_5;
  assign coarse_exit_angle = coarse_angle;

  always_ff @(posedge clk_h) begin
    if (reset || flush) begin
      coarse_done <= 1'b0;
    end else begin
      coarse_done <= valid_5;
    end
  end

  // Bits 1:0 of a coarse word are zero and bits 23:21 copy bit 20.
  logic [20:2] coarse_word_kept;

  assign coarse_word = {{3{coarse_word_kept[20]}}, coarse_word_kept, 2'b00};

  always_ff @(posedge clk_h) begin
    coarse_word_kept <= coarse_scale(coarse_angle, meta_5[1:0])[20:2];
    coarse_tag_out <= tag_5;
    coarse_fields_out <= meta_5[META-1:2];
  end

endmodule
