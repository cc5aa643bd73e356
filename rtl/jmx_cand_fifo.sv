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

  localparam int INDEX_W = $clog2(CAND_FIFO_DEPTH);

  logic [POS_W-1:0]   head_q [CAND_FIFO_DEPTH];
  logic [POS_W-1:0]   offset_q [CAND_FIFO_DEPTH];
  logic [INDEX_W-1:0] write_q;
  logic [INDEX_W-1:0] read_q;
  logic [INDEX_W:0]   count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_q + INDEX_W'(push);
      read_q <= read_q + INDEX_W'(pop);
      count_q <= count_q + (INDEX_W+1)'(push) - (INDEX_W+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      head_q[write_q] <= push_head;
      offset_q[write_q] <= push_head - push_hist;
    end
  end

  assign valid = count_q != '0;
  assign head = head_q[read_q];
  assign offset = offset_q[read_q];

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count_q == (INDEX_W+1)'(CAND_FIFO_DEPTH)))
        else $error("candidate fifo overflow");
      assert (!(pop && !valid))
        else $error("candidate fifo underflow");
    end
  end

endmodule
