module jmx_lane
  import jmx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      valid,
  input  logic [BUS_W-1:0]          bus,
  input  logic [BYTE_W-1:0]         rot,
  input  logic [BYTE_W-1:0]         first,
  input  logic [RUN_W-1:0]          count,
  input  logic                      dir,
  input  logic [NBUS*LINE_BITS-1:0] tap_data,
  input  logic [LINE_BITS-1:0]      history,
  output logic                      res_valid,
  output logic [RUN_W-1:0]          res_run,
  output logic                      res_full
);

  localparam int BUS_CODES = 1 << BUS_W;
  localparam int HEAD_LEVELS = 3;
  localparam int EARLY_ALIGN = 4;

  // tap registers
  logic [LINE_BITS-1:0] tap [NBUS];

  for (genvar k = 0; k < NBUS; k++) begin : g_tap
    always_ff @(posedge clk) begin
      if (valid && bus == BUS_W'(k)) begin
        tap[k] <= tap_data[LINE_BITS*k +: LINE_BITS];
      end
    end
  end

  // read cycle controls
  logic              read_valid;
  logic [BUS_W-1:0]  read_bus;
  logic [BYTE_W-1:0] read_rot;
  logic [BYTE_W-1:0] read_first;
  logic [RUN_W-1:0]  read_count;
  logic              read_dir;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      read_bus <= bus;
      read_rot <= rot;
      read_first <= first;
      read_count <= count;
      read_dir <= dir;
    end
  end

  // bus select
  // codes past the last bus repeat it, so the select folds away at NBUS 1
  logic [LINE_BITS-1:0] tap_code [BUS_CODES];

  for (genvar code = 0; code < BUS_CODES; code++) begin : g_code
    localparam int SOURCE = (code < NBUS) ? code : NBUS - 1;
    assign tap_code[code] = tap[SOURCE];
  end

  // The head line moves down by the low bits of rot and the history line up by
  // the high bits, so the bus select and the SRAM output each see only three
  // mux levels. The window start takes up the history offset.
  logic [LINE_BITS-1:0] head_level [HEAD_LEVELS+1];
  logic [LINE_BITS-1:0] history_level [BYTE_W-HEAD_LEVELS+1];
  logic [BYTE_W-1:0]    window_start;

  assign head_level[0] = tap_code[read_bus];

  for (genvar level = 0; level < HEAD_LEVELS; level++) begin : g_head
    localparam int STEP = 8 << level;
    assign head_level[level+1] = read_rot[level] ?
        {head_level[level][STEP-1:0], head_level[level][LINE_BITS-1:STEP]} :
        head_level[level];
  end

  assign history_level[0] = history;

  for (genvar level = HEAD_LEVELS; level < BYTE_W; level++) begin : g_history
    localparam int STEP = 8 << level;
    localparam int INDEX = level - HEAD_LEVELS;
    assign history_level[INDEX+1] = read_rot[level] ?
        {history_level[INDEX][LINE_BITS-STEP-1:0],
         history_level[INDEX][LINE_BITS-1:LINE_BITS-STEP]} :
        history_level[INDEX];
  end

  assign window_start = read_first + {read_rot[BYTE_W-1:HEAD_LEVELS], {HEAD_LEVELS{1'b0}}};

  // stage 1
  logic                 stage1_valid;
  logic [LINE_BITS-1:0] head_line;
  logic [LINE_BITS-1:0] history_line;
  logic [BYTE_W-1:0]    align_shift;
  logic                 align_down;
  logic [RUN_W-1:0]     stage1_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      head_line <= head_level[HEAD_LEVELS];
      history_line <= history_level[BYTE_W-HEAD_LEVELS];
      align_shift <= read_dir ? ~window_start : window_start;
      align_down <= read_dir;
      stage1_count <= read_count;
    end
  end

  // byte compare
  logic [LINE_BYTES-1:0] equal;
  logic [LINE_BYTES-1:0] ordered;

  always_comb begin
    for (int j = 0; j < LINE_BYTES; j++) begin
      equal[j] = head_line[8*j +: 8] == history_line[8*j +: 8];
    end
  end

  // a downward window is reversed, then aligned like an upward one
  always_comb begin
    for (int j = 0; j < LINE_BYTES; j++) begin
      ordered[j] = align_down ? equal[LINE_BYTES-1-j] : equal[j];
    end
  end

  // window alignment, first levels
  logic [LINE_BYTES-1:0] early_level [EARLY_ALIGN+1];

  assign early_level[0] = ordered;

  for (genvar level = 0; level < EARLY_ALIGN; level++) begin : g_early
    localparam int STEP = 1 << level;
    assign early_level[level+1] = align_shift[level] ?
        {early_level[level][STEP-1:0], early_level[level][LINE_BYTES-1:STEP]} :
        early_level[level];
  end

  // window mask
  // Bytes past the count read as equal, so a full window counts 64 and the top
  // bit of the count gives res_full directly. The mask goes in ahead of the last
  // alignment levels, so it is turned back by their shift.
  logic [LINE_BYTES-1:0] window;
  logic [LINE_BYTES-1:0] window_level [BYTE_W-EARLY_ALIGN+1];

  always_comb begin
    for (int k = 0; k < LINE_BYTES; k++) begin
      window[k] = RUN_W'(k) < stage1_count;
    end
  end

  assign window_level[0] = window;

  for (genvar level = EARLY_ALIGN; level < BYTE_W; level++) begin : g_window
    localparam int STEP = 1 << level;
    localparam int INDEX = level - EARLY_ALIGN;
    assign window_level[INDEX+1] = align_shift[level] ?
        {window_level[INDEX][LINE_BYTES-STEP-1:0],
         window_level[INDEX][LINE_BYTES-1:LINE_BYTES-STEP]} :
        window_level[INDEX];
  end

  // stage 2
  // the last alignment levels are left to stage 3 to keep the compare stage short
  logic                          stage2_valid;
  logic [LINE_BYTES-1:0]         shifted_match;
  logic [BYTE_W-EARLY_ALIGN-1:0] late_shift;
  logic [RUN_W-1:0]              stage2_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      shifted_match <= early_level[EARLY_ALIGN] | ~window_level[BYTE_W-EARLY_ALIGN];
      late_shift <= align_shift[BYTE_W-1:EARLY_ALIGN];
      stage2_count <= stage1_count;
    end
  end

  // window alignment, last levels
  logic [LINE_BYTES-1:0] late_level [BYTE_W-EARLY_ALIGN+1];
  logic [LINE_BYTES-1:0] match;

  assign late_level[0] = shifted_match;

  for (genvar level = EARLY_ALIGN; level < BYTE_W; level++) begin : g_late
    localparam int STEP = 1 << level;
    localparam int INDEX = level - EARLY_ALIGN;
    assign late_level[INDEX+1] = late_shift[INDEX] ?
        {late_level[INDEX][STEP-1:0], late_level[INDEX][LINE_BYTES-1:STEP]} :
        late_level[INDEX];
  end

  assign match = late_level[BYTE_W-EARLY_ALIGN];

  // trailing ones
  // a group count has its top bit set only when the whole group matches
  for (genvar level = 0; level <= BYTE_W; level++) begin : g_ones
    localparam int GROUPS = LINE_BYTES >> level;
    logic [level:0] ones [GROUPS];

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      if (level == 0) begin : g_leaf
        assign ones[group] = match[group];
      end else if (level == 1) begin : g_pair
        logic low;
        logic high;
        assign low = g_ones[level-1].ones[2*group];
        assign high = g_ones[level-1].ones[2*group+1];
        assign ones[group] = {low && high, low && !high};
      end else begin : g_node
        logic [level-1:0] low;
        logic [level-1:0] high;
        assign low = g_ones[level-1].ones[2*group];
        assign high = g_ones[level-1].ones[2*group+1];
        assign ones[group] = low[level-1] ?
            {high[level-1], !high[level-1], high[level-2:0]} :
            {2'b00, low[level-2:0]};
      end
    end
  end

  logic [RUN_W-1:0] ones_count;
  logic             full;

  assign ones_count = g_ones[BYTE_W].ones[0];
  assign full = ones_count[BYTE_W];

  // stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      res_run <= full ? stage2_count : ones_count;
      res_full <= full;
    end
  end

endmodule
