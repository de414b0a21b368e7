// Estimator on clk_h that turns plateau and fine vectors into frequency words and MAC reports.
module cfo_estimator (
  input  logic        clk_h,
  input  logic        reset_h_estimator,
  input  logic        reset_dsp_estimator,   // clk_dsp leaf, sampled at clk_h edges

  input  logic        i_mac_desc_valid,
  input  logic [63:0] i_mac_desc_data,
  output logic        o_mac_desc_ready,
  output logic        o_mac_rpt_valid,
  output logic [63:0] o_mac_rpt_data,
  input  logic        i_mac_rpt_ready,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] beat_time,         // bits 16:0 make the timestamp
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        ev_valid,
  input  logic [22:0] ev_pos,
  input  logic [23:0] ev_vec_re,
  input  logic [23:0] ev_vec_im,
  input  logic [1:0]  ev_lag,

  input  logic        fv_valid,
  input  logic [17:0] fv_re,
  input  logic [17:0] fv_im,
  input  logic [3:0]  fv_tag,
  input  logic        fv_overrun,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  fv_hypothesis,     // reported modulo 16
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        cw_valid,
  output logic [23:0] cw_word,
  output logic [22:0] cw_pos,
  output logic [1:0]  cw_pilots,
  output logic [3:0]  cw_slot,
  output logic [11:0] cw_length,
  output logic [7:0]  cw_onu,
  output logic [3:0]  cw_tag,

  output logic        fw_valid,
  output logic [23:0] fw_word,
  output logic [3:0]  fw_tag,

  input  logic [3:0]  cfg_retire_margin,
  input  logic        onu_ring_req,
  input  logic        onu_ring_write,
  input  logic [7:0]  onu_ring_addr,
  input  logic [31:0] onu_ring_wdata,
  output logic        onu_ring_ack,
  output logic [31:0] onu_ring_rdata,

  output logic        dropped_plateau,
  output logic        event_overflow
);

  localparam int TAGS = 16;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_NO_BURST = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  logic reset;

  assign reset = reset_h_estimator;

  // TIMESTAMP
  // The sample taken at a clk_h edge holds beat 2t - 1 during clk_h cycle t.
  logic [16:0] beat_sample;
  logic [15:0] timestamp;

  always_ff @(posedge clk_h) begin
    beat_sample <= beat_time[16:0];
  end

  assign timestamp = beat_sample[16:1] + 16'(beat_sample[0]);

  // CLK_DSP RESET
  logic dsp_in_reset;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      dsp_in_reset <= 1'b0;
    end else begin
      dsp_in_reset <= reset_dsp_estimator;
    end
  end

  // DESCRIPTOR INPUT
  logic        desc_transfer;
  logic        desc_ready;
  logic        desc_in_valid;
  logic [63:0] desc_in;

  assign o_mac_desc_ready = desc_ready && !reset;
  assign desc_transfer = i_mac_desc_valid && o_mac_desc_ready;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      desc_in_valid <= 1'b0;
    end else begin
      desc_in_valid <= desc_transfer;
    end
  end

  always_ff @(posedge clk_h) begin
    desc_in <= i_mac_desc_data;
  end

  // DESCRIPTOR CHECK
  logic [7:0]  desc_onu;
  logic [15:0] desc_start;
  logic [7:0]  desc_tolerance;
  logic [3:0]  desc_slot;
  logic [1:0]  desc_pilots;
  logic [11:0] desc_length;
  logic [13:0] desc_reserved;
  logic [15:0] desc_low;
  logic [15:0] desc_high;
  logic        previous_valid;
  logic [15:0] previous_end;
  logic [15:0] order_gap;
  logic        field_error;
  logic        order_error;
  logic        desc_accept;
  logic        error_push;

  assign desc_onu = desc_in[7:0];
  assign desc_start = desc_in[23:8];
  assign desc_tolerance = desc_in[31:24];
  assign desc_slot = desc_in[35:32];
  assign desc_pilots = desc_in[37:36];
  assign desc_length = desc_in[49:38];
  assign desc_reserved = desc_in[63:50];

  assign desc_low = desc_start - 16'(desc_tolerance);
  assign desc_high = desc_start + 16'(desc_tolerance);
  assign order_gap = desc_low - previous_end;

  assign field_error = desc_pilots == 2'd3
                    || desc_length == 12'd0
                    || desc_reserved != 14'd0
                    || (desc_pilots == 2'd2 && desc_slot > 4'd12);
  assign order_error = previous_valid && (order_gap[15] || order_gap == 16'd0);
  assign desc_accept = desc_in_valid && !field_error && !order_error;
  assign error_push = desc_in_valid && (field_error || order_error);

  // PREVIOUS WINDOW
  // The previous window is forgotten 2^14 cycles after its end, so that an
  // idle link cannot wrap the signed compare into a false order error.
  logic [1:0] since_previous;

  assign since_previous = 2'((timestamp - previous_end) >> 14);

  always_ff @(posedge clk_h) begin
    if (reset) begin
      previous_valid <= 1'b0;
    end else if (desc_accept) begin
      previous_valid <= 1'b1;
    end else if (since_previous == 2'b01) begin
      previous_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (desc_accept) begin
      previous_end <= desc_high;
    end
  end

  // DESCRIPTOR QUEUE
  logic        desc_pop;
  logic [49:0] desc_head;
  logic        desc_head_valid;
  logic [3:0]  desc_count;
  logic [15:0] head_low;
  logic [7:0]  head_tolerance;
  logic [15:0] head_high;
  logic [7:0]  head_onu;
  logic [3:0]  head_slot;
  logic [1:0]  head_pilots;
  logic [11:0] head_length;

  cfo_estimator_fifo #(
    .DEPTH (8),
    .WIDTH (50)
  ) u_descriptor_queue (
    .clk_h      (clk_h),
    .reset      (reset),
    .flush      (1'b0),
    .push       (desc_accept),
    .push_data  ({desc_length, desc_pilots, desc_slot, desc_onu, desc_tolerance, desc_low}),
    .pop        (desc_pop),
    .head       (desc_head),
    .head_valid (desc_head_valid),
    .count      (desc_count)
  );

  assign head_low = desc_head[15:0];
  assign head_tolerance = desc_head[23:16];
  assign head_onu = desc_head[31:24];
  assign head_slot = desc_head[35:32];
  assign head_pilots = desc_head[37:36];
  assign head_length = desc_head[49:38];
  assign head_high = head_low + {7'd0, head_tolerance, 1'b0};

  // EVENT QUEUE
  // A new event fits into a full queue only when the oldest leaves in the same cycle.
  logic        event_push;
  logic        event_pop;
  logic        event_lost;
  logic [72:0] event_head;
  logic        event_head_valid;
  logic [2:0]  event_count;
  logic [22:0] head_pos;
  logic [23:0] head_re;
  logic [23:0] head_im;
  logic [1:0]  head_lag;

  assign event_push = ev_valid && !dsp_in_reset && (event_count != 3'd4 || event_pop);
  assign event_lost = ev_valid && !dsp_in_reset && event_count == 3'd4 && !event_pop;

  cfo_estimator_fifo #(
    .DEPTH (4),
    .WIDTH (73)
  ) u_event_queue (
    .clk_h      (clk_h),
    .reset      (reset),
    .flush      (dsp_in_reset),
    .push       (event_push),
    .push_data  ({ev_lag, ev_vec_im, ev_vec_re, ev_pos}),
    .pop        (event_pop),
    .head       (event_head),
    .head_valid (event_head_valid),
    .count      (event_count)
  );

  assign head_pos = event_head[22:0];
  assign head_re = event_head[46:23];
  assign head_im = event_head[70:47];
  assign head_lag = event_head[72:71];

  // PAIRING
  logic rule_drop;
  logic rule_pair;
  logic rule_retire;

  cfo_estimator_pairing u_pairing (
    .event_valid      (event_head_valid),
    .event_time       (head_pos[19:4]),
    .descriptor_valid (desc_head_valid),
    .window_low       (head_low),
    .window_high      (head_high),
    .timestamp        (timestamp),
    .retire_margin    (cfg_retire_margin),
    .drop             (rule_drop),
    .pair             (rule_pair),
    .retire           (rule_retire)
  );

  // TAKE GATING
  // A take reads the ONU table, which a combined word writes first. A pair
  // needs an empty coarse request register, and a retire the no-burst report
  // holder. The pair waits rather than look at the entry, because fv_valid
  // decides the entry and is timed at one clk_dsp period.
  logic       table_write;
  logic       coarse_pending;
  logic       coarse_accept;
  logic       take_valid;
  logic       take_pair;
  logic       retire_hold_valid;
  logic       drop_go;
  logic       pair_go;
  logic       retire_go;
  logic       take_go;
  logic [3:0] free_tag;
  logic       tag_available;

  assign drop_go = rule_drop && !dsp_in_reset;
  assign pair_go = rule_pair && !table_write && !dsp_in_reset && !coarse_pending;
  assign retire_go = rule_retire && !table_write && !retire_hold_valid && !(take_valid && !take_pair);
  assign take_go = (pair_go || retire_go) && !reset;
  assign event_pop = drop_go || pair_go;
  assign desc_pop = pair_go || retire_go;

  // TABLE OF BURSTS IN FLIGHT
  logic        burst_busy        [TAGS];
  logic        burst_armed       [TAGS];
  logic        burst_abort       [TAGS];
  logic [7:0]  burst_onu         [TAGS];
  logic [1:0]  burst_pilots      [TAGS];
  logic [23:0] burst_previous    [TAGS];
  logic        burst_previous_ok [TAGS];
  logic [15:0] burst_angle       [TAGS];
  logic [1:0]  burst_lag         [TAGS];

  always_comb begin
    free_tag = 4'd0;
    tag_available = 1'b0;
    for (int k = TAGS - 1; k >= 0; k--) begin
      if (!burst_busy[k]) begin
        free_tag = 4'(k);
        tag_available = 1'b1;
      end
    end
  end

  // TAKE STAGE
  // The ONU table answers one cycle after the take.
  logic [3:0]  take_tag;
  logic [7:0]  take_onu;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] table_rdata;         // bits 31:24 are replaced by the valid bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] table_word;          // entry as read, 0 while its valid bit is clear
  logic        table_word_valid;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      take_valid <= 1'b0;
    end else begin
      take_valid <= take_go;
    end
  end

  always_ff @(posedge clk_h) begin
    take_pair <= pair_go;
    take_tag <= free_tag;
    take_onu <= head_onu;
  end

  // NO-BURST REPORT HOLDER
  logic        retire_push;
  logic [7:0]  retire_onu;
  logic [23:0] retire_previous;
  logic        retire_previous_ok;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      retire_hold_valid <= 1'b0;
    end else if (take_valid && !take_pair) begin
      retire_hold_valid <= 1'b1;
    end else if (retire_push) begin
      retire_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_h) begin
    if (take_valid && !take_pair) begin
      retire_onu <= take_onu;
      retire_previous <= table_word;
      retire_previous_ok <= table_word_valid;
    end
  end

  // COARSE REQUEST
  logic signed [17:0] norm_re;
  logic signed [17:0] norm_im;
  logic signed [17:0] coarse_re;
  logic signed [17:0] coarse_im;
  logic [3:0]         coarse_tag;
  logic [1:0]         coarse_lag;
  logic [48:0]        coarse_fields;

  cfo_estimator_norm u_norm (
    .re_in  (head_re),
    .im_in  (head_im),
    .re_out (norm_re),
    .im_out (norm_im)
  );

  always_ff @(posedge clk_h) begin
    if (reset || dsp_in_reset) begin
      coarse_pending <= 1'b0;
    end else if (pair_go) begin
      coarse_pending <= 1'b1;
    end else if (coarse_accept) begin
      coarse_pending <= 1'b0;
    end
  end

  pair_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0)
    !(pair_go && coarse_pending));

  always_ff @(posedge clk_h) begin
    if (pair_go) begin
      coarse_re <= norm_re;
      coarse_im <= norm_im;
      coarse_tag <= free_tag;
      coarse_lag <= head_lag;
      coarse_fields <= {head_pos, head_slot, head_length, head_onu, head_pilots};
    end
  end

  // CORDIC
  logic        entry_fine;
  logic [3:0]  entry_tag;
  logic        fine_request;
  logic [3:0]  lookup_tag;
  logic        fine_stage_busy;
  logic        fine_done;
  logic        fine_aborted;
  logic [23:0] fine_word;
  logic [3:0]  fine_exit_tag;
  logic [3:0]  fine_exit_hypothesis;
  logic        coarse_exit;
  logic [3:0]  coarse_exit_tag;
  logic [15:0] coarse_exit_angle;
  logic        coarse_done;
  logic [23:0] coarse_word;
  logic [3:0]  coarse_tag_out;
  logic [48:0] coarse_fields_out;

  // A fine vector whose tag holds no coarse word is ignored.
  assign fine_request = entry_fine && burst_armed[entry_tag];

  cfo_estimator_cordic #(
    .FIELDS (49)
  ) u_cordic (
    .clk_h                (clk_h),
    .reset                (reset),
    .flush                (dsp_in_reset),
    .fine_valid           (fv_valid),
    .fine_re              (fv_re),
    .fine_im              (fv_im),
    .fine_tag             (fv_tag),
    .fine_overrun         (fv_overrun),
    .fine_hypothesis      (fv_hypothesis[3:0]),
    .coarse_valid         (coarse_pending),
    .coarse_re            (coarse_re),
    .coarse_im            (coarse_im),
    .coarse_tag           (coarse_tag),
    .coarse_lag           (coarse_lag),
    .coarse_fields        (coarse_fields),
    .coarse_accept        (coarse_accept),
    .entry_fine           (entry_fine),
    .entry_tag            (entry_tag),
    .entry_accept         (burst_armed[entry_tag]),
    .lookup_tag           (lookup_tag),
    .lookup_angle         (burst_angle[lookup_tag]),
    .lookup_lag           (burst_lag[lookup_tag]),
    .lookup_pilots        (burst_pilots[lookup_tag]),
    .fine_stage_busy      (fine_stage_busy),
    .fine_done            (fine_done),
    .fine_aborted         (fine_aborted),
    .fine_word            (fine_word),
    .fine_exit_tag        (fine_exit_tag),
    .fine_exit_hypothesis (fine_exit_hypothesis),
    .coarse_exit          (coarse_exit),
    .coarse_exit_tag      (coarse_exit_tag),
    .coarse_exit_angle    (coarse_exit_angle),
    .coarse_done          (coarse_done),
    .coarse_word          (coarse_word),
    .coarse_tag_out       (coarse_tag_out),
    .coarse_fields_out    (coarse_fields_out)
  );

  // WORD OUTPUTS
  assign cw_valid = coarse_done;
  assign cw_word = coarse_word;
  assign cw_tag = coarse_tag_out;
  assign cw_pilots = coarse_fields_out[1:0];
  assign cw_onu = coarse_fields_out[9:2];
  assign cw_length = coarse_fields_out[21:10];
  assign cw_slot = coarse_fields_out[25:22];
  assign cw_pos = coarse_fields_out[48:26];

  assign fw_valid = fine_done;
  assign fw_word = fine_word;
  assign fw_tag = fine_exit_tag;

  // ABORT SWEEP
  // While the clk_dsp leaf is seen, every burst in flight is marked, and the
  // marks leave one status 3 report a cycle when the report port is free.
  logic       fine_push;
  logic       sweep_valid;
  logic       sweep_push;
  logic [3:0] sweep_tag;

  assign fine_push = fine_done || fine_aborted;

  always_comb begin
    sweep_tag = 4'd0;
    sweep_valid = 1'b0;
    for (int k = TAGS - 1; k >= 0; k--) begin
      if (burst_abort[k]) begin
        sweep_tag = 4'(k);
        sweep_valid = 1'b1;
      end
    end
  end

  // TABLE CONTROL
  always_ff @(posedge clk_h) begin
    for (int k = 0; k < TAGS; k++) begin
      if (reset) begin
        burst_busy[k] <= 1'b0;
        burst_armed[k] <= 1'b0;
        burst_abort[k] <= 1'b0;
      end else begin
        if (pair_go && free_tag == 4'(k)) begin
          burst_busy[k] <= 1'b1;
        end else if ((fine_push && fine_exit_tag == 4'(k)) || (sweep_push && sweep_tag == 4'(k))) begin
          burst_busy[k] <= 1'b0;
        end

        if (dsp_in_reset || (fine_request && entry_tag == 4'(k))) begin
          burst_armed[k] <= 1'b0;
        end else if (coarse_exit && coarse_exit_tag == 4'(k)) begin
          burst_armed[k] <= 1'b1;
        end

        if (sweep_push && sweep_tag == 4'(k)) begin
          burst_abort[k] <= 1'b0;
        end else if (dsp_in_reset && burst_busy[k] && !(fine_push && fine_exit_tag == 4'(k))) begin
          burst_abort[k] <= 1'b1;
        end
      end
    end
  end

  // TABLE DATA
  always_ff @(posedge clk_h) begin
    for (int k = 0; k < TAGS; k++) begin
      if (pair_go && free_tag == 4'(k)) begin
        burst_onu[k] <= head_onu;
        burst_pilots[k] <= head_pilots;
        burst_lag[k] <= head_lag;
      end
      if (take_valid && take_pair && take_tag == 4'(k)) begin
        burst_previous[k] <= table_word;
        burst_previous_ok[k] <= table_word_valid;
      end
      if (coarse_exit && coarse_exit_tag == 4'(k)) begin
        burst_angle[k] <= coarse_exit_angle;
      end
    end
  end

  // REPORT SELECTION
  // Completed fine words and descriptor errors never wait, because the
  // descriptor ready is dropped ahead of every fine exit. No-burst and abort
  // reports wait in their holders.
  logic [3:0]  report_tag;
  logic [7:0]  report_onu;
  logic [1:0]  report_status;
  logic [23:0] report_word;
  logic [23:0] report_previous;
  logic        report_previous_ok;
  logic [3:0]  report_hypothesis;
  logic        report_push;
  logic        report_pop;

  assign retire_push = retire_hold_valid && !fine_push && !error_push;
  assign sweep_push = sweep_valid && !fine_push && !error_push && !retire_hold_valid;
  assign report_push = fine_push || error_push || retire_push || sweep_push;
  assign report_tag = fine_push ? fine_exit_tag : sweep_tag;

  always_comb begin
    report_onu = burst_onu[report_tag];
    report_status = STATUS_ABORTED;
    report_word = 24'd0;
    report_previous = burst_previous[report_tag];
    report_previous_ok = burst_previous_ok[report_tag];
    report_hypothesis = 4'd0;
    if (fine_done) begin
      report_status = STATUS_DONE;
      report_word = fine_word;
      report_hypothesis = fine_exit_hypothesis;
    end else if (fine_aborted) begin
      report_status = STATUS_ABORTED;
    end else if (error_push) begin
      report_onu = desc_onu;
      report_status = STATUS_ERROR;
      report_previous = 24'd0;
      report_previous_ok = 1'b0;
    end else if (retire_hold_valid) begin
      report_onu = retire_onu;
      report_status = STATUS_NO_BURST;
      report_previous = retire_previous;
      report_previous_ok = retire_previous_ok;
    end
  end

  // REPORT QUEUE
  cfo_estimator_report_queue u_report_queue (
    .clk_h           (clk_h),
    .reset           (reset),
    .push            (report_push),
    .push_data       ({report_hypothesis, report_previous_ok, report_previous, report_word, report_status, report_onu}),
    .o_mac_rpt_valid (o_mac_rpt_valid),
    .o_mac_rpt_data  (o_mac_rpt_data),
    .i_mac_rpt_ready (i_mac_rpt_ready),
    .pop             (report_pop)
  );

  // REPORT RESERVATION
  // Every accepted descriptor holds one credit until its report leaves, so
  // queued descriptors, bursts in flight and waiting reports stay within 16.
  // The next ready also keeps room in the descriptor queue for a descriptor
  // still in the check register.
  logic [4:0] credit;
  logic [3:0] queue_load;
  logic       credit_ok;
  logic       room_ok;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      credit <= 5'd0;
    end else begin
      credit <= credit + 5'(desc_transfer) - 5'(report_pop);
    end
  end

  assign queue_load = desc_count + 4'(desc_in_valid);
  assign room_ok = queue_load <= 4'd6 || (queue_load == 4'd7 && !desc_transfer);
  assign credit_ok = credit <= 5'd14
                  || (credit == 5'd15 && (!desc_transfer || report_pop))
                  || (credit == 5'd16 && report_pop && !desc_transfer);

  // The ready resets high, so that it is up in the first cycle after release.
  always_ff @(posedge clk_h) begin
    if (reset) begin
      desc_ready <= 1'b1;
    end else begin
      desc_ready <= room_ok && credit_ok && !fine_stage_busy;
    end
  end

  // ONU TABLE
  // A combined word writes first, a take reads next, and the ring gets the
  // cycles left. The ring request stays high in its ack cycle, which must not
  // start a second access.
  logic        ring_go;
  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [31:0] table_wdata;

  assign table_write = fine_done && !reset;
  assign ring_go = onu_ring_req && !onu_ring_ack && !table_write && !take_go && !reset;
  assign table_ce = table_write || take_go || ring_go;
  assign table_we = table_write || (ring_go && onu_ring_write);

  always_comb begin
    if (table_write) begin
      table_addr = report_onu;
      table_wdata = {7'd0, 1'b1, fine_word};
    end else if (take_go) begin
      table_addr = head_onu;
      table_wdata = onu_ring_wdata;
    end else begin
      table_addr = onu_ring_addr;
      table_wdata = onu_ring_wdata;
    end
  end

  cfo_sram_256x32 u_onu_table (
    .clk   (clk_h),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // ONU VALID BITS
  // The macro keeps its contents through a reset, so these bits say which entries have been
  // written since. A clear bit reads as an empty entry, so a power-up value never reaches a
  // report. The bit is looked up with the address of the access that the macro answers.
  logic [255:0] onu_valid;
  logic [7:0]   table_read_addr;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      onu_valid <= '0;
    end else if (table_write) begin
      onu_valid[report_onu] <= 1'b1;
    end else if (ring_go && onu_ring_write) begin
      onu_valid[onu_ring_addr] <= onu_ring_wdata[24];
    end
  end

  always_ff @(posedge clk_h) begin
    if (table_ce) begin
      table_read_addr <= table_addr;
    end
  end

  assign table_word_valid = onu_valid[table_read_addr];
  assign table_word = table_word_valid ? table_rdata[23:0] : 24'd0;

  always_ff @(posedge clk_h) begin
    if (reset) begin
      onu_ring_ack <= 1'b0;
    end else begin
      onu_ring_ack <= ring_go;
    end
  end

  assign onu_ring_rdata = {7'd0, table_word_valid, table_word};

  // STATUS PULSES
  always_ff @(posedge clk_h) begin
    if (reset) begin
      dropped_plateau <= 1'b0;
      event_overflow <= 1'b0;
    end else begin
      dropped_plateau <= drop_go;
      event_overflow <= event_lost;
    end
  end

  // CHECKS
  report_port_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0)
    !(fine_push && error_push));
  tag_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0)
    !(pair_go && !tag_available));
  credit_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0)
    credit <= 5'd16);

  // An accepted fine vector leaves three cycles after the entry register,
  // four clk_h cycles after fv_valid, which the pilot-to-NCO loop counts on.
  fine_latency_check: assert property (@(posedge clk_h) disable iff (reset !== 1'b0)
    $past(fine_request, 3) && !$past(reset || dsp_in_reset, 1) && !$past(reset || dsp_in_reset, 2)
      && !$past(reset || dsp_in_reset, 3) |-> fine_done || fine_aborted);

endmodule
