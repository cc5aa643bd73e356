module jmx_registers
  import jmx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             div_phase,
  input  logic             write_valid,
  input  logic [9:0]       write_address,
  /* verilator lint_off UNUSEDSIGNAL */ // bits 31:11 have no register behind them
  input  logic [31:0]      write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]       read_address,
  input  logic             read_take,
  output logic [31:0]      read_data,
  input  logic [1:0]       ev_steps,
  input  logic [1:0]       ev_bank_conflicts,
  input  logic [1:0]       ev_write_conflicts,
  input  logic [1:0]       ev_expired,
  input  logic [1:0]       ev_matches,
  input  logic [1:0]       ev_short,
  input  logic             cand_accepted,
  input  logic             cand_dropped,
  output logic             enable,
  output logic [LEN_W-1:0] min_len,
  output logic [LEN_W-1:0] max_len
);

  // word addresses
  localparam logic [9:0] ID_ADDRESS = 10'h000;
  localparam logic [9:0] PARAMS_ADDRESS = 10'h001;
  localparam logic [9:0] CTRL_ADDRESS = 10'h004;
  localparam logic [9:0] MIN_LEN_ADDRESS = 10'h005;
  localparam logic [9:0] MAX_LEN_ADDRESS = 10'h006;
  localparam logic [9:0] COUNTER_ADDRESS = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h4A4D5801;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(QUEUE_DEPTH), 8'(NSLOT * SLOT_CONTEXTS), 4'd0, 4'(NBUS)};

  // counter order follows the address map
  localparam int STEPS = 0;
  localparam int BANK_CONFLICTS = 1;
  localparam int WRITE_CONFLICTS = 2;
  localparam int CAND_ACCEPTED = 3;
  localparam int CAND_DROPPED = 4;
  localparam int EXPIRED = 5;
  localparam int MATCHES = 6;
  localparam int SHORT_DROPPED = 7;
  localparam int CYCLES = 8;
  localparam int NCOUNTER = 9;

  // the slave presents a write for two core cycles, and it is applied in the second
  logic apply;

  assign apply = write_valid && div_phase;

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      min_len <= MIN_LEN_RESET;
      max_len <= MAX_LEN_RESET;
    end else if (apply) begin
      if (write_address == CTRL_ADDRESS) begin
        enable <= write_data[0];
      end
      if (write_address == MIN_LEN_ADDRESS) begin
        min_len <= write_data[LEN_W-1:0];
      end
      if (write_address == MAX_LEN_ADDRESS) begin
        max_len <= write_data[LEN_W-1:0];
      end
    end
  end

  // hub events, registered at the end of the spine
  logic [1:0] steps_q;
  logic [1:0] bank_conflicts_q;
  logic [1:0] write_conflicts_q;
  logic [1:0] expired_q;
  logic [1:0] matches_q;
  logic [1:0] short_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_q <= '0;
      bank_conflicts_q <= '0;
      write_conflicts_q <= '0;
      expired_q <= '0;
      matches_q <= '0;
      short_q <= '0;
    end else begin
      steps_q <= ev_steps;
      bank_conflicts_q <= ev_bank_conflicts;
      write_conflicts_q <= ev_write_conflicts;
      expired_q <= ev_expired;
      matches_q <= ev_matches;
      short_q <= ev_short;
    end
  end

  // counters
  logic [1:0]  increment [NCOUNTER];
  logic [31:0] counter [NCOUNTER];

  assign increment[STEPS] = steps_q;
  assign increment[BANK_CONFLICTS] = bank_conflicts_q;
  assign increment[WRITE_CONFLICTS] = write_conflicts_q;
  assign increment[CAND_ACCEPTED] = {1'b0, cand_accepted};
  assign increment[CAND_DROPPED] = {1'b0, cand_dropped};
  assign increment[EXPIRED] = expired_q;
  assign increment[MATCHES] = matches_q;
  assign increment[SHORT_DROPPED] = short_q;
  assign increment[CYCLES] = 2'd1;

  // a write clears the counter and drops the events of that cycle
  // the upper half is selected by the lower carry, so it does not wait for the carry chain
  localparam int HALF = 16;

  for (genvar i = 0; i < NCOUNTER; i++) begin : g_counter
    logic [HALF:0]      low_sum;
    logic [31-HALF:0]   high_plus;
    logic [31-HALF:0]   high_next;

    assign low_sum = {1'b0, counter[i][HALF-1:0]} + (HALF+1)'(increment[i]);
    assign high_plus = counter[i][31:HALF] + 1'b1;
    assign high_next = low_sum[HALF] ? high_plus : counter[i][31:HALF];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (apply && write_address == COUNTER_ADDRESS + 10'(i)) begin
        counter[i] <= '0;
      end else begin
        counter[i] <= {high_next, low_sum[HALF-1:0]};
      end
    end
  end

  // read words in address order, counters last
  localparam int NWORD = 5 + NCOUNTER;

  logic [9:0]  word_address [NWORD];
  logic [31:0] word [NWORD];

  assign word_address[0] = ID_ADDRESS;
  assign word_address[1] = PARAMS_ADDRESS;
  assign word_address[2] = CTRL_ADDRESS;
  assign word_address[3] = MIN_LEN_ADDRESS;
  assign word_address[4] = MAX_LEN_ADDRESS;
  assign word[0] = ID_VALUE;
  assign word[1] = PARAMS_VALUE;
  assign word[2] = {31'd0, enable};
  assign word[3] = {{(32 - LEN_W){1'b0}}, min_len};
  assign word[4] = {{(32 - LEN_W){1'b0}}, max_len};

  for (genvar i = 0; i < NCOUNTER; i++) begin : g_word
    assign word_address[5+i] = COUNTER_ADDRESS + 10'(i);
    assign word[5+i] = counter[i];
  end

  // read select, decoded in the first core cycle of the clk_axi cycle
  logic [NWORD-1:0] read_select;

  always_ff @(posedge clk) begin
    if (read_take && !div_phase) begin
      for (int i = 0; i < NWORD; i++) begin
        read_select[i] <= read_address == word_address[i];
      end
    end
  end

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int i = 0; i < NWORD; i++) begin
      read_value = read_value | ({32{read_select[i]}} & word[i]);
    end
  end

  // the value of the core cycle that ends at the clk_axi edge is held here for the slave,
  // which takes it one clk_axi cycle later, when it can no longer change
  always_ff @(posedge clk) begin
    if (read_take && div_phase) begin
      read_data <= read_value;
    end
  end

endmodule
