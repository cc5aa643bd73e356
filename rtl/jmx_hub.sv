module jmx_hub
  import jmx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // south input
  input  logic                              beat_valid,
  input  logic                              cin_valid,
  input  logic [POS_W-1:0]                  cin_head,
  input  logic [POS_W-1:0]                  cin_hist,
  output logic                              cin_credit,

  // configuration
  input  logic [LEN_W-1:0]                  cfg_min_len,
  input  logic [LEN_W-1:0]                  cfg_max_len,

  // head and history requests, one per partition
  output logic [NBANK-1:0]                  hrd_valid,
  output logic [NBANK-1:0][ROW_W-1:0]       hrd_row,
  output logic [NBANK-1:0][BUS_W-1:0]       hrd_bus,
  output logic [NBANK-1:0]                  crd_valid,
  output logic [NBANK-1:0][ROW_W-1:0]       crd_row,
  output logic [NBANK-1:0][BUS_W-1:0]       crd_bus,
  output logic [NBANK-1:0][BYTE_W-1:0]      crd_rot,
  output logic [NBANK-1:0][BYTE_W-1:0]      crd_first,
  output logic [NBANK-1:0][RUN_W-1:0]       crd_count,
  output logic [NBANK-1:0]                  crd_dir,

  // lane results
  input  logic [NBANK-1:0]                  res_valid,
  input  logic [NBANK-1:0][RUN_W-1:0]       res_run,
  input  logic [NBANK-1:0]                  res_full,

  // matches toward the north output stage
  output logic                              mq_valid,
  output logic [POS_W-1:0]                  mq_start,
  output logic [POS_W-1:0]                  mq_offset,
  output logic [LEN_W-1:0]                  mq_len,
  input  logic                              mq_credit,

  // counter events
  output logic [1:0]                        ev_steps,
  output logic [1:0]                        ev_bank_conflicts,
  output logic [1:0]                        ev_write_conflicts,
  output logic [1:0]                        ev_expired,
  output logic [1:0]                        ev_matches,
  output logic [1:0]                        ev_short
);

  // cycles from the flag snapshot to the limit stage, and of the readable pointer
  localparam int COUNT_DELAY = 4;
  localparam int READ_LAG = 3;

  // The input registers have no reset. Every source is a reset register, and the
  // first beat after a reset arrives while rst_q is still low.
  logic                        rst_q;
  logic                        beat_valid_q;
  logic                        cin_valid_q;
  logic [POS_W-1:0]            cin_head_q;
  logic [POS_W-1:0]            cin_hist_q;
  logic [LEN_W-1:0]            cfg_min_q;
  logic [LEN_W-1:0]            cfg_max_q;
  logic [NBANK-1:0]            res_valid_q;
  logic [NBANK-1:0][RUN_W-1:0] res_run_q;
  logic [NBANK-1:0]            res_full_q;
  logic                        mq_credit_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    beat_valid_q <= beat_valid;
    cin_valid_q <= cin_valid;
    cin_head_q <= cin_head;
    cin_hist_q <= cin_hist;
    cfg_min_q <= cfg_min_len;
    cfg_max_q <= cfg_max_len;
    res_valid_q <= res_valid;
    res_run_q <= res_run;
    res_full_q <= res_full;
    mq_credit_q <= mq_credit;
  end

  // arrival, readable and valid history pointers
  logic [POS_W-1:0]    arrival_q;
  logic [POS_W-1:0]    readable_q;
  logic [POS_W-1:0]    valid_length_q;
  logic [READ_LAG-1:0] beat_delay_q;
  logic                arrivals_settled;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      arrival_q <= '0;
      readable_q <= '0;
      valid_length_q <= '0;
      beat_delay_q <= '0;
    end else begin
      beat_delay_q <= {beat_delay_q[READ_LAG-2:0], beat_valid_q};
      if (beat_valid_q) begin
        arrival_q <= arrival_q + POS_W'(BEAT_BYTES);
        if (valid_length_q != POS_W'(WINDOW_BYTES)) begin
          valid_length_q <= valid_length_q + POS_W'(BEAT_BYTES);
        end
      end
      if (beat_delay_q[READ_LAG-1]) begin
        readable_q <= readable_q + POS_W'(BEAT_BYTES);
      end
    end
  end

  // The pointers differ by the beats in the delay, so their equality is known a
  // cycle ahead from the beats entering it.
  logic settled_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      settled_q <= 1'b1;
    end else begin
      settled_q <= ~(beat_valid_q | (|beat_delay_q[READ_LAG-2:0]));
    end
  end

  assign arrivals_settled = settled_q;

  // arrival bank and expiry line, kept beside the pointer
  logic [NBANK-1:0]  arrival_bank_q;
  logic [LINE_W-1:0] expiry_line_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      arrival_bank_q <= NBANK'(1);
      expiry_line_q <= LINE_W'(0) - LINE_W'(EXPIRY_LINE_AGE - 1);
    end else if (beat_valid_q && arrival_q[5]) begin
      arrival_bank_q <= {arrival_bank_q[NBANK-2:0], arrival_bank_q[NBANK-1]};
      expiry_line_q <= expiry_line_q + LINE_W'(1);
    end
  end

  // grant snapshot of the flag cycle
  logic [COUNT_DELAY-1:0][POS_W-1:0]  arrival_delay_q;
  logic [COUNT_DELAY-1:0][POS_W-1:0]  valid_length_delay_q;
  logic [COUNT_DELAY-1:0][LEN_W-1:0]  max_length_delay_q;
  logic [COUNT_DELAY-1:0][LEN_W-1:0]  min_length_delay_q;
  logic [POS_W-1:RUN_W]               arrival_upper_less_q;

  always_ff @(posedge clk) begin
    arrival_delay_q[0] <= arrival_q;
    valid_length_delay_q[0] <= valid_length_q;
    max_length_delay_q[0] <= cfg_max_q;
    min_length_delay_q[0] <= cfg_min_q;
    arrival_upper_less_q <= arrival_delay_q[COUNT_DELAY-2][POS_W-1:RUN_W] - (POS_W-RUN_W)'(1);
    for (int k = 1; k < COUNT_DELAY; k++) begin
      arrival_delay_q[k] <= arrival_delay_q[k-1];
      valid_length_delay_q[k] <= valid_length_delay_q[k-1];
      max_length_delay_q[k] <= max_length_delay_q[k-1];
      min_length_delay_q[k] <= min_length_delay_q[k-1];
    end
  end

  // candidate input
  logic             fifo_valid;
  logic [POS_W-1:0] fifo_head;
  logic [POS_W-1:0] fifo_offset;
  logic [POS_W-1:BYTE_W] fifo_hist_line;
  logic             fifo_old;
  logic [POS_W-1:5] fifo_first_head;
  logic [BANK_W-1:0] fifo_first_hist_bank;
  logic             fifo_pop;

  jmx_cand_fifo u_cand_fifo (
    .clk      (clk),
    .rst_n    (rst_q),
    .push     (cin_valid_q),
    .push_head(cin_head_q),
    .push_hist(cin_hist_q),
    .pop      (fifo_pop),
    .valid    (fifo_valid),
    .head     (fifo_head),
    .hist_line(fifo_hist_line),
    .offset   (fifo_offset),
    .old      (fifo_old),
    .first_head(fifo_first_head),
    .first_hist_bank(fifo_first_hist_bank),
    .arrival_line(arrival_q[POS_W-1:BYTE_W]),
    .arrival_line_step(beat_valid_q & arrival_q[5]),
    .expiry_line(expiry_line_q)
  );

  context_t         new_context;
  logic [NSLOT-1:0] can_take;
  logic [NSLOT-1:0] take;
  logic             take_first_q;

  assign new_context.start = fifo_head;
  assign new_context.offset = fifo_offset;
  assign new_context.length = '0;
  assign new_context.forward = 1'b0;

  // the slot not taken last goes first when both can take
  always_comb begin
    logic choice;
    choice = can_take[take_first_q] ? take_first_q : ~take_first_q;
    fifo_pop = fifo_valid & (|can_take);
    take = '0;
    take[choice] = fifo_pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      take_first_q <= 1'b0;
      cin_credit <= 1'b0;
    end else begin
      if (fifo_pop) begin
        take_first_q <= ~take[1];
      end
      cin_credit <= fifo_pop;
    end
  end

  // issue slots
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             slot_ready;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             slot_eligible;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             slot_write_blocked;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] slot_head_bank;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] slot_hist_bank;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             grant;
  logic [NSLOT-1:0]                                grant_any;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             granted;
  logic [NSLOT-1:0]                                granted_valid;
  logic [NSLOT-1:0]                                cancel;
  logic [NSLOT-1:0]                                expire;
  logic [NBANK-1:0]                                head_busy;
  logic [NBANK-1:0]                                head_write;
  logic [NBANK-1:0]                                hist_busy;
  logic [NBANK-1:0]                                hist_write;

  logic [NSLOT-1:0]                  step_valid;
  logic [NSLOT-1:0][CTX_IDX_W-1:0]   step_index;
  logic [NSLOT-1:0][POS_W-1:5]       step_head;
  context_t [NSLOT-1:0]              step_context;

  logic [NSLOT-1:0]                  update_valid;
  logic [NSLOT-1:0]                  update_write;
  logic [NSLOT-1:0][CTX_IDX_W-1:0]   update_index;
  context_t [NSLOT-1:0]              update_context;
  logic [NSLOT-1:0][POS_W-1:5]       update_head;
  logic [NSLOT-1:0][POS_W-1:BYTE_W]  update_line;
  logic [NSLOT-1:0][BANK_W-1:0]      update_hist_bank;
  logic [NSLOT-1:0]                  update_match;
  logic [NSLOT-1:0]                  update_short;

  for (genvar s = 0; s < NSLOT; s++) begin : g_slot
    jmx_issue_slot u_slot (
      .clk             (clk),
      .rst_n           (rst_q),
      .scan_en         (scan_en),
      .readable_beat   (readable_q[POS_W-1:5]),
      .readable_step   (beat_delay_q[READ_LAG-1]),
      .arrival_line    (arrival_q[POS_W-1:BYTE_W]),
      .arrival_line_step(beat_valid_q & arrival_q[5]),
      .expiry_line     (expiry_line_q),
      .arrivals_settled(arrivals_settled),
      .head_busy       (head_busy),
      .head_write      (head_write),
      .hist_busy       (hist_busy),
      .hist_write      (hist_write),
      .ready           (slot_ready[s]),
      .eligible        (slot_eligible[s]),
      .write_blocked   (slot_write_blocked[s]),
      .head_bank       (slot_head_bank[s]),
      .hist_bank       (slot_hist_bank[s]),
      .grant           (grant[s]),
      .grant_any       (grant_any[s]),
      .granted         (granted[s]),
      .granted_valid   (granted_valid[s]),
      .cancel          (cancel[s]),
      .step_valid      (step_valid[s]),
      .step_index      (step_index[s]),
      .step_head       (step_head[s]),
      .step_context    (step_context[s]),
      .update_valid    (update_valid[s]),
      .update_write    (update_write[s]),
      .update_index    (update_index[s]),
      .update_context  (update_context[s]),
      .update_head     (update_head[s]),
      .update_line     (update_line[s]),
      .update_hist_bank(update_hist_bank[s]),
      .can_take        (can_take[s]),
      .take            (take[s]),
      .new_context     (new_context),
      .new_head        (fifo_first_head),
      .new_line        (fifo_hist_line),
      .new_hist_bank   (fifo_first_hist_bank),
      .new_old         (fifo_old),
      .expire          (expire[s])
    );
  end

  // allocator
  logic             queue_pop;
  logic [NSLOT-1:0] release_entry;
  logic [1:0]       step_count;
  logic [1:0]       bank_conflicts;
  logic [1:0]       write_conflicts;

  assign release_entry = update_valid & ~update_match;

  jmx_allocator u_allocator (
    .clk            (clk),
    .rst_n          (rst_q),
    .beat_valid     (beat_valid_q),
    .beat_bank      (arrival_bank_q),
    .ready          (slot_ready),
    .eligible       (slot_eligible),
    .write_blocked  (slot_write_blocked),
    .head_bank      (slot_head_bank),
    .hist_bank      (slot_hist_bank),
    .grant          (grant),
    .grant_any      (grant_any),
    .granted        (granted),
    .granted_valid  (granted_valid),
    .cancel         (cancel),
    .head_busy      (head_busy),
    .head_write     (head_write),
    .hist_busy      (hist_busy),
    .hist_write     (hist_write),
    .release_entry  (release_entry),
    .queue_pop      (queue_pop),
    .step_count     (step_count),
    .bank_conflicts (bank_conflicts),
    .write_conflicts(write_conflicts)
  );

  // step pipelines
  logic [NSLOT-1:0]                head_valid;
  logic [NSLOT-1:0][POS_W-1:BYTE_W] head_line;
  logic [NSLOT-1:0]                hist_valid;
  logic [NSLOT-1:0][POS_W-1:0]     hist_pos;
  logic [NSLOT-1:0][BYTE_W-1:0]    hist_rotate;
  logic [NSLOT-1:0][RUN_W-1:0]     hist_count;
  logic [NSLOT-1:0]                hist_down;

  for (genvar s = 0; s < NSLOT; s++) begin : g_step
    jmx_step_pipeline u_step (
      .clk           (clk),
      .rst_n         (rst_q),
      .step_valid    (step_valid[s]),
      .step_index    (step_index[s]),
      .step_head     (step_head[s]),
      .step_context  (step_context[s]),
      .arrival_early (arrival_delay_q[COUNT_DELAY-2]),
      .arrival       (arrival_delay_q[COUNT_DELAY-1]),
      .arrival_upper_less(arrival_upper_less_q),
      .valid_length  (valid_length_delay_q[COUNT_DELAY-1]),
      .max_length    (max_length_delay_q[COUNT_DELAY-1]),
      .min_length    (min_length_delay_q[COUNT_DELAY-1]),
      .head_valid    (head_valid[s]),
      .head_line     (head_line[s]),
      .hist_valid    (hist_valid[s]),
      .hist_pos      (hist_pos[s]),
      .hist_rotate   (hist_rotate[s]),
      .hist_count    (hist_count[s]),
      .hist_down     (hist_down[s]),
      .result_valid  (res_valid_q),
      .result_run    (res_run_q),
      .result_full   (res_full_q),
      .update_valid  (update_valid[s]),
      .update_write  (update_write[s]),
      .update_index  (update_index[s]),
      .update_context(update_context[s]),
      .update_head   (update_head[s]),
      .update_line   (update_line[s]),
      .update_hist_bank(update_hist_bank[s]),
      .update_match  (update_match[s]),
      .update_short  (update_short[s])
    );
  end

  // partition request registers, the slots never meet on one bank at one edge
  logic [NSLOT-1:0][BANK_W-1:0] head_request_bank;
  logic [NSLOT-1:0][ROW_W-1:0]  head_request_row;
  logic [NSLOT-1:0][BANK_W-1:0] hist_request_bank;
  logic [NSLOT-1:0][ROW_W-1:0]  hist_request_row;
  logic [NSLOT-1:0][BYTE_W-1:0] hist_request_first;

  for (genvar s = 0; s < NSLOT; s++) begin : g_request
    assign head_request_bank[s] = head_line[s][8:6];
    assign head_request_row[s] = head_line[s][POS_W-1:9];
    assign hist_request_bank[s] = hist_pos[s][8:6];
    assign hist_request_row[s] = hist_pos[s][POS_W-1:9];
    assign hist_request_first[s] = hist_pos[s][BYTE_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      hrd_valid <= '0;
      crd_valid <= '0;
    end else begin
      for (int b = 0; b < NBANK; b++) begin
        hrd_valid[b] <= 1'b0;
        crd_valid[b] <= 1'b0;
        for (int s = 0; s < NSLOT; s++) begin
          if (head_valid[s] && head_request_bank[s] == BANK_W'(b)) begin
            hrd_valid[b] <= 1'b1;
          end
          if (hist_valid[s] && hist_request_bank[s] == BANK_W'(b)) begin
            crd_valid[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NBANK; b++) begin
      for (int s = 0; s < NSLOT; s++) begin
        if (head_valid[s] && head_request_bank[s] == BANK_W'(b)) begin
          hrd_row[b] <= head_request_row[s];
          hrd_bus[b] <= BUS_W'(NBUS > 1 ? s : 0);
        end
        if (hist_valid[s] && hist_request_bank[s] == BANK_W'(b)) begin
          crd_row[b] <= hist_request_row[s];
          crd_bus[b] <= BUS_W'(NBUS > 1 ? s : 0);
          crd_rot[b] <= hist_rotate[s];
          crd_first[b] <= hist_request_first[s];
          crd_count[b] <= hist_count[s];
          crd_dir[b] <= hist_down[s];
        end
      end
    end
  end

  // match queue
  match_t [NSLOT-1:0] push_entry;
  match_t             out_entry;

  for (genvar s = 0; s < NSLOT; s++) begin : g_push
    assign push_entry[s].start = update_context[s].start;
    assign push_entry[s].offset = update_context[s].offset;
    assign push_entry[s].length = update_context[s].length;
  end

  jmx_match_queue u_match_queue (
    .clk       (clk),
    .rst_n     (rst_q),
    .push      (update_match),
    .push_entry(push_entry),
    .credit    (mq_credit_q),
    .pop       (queue_pop),
    .out_valid (mq_valid),
    .out_entry (out_entry)
  );

  assign mq_start = out_entry.start;
  assign mq_offset = out_entry.offset;
  assign mq_len = out_entry.length;

  // counter events
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ev_steps <= '0;
      ev_bank_conflicts <= '0;
      ev_write_conflicts <= '0;
      ev_expired <= '0;
      ev_matches <= '0;
      ev_short <= '0;
    end else begin
      ev_steps <= step_count;
      ev_bank_conflicts <= bank_conflicts;
      ev_write_conflicts <= write_conflicts;
      ev_expired <= 2'(expire[0]) + 2'(expire[1]);
      ev_matches <= 2'(update_match[0]) + 2'(update_match[1]);
      ev_short <= 2'(update_short[0]) + 2'(update_short[1]);
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!rst_q),
    .armed    (checks_armed)
  );

  // checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_q) begin
      assert (arrivals_settled == (arrival_q == readable_q))
        else $error("beat delay and pointer difference disagree");
      assert (arrival_bank_q == NBANK'(1) << arrival_q[8:6])
        else $error("arrival bank differs from the pointer");
      assert (expiry_line_q == arrival_q[POS_W-1:BYTE_W] - LINE_W'(EXPIRY_LINE_AGE - 1))
        else $error("expiry line differs from the pointer");
      assert (!(head_valid[0] && head_valid[1] && head_line[0][8:6] == head_line[1][8:6]))
        else $error("two head requests on one bank");
      assert (!(hist_valid[0] && hist_valid[1] && hist_pos[0][8:6] == hist_pos[1][8:6]))
        else $error("two history requests on one bank");
    end
  end
`endif

endmodule
