module jmx_context_update
  import jmx_pkg::*;
(
  input  context_t         context_in,
  input  logic [RUN_W-1:0] run,
  input  logic             full,
  input  logic             line_alone,
  input  logic             length_hit,
  input  logic [RUN_W-1:0] match_need,
  output context_t         context_out,
  output logic             write_back,
  output logic             match,
  output logic             short_drop
);

  logic [LEN_W-1:0] length_next;
  logic             keep_going;
  logic             finish;

  assign length_next = context_in.length + LEN_W'(run);
  assign keep_going = full & line_alone;

  // a full backward step that met the length limit has reached the maximum length
  assign finish = ~keep_going & (context_in.forward | (full & length_hit));

  always_comb begin
    context_out.start = context_in.forward ? context_in.start : context_in.start - POS_W'(run);
    context_out.offset = context_in.offset;
    context_out.length = length_next;
    context_out.forward = context_in.forward | ~keep_going;
  end

  assign write_back = ~finish;
  assign match = finish & (run >= match_need);
  assign short_drop = finish & ~match;

endmodule
