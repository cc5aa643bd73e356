module jmx_step_pipeline
  import jmx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // context read from the store
  input  logic                          step_valid,
  input  logic [CTX_IDX_W-1:0]          step_index,
  input  logic [POS_W-1:5]              step_head,
  input  context_t                      step_context,

  // grant snapshot, aligned to the limit stage, and its arrival pointer one
  // cycle earlier for the address stage
  input  logic [POS_W-1:0]              arrival_early,
  input  logic [POS_W-1:0]              arrival,
  input  logic [POS_W-1:RUN_W]          arrival_upper_less,
  input  logic [POS_W-1:0]              valid_length,
  input  logic [LEN_W-1:0]              max_length,
  input  logic [LEN_W-1:0]              min_length,

  // head request
  output logic                          head_valid,
  output logic [POS_W-1:BYTE_W]         head_line,

  // history request and lane control
  output logic                          hist_valid,
  output logic [POS_W-1:0]              hist_pos,
  output logic [BYTE_W-1:0]             hist_rotate,
  output logic [RUN_W-1:0]              hist_count,
  output logic                          hist_down,

  // lane results, one per bank
  input  logic [NBANK-1:0]              result_valid,
  input  logic [NBANK-1:0][RUN_W-1:0]   result_run,
  input  logic [NBANK-1:0]              result_full,

  // update register
  output logic                          update_valid,
  output logic                          update_write,
  output logic [CTX_IDX_W-1:0]          update_index,
  output context_t                      update_context,
  output logic [POS_W-1:5]              update_head,
  output logic [POS_W-1:BYTE_W]         update_line,
  output logic [BANK_W-1:0]             update_hist_bank,
  output logic                          update_match,
  output logic                          update_short
);

  localparam int CARRY_STAGES = 6;
  localparam logic [RUN_W-1:0] LIMIT_MAX = '1;

  // The head beat comes from the ready table, so the store data adds only the
  // byte within the beat in the cycle of the store read.
  logic [4:0]       head_byte;
  logic [POS_W-1:0] head_comb;

  assign head_byte = step_context.forward ? step_context.start[4:0] + step_context.length[4:0]
                                          : step_context.start[4:0] - 5'd1;
  assign head_comb = {step_head, head_byte};

  assign head_valid = step_valid;
  assign head_line = step_head[POS_W-1:BYTE_W];

  logic                 address_valid_q;
  logic [CTX_IDX_W-1:0] address_index_q;
  context_t             address_context_q;
  logic [POS_W-1:0]     address_head_q;
  logic [POS_W-1:0]     address_age_sum_q;
  logic [POS_W-1:1]     address_age_carry_q;

  // The age of the forward history byte, arrival - s - l + o, is reduced to two
  // terms by carry-save adders in the cycle of the store read, which leaves one
  // carry chain for the limit stage. The two constant ones of the negations fill
  // the free low bits of the carry terms, and the second one is not stored.
  logic [POS_W-1:0] age_first_sum;
  logic [POS_W-1:0] age_first_carry;
  logic [POS_W-1:0] age_sum;
  logic [POS_W-1:1] age_carry;
  logic [POS_W-1:0] negated_start;
  logic [POS_W-1:0] negated_length;

  assign negated_start = ~step_context.start;
  assign negated_length = ~POS_W'(step_context.length);
  assign age_first_sum = arrival_early ^ negated_start ^ negated_length;
  assign age_first_carry = {(arrival_early[POS_W-2:0] & negated_start[POS_W-2:0])
                          | (arrival_early[POS_W-2:0] & negated_length[POS_W-2:0])
                          | (negated_start[POS_W-2:0] & negated_length[POS_W-2:0]), 1'b1};
  assign age_sum = age_first_sum ^ age_first_carry ^ step_context.offset;
  assign age_carry = (age_first_sum[POS_W-2:0] & age_first_carry[POS_W-2:0])
                   | (age_first_sum[POS_W-2:0] & step_context.offset[POS_W-2:0])
                   | (age_first_carry[POS_W-2:0] & step_context.offset[POS_W-2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid_q <= 1'b0;
    end else begin
      address_valid_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      address_index_q <= step_index;
      address_context_q <= step_context;
      address_head_q <= head_comb;
      address_age_sum_q <= age_sum;
      address_age_carry_q <= age_carry;
    end
  end

  // history byte, both line limits, length and arrival limits, age of the
  // forward history byte
  logic [POS_W-1:0]   hist_comb;
  logic [BYTE_W-1:0]  line_head_byte;
  logic [BYTE_W-1:0]  offset_byte;
  logic [BYTE_W-1:0]  head_room;
  logic [BYTE_W-1:0]  hist_room;
  logic [RUN_W-1:0]   head_limit;
  logic [RUN_W-1:0]   hist_limit;
  logic [RUN_W-1:0]   length_limit;
  logic [RUN_W-1:0]   arrival_limit;
  logic [RUN_W-1:0]   match_need;
  logic [LEN_W-1:0]   length_room;
  logic               length_none;
  logic [LEN_W-1:0]   match_room;
  logic               match_none;
  logic [RUN_W:0]     arrival_low;
  logic               arrival_near;
  logic [POS_W-1:0]   age;
  logic [POS_W+1:0]   valid_less_length;

  assign hist_comb = address_head_q - address_context_q.offset;

  // A line limit of 64 is a byte room of 0. The history room comes straight from
  // the head and offset bytes rather than from the history byte.
  assign line_head_byte = address_head_q[BYTE_W-1:0];
  assign offset_byte = address_context_q.offset[BYTE_W-1:0];
  assign head_room = address_context_q.forward ? BYTE_W'(0) - line_head_byte
                                               : line_head_byte + BYTE_W'(1);
  assign hist_room = address_context_q.forward
                   ? offset_byte - line_head_byte
                   : line_head_byte - offset_byte + BYTE_W'(1);
  assign head_limit = {head_room == '0, head_room};
  assign hist_limit = {hist_room == '0, hist_room};

  assign length_room = max_length - address_context_q.length;
  assign length_none = address_context_q.length >= max_length;
  assign length_limit = length_none ? '0
                      : |length_room[LEN_W-1:RUN_W] ? LIMIT_MAX
                      : length_room[RUN_W-1:0];

  // a finished extension is a match when its last run reaches this
  assign match_room = min_length - address_context_q.length;
  assign match_none = address_context_q.length >= min_length;
  assign match_need = match_none ? '0
                    : |match_room[LEN_W-1:RUN_W] ? LIMIT_MAX
                    : match_room[RUN_W-1:0];

  // Bytes from the head up to the arrival pointer, clamped to 127. The upper bits
  // are compared rather than subtracted, against the pointer and the pointer less one.
  assign arrival_low = {1'b0, arrival[RUN_W-1:0]} - {1'b0, address_head_q[RUN_W-1:0]};
  assign arrival_near = arrival_low[RUN_W] ? address_head_q[POS_W-1:RUN_W] == arrival_upper_less
                                           : address_head_q[POS_W-1:RUN_W] == arrival[POS_W-1:RUN_W];
  assign arrival_limit = arrival_near ? arrival_low[RUN_W-1:0] : LIMIT_MAX;

  assign age = address_age_sum_q + {address_age_carry_q, 1'b1};
  assign valid_less_length = (POS_W+2)'(valid_length) - (POS_W+2)'(address_context_q.length);

  logic                 limit_valid_q;
  logic [CTX_IDX_W-1:0] limit_index_q;
  context_t             limit_context_q;
  logic [POS_W-1:0]     limit_hist_q;
  logic [RUN_W-1:0]     limit_head_limit_q;
  logic [RUN_W-1:0]     limit_hist_limit_q;
  logic [RUN_W-1:0]     limit_length_q;
  logic [RUN_W-1:0]     limit_arrival_q;
  logic [RUN_W-1:0]     limit_need_q;
  logic [POS_W-1:0]     limit_age_q;
  logic [POS_W+1:0]     limit_valid_less_length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid_q <= 1'b0;
    end else begin
      limit_valid_q <= address_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid_q) begin
      limit_index_q <= address_index_q;
      limit_context_q <= address_context_q;
      limit_hist_q <= hist_comb;
      limit_head_limit_q <= head_limit;
      limit_hist_limit_q <= hist_limit;
      limit_length_q <= length_limit;
      limit_arrival_q <= arrival_limit;
      limit_need_q <= match_need;
      limit_age_q <= age;
      limit_valid_less_length_q <= valid_less_length;
    end
  end

  // window limit, then the limit of the phase end that applies
  logic [POS_W+1:0]   window_room;
  logic [RUN_W-1:0]   window_limit;
  logic [RUN_W-1:0]   outer_limit;

  assign window_room = limit_valid_less_length_q - (POS_W+2)'(limit_age_q);
  assign window_limit = window_room[POS_W+1] ? '0
                      : |window_room[POS_W:RUN_W] ? LIMIT_MAX
                      : window_room[RUN_W-1:0];
  assign outer_limit = limit_context_q.forward ? limit_arrival_q : window_limit;

  logic                 count_valid_q;
  logic [CTX_IDX_W-1:0] count_index_q;
  context_t             count_context_q;
  logic [POS_W-1:0]     count_hist_q;
  logic [RUN_W-1:0]     count_head_limit_q;
  logic [RUN_W-1:0]     count_hist_limit_q;
  logic [RUN_W-1:0]     count_length_q;
  logic [RUN_W-1:0]     count_outer_q;
  logic [RUN_W-1:0]     count_need_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= limit_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (limit_valid_q) begin
      count_index_q <= limit_index_q;
      count_context_q <= limit_context_q;
      count_hist_q <= limit_hist_q;
      count_head_limit_q <= limit_head_limit_q;
      count_hist_limit_q <= limit_hist_limit_q;
      count_length_q <= limit_length_q;
      count_outer_q <= outer_limit;
      count_need_q <= limit_need_q;
    end
  end

  // Byte count and the limit that set it, from compares side by side. A tie
  // between the length limit and the outer limit goes to the length limit.
  logic             head_first;
  logic             head_under_length;
  logic             hist_under_length;
  logic             head_under_outer;
  logic             hist_under_outer;
  logic             line_alone;
  logic             length_first;
  logic [RUN_W-1:0] line_count;
  logic [RUN_W-1:0] count;
  logic             length_hit;

  assign head_first = count_head_limit_q < count_hist_limit_q;
  assign head_under_length = count_head_limit_q < count_length_q;
  assign hist_under_length = count_hist_limit_q < count_length_q;
  assign head_under_outer = count_head_limit_q < count_outer_q;
  assign hist_under_outer = count_hist_limit_q < count_outer_q;
  assign line_alone = (head_under_length | hist_under_length) & (head_under_outer | hist_under_outer);
  assign length_first = count_length_q <= count_outer_q;
  assign line_count = head_first ? count_head_limit_q : count_hist_limit_q;
  assign count = line_alone ? line_count : length_first ? count_length_q : count_outer_q;
  assign length_hit = ~line_alone & length_first;

  assign hist_valid = count_valid_q;
  assign hist_pos = count_hist_q;
  assign hist_rotate = count_context_q.offset[BYTE_W-1:0];
  assign hist_count = count;
  assign hist_down = ~count_context_q.forward;

  // carried until the lane result returns
  logic [CARRY_STAGES:0]                carry_valid_q;
  logic [CARRY_STAGES:0][CTX_IDX_W-1:0] carry_index_q;
  context_t [CARRY_STAGES:0]            carry_context_q;
  logic [CARRY_STAGES:0]                carry_line_alone_q;
  logic [CARRY_STAGES:0]                carry_length_hit_q;
  logic [CARRY_STAGES:0][RUN_W-1:0]     carry_need_q;
  logic [CARRY_STAGES:0][BANK_W-1:0]    carry_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid_q <= '0;
    end else begin
      carry_valid_q <= {carry_valid_q[CARRY_STAGES-1:0], count_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid_q) begin
      carry_index_q[0] <= count_index_q;
      carry_context_q[0] <= count_context_q;
      carry_line_alone_q[0] <= line_alone;
      carry_length_hit_q[0] <= length_hit;
      carry_need_q[0] <= count_need_q;
      carry_bank_q[0] <= count_hist_q[8:6];
    end
    for (int k = 1; k <= CARRY_STAGES; k++) begin
      if (carry_valid_q[k-1]) begin
        carry_index_q[k] <= carry_index_q[k-1];
        carry_context_q[k] <= carry_context_q[k-1];
        carry_line_alone_q[k] <= carry_line_alone_q[k-1];
        carry_length_hit_q[k] <= carry_length_hit_q[k-1];
        carry_need_q[k] <= carry_need_q[k-1];
        carry_bank_q[k] <= carry_bank_q[k-1];
      end
    end
  end

  // The positions that the ready table needs after the update are formed a
  // cycle ahead without the run, and the result bank is decoded, so that the
  // update adds only the run.
  logic [POS_W-1:0]  return_start;
  logic [LEN_W-1:0]  return_length;
  logic [POS_W-1:0]  return_offset;
  logic [POS_W-1:0]  return_length_wide;
  logic [POS_W-1:0]  return_offset_inverse;
  logic [POS_W-1:0]  return_hist_sum;
  logic [POS_W-1:0]  return_hist_carry;
  logic [8:0]        return_start_low;
  logic [8:0]        return_offset_low_inverse;
  logic [NBANK-1:0]  return_onehot_q;
  logic [POS_W-1:0]  return_head_forward_q;
  logic [POS_W-1:0]  return_head_backward_q;
  logic [POS_W-1:0]  return_hist_forward_q;
  logic [8:0]        return_hist_backward_q;

  assign return_start = carry_context_q[CARRY_STAGES-1].start;
  assign return_length = carry_context_q[CARRY_STAGES-1].length;
  assign return_offset = carry_context_q[CARRY_STAGES-1].offset;
  assign return_start_low = return_start[8:0];

  // s + l - o in carry-save form, the negation's one in the free carry bit
  assign return_length_wide = POS_W'(return_length);
  assign return_offset_inverse = ~return_offset;
  assign return_hist_sum = return_start ^ return_length_wide ^ return_offset_inverse;
  assign return_hist_carry = {(return_start[POS_W-2:0] & return_length_wide[POS_W-2:0])
                            | (return_start[POS_W-2:0] & return_offset_inverse[POS_W-2:0])
                            | (return_length_wide[POS_W-2:0] & return_offset_inverse[POS_W-2:0]), 1'b1};
  assign return_offset_low_inverse = ~return_offset[8:0];

  always_ff @(posedge clk) begin
    if (carry_valid_q[CARRY_STAGES-1]) begin
      return_onehot_q <= NBANK'(1) << carry_bank_q[CARRY_STAGES-1];
      return_head_forward_q <= return_start + POS_W'(return_length);
      return_head_backward_q <= return_start - POS_W'(1);
      return_hist_forward_q <= return_hist_sum + return_hist_carry;
      return_hist_backward_q <= return_start_low + return_offset_low_inverse;
    end
  end

  // update
  logic              return_valid;
  logic [BANK_W-1:0] return_bank;
  logic [RUN_W-1:0]  return_run;
  logic              return_full;
  context_t          next_context;
  logic              next_write;
  logic              next_match;
  logic              next_short;
  logic [POS_W-1:5]  next_head;
  logic [POS_W-1:BYTE_W] next_line;
  logic [BANK_W-1:0] next_hist_bank;

  assign return_valid = carry_valid_q[CARRY_STAGES];
  assign return_bank = carry_bank_q[CARRY_STAGES];

  always_comb begin
    return_run = '0;
    for (int b = 0; b < NBANK; b++) begin
      return_run = return_run | (result_run[b] & {RUN_W{return_onehot_q[b]}});
    end
  end

  assign return_full = |(result_full & return_onehot_q);

  jmx_context_update u_update (
    .context_in   (carry_context_q[CARRY_STAGES]),
    .run          (return_run),
    .full         (return_full),
    .line_alone   (carry_line_alone_q[CARRY_STAGES]),
    .length_hit   (carry_length_hit_q[CARRY_STAGES]),
    .match_need   (carry_need_q[CARRY_STAGES]),
    .head_forward (return_head_forward_q),
    .head_backward(return_head_backward_q),
    .hist_forward (return_hist_forward_q),
    .hist_backward(return_hist_backward_q),
    .context_out  (next_context),
    .write_back   (next_write),
    .match        (next_match),
    .short_drop   (next_short),
    .next_head    (next_head),
    .next_line    (next_line),
    .next_hist_bank(next_hist_bank)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_write <= 1'b0;
      update_match <= 1'b0;
      update_short <= 1'b0;
    end else begin
      update_valid <= return_valid;
      update_write <= return_valid & next_write;
      update_match <= return_valid & next_match;
      update_short <= return_valid & next_short;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      update_index <= carry_index_q[CARRY_STAGES];
      update_context <= next_context;
      update_head <= next_head;
      update_line <= next_line;
      update_hist_bank <= next_hist_bank;
    end
  end

  // checks
  logic [POS_W-1:0] head_check;

  assign head_check = step_context.forward ? step_context.start + POS_W'(step_context.length)
                                           : step_context.start - POS_W'(1);

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!rst_n),
    .armed    (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && step_valid) begin
      assert (head_check == head_comb)
        else $error("head beat of the ready table differs from the stored context");
    end
    if (checks_armed && rst_n && return_valid) begin
      assert (result_valid[return_bank])
        else $error("no lane result for a step in its update cycle");
      assert (return_run == result_run[return_bank] && return_full == result_full[return_bank])
        else $error("decoded result bank differs from the carried bank");
    end
  end
`endif

endmodule
