module jmx_issue_slot
  import jmx_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // pointers and bank reservations seen by the flags
  input  logic [POS_W-1:5]                  readable_beat,
  input  logic [POS_W-1:BYTE_W]             arrival_line,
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
  logic [POS_W-1:5]         head_beat_q [SLOT_CONTEXTS];
  logic [BANK_W-1:0]        hist_bank_q [SLOT_CONTEXTS];
  logic [POS_W-1:BYTE_W]    forward_line_q [SLOT_CONTEXTS];

  localparam logic [POS_W-1:5] READ_THRESHOLD = (POS_W-5)'(WINDOW_BYTES / BEAT_BYTES + GUARD_LINES);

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

  // flags for the next cycle
  logic [SLOT_CONTEXTS-1:0] eligible_d;
  logic [SLOT_CONTEXTS-1:0] ready_d;
  logic [SLOT_CONTEXTS-1:0] write_d;
  logic [SLOT_CONTEXTS-1:0] expired_d;

  always_comb begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      logic [POS_W-1:5]      target;
      logic [POS_W-1:5]      distance;
      logic [POS_W-1:BYTE_W] line_age;
      logic                  written;

      // Beats below the readable pointer are at most a window old, and a head beat
      // that is not yet readable lies a few beats above it, so the two ranges of the
      // distance are told apart by a threshold between them.
      target = forward_q[i] ? {head_beat_q[i][POS_W-1:6], 1'b1} : head_beat_q[i];
      distance = readable_beat + ~target;
      written = distance < READ_THRESHOLD;
      line_age = arrival_line - forward_line_q[i];

      expired_d[i] = waiting_q[i] & (line_age >= LINE_W'(EXPIRY_LINE_AGE));
      eligible_d[i] = waiting_q[i] & ~expired_d[i] & (written | (forward_q[i] & arrivals_settled));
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

  assign can_take = |free_onehot & ~update_write;

  // store write and ready entry, updates first
  logic                 entry_write;
  logic [CTX_IDX_W-1:0] entry_index;
  context_t             entry_context;
  // the ready table keeps only the beat, bank and line fields of these
  /* verilator lint_off UNUSEDSIGNAL */
  logic [POS_W-1:0]     entry_head, entry_hist, entry_forward_hist;
  /* verilator lint_on UNUSEDSIGNAL */

  assign entry_write = update_write | take;
  assign entry_index = update_write ? update_index : free_index;
  assign entry_context = update_write ? update_context : new_context;

  jmx_step_address u_entry_address (
    .context_in      (entry_context),
    .head_pos        (entry_head),
    .hist_pos        (entry_hist),
    .forward_hist_pos(entry_forward_hist)
  );

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOT_CONTEXTS; i++) begin
      if (entry_write && entry_index == CTX_IDX_W'(i)) begin
        forward_q[i] <= entry_context.forward;
        head_beat_q[i] <= entry_head[POS_W-1:5];
        hist_bank_q[i] <= entry_hist[8:6];
        forward_line_q[i] <= entry_forward_hist[POS_W-1:BYTE_W];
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
      grant_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      grant_valid_q <= |grant;
      read_valid_q <= grant_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    grant_q <= grant;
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
