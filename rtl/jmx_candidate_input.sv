module jmx_candidate_input
  import jmx_pkg::*;
#(
  localparam int INDEX_W = POS_W - $clog2(BEAT_BYTES)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               south_rst_n,
  input  logic               enable,
  input  logic               cand_valid,
  output logic               cand_ready,
  input  logic [POS_W-1:0]   cand_hist,
  input  logic [POS_W-1:0]   cand_head,
  input  logic [INDEX_W-1:0] arrival_next,
  input  logic [INDEX_W-1:0] valid_beats,
  output logic               cin_valid,
  output logic [POS_W-1:0]   cin_head,
  output logic [POS_W-1:0]   cin_hist,
  input  logic               cin_credit,
  output logic               accepted,
  output logic               dropped
);

  localparam int OFFSET_W = POS_W - INDEX_W;
  localparam int CREDIT_W = $clog2(CAND_FIFO_DEPTH + 1);

  logic take;

  assign take = cand_valid && cand_ready;

  // port registers
  logic             port_valid;
  logic [POS_W-1:0] port_head;
  logic [POS_W-1:0] port_hist;

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_head <= cand_head;
      port_hist <= cand_hist;
    end
  end

  // ages against the pointer that includes the beat taken at the same edge
  logic             age_valid;
  logic [POS_W-1:0] age_head;
  logic [POS_W-1:0] age_hist;
  logic [POS_W-1:0] judged_head;
  logic [POS_W-1:0] judged_hist;
  logic [POS_W-1:0] pointer;

  assign pointer = {arrival_next, OFFSET_W'(0)};

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      age_valid <= 1'b0;
    end else begin
      age_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      age_head <= pointer - port_head;
      age_hist <= pointer - port_hist;
      judged_head <= port_head;
      judged_hist <= port_hist;
    end
  end

  // acceptance check
  // the history must be older than the head, so the upper bound on the head age and
  // the lower bound on the history age follow from the other two checks
  logic [POS_W-1:0] window;
  logic             accept;

  assign window = {valid_beats, OFFSET_W'(0)};
  assign accept = age_valid && age_head != '0 && age_hist > age_head && age_hist <= window;

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      cin_valid <= 1'b0;
      accepted <= 1'b0;
      dropped <= 1'b0;
    end else begin
      cin_valid <= accept;
      accepted <= accept;
      dropped <= age_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      cin_head <= judged_head;
      cin_hist <= judged_hist;
    end
  end

  // credits for the hub input queue
  logic                credit_return;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      credit_return <= 1'b0;
      credits <= CREDIT_W'(CAND_FIFO_DEPTH);
    end else begin
      credit_return <= cin_credit;
      credits <= credits - CREDIT_W'(accept) + CREDIT_W'(credit_return);
    end
  end

  // ready
  // every candidate still in the pipeline is counted as if it will be accepted
  logic [CREDIT_W:0] spare;
  logic [CREDIT_W:0] need;

  assign spare = (CREDIT_W+1)'(credits) + (CREDIT_W+1)'(credit_return) - (CREDIT_W+1)'(age_valid);
  assign need = (CREDIT_W+1)'(port_valid) + (CREDIT_W+1)'(take) + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= enable && spare >= need;
    end
  end

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!south_rst_n),
    .armed    (checks_armed)
  );

  // credit checks
  always_ff @(posedge clk) begin
    if (checks_armed && south_rst_n) begin
      assert (!(accept && credits == '0))
      else $error("jmx_candidate_input: candidate sent without a credit");
      assert ((CREDIT_W+1)'(credits) + (CREDIT_W+1)'(credit_return) <= (CREDIT_W+1)'(CAND_FIFO_DEPTH))
      else $error("jmx_candidate_input: more credits returned than the hub queue holds");
    end
  end
`endif

endmodule
