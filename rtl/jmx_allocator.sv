module jmx_allocator
  import jmx_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // packet write seen this cycle, written 8 cycles later
  input  logic                                           beat_valid,
  input  logic [NBANK-1:0]                               beat_bank,

  // issue slots
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             ready,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             eligible,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             write_blocked,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] head_bank,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] hist_bank,
  output logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             grant,
  output logic [NSLOT-1:0]                               grant_any,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             granted,
  input  logic [NSLOT-1:0]                               granted_valid,
  output logic [NSLOT-1:0]                               cancel,

  // reservations for the flags of the next grant
  output logic [NBANK-1:0]                               head_busy,
  output logic [NBANK-1:0]                               head_write,
  output logic [NBANK-1:0]                               hist_busy,
  output logic [NBANK-1:0]                               hist_write,

  // match queue accounting
  input  logic [NSLOT-1:0]                               release_entry,
  input  logic                                           queue_pop,

  // events
  output logic [1:0]                                     step_count,
  output logic [1:0]                                     bank_conflicts,
  output logic [1:0]                                     write_conflicts
);

  localparam int HEADROOM_W = $clog2(QUEUE_DEPTH + 1);

  // banks of the grants of the previous cycle
  /* verilator lint_off UNUSEDSIGNAL */ // a single bus has no clash to find
  logic [NSLOT-1:0][BANK_W-1:0] granted_head_index;
  logic [NSLOT-1:0][BANK_W-1:0] granted_hist_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [NSLOT-1:0][NBANK-1:0]  granted_head;
  logic [NSLOT-1:0][NBANK-1:0]  granted_hist;

  for (genvar s = 0; s < NSLOT; s++) begin : g_granted
    logic [BANK_W-1:0] head_index;
    logic [BANK_W-1:0] hist_index;

    always_comb begin
      head_index = '0;
      hist_index = '0;
      for (int i = 0; i < SLOT_CONTEXTS; i++) begin
        head_index = head_index | (head_bank[s][i] & {BANK_W{granted[s][i]}});
        hist_index = hist_index | (hist_bank[s][i] & {BANK_W{granted[s][i]}});
      end
    end

    assign granted_head_index[s] = head_index;
    assign granted_hist_index[s] = hist_index;
    assign granted_head[s] = granted_valid[s] ? NBANK'(1) << head_index : '0;
    assign granted_hist[s] = granted_valid[s] ? NBANK'(1) << hist_index : '0;
  end

  // Each slot picks on its own, so two grants of one cycle can share a bank.
  // The clash is found here a cycle later and one of the two steps is cancelled
  // before its store read is used. The loser alternates at every clash.
  logic clash;
  logic winner_q;

  if (NBUS > 1) begin : g_clash
    assign clash = granted_valid[0] & granted_valid[1]
                 & (granted_head_index[0] == granted_head_index[1] | granted_hist_index[0] == granted_hist_index[1]);
  end else begin : g_no_clash
    assign clash = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_q <= 1'b0;
    end else if (clash) begin
      winner_q <= ~winner_q;
    end
  end

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      cancel[s] = clash & (winner_q != 1'(s));
    end
  end

  // reservation wheel, entry k holds the banks used at the edge k cycles ahead
  localparam int WRITE_LEAD = BEAT_TO_WRITE - BEAT_TO_ALLOCATOR;
  localparam int HEAD_NEXT = GRANT_TO_HEAD_READ + 1;
  localparam int OLDEST = GRANT_TO_HEAD_READ - 1;

  logic [WRITE_LEAD-1:OLDEST][NBANK-1:0]           write_q;
  logic [GRANT_TO_CAND_READ-2:OLDEST][NBANK-1:0]   step_q;
  logic [NBANK-1:0]                                beat_onehot;
  logic [NBANK-1:0]                                new_hist;

  assign beat_onehot = beat_bank & {NBANK{beat_valid}};

  // history banks are entered from the grant register, without a cancelled step
  always_comb begin
    new_hist = '0;
    for (int s = 0; s < NSLOT; s++) begin
      new_hist = new_hist | (granted_hist[s] & {NBANK{~cancel[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      step_q <= '0;
    end else begin
      write_q[WRITE_LEAD-1] <= beat_onehot;
      for (int k = OLDEST; k < WRITE_LEAD - 1; k++) begin
        write_q[k] <= write_q[k+1];
      end
      step_q[GRANT_TO_CAND_READ-2] <= new_hist;
      for (int k = OLDEST; k < GRANT_TO_CAND_READ - 2; k++) begin
        step_q[k] <= step_q[k+1];
      end
    end
  end

  // The next grant reads its head bank HEAD_NEXT edges from now and its history
  // bank WRITE_LEAD edges from now, where only the beat of this cycle is reserved.
  assign head_busy = write_q[HEAD_NEXT] | step_q[HEAD_NEXT];
  assign head_write = write_q[HEAD_NEXT];
  assign hist_busy = beat_onehot;
  assign hist_write = beat_onehot;

  // Queue headroom, free entries minus steps in flight. The grants of the
  // previous cycle are not yet in the register and count even if one is
  // cancelled. A cancelled grant gives its entry back from a register, two
  // cycles late, which keeps the clash compare out of the headroom sum.
  logic [HEADROOM_W-1:0] headroom_q;
  logic [1:0]            granted_count;
  logic [1:0]            cancel_count;
  logic [1:0]            cancel_count_q;
  logic [1:0]            release_count;
  logic                  allow_one;
  logic                  allow_two;

  always_comb begin
    granted_count = '0;
    cancel_count = '0;
    release_count = '0;
    for (int s = 0; s < NSLOT; s++) begin
      granted_count = granted_count + 2'(granted_valid[s]);
      cancel_count = cancel_count + 2'(cancel[s]);
      release_count = release_count + 2'(release_entry[s]);
    end
  end

  assign allow_one = headroom_q >= HEADROOM_W'(granted_count) + HEADROOM_W'(1);
  assign allow_two = headroom_q >= HEADROOM_W'(granted_count) + HEADROOM_W'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom_q <= HEADROOM_W'(QUEUE_DEPTH);
      cancel_count_q <= '0;
    end else begin
      cancel_count_q <= cancel_count;
      headroom_q <= headroom_q - HEADROOM_W'(granted_count) + HEADROOM_W'(cancel_count_q)
                  + HEADROOM_W'(release_count) + HEADROOM_W'(queue_pop);
    end
  end

  // rotating priority, moved past the grant of the previous cycle unless it was cancelled
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] above_q;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] above_next;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] granted_prefix;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      granted_prefix[s] = granted[s];
      for (int shift = 1; shift < SLOT_CONTEXTS; shift = shift * 2) begin
        granted_prefix[s] = granted_prefix[s] | (granted_prefix[s] << shift);
      end
      above_next[s] = (granted_valid[s] & ~cancel[s]) ? granted_prefix[s] << 1 : above_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else begin
      above_q <= above_next;
    end
  end

  // The slot that goes first alternates every cycle. It takes the last queue
  // entry when only one is left, and at NBUS = 1 it takes the bus.
  logic first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= ~first_q;
    end
  end

  // picks and grants
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] pick;
  logic [NSLOT-1:0]                    request_any;
  logic [NSLOT-1:0]                    allowed;

  for (genvar s = 0; s < NSLOT; s++) begin : g_pick
    jmx_rr_pick u_pick (
      .request(ready[s]),
      .above  (above_q[s]),
      .grant  (pick[s])
    );

    assign request_any[s] = |ready[s];
  end

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      if (NBUS > 1) begin
        allowed[s] = allow_two | (allow_one & first_q == 1'(s));
      end else begin
        allowed[s] = allow_one & (first_q == 1'(s) || !request_any[1-s]);
      end
      grant[s] = allowed[s] ? pick[s] : '0;
      grant_any[s] = allowed[s] & request_any[s];
    end
  end

  // Conflict events are counted a cycle after the grant, when a cancelled grant
  // is known. A cancelled grant is a lost slot cycle like a refused one.
  logic [NSLOT-1:0] lost_q;
  logic [NSLOT-1:0] write_blocked_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_q <= '0;
      write_blocked_q <= '0;
    end else begin
      for (int s = 0; s < NSLOT; s++) begin
        lost_q[s] <= (|eligible[s]) & allowed[s] & ~request_any[s];
        write_blocked_q[s] <= |write_blocked[s];
      end
    end
  end

  always_comb begin
    step_count = '0;
    bank_conflicts = '0;
    write_conflicts = '0;
    for (int s = 0; s < NSLOT; s++) begin
      logic lost;
      lost = lost_q[s] | cancel[s];
      step_count = step_count + 2'(granted_valid[s] && !cancel[s]);
      bank_conflicts = bank_conflicts + 2'(lost && !write_blocked_q[s]);
      write_conflicts = write_conflicts + 2'(lost && write_blocked_q[s]);
    end
  end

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
      assert (((granted_hist[0] & ~{NBANK{cancel[0]}}) & (granted_hist[1] & ~{NBANK{cancel[1]}})) == '0
              && ((granted_head[0] & ~{NBANK{cancel[0]}}) & (granted_head[1] & ~{NBANK{cancel[1]}})) == '0)
        else $error("two steps reserved one bank for one edge");
      assert ((new_hist & write_q[GRANT_TO_CAND_READ-1]) == '0)
        else $error("history bank reserved over a packet write");
      assert ((((granted_head[0] & ~{NBANK{cancel[0]}}) | (granted_head[1] & ~{NBANK{cancel[1]}}))
               & (write_q[OLDEST] | step_q[OLDEST])) == '0)
        else $error("head bank reserved twice for one edge");
      assert (GRANT_TO_CAND_READ + 1 == WRITE_LEAD)
        else $error("history bank of the next grant is not the write of this cycle");
      assert (headroom_q >= HEADROOM_W'(granted_count))
        else $error("match queue headroom below the steps in flight");
      assert (!(NBUS == 1 && grant_any[0] && grant_any[1]))
        else $error("two grants on the single bus");
    end
  end
`endif

endmodule
