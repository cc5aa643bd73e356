module jmx_cand_fifo
  import jmx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [POS_W-1:0]      push_head,
  input  logic [POS_W-1:0]      push_hist,
  input  logic                  pop,
  output logic                  valid,
  output logic [POS_W-1:0]      head,
  output logic [POS_W-1:0]      hist,
  output logic [POS_W-1:0]      offset,
  output logic                  old,

  // arrival line, its step at this edge and the line that turns old at that step
  input  logic [POS_W-1:BYTE_W] arrival_line,
  input  logic                  arrival_line_step,
  input  logic [POS_W-1:BYTE_W] expiry_line
);

  localparam int COUNT_W = $clog2(CAND_FIFO_DEPTH + 1);
  localparam logic [POS_W-1:BYTE_W] EXPIRY_AGE = LINE_W'(EXPIRY_LINE_AGE);

  // entries shift toward entry 0 on a pop, so the oldest one is always a register
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:0] head_q;
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:0] hist_q;
  logic [CAND_FIFO_DEPTH-1:0]            old_q;
  logic [COUNT_W-1:0]                    count_q;
  logic [COUNT_W-1:0]                    fill;

  assign fill = count_q - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= fill + COUNT_W'(push);
    end
  end

  // A candidate can wait here for many lines while the stores are full, longer
  // than the 11-bit line age can tell. Its history line is therefore watched like
  // a waiting context, and the old flag goes with it into the store.
  logic [POS_W-1:BYTE_W]      push_age;
  logic                       push_old;
  logic [CAND_FIFO_DEPTH-1:0] old_step;

  assign push_age = arrival_line - push_hist[POS_W-1:BYTE_W];
  assign push_old = push_age >= EXPIRY_AGE || (arrival_line_step && push_age == EXPIRY_AGE - LINE_W'(1));

  for (genvar i = 0; i < CAND_FIFO_DEPTH; i++) begin : g_old
    assign old_step[i] = arrival_line_step && hist_q[i][POS_W-1:BYTE_W] == expiry_line;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAND_FIFO_DEPTH; i++) begin
      if (push && fill == COUNT_W'(i)) begin
        head_q[i] <= push_head;
        hist_q[i] <= push_hist;
        old_q[i] <= push_old;
      end else if (pop && i < CAND_FIFO_DEPTH - 1) begin
        head_q[i] <= head_q[(i + 1) % CAND_FIFO_DEPTH];
        hist_q[i] <= hist_q[(i + 1) % CAND_FIFO_DEPTH];
        old_q[i] <= old_q[(i + 1) % CAND_FIFO_DEPTH] | old_step[(i + 1) % CAND_FIFO_DEPTH];
      end else begin
        old_q[i] <= old_q[i] | old_step[i];
      end
    end
  end

  // the offset is formed on the way out, where only the store write takes it
  assign valid = count_q != '0;
  assign head = head_q[0];
  assign hist = hist_q[0];
  assign offset = head_q[0] - hist_q[0];
  assign old = old_q[0];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count_q == COUNT_W'(CAND_FIFO_DEPTH) && !pop))
        else $error("candidate fifo overflow");
      assert (!(pop && !valid))
        else $error("candidate fifo underflow");
    end
  end

endmodule
