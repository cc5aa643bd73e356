module jmx_step_address
  import jmx_pkg::*;
(
  input  context_t         context_in,
  output logic [POS_W-1:0] head_pos,
  output logic [POS_W-1:0] hist_pos,
  output logic [POS_W-1:0] forward_hist_pos
);

  logic [POS_W-1:0] start_plus_length;
  logic [POS_W-1:0] forward_hist;
  logic [POS_W-1:0] backward_head;
  logic [POS_W-1:0] backward_hist;

  // both directions in parallel, s - 1 - o is formed as s + ~o
  assign start_plus_length = context_in.start + POS_W'(context_in.length);
  assign forward_hist = start_plus_length - context_in.offset;
  assign backward_head = context_in.start - POS_W'(1);
  assign backward_hist = context_in.start + ~context_in.offset;

  assign head_pos = context_in.forward ? start_plus_length : backward_head;
  assign hist_pos = context_in.forward ? forward_hist : backward_hist;
  assign forward_hist_pos = forward_hist;

endmodule
