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
  output logic [POS_W-1:BYTE_W] hist_line,
  output logic [POS_W-1:0]      offset,
  output logic                  old,

  // beat and bank of the first backward step, head - 1 and hist - 1
  output logic [POS_W-1:5]      first_head,
  output logic [BANK_W-1:0]     first_hist_bank,

  // arrival line, its step at this edge and the line that turns old at that step
  input  logic [POS_W-1:BYTE_W] arrival_line,
  input  logic                  arrival_line_step,
  input  logic [POS_W-1:BYTE_W] expiry_line
);

  localparam int COUNT_W = $clog2(CAND_FIFO_DEPTH + 1);
  localparam logic [POS_W-1:BYTE_W] EXPIRY_AGE = LINE_W'(EXPIRY_LINE_AGE);

  // entries shift toward entry 0 on a pop, so the oldest one is always a register
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:0] head_q;
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:BYTE_W] hist_line_q;
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:0] offset_q;
  logic [CAND_FIFO_DEPTH-1:0]            old_q;
  logic [CAND_FIFO_DEPTH-1:0][POS_W-1:5] first_head_q;
  logic [CAND_FIFO_DEPTH-1:0][BANK_W-1:0] first_hist_bank_q;
  logic [COUNT_W-1:0]                    count_q;
  logic [COUNT_W-1:0]                    fill;

  // Candidates pass an intake register, where the offset and the old flag are
  // formed, before they enter the queue. A candidate there holds its credit.
  logic             intake_valid_q;
  logic [POS_W-1:0] intake_head_q;
  logic [POS_W-1:BYTE_W] intake_hist_line_q;
  logic [POS_W-1:0] intake_offset_q;
  logic [POS_W-1:5] intake_first_head_q;
  logic [BANK_W-1:0] intake_first_hist_bank_q;
  logic             intake_old_q;
  logic             intake_old_step;

  assign fill = count_q - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      intake_valid_q <= 1'b0;
    end else begin
      count_q <= fill + COUNT_W'(intake_valid_q);
      intake_valid_q <= push;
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

  logic [POS_W-1:5]  push_first_head;
  logic [BANK_W-1:0] push_first_hist_bank;
  logic [8:0]        push_hist_low;

  assign push_hist_low = push_hist[8:0];
  assign push_first_head = (POS_W-5)'((push_head - POS_W'(1)) >> 5);
  assign push_first_hist_bank = BANK_W'((push_hist_low - 9'd1) >> 6);

  always_ff @(posedge clk) begin
    if (push) begin
      intake_head_q <= push_head;
      intake_hist_line_q <= push_hist[POS_W-1:BYTE_W];
      intake_offset_q <= push_head - push_hist;
      intake_first_head_q <= push_first_head;
      intake_first_hist_bank_q <= push_first_hist_bank;
      intake_old_q <= push_old;
    end
  end

  assign intake_old_step = arrival_line_step && intake_hist_line_q == expiry_line;

  for (genvar i = 0; i < CAND_FIFO_DEPTH; i++) begin : g_old
    assign old_step[i] = arrival_line_step && hist_line_q[i] == expiry_line;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CAND_FIFO_DEPTH; i++) begin
      if (intake_valid_q && fill == COUNT_W'(i)) begin
        head_q[i] <= intake_head_q;
        hist_line_q[i] <= intake_hist_line_q;
        offset_q[i] <= intake_offset_q;
        first_head_q[i] <= intake_first_head_q;
        first_hist_bank_q[i] <= intake_first_hist_bank_q;
        old_q[i] <= intake_old_q | intake_old_step;
      end else if (pop && i < CAND_FIFO_DEPTH - 1) begin
        head_q[i] <= head_q[(i + 1) % CAND_FIFO_DEPTH];
        hist_line_q[i] <= hist_line_q[(i + 1) % CAND_FIFO_DEPTH];
        offset_q[i] <= offset_q[(i + 1) % CAND_FIFO_DEPTH];
        first_head_q[i] <= first_head_q[(i + 1) % CAND_FIFO_DEPTH];
        first_hist_bank_q[i] <= first_hist_bank_q[(i + 1) % CAND_FIFO_DEPTH];
        old_q[i] <= old_q[(i + 1) % CAND_FIFO_DEPTH] | old_step[(i + 1) % CAND_FIFO_DEPTH];
      end else begin
        old_q[i] <= old_q[i] | old_step[i];
      end
    end
  end

  assign valid = count_q != '0;
  assign head = head_q[0];
  assign hist_line = hist_line_q[0];
  assign offset = offset_q[0];
  assign first_head = first_head_q[0];
  assign first_hist_bank = first_hist_bank_q[0];
  assign old = old_q[0];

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
      assert (!(intake_valid_q && count_q == COUNT_W'(CAND_FIFO_DEPTH) && !pop))
        else $error("candidate fifo overflow");
      assert (!(pop && !valid))
        else $error("candidate fifo underflow");
    end
  end
`endif

endmodule
