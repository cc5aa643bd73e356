module jmx_allocator
  import jmx_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // packet write seen this cycle, written 8 cycles later
  input  logic                                           beat_valid,
  input  logic [BANK_W-1:0]                              beat_bank,

  // issue slots
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             ready,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             eligible,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             write_blocked,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] head_bank,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] hist_bank,
  output logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             grant,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             granted,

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
  logic [NSLOT-1:0]              granted_any;
  logic [NSLOT-1:0][NBANK-1:0]   granted_head;
  logic [NSLOT-1:0][NBANK-1:0]   granted_hist;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      logic [BANK_W-1:0] head_index;
      logic [BANK_W-1:0] hist_index;
      head_index = '0;
      hist_index = '0;
      for (int i = 0; i < SLOT_CONTEXTS; i++) begin
        head_index = head_index | (head_bank[s][i] & {BANK_W{granted[s][i]}});
        hist_index = hist_index | (hist_bank[s][i] & {BANK_W{granted[s][i]}});
      end
      granted_any[s] = |granted[s];
      granted_head[s] = granted_any[s] ? NBANK'(1) << head_index : '0;
      granted_hist[s] = granted_any[s] ? NBANK'(1) << hist_index : '0;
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

  assign beat_onehot = beat_valid ? NBANK'(1) << beat_bank : '0;

  // history banks are entered from the grant register, one cycle after the grant
  always_comb begin
    new_hist = '0;
    for (int s = 0; s < NSLOT; s++) begin
      new_hist = new_hist | granted_hist[s];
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

  // queue headroom, free entries minus steps in flight
  logic [HEADROOM_W-1:0] headroom_q;
  logic [1:0]            granted_count;
  logic [1:0]            release_count;
  logic                  allow_one;

  always_comb begin
    granted_count = '0;
    release_count = '0;
    for (int s = 0; s < NSLOT; s++) begin
      granted_count = granted_count + 2'(granted_any[s]);
      release_count = release_count + 2'(release_entry[s]);
    end
  end

  // the grants of the previous cycle are not yet in the headroom register
  assign allow_one = headroom_q >= HEADROOM_W'(granted_count) + HEADROOM_W'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      headroom_q <= HEADROOM_W'(QUEUE_DEPTH);
    end else begin
      headroom_q <= headroom_q - HEADROOM_W'(granted_count) + HEADROOM_W'(release_count) + HEADROOM_W'(queue_pop);
    end
  end

  // rotating priority, moved past the grant of the previous cycle
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] above_q;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] granted_prefix;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      granted_prefix[s] = granted[s];
      for (int shift = 1; shift < SLOT_CONTEXTS; shift = shift * 2) begin
        granted_prefix[s] = granted_prefix[s] | (granted_prefix[s] << shift);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else begin
      for (int s = 0; s < NSLOT; s++) begin
        if (granted_any[s]) begin
          above_q[s] <= granted_prefix[s] << 1;
        end
      end
    end
  end

  // the slot that chooses first alternates every cycle
  logic first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
    end else begin
      first_q <= ~first_q;
    end
  end

  // unconstrained picks of both slots
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] pick;
  logic [NSLOT-1:0]                    pick_any;

  for (genvar s = 0; s < NSLOT; s++) begin : g_pick
    jmx_rr_pick u_pick (
      .request(ready[s]),
      .above  (above_q[s]),
      .grant  (pick[s])
    );
    assign pick_any[s] = |ready[s];
  end

  // second choice
  logic [NSLOT-1:0] grant_any;
  logic [NSLOT-1:0] allowed;

  if (NBUS > 1) begin : g_two_bus
    logic                                allow_two;
    logic [NSLOT-1:0][BANK_W-1:0]        pick_head;
    logic [NSLOT-1:0][BANK_W-1:0]        pick_hist;
    logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] clear;
    logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] second;

    assign allow_two = headroom_q >= HEADROOM_W'(granted_count) + HEADROOM_W'(2);

    always_comb begin
      for (int s = 0; s < NSLOT; s++) begin
        pick_head[s] = '0;
        pick_hist[s] = '0;
        for (int i = 0; i < SLOT_CONTEXTS; i++) begin
          pick_head[s] = pick_head[s] | (head_bank[s][i] & {BANK_W{pick[s][i]}});
          pick_hist[s] = pick_hist[s] | (hist_bank[s][i] & {BANK_W{pick[s][i]}});
        end
      end
    end

    // a context of the second slot must avoid both banks of the first pick
    always_comb begin
      for (int s = 0; s < NSLOT; s++) begin
        for (int i = 0; i < SLOT_CONTEXTS; i++) begin
          clear[s][i] = ~pick_any[1-s] | (head_bank[s][i] != pick_head[1-s] && hist_bank[s][i] != pick_hist[1-s]);
        end
      end
    end

    for (genvar s = 0; s < NSLOT; s++) begin : g_second
      jmx_rr_pick u_second (
        .request(ready[s] & clear[s]),
        .above  (above_q[s]),
        .grant  (second[s])
      );
    end

    always_comb begin
      for (int s = 0; s < NSLOT; s++) begin
        logic leads;
        logic other_granted;
        leads = first_q == 1'(s);
        other_granted = pick_any[1-s] & allow_one;
        allowed[s] = (leads || !other_granted) ? allow_one : allow_two;
        grant[s] = !allowed[s] ? '0 : leads ? pick[s] : second[s];
        grant_any[s] = allowed[s] & (leads ? pick_any[s] : |second[s]);
      end
    end
  end else begin : g_one_bus
    always_comb begin
      for (int s = 0; s < NSLOT; s++) begin
        logic leads;
        leads = first_q == 1'(s);
        allowed[s] = allow_one & (leads | ~pick_any[1-s]);
        grant[s] = allowed[s] ? pick[s] : '0;
        grant_any[s] = allowed[s] & pick_any[s];
      end
    end
  end

  // conflict events
  always_comb begin
    step_count = '0;
    bank_conflicts = '0;
    write_conflicts = '0;
    for (int s = 0; s < NSLOT; s++) begin
      logic lost;
      lost = (|eligible[s]) & allowed[s] & ~grant_any[s];
      step_count = step_count + 2'(grant_any[s]);
      bank_conflicts = bank_conflicts + 2'(lost & !(|write_blocked[s]));
      write_conflicts = write_conflicts + 2'(lost & (|write_blocked[s]));
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((granted_hist[0] & granted_hist[1]) == '0 && (granted_head[0] & granted_head[1]) == '0)
        else $error("two steps reserved one bank for one edge");
      assert ((new_hist & write_q[GRANT_TO_CAND_READ-1]) == '0)
        else $error("history bank reserved over a packet write");
      assert (((granted_head[0] | granted_head[1]) & (write_q[OLDEST] | step_q[OLDEST])) == '0)
        else $error("head bank reserved twice for one edge");
      assert (GRANT_TO_CAND_READ + 1 == WRITE_LEAD)
        else $error("history bank of the next grant is not the write of this cycle");
      assert (headroom_q >= HEADROOM_W'(granted_count))
        else $error("match queue headroom below the steps in flight");
    end
  end

endmodule
