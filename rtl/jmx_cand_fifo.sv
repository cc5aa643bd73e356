module jmx_cand_fifo
  import jmx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [POS_W-1:0] push_head,
  input  logic [POS_W-1:0] push_hist,
  input  logic             pop,
  output logic             valid,
  output logic [POS_W-1:0] head,
  output logic [POS_W-1:0] offset
);

  localparam int COUNT_W = $clog2(CAND_FIFO_DEPTH + 1);

  // entries shift toward entry 0 on a pop, so the oldest one is always a register
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:0] head_q;
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:0] offset_q;
  logic [COUNT_W-1:0]                    count_q;
  logic [COUNT_W-1:0]                    fill;
  logic [POS_W-1:0]                      push_offset;

  assign fill = count_q - COUNT_W'(pop);
  assign push_offset = push_head - push_hist;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= fill + COUNT_W'(push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAND_FIFO_DEPTH; i++) begin
      if (push && fill == COUNT_W'(i)) begin
        head_q[i] <= push_head;
        offset_q[i] <= push_offset;
      end else if (pop && i < CAND_FIFO_DEPTH - 1) begin
        head_q[i] <= head_q[(i + 1) % CAND_FIFO_DEPTH];
        offset_q[i] <= offset_q[(i + 1) % CAND_FIFO_DEPTH];
      end
    end
  end

  assign valid = count_q != '0;
  assign head = head_q[0];
  assign offset = offset_q[0];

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
