// Frequency word loader with the coarse-word queue and the combined-word register.
module cfo_derotator_loader #(
  parameter int HYPOTHESES = 16
) (
  input  logic        clk_dsp,
  input  logic        reset_dsp,
  input  logic        reset_h,                // clk_h leaf, read at clk_h edges
  input  logic        h_phase,
  input  logic [19:0] rd_beat_time,
  input  logic        cw_valid,
  input  logic [23:0] cw_word,
  input  logic [22:0] cw_pos,
  input  logic [1:0]  cw_pilots,
  input  logic [3:0]  cw_slot,
  input  logic [11:0] cw_length,
  input  logic [7:0]  cw_onu,
  input  logic [3:0]  cw_tag,
  input  logic        fw_valid,
  input  logic [23:0] fw_word,
  input  logic [3:0]  fw_tag,
  input  logic        dec_valid,
  input  logic [22:0] dec_start,
  input  logic [11:0] dec_length,
  output logic        sq_valid,
  output logic [3:0]  sq_index,
  output logic [22:0] sq_pos,
  output logic [3:0]  sq_slot,
  input  logic        sq_done,
  input  logic [3:0]  sq_done_index,
  input  logic [22:0] sq_done_pos,
  input  logic        sq_missed,
  output logic        coarse_load,
  output logic [23:0] coarse_word,
  output logic [23:0] coarse_times3,
  output logic [23:0] coarse_times5,
  output logic [23:0] coarse_times7,
  output logic        fine_load,
  output logic [23:0] fine_word,
  output logic [23:0] fine_times3,
  output logic [23:0] fine_times5,
  output logic [23:0] fine_times7,
  output logic        bs_valid,
  output logic [19:0] bs_beat,
  output logic [22:0] bs_pos,
  output logic [1:0]  bs_pilots,
  output logic [3:0]  bs_slot,
  output logic [11:0] bs_length,
  output logic [7:0]  bs_onu,
  output logic [3:0]  bs_tag,
  output logic        bs_orphan,
  output logic        bs_missed,
  output logic        combined_late
);

  // Beat comparisons are modulo 2^20. A mark counts as reached from the beat itself until
  // half the range later, so a load that comes late still happens.
  function automatic logic reached(input logic [19:0] beat, input logic [19:0] mark);
    return 20'(beat - mark) < 20'h80000;
  endfunction

  // Every effect beat below is kept minus 3. A flag computed while rd_beat_time is b - 3
  // fires in the cycle in which the accumulator steps to beat b.

  // COARSE-WORD QUEUE

  localparam int DEPTH = 16;

  logic [23:0]      entry_word [DEPTH];
  logic [22:0]      entry_pos [DEPTH];
  logic [1:0]       entry_pilots [DEPTH];
  logic [3:0]       entry_slot [DEPTH];
  logic [11:0]      entry_length [DEPTH];
  logic [7:0]       entry_onu [DEPTH];
  logic [3:0]       entry_tag [DEPTH];
  logic [DEPTH-1:0] entry_orphan;
  logic [DEPTH-1:0] entry_searched;
  logic [DEPTH-1:0] entry_missed;
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       count;
  logic             push;
  logic             pop;
  logic             mark_orphan;

  assign push = h_phase && cw_valid && !reset_dsp;
  assign pop = coarse_load;
  assign mark_orphan = h_phase && reset_h;

  // The pilot search writes s_r over s_w. A push meets a write-back on one entry only when 16
  // entries wait unsearched, which would already overflow the queue.
  always_ff @(posedge clk_dsp) begin
    if (push) begin
      entry_pos[write_index] <= cw_pos;
    end else if (sq_done) begin
      entry_pos[sq_done_index] <= sq_done_pos;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (push) begin
      entry_word[write_index] <= cw_word;
      entry_pilots[write_index] <= cw_pilots;
      entry_slot[write_index] <= cw_slot;
      entry_length[write_index] <= cw_length;
      entry_onu[write_index] <= cw_onu;
      entry_tag[write_index] <= cw_tag;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      entry_orphan <= '0;
      entry_searched <= '0;
      entry_missed <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
      for (int index = 0; index < DEPTH; index++) begin
        if (push && write_index == 4'(index)) begin
          entry_orphan[index] <= 1'b0;
        end else if (mark_orphan) begin
          entry_orphan[index] <= 1'b1;
        end
        if (push && write_index == 4'(index)) begin
          entry_searched[index] <= 1'b0;
          entry_missed[index] <= 1'b0;
        end else if (sq_done && sq_done_index == 4'(index)) begin
          entry_searched[index] <= 1'b1;
          entry_missed[index] <= sq_missed;
        end
      end
    end
  end

  // PILOT SEARCH

  // The search takes the entries in queue order, oldest unsearched first.
  logic [3:0] search_index;
  logic [4:0] unsearched;

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      search_index <= '0;
      unsearched <= '0;
    end else begin
      if (sq_done) begin
        search_index <= search_index + 4'd1;
      end
      unsearched <= unsearched + 5'(push) - 5'(sq_done);
    end
  end

  assign sq_valid = unsearched != '0 && !reset_dsp;
  assign sq_index = search_index;
  assign sq_pos = entry_pos[search_index];
  assign sq_slot = entry_slot[search_index];

  // HEAD OF THE QUEUE

  logic [23:0] head_word;
  logic [19:0] head_effect;
  logic [19:0] head_start;
  logic        head_searched;
  logic [1:0]  head_age;

  // floor((s_r - HYPOTHESES - 8) / 8) - 3, taken once the entry is searched or missed
  assign head_start = 20'((entry_pos[read_index] - 23'(HYPOTHESES + 32)) >> 3);

  always_ff @(posedge clk_dsp) begin
    head_word <= entry_word[read_index];
    head_effect <= head_start;
    head_searched <= entry_searched[read_index];
    coarse_times3 <= head_word + {head_word[22:0], 1'b0};
    coarse_times5 <= head_word + {head_word[21:0], 2'b00};
    coarse_times7 <= {head_word[20:0], 3'b000} - head_word;
  end

  assign coarse_word = head_word;

  // The head registers follow a new head one cycle later and the products two cycles later.
  // The age holds the due flag back until both have settled.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp || pop || (push && count == '0)) begin
      head_age <= '0;
    end else if (head_age != 2'd2) begin
      head_age <= head_age + 2'd1;
    end
  end

  // DECISION

  logic        decision_new;
  logic [22:0] decision_start;
  logic [11:0] decision_length;
  logic [19:0] payload_end;

  always_ff @(posedge clk_dsp) begin
    decision_start <= dec_start;
    decision_length <= dec_length;
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      decision_new <= 1'b0;
    end else begin
      decision_new <= dec_valid;
    end
  end

  // floor((u + 32 length - 1) / 8) + 1 - 3
  assign payload_end = 20'((decision_start + 23'({decision_length, 5'b00000}) - 23'd17) >> 3);

  // COARSE LOAD

  logic [19:0] bound_beat;
  logic        bound_valid;
  logic        bound_reached;
  logic        coarse_due;

  assign bound_reached = reached(rd_beat_time, bound_beat);

  always_ff @(posedge clk_dsp) begin
    if (decision_new) begin
      bound_beat <= payload_end;
    end
  end

  // The bound is dropped once passed, so an old payload end cannot wrap into the future.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      bound_valid <= 1'b0;
    end else if (decision_new) begin
      bound_valid <= 1'b1;
    end else if (bound_reached) begin
      bound_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      coarse_due <= 1'b0;
    end else begin
      coarse_due <= count != '0
                    && head_age != '0
                    && head_searched
                    && !coarse_due
                    && reached(rd_beat_time, head_effect)
                    && (!bound_valid || bound_reached);
    end
  end

  assign coarse_load = coarse_due;

  // BURST START

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      bs_valid <= 1'b0;
    end else begin
      bs_valid <= coarse_load;
    end
  end

  // The read index has been still for at least two cycles when a word loads. A load while the
  // clk_h leaf is asserted is orphan, because the queue marks its entries only at clk_h edges.
  always_ff @(posedge clk_dsp) begin
    if (coarse_load) begin
      bs_beat <= rd_beat_time + 20'd2;
      bs_pos <= entry_pos[read_index];
      bs_pilots <= entry_pilots[read_index];
      bs_slot <= entry_slot[read_index];
      bs_length <= entry_length[read_index];
      bs_onu <= entry_onu[read_index];
      bs_tag <= entry_tag[read_index];
      bs_orphan <= entry_orphan[read_index] || reset_h;
      bs_missed <= entry_missed[read_index];
    end
  end

  // COMBINED-WORD REGISTER

  logic [19:0] fine_effect;
  logic        decision_open;
  logic        fine_due;
  logic        fine_held;
  logic [3:0]  fine_tag;
  logic        capture;
  logic        capture_open;

  assign capture = h_phase && fw_valid && !reset_dsp;
  assign capture_open = decision_open && !fine_due;

  always_ff @(posedge clk_dsp) begin
    if (decision_new) begin
      fine_effect <= decision_start[22:3] - 20'd3;
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      decision_open <= 1'b0;
      fine_due <= 1'b0;
    end else begin
      if (decision_new) begin
        decision_open <= 1'b1;
      end else if (fine_due) begin
        decision_open <= 1'b0;
      end
      fine_due <= decision_open && !fine_due && reached(rd_beat_time, fine_effect);
    end
  end

  always_ff @(posedge clk_dsp) begin
    if (capture) begin
      fine_word <= fw_word;
      fine_tag <= fw_tag;
    end
  end

  // The products of the held word are formed as it loads, since a word taken in the cycle
  // before its effect beat must still load. The NCO registers them.
  assign fine_times3 = fine_word + {fine_word[22:0], 1'b0};
  assign fine_times5 = fine_word + {fine_word[21:0], 2'b00};
  assign fine_times7 = {fine_word[20:0], 3'b000} - fine_word;

  // A word for a beat already passed, or with no decision, is dropped. At its effect beat the
  // held word loads, unless a coarse word takes that beat.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      fine_held <= 1'b0;
      combined_late <= 1'b0;
    end else begin
      if (capture && capture_open) begin
        fine_held <= 1'b1;
      end else if (fine_due) begin
        fine_held <= 1'b0;
      end
      combined_late <= (capture && !capture_open) || (fine_due && fine_held && coarse_due);
    end
  end

  assign fine_load = fine_due && fine_held && !coarse_due;

  // LOOP CHECK

  // Bookkeeping for the assertions only. A burst is checked when its decision comes after its
  // own coarse load and it is neither orphan, missed by the pilot search nor loaded over an
  // undecided burst (overrun). A clk_h reset orphans the burst in progress and ends every check,
  // since no combined word follows it.
  logic        check_loaded;
  logic        check_decided;
  logic        check_orphan;
  logic        check_overrun;
  logic        check_missed;
  logic [3:0]  check_tag;
  logic        check_armed;
  logic        check_awaiting;
  logic [19:0] check_deadline;
  logic [19:0] last_pilot_beat;
  logic        deadline_reached;

  assign last_pilot_beat = 20'((decision_start - 23'd193) >> 3);
  assign deadline_reached = reached(rd_beat_time, check_deadline);

  // The word holding the last pilot is read from its macro 2 cycles (even beat) or 3 cycles
  // (odd beat) before that beat is on rd_beat, so 24 cycles after the read the read bus shows
  // beat b + 22 or b + 21.
  always_ff @(posedge clk_dsp) begin
    if (reset_dsp) begin
      check_loaded <= 1'b0;
      check_decided <= 1'b0;
      check_orphan <= 1'b0;
      check_overrun <= 1'b0;
      check_missed <= 1'b0;
      check_tag <= '0;
      check_armed <= 1'b0;
      check_awaiting <= 1'b0;
      check_deadline <= '0;
    end else begin
      if (coarse_load) begin
        check_loaded <= 1'b1;
        check_decided <= 1'b0;
        check_orphan <= entry_orphan[read_index] || reset_h;
        check_overrun <= check_loaded && !check_decided;
        check_missed <= entry_missed[read_index];
        check_tag <= entry_tag[read_index];
      end else if (reset_h) begin
        check_orphan <= 1'b1;
      end
      if (decision_new) begin
        check_decided <= 1'b1;
        if (check_loaded && !check_decided && !check_orphan && !check_overrun && !check_missed && !reset_h) begin
          check_armed <= 1'b1;
          check_awaiting <= 1'b1;
          check_deadline <= last_pilot_beat + (last_pilot_beat[0] ? 20'd21 : 20'd22);
        end
      end else begin
        if (check_armed && deadline_reached) begin
          check_armed <= 1'b0;
        end
        if (fine_due) begin
          check_awaiting <= 1'b0;
        end
      end
      if (reset_h) begin
        check_armed <= 1'b0;
        check_awaiting <= 1'b0;
      end
    end
  end

  combined_word_in_time: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp !== 1'b0)
    check_armed && deadline_reached |-> fine_held
  ) else $error("combined word not held 24 cycles after the macro read of the last pilot");

  combined_word_on_effect_beat: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp !== 1'b0)
    check_awaiting && fine_due |-> fine_load && fine_tag == check_tag
  ) else $error("combined word did not load at its effect beat");

  // s_r lies at most 8 symbols before s_w, so the effect beat of a searched entry is at most
  // one beat before the one that its s_w gives.
  search_before_effect_beat: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp !== 1'b0)
    count != '0 && head_age != '0 && !head_searched |-> !reached(rd_beat_time, head_effect - 20'd1)
  ) else $error("pilot search of the head entry not done before its effect beat");

  search_write_back: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp !== 1'b0)
    sq_done |-> unsearched != '0 && sq_done_index == search_index && !entry_searched[sq_done_index]
  ) else $error("pilot search wrote back an entry other than the oldest unsearched one");

  coarse_queue_room: assert property (
    @(posedge clk_dsp) disable iff (reset_dsp !== 1'b0)
    push |-> count < 5'(DEPTH) || pop
  ) else $error("coarse-word queue overflow");

endmodule
