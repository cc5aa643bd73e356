module jmx_allocator
  import jmx_pkg::*;
(
  input  logic                                           clk,
  input  logic                                           rst_n,

  // packet write seen this cycle, written 8 cycles later
  input  logic                                           beat_valid,
  input  logic [NBANK-1:0]                               beat_bank,

  // issue slots, ready_next holds the flags of the next cycle before this cycle's grant
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             ready,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             ready_next,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             eligible,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             write_blocked,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] head_bank,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0][BANK_W-1:0] hist_bank,
  output logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             grant,
  output logic [NSLOT-1:0]                               grant_any,
  input  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0]             granted,
  input  logic [NSLOT-1:0]                               granted_valid,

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
      granted_any[s] = granted_valid[s];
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

  assign beat_onehot = beat_bank & {NBANK{beat_valid}};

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
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] above_next;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] granted_prefix;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      granted_prefix[s] = granted[s];
      for (int shift = 1; shift < SLOT_CONTEXTS; shift = shift * 2) begin
        granted_prefix[s] = granted_prefix[s] | (granted_prefix[s] << shift);
      end
      above_next[s] = granted_any[s] ? granted_prefix[s] << 1 : above_q[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else begin
      above_q <= above_next;
    end
  end

  // The slot that chooses first alternates every cycle. The follower flag is its
  // inverse in a register of its own, which keeps the wide fanout of the pre-pick
  // inputs off the grant select.
  logic first_q;
  logic follower_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      follower_q <= 1'b1;
    end else begin
      first_q <= ~first_q;
      follower_q <= ~follower_q;
    end
  end

  // The slot that leads in the next cycle picks now from its next flags. Its own
  // grant of this cycle may take that pick, so the next one in order is kept too.
  function automatic logic [2*SLOT_CONTEXTS+1:0] lowest_two(logic [SLOT_CONTEXTS-1:0] bits);
    logic [SLOT_CONTEXTS-1:0] one;
    logic [SLOT_CONTEXTS-1:0] many;
    one = bits;
    many = '0;
    for (int shift = 1; shift < SLOT_CONTEXTS; shift = shift * 2) begin
      many = many | (many << shift) | (one & (one << shift));
      one = one | (one << shift);
    end
    return {many[SLOT_CONTEXTS-1], one[SLOT_CONTEXTS-1], bits & (one << 1) & ~(many << 1), bits & ~(one << 1)};
  endfunction

  logic [SLOT_CONTEXTS-1:0] prepick_request;
  logic [SLOT_CONTEXTS-1:0] prepick_above;
  logic [SLOT_CONTEXTS-1:0] prepick_first;
  logic [SLOT_CONTEXTS-1:0] prepick_second;
  logic                     prepick_first_any;
  logic                     prepick_second_any;
  logic [SLOT_CONTEXTS-1:0] lead_first_q;
  logic [SLOT_CONTEXTS-1:0] lead_second_q;
  logic                     lead_first_any_q;
  logic                     lead_second_any_q;

  assign prepick_request = ready_next[follower_q];
  assign prepick_above = above_next[follower_q];

  always_comb begin
    logic [SLOT_CONTEXTS-1:0] upper_first;
    logic [SLOT_CONTEXTS-1:0] upper_second;
    logic                     upper_one;
    logic                     upper_two;
    logic [SLOT_CONTEXTS-1:0] all_first;
    logic [SLOT_CONTEXTS-1:0] all_second;
    {upper_two, upper_one, upper_second, upper_first} = lowest_two(prepick_request & prepick_above);
    {prepick_second_any, prepick_first_any, all_second, all_first} = lowest_two(prepick_request);
    // with one request above the mask, the next one is the lowest of all
    if (upper_two) begin
      prepick_first = upper_first;
      prepick_second = upper_second;
    end else if (upper_one) begin
      prepick_first = upper_first;
      prepick_second = all_first & ~prepick_above;
    end else begin
      prepick_first = all_first;
      prepick_second = all_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_first_q <= '0;
      lead_second_q <= '0;
      lead_first_any_q <= 1'b0;
      lead_second_any_q <= 1'b0;
    end else begin
      lead_first_q <= prepick_first;
      lead_second_q <= prepick_second;
      lead_first_any_q <= prepick_first_any;
      lead_second_any_q <= prepick_second_any;
    end
  end

  // lead and follow picks of both slots
  logic [NSLOT-1:0]                    lead_taken;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] lead_pick;
  logic [NSLOT-1:0]                    lead_any;
  logic [NSLOT-1:0][SLOT_CONTEXTS-1:0] follow_pick;
  logic [NSLOT-1:0]                    follow_any;
  logic [NSLOT-1:0]                    follow_allowed;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      lead_taken[s] = |(granted[s] & lead_first_q);
      lead_pick[s] = lead_taken[s] ? lead_second_q : lead_first_q;
      lead_any[s] = lead_taken[s] ? lead_second_any_q : lead_first_any_q;
    end
  end

  if (NBUS > 1) begin : g_two_bus
    logic                                     allow_two;
    logic [SLOT_CONTEXTS-1:0][2*BANK_W-1:0]   lead_table;
    logic [2*BANK_W-1:0]                      prepick_first_banks;
    logic [2*BANK_W-1:0]                      prepick_second_banks;
    logic [NSLOT-1:0][1:0]                    lead_present_q;
    logic [NSLOT-1:0][1:0][2*BANK_W-1:0]      lead_banks_q;
    logic [NSLOT-1:0][1:0][SLOT_CONTEXTS-1:0] follow_request;
    logic [NSLOT-1:0][1:0][SLOT_CONTEXTS-1:0] follow_choice;

    assign allow_two = headroom_q >= HEADROOM_W'(granted_count) + HEADROOM_W'(2);

    // bank table of the next leader
    always_comb begin
      for (int i = 0; i < SLOT_CONTEXTS; i++) begin
        lead_table[i] = {head_bank[follower_q][i], hist_bank[follower_q][i]};
      end
    end

    // A tree beside the scan finds the banks of both candidates, so that they are
    // ready with the one-hot picks.
    typedef struct packed {
      logic                one;
      logic                two;
      logic [2*BANK_W-1:0] first;
      logic [2*BANK_W-1:0] second;
    } node_t;

    function automatic node_t merge(node_t low, node_t high);
      node_t node;
      node.one = low.one | high.one;
      node.two = low.two | high.two | (low.one & high.one);
      node.first = low.one ? low.first : high.first;
      node.second = low.two ? low.second : low.one ? high.first : high.second;
      return node;
    endfunction

    function automatic node_t lowest_banks(logic [SLOT_CONTEXTS-1:0] bits,
                                           logic [SLOT_CONTEXTS-1:0][2*BANK_W-1:0] values);
      node_t level [SLOT_CONTEXTS];
      for (int i = 0; i < SLOT_CONTEXTS; i++) begin
        level[i].one = bits[i];
        level[i].two = 1'b0;
        level[i].first = values[i];
        level[i].second = '0;
      end
      for (int width = SLOT_CONTEXTS / 2; width >= 1; width = width / 2) begin
        for (int i = 0; i < width; i++) begin
          level[i] = merge(level[2*i], level[2*i+1]);
        end
      end
      return level[0];
    endfunction

    node_t upper_node;
    /* verilator lint_off UNUSEDSIGNAL */ // the request count comes from the scan
    node_t all_node;
    /* verilator lint_on UNUSEDSIGNAL */

    assign upper_node = lowest_banks(prepick_request & prepick_above, lead_table);
    assign all_node = lowest_banks(prepick_request, lead_table);

    always_comb begin
      if (upper_node.two) begin
        prepick_first_banks = upper_node.first;
        prepick_second_banks = upper_node.second;
      end else if (upper_node.one) begin
        prepick_first_banks = upper_node.first;
        prepick_second_banks = all_node.first;
      end else begin
        prepick_first_banks = all_node.first;
        prepick_second_banks = all_node.second;
      end
    end

    // Each slot keeps its own copy of the lead candidates, loaded only when it
    // follows next, which halves the fanout of these registers.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lead_present_q <= '0;
      end else begin
        for (int s = 0; s < NSLOT; s++) begin
          if (follower_q != 1'(s)) begin
            lead_present_q[s] <= {prepick_second_any, prepick_first_any};
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int s = 0; s < NSLOT; s++) begin
        if (follower_q != 1'(s)) begin
          lead_banks_q[s] <= {prepick_second_banks, prepick_first_banks};
        end
      end
    end

    // follow picks against both lead candidates, each avoiding its banks
    always_comb begin
      for (int s = 0; s < NSLOT; s++) begin
        for (int c = 0; c < 2; c++) begin
          logic                present;
          logic [2*BANK_W-1:0] lead_banks;
          present = lead_present_q[s][c];
          lead_banks = lead_banks_q[s][c];
          for (int i = 0; i < SLOT_CONTEXTS; i++) begin
            follow_request[s][c][i] = ready[s][i] & (~present | (head_bank[s][i] != lead_banks[2*BANK_W-1:BANK_W]
                                                                 && hist_bank[s][i] != lead_banks[BANK_W-1:0]));
          end
        end
      end
    end

    for (genvar s = 0; s < NSLOT; s++) begin : g_follow
      for (genvar c = 0; c < 2; c++) begin : g_choice
        jmx_rr_pick u_pick (
          .request(follow_request[s][c]),
          .above  (above_q[s]),
          .grant  (follow_choice[s][c])
        );
      end

      assign follow_pick[s] = lead_taken[1-s] ? follow_choice[s][1] : follow_choice[s][0];
      assign follow_any[s] = lead_taken[1-s] ? |follow_request[s][1] : |follow_request[s][0];
      assign follow_allowed[s] = (lead_any[1-s] & allow_one) ? allow_two : allow_one;
    end
  end else begin : g_one_bus
    for (genvar s = 0; s < NSLOT; s++) begin : g_follow
      jmx_rr_pick u_pick (
        .request(ready[s]),
        .above  (above_q[s]),
        .grant  (follow_pick[s])
      );

      assign follow_any[s] = |ready[s];
      assign follow_allowed[s] = allow_one & ~lead_any[1-s];
    end
  end

  // grants
  logic [NSLOT-1:0] allowed;

  always_comb begin
    for (int s = 0; s < NSLOT; s++) begin
      if (first_q == 1'(s)) begin
        allowed[s] = allow_one;
        grant[s] = allow_one ? lead_pick[s] : '0;
        grant_any[s] = allow_one & lead_any[s];
      end else begin
        allowed[s] = follow_allowed[s];
        grant[s] = follow_allowed[s] ? follow_pick[s] : '0;
        grant_any[s] = follow_allowed[s] & follow_any[s];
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
      assert ((lead_pick[first_q] & ~ready[first_q]) == '0 && lead_any[first_q] == |ready[first_q])
        else $error("lead pick outside the ready contexts");
      assert (follower_q == ~first_q)
        else $error("follower flag is not the inverse of the first flag");
    end
  end

endmodule
