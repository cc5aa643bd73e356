module jmx_context_update
  import jmx_pkg::*;
(
  input  context_t              context_in,
  input  logic [RUN_W-1:0]      run,
  input  logic                  full,
  input  logic                  line_alone,
  input  logic                  length_hit,
  input  logic [RUN_W-1:0]      match_need,

  // s + l, s - 1, s + l - o and the low bits of s - 1 - o of context_in
  input  logic [POS_W-1:0]      head_forward,
  input  logic [POS_W-1:0]      head_backward,
  input  logic [POS_W-1:0]      hist_forward,
  input  logic [8:0]            hist_backward,

  output context_t              context_out,
  output logic                  write_back,
  output logic                  match,
  output logic                  short_drop,

  // ready table fields of the next step
  output logic [POS_W-1:5]      next_head,
  output logic [POS_W-1:BYTE_W] next_line,
  output logic [BANK_W-1:0]     next_hist_bank
);

  logic [LEN_W-1:0] length_next;
  logic [POS_W-1:0] start_less_run;
  logic             keep_going;
  logic             finish;

  assign length_next = context_in.length + LEN_W'(run);
  assign start_less_run = context_in.start - POS_W'(run);
  assign keep_going = full & line_alone;

  // a full backward step that met the length limit has reached the maximum length
  assign finish = ~keep_going & (context_in.forward | (full & length_hit));

  always_comb begin
    context_out.start = context_in.forward ? context_in.start : start_less_run;
    context_out.offset = context_in.offset;
    context_out.length = length_next;
    context_out.forward = context_in.forward | ~keep_going;
  end

  assign write_back = ~finish;
  assign match = finish & (run >= match_need);
  assign short_drop = finish & ~match;

  // A backward step keeps s + l, so a phase that turns forward starts from the
  // forward positions as they were.
  logic [RUN_W-1:0]      forward_run;
  logic [POS_W-1:5]      head_forward_next;
  logic [POS_W-1:BYTE_W] hist_forward_next;
  logic [POS_W-1:5]      head_backward_next;
  logic [BANK_W-1:0]     hist_backward_next;

  assign forward_run = context_in.forward ? run : '0;
  assign head_forward_next = (POS_W-5)'((head_forward + POS_W'(forward_run)) >> 5);
  assign hist_forward_next = (POS_W-BYTE_W)'((hist_forward + POS_W'(forward_run)) >> 6);
  assign head_backward_next = (POS_W-5)'((head_backward - POS_W'(run)) >> 5);
  assign hist_backward_next = BANK_W'((hist_backward - 9'(run)) >> 6);

  assign next_head = context_out.forward ? head_forward_next : head_backward_next;
  assign next_line = hist_forward_next;
  assign next_hist_bank = context_out.forward ? hist_forward_next[8:6] : hist_backward_next;

endmodule
