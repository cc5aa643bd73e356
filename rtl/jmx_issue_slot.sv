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

  // new candidate
  output logic                              can_take,
  input  logic                              take,
  input  context_t                          new_context,
  input  logic [POS_W-1:0]                  new_hist,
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

  // free context for a new candidate
  logic [SLOT_CONTEXTS-1:0] free_onehot;
  logic [CTX_IDX_W-1:0]     free_index;

  jmx_first_one u_free_pick (
    .request(~waiting_q & ~flight_q),
    .grant  (free_onehot)
  );

  always_comb begin
    free_index = '0;
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      free_index = free_index | (CTX_IDX_W'(i) & {CTX_IDX_W{free_onehot[i]}});
    end
  end

  // store write, updates first
  logic                 store_write;
  logic [CTX_IDX_W-1:0] store_index;
  context_t             store_context;

  assign store_write = update_write | take;
  assign store_index = update_write ? update_index : free_index;
  assign store_context = update_write ? update_context : new_context;

  // ready fields of an update and of a new context
  logic [POS_W-1:0]      update_head;
  logic [POS_W-1:0]      update_forward_hist;
  logic [8:0]            update_hist_low;
  logic [POS_W-1:0]      new_head;
  logic [8:0]            new_hist_low;
  logic [POS_W-1:5]      store_head_beat;
  logic [BANK_W-1:0]     store_hist_bank;
  logic [POS_W-1:BYTE_W] store_line;

  assign update_head = update_context.forward ? update_context.start + POS_W'(update_context.length)
                                              : update_context.start - POS_W'(1);
  assign update_forward_hist = update_context.start + POS_W'(update_context.length) - update_context.offset;
  assign update_hist_low = update_context.forward ? update_forward_hist[8:0]
                                                  : update_context.start[8:0] + ~update_context.offset[8:0];
  assign new_head = new_context.start - POS_W'(1);
  assign new_hist_low = new_hist[8:0] - 9'd1;

  assign store_head_beat = (POS_W-5)'((update_write ? update_head : new_head) >> 5);
  assign store_hist_bank = BANK_W'((update_write ? update_hist_low : new_hist_low) >> 6);
  assign store_line = update_write ? update_forward_hist[POS_W-1:BYTE_W] : new_hist[POS_W-1:BYTE_W];

  // The ready entry is registered and loads the table a cycle later, so the
  // pointer compares start from registers. The context stays in flight until then,
  // a new one from its store write on, so it is never taken twice.
  logic                  entry_write_q;
  logic [CTX_IDX_W-1:0]  entry_index_q;
  logic                  entry_forward_q;
  logic [POS_W-1:5]      entry_head_q;
  logic [BANK_W-1:0]     entry_hist_bank_q;
  logic [POS_W-1:BYTE_W] entry_line_q;
  logic                  entry_aged_q;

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
      entry_forward_q <= store_context.forward;
      entry_head_q <= store_head_beat;
      entry_hist_bank_q <= store_hist_bank;
      entry_line_q <= store_line;
      entry_aged_q <= ~update_write & new_old;
    end
  end

  // distances to the readable pointer, less one
  logic [POS_W-1:5]      backward_distance;
  logic [POS_W-1:BYTE_W] forward_distance;
  logic [POS_W-1:BYTE_W] entry_age;
  logic                  entry_written;
  logic                  entry_old;

  assign backward_distance = readable_beat - entry_head_q - (POS_W-5)'(1);
  assign forward_distance = readable_beat[POS_W-1:BYTE_W] - entry_head_q[POS_W-1:BYTE_W] - LINE_W'(1);

  // line age of the forward history byte s + l - o
  assign entry_age = arrival_line - entry_line_q;

  // A written beat lies 1 to 4,080 beats below the readable pointer and an unwritten
  // one up to 15 beats above it, so the distance is split at the window in beats.
  // The step term covers a pointer that advances at this edge.
  always_comb begin
    if (entry_forward_q) begin
      entry_written = forward_distance < READ_THRESHOLD[POS_W-1:6]
                   || (readable_step && readable_beat[5] && forward_distance == '1);
    end else begin
      entry_written = backward_distance < READ_THRESHOLD || (readable_step && backward_distance == '1);
    end
  end

  assign entry_old = entry_aged_q || entry_age >= EXPIRY_AGE || (arrival_line_step && entry_age == EXPIRY_AGE - LINE_W'(1));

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
  logic [SLOT_CONTEXTS-1:0] kept;
  logic                     has_free_q;

  // a finished extension writes nothing back and leaves flight at once
  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      release_onehot[i] = update_valid && !update_write && update_index == CTX_IDX_W'(i);
    end
  end

  assign take_onehot = free_onehot & {SLOT_CONTEXTS{take}};
  assign set_waiting = entry_select & {SLOT_CONTEXTS{entry_write_q}};
  assign clear_flight = set_waiting | release_onehot;

  // A grant moves a context from waiting to in flight, so the contexts kept in the
  // next cycle are found without it. The take only selects at the end.
  assign kept = (waiting_q & ~expire_onehot) | set_waiting | (flight_q & ~clear_flight);

  // a cancelled grant goes back to waiting without a step
  logic [SLOT_CONTEXTS-1:0] grant_q;
  logic [SLOT_CONTEXTS-1:0] cancel_onehot;

  assign cancel_onehot = grant_q & {SLOT_CONTEXTS{cancel}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      flight_q <= '0;
      has_free_q <= 1'b1;
    end else begin
      waiting_q <= (waiting_q & ~grant & ~expire_onehot) | set_waiting | cancel_onehot;
      flight_q <= (flight_q | grant | take_onehot) & ~clear_flight & ~cancel_onehot;
      has_free_q <= take ? ~&(kept | free_onehot) : ~&kept;
    end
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

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & ~waiting_q) == '0)
        else $error("context granted while not waiting");
      assert ((grant & (grant - 1)) == '0)
        else $error("more than one context granted in a slot");
      assert (grant_any == |grant)
        else $error("grant flag differs from the grant");
      assert (!(update_write && take))
        else $error("new context and update on one store write port");
      assert (has_free_q == |(~waiting_q & ~flight_q))
        else $error("free flag differs from the context state");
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

endmodule
