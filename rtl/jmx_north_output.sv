module jmx_north_output
  import jmx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mq_valid,
  input  logic [POS_W-1:0] mq_start,
  input  logic [POS_W-1:0] mq_offset,
  input  logic [LEN_W-1:0] mq_len,
  output logic             mq_credit,
  output logic             match_valid,
  input  logic             match_ready,
  output logic [POS_W-1:0] match_start,
  output logic [POS_W-1:0] match_offset,
  output logic [LEN_W-1:0] match_len
);

  // the output register is the first entry, the buffer holds the rest
  localparam int BUFFER_DEPTH = NORTH_DEPTH - 1;
  localparam int POINTER_W = $clog2(BUFFER_DEPTH);
  localparam int COUNT_W = $clog2(BUFFER_DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(BUFFER_DEPTH - 1);

  // input registers at the end of the spine
  logic   in_valid;
  match_t in_match;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= mq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mq_valid) begin
      in_match.start <= mq_start;
      in_match.offset <= mq_offset;
      in_match.length <= mq_len;
    end
  end

  // buffer
  // match_ready only reaches enables, and the data selects come from registers
  match_t               buffer [BUFFER_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 buffer_empty;
  logic                 advance;
  logic                 bypass;
  logic                 push;
  logic                 pull;

  assign buffer_empty = count == '0;
  assign advance = !match_valid || match_ready;
  assign bypass = in_valid && advance && buffer_empty;
  assign push = in_valid && !bypass;
  assign pull = advance && !buffer_empty;

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (push && write_pointer == POINTER_W'(i)) begin
        buffer[i] <= in_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == LAST ? '0 : write_pointer + 1'b1;
      end
      if (pull) begin
        read_pointer <= read_pointer == LAST ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pull);
    end
  end

  // output register
  match_t head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      mq_credit <= 1'b0;
    end else begin
      if (advance) begin
        match_valid <= in_valid || !buffer_empty;
      end
      mq_credit <= match_valid && match_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      head <= buffer_empty ? in_match : buffer[read_pointer];
    end
  end

  assign match_start = head.start;
  assign match_offset = head.offset;
  assign match_len = head.length;

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!rst_n),
    .armed    (checks_armed)
  );

  // the hub sends only against a credit
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(push && !pull && count == COUNT_W'(BUFFER_DEPTH)))
      else $error("jmx_north_output: match arrived with the queue full");
    end
  end
`endif

endmodule
