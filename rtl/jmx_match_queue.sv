module jmx_match_queue
  import jmx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NSLOT-1:0]     push,
  input  match_t [NSLOT-1:0]   push_entry,
  input  logic                 credit,
  output logic                 pop,
  output logic                 out_valid,
  output match_t               out_entry
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int CREDIT_W = $clog2(NORTH_DEPTH + 1);
  localparam int ENTRY_W = 2 * POS_W + LEN_W;

  match_t [QUEUE_DEPTH-1:0] entry_q;
  logic [INDEX_W-1:0]  write_q;
  logic [QUEUE_DEPTH-1:0] read_onehot_q;
  logic [INDEX_W:0]    count_q;
  logic [CREDIT_W-1:0] credit_q;

  // Slot 0 takes the first entry when both push. The two pushes land on entries of
  // opposite parity, so each parity has one write data path and no per-entry select.
  logic [INDEX_W-1:0]  second_index;
  logic [1:0]          push_count;
  match_t              first_entry;
  match_t [1:0]        parity_entry;

  assign second_index = write_q + INDEX_W'(1);
  assign push_count = 2'(push[0]) + 2'(push[1]);
  assign first_entry = push[0] ? push_entry[0] : push_entry[1];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      parity_entry[p] = write_q[0] == 1'(p) ? first_entry : push_entry[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if ((|push && write_q == INDEX_W'(i)) || (&push && second_index == INDEX_W'(i))) begin
        entry_q[i] <= parity_entry[i % 2];
      end
    end
  end

  // one entry a cycle toward the north stage while it holds a credit
  assign pop = count_q != '0 && credit_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_onehot_q <= QUEUE_DEPTH'(1);
      count_q <= '0;
      credit_q <= CREDIT_W'(NORTH_DEPTH);
      out_valid <= 1'b0;
    end else begin
      write_q <= write_q + INDEX_W'(push_count);
      if (pop) begin
        read_onehot_q <= {read_onehot_q[QUEUE_DEPTH-2:0], read_onehot_q[QUEUE_DEPTH-1]};
      end
      count_q <= count_q + (INDEX_W+1)'(push_count) - (INDEX_W+1)'(pop);
      credit_q <= credit_q + CREDIT_W'(credit) - CREDIT_W'(pop);
      out_valid <= pop;
    end
  end

  // one-hot read pointer, so the read is an and-or tree without a decoder
  match_t head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_entry = head_entry | (entry_q[i] & {ENTRY_W{read_onehot_q[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_entry <= head_entry;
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
      assert (32'(count_q) + 32'(push_count) <= QUEUE_DEPTH + 32'(pop))
        else $error("match queue overflow");
      assert (!(credit && credit_q == CREDIT_W'(NORTH_DEPTH) && !pop))
        else $error("north credit returned above its depth");
    end
  end
`endif

endmodule
