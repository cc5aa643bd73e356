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
  output logic [SLOT_CONTEXTS-1:0]          granted,

  // context read for the step
  output logic                              step_valid,
  output logic [CTX_IDX_W-1:0]              step_index,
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

  output logic                              expire
);

  logic [SLOT_CONTEXTS-1:0] waiting_q;
  logic [SLOT_CONTEXTS-1:0] flight_q;
  logic [SLOT_CONTEXTS-1:0] forward_q;
  logic [SLOT_CONTEXTS-1:0][8:5]            head_beat_q;
  logic [SLOT_CONTEXTS-1:0][BANK_W-1:0]     hist_bank_q;
  logic [SLOT_CONTEXTS-1:0][POS_W-1:BYTE_W] forward_line_q;

  localparam logic [POS_W-1:5] READ_THRESHOLD = (POS_W-5)'(WINDOW_BYTES / BEAT_BYTES);
  localparam logic [POS_W-1:BYTE_W] EXPIRY_AGE = LINE_W'(EXPIRY_LINE_AGE);

  // Both pointers advance by at most one unit an edge, so the written and old bits
  // are set on entry from a full compare and later by an equality on the step. A
  // head beat that is not written yet lies less than 16 beats above the readable
  // pointer, so its equality needs only position bits 8:5, and only those are kept.
  logic [SLOT_CONTEXTS-1:0] written_q;
  logic [SLOT_CONTEXTS-1:0] old_q;

  logic [SLOT_CONTEXTS-1:0] eligible_q;
  logic [SLOT_CONTEXTS-1:0] ready_q;
  logic [SLOT_CONTEXTS-1:0] write_q;
  logic [SLOT_CONTEXTS-1:0] expired_q;

  // allocator view
  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      head_bank[i] = head_beat_q[i][8:6];
      hist_bank[i] = hist_bank_q[i];
    end
  end

  assign ready = ready_q & waiting_q;
  assign eligible = eligible_q & waiting_q;
  assign write_blocked = write_q & waiting_q;

  // the line that turns old at the next line step
  logic [POS_W-1:BYTE_W] expiry_edge_line;

  assign expiry_edge_line = arrival_line - (EXPIRY_AGE - LINE_W'(1));

  // flags for the next cycle
  logic [SLOT_CONTEXTS-1:0] eligible_d;
  logic [SLOT_CONTEXTS-1:0] ready_d;
  logic [SLOT_CONTEXTS-1:0] write_d;
  logic [SLOT_CONTEXTS-1:0] expired_d;
  logic [SLOT_CONTEXTS-1:0] written_step;
  logic [SLOT_CONTEXTS-1:0] old_step;

  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      logic [8:5] target;

      // the forward test takes the last beat of the head line
      target = forward_q[i] ? {head_beat_q[i][8:6], 1'b1} : head_beat_q[i];
      written_step[i] = readable_step && target == readable_beat[8:5];
      old_step[i] = arrival_line_step && forward_line_q[i] == expiry_edge_line;

      expired_d[i] = waiting_q[i] & old_q[i];
      eligible_d[i] = waiting_q[i] & ~old_q[i] & (written_q[i] | (forward_q[i] & arrivals_settled));
      ready_d[i] = eligible_d[i] & ~head_busy[head_bank[i]] & ~hist_busy[hist_bank[i]];
      write_d[i] = eligible_d[i] & (head_write[head_bank[i]] | hist_write[hist_bank[i]]);
    end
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

  assign expire = |expire_onehot;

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

  assign can_take = (|(~waiting_q & ~flight_q)) & ~update_write;

  // store write and ready entry, updates first
  logic                 entry_write;
  logic [CTX_IDX_W-1:0] entry_index;
  context_t             entry_context;

  assign entry_write = update_write | take;
  assign entry_index = update_write ? update_index : free_index;
  assign entry_context = update_write ? update_context : new_context;

  // Every ready field and both compares against the pointers are written as one
  // multi-operand sum of the context fields, so each is a single carry chain.
  logic [POS_W-1:0]      entry_start;
  logic [POS_W-1:0]      entry_offset;
  logic [POS_W-1:0]      entry_length;
  logic                  entry_forward;
  logic [8:0]            entry_head_low;
  logic [8:0]            entry_hist_low;
  logic [8:5]            entry_head_beat;
  logic [BANK_W-1:0]     entry_hist_bank;
  logic [POS_W-1:0]      entry_forward_hist;
  logic [POS_W-1:0]      entry_backward_room;
  logic [POS_W-1:0]      entry_forward_room;
  logic [POS_W-1:0]      entry_age_room;
  logic [POS_W-1:5]      backward_distance;
  logic [POS_W-1:BYTE_W] forward_distance;
  logic [POS_W-1:BYTE_W] entry_age;
  logic                  entry_written;
  logic                  entry_old;

  assign entry_start = entry_context.start;
  assign entry_offset = entry_context.offset;
  assign entry_length = POS_W'(entry_context.length);
  assign entry_forward = entry_context.forward;

  assign entry_head_low = entry_forward ? entry_start[8:0] + entry_length[8:0] : entry_start[8:0] - 9'd1;
  assign entry_forward_hist = entry_start + entry_length - entry_offset;
  assign entry_hist_low = entry_forward ? entry_forward_hist[8:0] : entry_start[8:0] + ~entry_offset[8:0];
  assign entry_head_beat = 4'(entry_head_low >> 5);
  assign entry_hist_bank = BANK_W'(entry_hist_low >> 6);

  // beats from the head beat s - 1 up to the readable pointer, less one
  assign entry_backward_room = {readable_beat, 5'd0} - entry_start;
  assign backward_distance = (POS_W-5)'(entry_backward_room >> 5);

  // lines from the head line of s + l up to the line of the readable pointer, less one
  assign entry_forward_room = {readable_beat[POS_W-1:6], 6'd0} - entry_start - entry_length - POS_W'(1);
  assign forward_distance = LINE_W'(entry_forward_room >> BYTE_W);

  // line age of the forward history byte s + l - o
  assign entry_age_room = {arrival_line, 6'h3f} - entry_start - entry_length + entry_offset;
  assign entry_age = LINE_W'(entry_age_room >> BYTE_W);

  // A written beat lies 1 to 4,080 beats below the readable pointer and an unwritten
  // one up to 15 beats above it, so the distance is split at the window in beats.
  // The step term covers a pointer that advances at this edge.
  always_comb begin
    if (entry_forward) begin
      entry_written = forward_distance < READ_THRESHOLD[POS_W-1:6]
                   || (readable_step && readable_beat[5] && forward_distance == '1);
    end else begin
      entry_written = backward_distance < READ_THRESHOLD || (readable_step && backward_distance == '1);
    end
  end

  assign entry_old = entry_age >= EXPIRY_AGE || (arrival_line_step && entry_age == EXPIRY_AGE - LINE_W'(1));

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      if (entry_write && entry_index == CTX_IDX_W'(i)) begin
        forward_q[i] <= entry_forward;
        head_beat_q[i] <= entry_head_beat;
        hist_bank_q[i] <= entry_hist_bank;
        forward_line_q[i] <= entry_forward_hist[POS_W-1:BYTE_W];
        written_q[i] <= entry_written;
        old_q[i] <= entry_old;
      end else begin
        written_q[i] <= written_q[i] | written_step[i];
        old_q[i] <= old_q[i] | old_step[i];
      end
    end
  end

  // context state
  logic [SLOT_CONTEXTS-1:0] set_waiting;
  logic [SLOT_CONTEXTS-1:0] clear_flight;

  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      set_waiting[i] = entry_write && entry_index == CTX_IDX_W'(i);
      clear_flight[i] = update_valid && update_index == CTX_IDX_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_q <= '0;
      flight_q <= '0;
    end else begin
      waiting_q <= (waiting_q & ~grant & ~expire_onehot) | set_waiting;
      flight_q <= (flight_q | grant) & ~clear_flight;
    end
  end

  // grant register and store read
  logic [SLOT_CONTEXTS-1:0] grant_q;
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
      grant_valid_q <= |grant;
      read_valid_q <= grant_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid_q) begin
      read_index_q <= grant_index;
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
    .write_enable(entry_write),
    .write_index (entry_index),
    .write_data  (entry_context)
  );

  assign granted = grant_q;
  assign step_valid = read_valid_q;
  assign step_index = read_index_q;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & ~waiting_q) == '0)
        else $error("context granted while not waiting");
      assert ((grant & (grant - 1)) == '0)
        else $error("more than one context granted in a slot");
      assert (!(update_write && take))
        else $error("new context and update on one store write port");
      assert (!(take && !can_take))
        else $error("new context taken without a free context");
    end
  end

endmodule
