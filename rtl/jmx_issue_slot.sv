module jmx_issue_slot
  import jmx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // pointers and bank reservations seen by the flags
  input  logic [POS_W-1:5]                  readable_beat,
  input  logic                              readable_step,
  input  logic [POS_W-1:BYTE_W]             arrival_line,
  input  logic                              arrival_line_step,
  input  logic [POS_W-1:BYTE_W]             expiry_line,
  input  logic                              arrivals_settled,
  input  logic [NBANK-1:0]                  head_busy,
  input  logic [NBANK-1:0]                  head_write,
  input  logic [NBANK-1:0]                  hist_busy,
  input  logic [NBANK-1:0]                  hist_write,

  // allocator
  output logic [SLOT_CONTEXTS-1:0]          ready,
  output logic [SLOT_CONTEXTS-1:0]          eligible,
  output logic [SLOT_CONTEXTS-1:0]          write_blocked,
  output logic [SLOT_CONTEXTS-1:0][BANK_W-1:0] head_bank,
  output logic [SLOT_CONTEXTS-1:0][BANK_W-1:0] hist_bank,
  input  logic [SLOT_CONTEXTS-1:0]          grant,
  input  logic                              grant_any,
  output logic [SLOT_CONTEXTS-1:0]          granted,
  output logic                              granted_valid,
  input  logic                              cancel,

  // context read for the step
  output logic                              step_valid,
  output logic [CTX_IDX_W-1:0]              step_index,
  output logic [POS_W-1:5]                  step_head,
  output context_t                          step_context,

  // update return
  input  logic                              update_valid,
  input  logic                              update_write,
  input  logic [CTX_IDX_W-1:0]              update_index,
  input  context_t                          update_context,
  input  logic [POS_W-1:5]                  update_head,
  input  logic [POS_W-1:BYTE_W]             update_line,
  input  logic [BANK_W-1:0]                 update_hist_bank,

  // new candidate
  output logic                              can_take,
  input  logic                              take,
  input  context_t                          new_context,
  input  logic [POS_W-1:5]                  new_head,
  input  logic [POS_W-1:BYTE_W]             new_line,
  input  logic [BANK_W-1:0]                 new_hist_bank,
  input  logic                              new_old,

  output logic                              expire
);

  logic [SLOT_CONTEXTS-1:0] waiting_q;
  logic [SLOT_CONTEXTS-1:0] flight_q;
  logic [SLOT_CONTEXTS-1:0] forward_q;
  logic [SLOT_CONTEXTS-1:0][POS_W-1:5]      head_beat_q;
  logic [SLOT_CONTEXTS-1:0][BANK_W-1:0]     hist_bank_q;
  logic [SLOT_CONTEXTS-1:0][POS_W-1:BYTE_W] forward_line_q;

  localparam logic [POS_W-1:5] READ_THRESHOLD = (POS_W-5)'(WINDOW_BYTES / BEAT_BYTES);
  localparam logic [POS_W-1:BYTE_W] EXPIRY_AGE = LINE_W'(EXPIRY_LINE_AGE);

  // Both pointers advance by at most one unit an edge, so the written and old bits
  // are set on entry from a full compare and later by an equality on the step. A
  // head beat that is not written yet lies less than 16 beats above the readable
  // pointer, so its equality needs only position bits 8:5. The whole head beat is
  // kept for the head request, which leaves from here rather than from the store.
  logic [SLOT_CONTEXTS-1:0] written_q;
  logic [SLOT_CONTEXTS-1:0] old_q;

  logic [SLOT_CONTEXTS-1:0] eligible_q;
  logic [SLOT_CONTEXTS-1:0] ready_q;
  logic [SLOT_CONTEXTS-1:0] write_q;
  logic [SLOT_CONTEXTS-1:0] expired_q;

  // allocator view
  for (genvar i = 0; i < SLOT_CONTEXTS; i++) begin : g_bank
    assign head_bank[i] = head_beat_q[i][8:6];
    assign hist_bank[i] = hist_bank_q[i];
  end

  // a ready flag is cleared by the grant, so it never outlives the waiting flag
  assign ready = ready_q;
  assign eligible = eligible_q & waiting_q;
  assign write_blocked = write_q & waiting_q;

  // flags for the next cycle
  logic [SLOT_CONTEXTS-1:0] eligible_d;
  logic [SLOT_CONTEXTS-1:0] ready_d;
  logic [SLOT_CONTEXTS-1:0] write_d;
  logic [SLOT_CONTEXTS-1:0] expired_d;
  logic [SLOT_CONTEXTS-1:0] written_step;
  logic [SLOT_CONTEXTS-1:0] old_step;

  for (genvar i = 0; i < SLOT_CONTEXTS; i++) begin : g_flags
    logic [8:5] target;

    // the forward test takes the last beat of the head line
    assign target = forward_q[i] ? {head_beat_q[i][8:6], 1'b1} : head_beat_q[i][8:5];
    assign written_step[i] = readable_step && target == readable_beat[8:5];
    assign old_step[i] = arrival_line_step && forward_line_q[i] == expiry_line;

    assign expired_d[i] = waiting_q[i] & old_q[i];
    assign eligible_d[i] = waiting_q[i] & ~old_q[i] & (written_q[i] | (forward_q[i] & arrivals_settled));
    assign ready_d[i] = eligible_d[i] & ~grant[i] & ~head_busy[head_bank[i]] & ~hist_busy[hist_bank[i]];
    assign write_d[i] = eligible_d[i] & (head_write[head_bank[i]] | hist_write[hist_bank[i]]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      ready_q <= '0;
      write_q <= '0;
      expired_q <= '0;
    end else begin
      eligible_q <= eligible_d;
      ready_q <= ready_d;
      write_q <= write_d;
      expired_q <= expired_d;
    end
  end

  // expiry, one context a cycle
  logic [SLOT_CONTEXTS-1:0] expire_onehot;

  jmx_first_one u_expire_pick (
    .request(expired_q & waiting_q),
    .grant  (expire_onehot)
  );

  assign expire = |(expired_q & waiting_q);

  // Free context for a new candidate, picked a cycle ahead. A context leaves the
  // free set only when it is taken, so the pick stays free until then, and a
  // context freed in this cycle is seen in the next.
  logic [SLOT_CONTEXTS-1:0] free_now;
  logic [SLOT_CONTEXTS-1:0] free_first;
  logic [SLOT_CONTEXTS-1:0] free_other;
  logic [SLOT_CONTEXTS-1:0] free_next;
  logic [CTX_IDX_W-1:0]     free_next_index;
  logic [SLOT_CONTEXTS-1:0] free_pick_q;
  logic [CTX_IDX_W-1:0]     free_index_q;

  assign free_now = ~waiting_q & ~flight_q;

  jmx_first_one u_free_pick (
    .request(free_now),
    .grant  (free_first)
  );

  jmx_first_one u_free_other (
    .request(free_now & ~free_pick_q),
    .grant  (free_other)
  );

  // both picks are encoded before the take selects one
  logic [CTX_IDX_W-1:0] free_first_index;
  logic [CTX_IDX_W-1:0] free_other_index;
  logic                 free_next_any;

  always_comb begin
    free_first_index = '0;
    free_other_index = '0;
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      free_first_index = free_first_index | (CTX_IDX_W'(i) & {CTX_IDX_W{free_first[i]}});
      free_other_index = free_other_index | (CTX_IDX_W'(i) & {CTX_IDX_W{free_other[i]}});
    end
  end

  assign free_next = take ? free_other : free_first;
  assign free_next_index = take ? free_other_index : free_first_index;
  assign free_next_any = take ? |(free_now & ~free_pick_q) : |free_now;

  // store write, updates first
  logic                 store_write;
  logic [CTX_IDX_W-1:0] store_index;
  context_t             store_context;

  assign store_write = update_write | take;
  assign store_index = update_write ? update_index : free_index_q;
  assign store_context = update_write ? update_context : new_context;

  // ready fields of the entry, both sources bring them ready-made
  logic                  store_forward;
  logic [POS_W-1:5]      store_head_beat;
  logic [BANK_W-1:0]     store_hist_bank;
  logic [POS_W-1:BYTE_W] store_line;

  assign store_forward = update_write & update_context.forward;
  assign store_head_beat = update_write ? update_head : new_head;
  assign store_hist_bank = update_write ? update_hist_bank : new_hist_bank;
  assign store_line = update_write ? update_line : new_line;

  // distances to the readable pointer, less one
  logic [POS_W-1:5]      store_head_inverse;
  logic [POS_W-1:5]      backward_distance;
  logic [POS_W-1:BYTE_W] forward_distance;
  logic [POS_W-1:BYTE_W] store_age;
  logic                  store_written;
  logic                  store_old;

  assign store_head_inverse = ~store_head_beat;
  assign backward_distance = readable_beat + store_head_inverse;
  assign forward_distance = readable_beat[POS_W-1:BYTE_W] + store_head_inverse[POS_W-1:BYTE_W];

  // line age of the forward history byte s + l - o
  assign store_age = arrival_line - store_line;

  // A written beat lies 1 to 4,080 beats below the readable pointer and an unwritten
  // one up to 15 beats above it, so the distance is split at the window in beats.
  // The step term covers a pointer that advances at this edge.
  always_comb begin
    if (store_forward) begin
      store_written = forward_distance < READ_THRESHOLD[POS_W-1:6]
                   || (readable_step && readable_beat[5] && forward_distance == '1);
    end else begin
      store_written = backward_distance < READ_THRESHOLD || (readable_step && backward_distance == '1);
    end
  end

  assign store_old = (~update_write & new_old) || store_age >= EXPIRY_AGE
                  || (arrival_line_step && store_age == EXPIRY_AGE - LINE_W'(1));

  // The ready entry is registered with its flags, judged against the pointers of
  // its store write, and loads the table a cycle later with the pointer steps of
  // that cycle, like the table itself. The context stays in flight until then, a
  // new one from its store write on, so it is never taken twice.
  logic                  entry_write_q;
  logic [CTX_IDX_W-1:0]  entry_index_q;
  logic                  entry_forward_q;
  logic [POS_W-1:5]      entry_head_q;
  logic [BANK_W-1:0]     entry_hist_bank_q;
  logic [POS_W-1:BYTE_W] entry_line_q;
  logic                  entry_written_q;
  logic                  entry_old_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write_q <= 1'b0;
    end else begin
      entry_write_q <= store_write;
    end
  end

  always_ff @(posedge clk) begin
    if (store_write) begin
      entry_index_q <= store_index;
      entry_forward_q <= store_forward;
      entry_head_q <= store_head_beat;
      entry_hist_bank_q <= store_hist_bank;
      entry_line_q <= store_line;
      entry_written_q <= store_written;
      entry_old_q <= store_old;
    end
  end

  logic [8:5] entry_target;
  logic       entry_written;
  logic       entry_old;

  assign entry_target = entry_forward_q ? {entry_head_q[8:6], 1'b1} : entry_head_q[8:5];
  assign entry_written = entry_written_q | (readable_step && entry_target == readable_beat[8:5]);
  assign entry_old = entry_old_q | (arrival_line_step && entry_line_q == expiry_line);

  logic [SLOT_CONTEXTS-1:0] entry_select;

  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      entry_select[i] = entry_index_q == CTX_IDX_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      if (entry_write_q && entry_select[i]) begin
        forward_q[i] <= entry_forward_q;
        head_beat_q[i] <= entry_head_q;
        hist_bank_q[i] <= entry_hist_bank_q;
        forward_line_q[i] <= entry_line_q;
        written_q[i] <= entry_written;
        old_q[i] <= entry_old;
      end else begin
        written_q[i] <= written_q[i] | written_step[i];
        old_q[i] <= old_q[i] | old_step[i];
      end
    end
  end

  // context state
  logic [SLOT_CONTEXTS-1:0] take_onehot;
  logic [SLOT_CONTEXTS-1:0] set_waiting;
  logic [SLOT_CONTEXTS-1:0] release_onehot;
  logic [SLOT_CONTEXTS-1:0] clear_flight;
  logic                     has_free_q;

  // a finished extension writes nothing back and leaves flight at once
  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      release_onehot[i] = update_valid && !update_write && update_index == CTX_IDX_W'(i);
    end
  end

  assign take_onehot = free_pick_q & {SLOT_CONTEXTS{take}};
  assign set_waiting = entry_select & {SLOT_CONTEXTS{entry_write_q}};
  assign clear_flight = set_waiting | release_onehot;

  // a cancelled grant goes back to waiting without a step
  logic [SLOT_CONTEXTS-1:0] grant_q;
  logic [SLOT_CONTEXTS-1:0] cancel_onehot;

  assign cancel_onehot = grant_q & {SLOT_CONTEXTS{cancel}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      flight_q <= '0;
      has_free_q <= 1'b0;
      free_pick_q <= '0;
    end else begin
      waiting_q <= (waiting_q & ~grant & ~expire_onehot) | set_waiting | cancel_onehot;
      flight_q <= (flight_q | grant | take_onehot) & ~clear_flight & ~cancel_onehot;
      has_free_q <= free_next_any;
      free_pick_q <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= free_next_index;
  end

  assign can_take = has_free_q & ~update_write;

  // grant register and store read
  logic                     grant_valid_q;
  logic [CTX_IDX_W-1:0]     grant_index;
  logic                     read_valid_q;
  logic [CTX_IDX_W-1:0]     read_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      grant_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      grant_q <= grant;
      grant_valid_q <= grant_any;
      read_valid_q <= grant_valid_q & ~cancel;
    end
  end

  // head beat of the granted context
  logic [POS_W-1:5] grant_head;
  logic [POS_W-1:5] read_head_q;

  always_comb begin
    grant_head = '0;
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      grant_head = grant_head | (head_beat_q[i] & {(POS_W-5){grant_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid_q) begin
      read_index_q <= grant_index;
      read_head_q <= grant_head;
    end
  end

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      grant_index = grant_index | (CTX_IDX_W'(i) & {CTX_IDX_W{grant_q[i]}});
    end
  end

  jmx_context_store u_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .read_enable (grant_valid_q),
    .read_index  (grant_index),
    .read_data   (step_context),
    .write_enable(store_write),
    .write_index (store_index),
    .write_data  (store_context)
  );

  assign granted = grant_q;
  assign granted_valid = grant_valid_q;
  assign step_valid = read_valid_q;
  assign step_index = read_index_q;
  assign step_head = read_head_q;

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!rst_n),
    .armed    (checks_armed)
  );

  // checks
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert ((grant & ~waiting_q) == '0)
        else $error("context granted while not waiting");
      assert ((grant & (grant - 1)) == '0)
        else $error("more than one context granted in a slot");
      assert (grant_any == |grant)
        else $error("grant flag differs from the grant");
      assert (!(update_write && take))
        else $error("new context and update on one store write port");
      assert (has_free_q == |free_pick_q && (free_pick_q & ~free_now) == '0)
        else $error("free pick differs from the context state");
      assert ((ready_q & ~waiting_q) == '0)
        else $error("context ready while not waiting");
      assert (!(cancel && !grant_valid_q))
        else $error("cancel without a grant");
      assert ((waiting_q & flight_q) == '0)
        else $error("context both waiting and in flight");
      assert (!(take && !can_take))
        else $error("new context taken without a free context");
    end
  end
`endif

endmodule
