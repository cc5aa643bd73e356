module jmx_write_path
  import jmx_pkg::*;
#(
  localparam int INDEX_W = POS_W - $clog2(BEAT_BYTES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [INDEX_W-1:0]   beat_index,
  output logic [NBANK-1:0]          wr_valid,
  output logic [1:0][ROW_W-1:0]     wr_row,
  output logic [1:0]                wr_half,
  output logic [1:0][BEAT_BITS-1:0] wr_data
);

  // the partition captures the request one cycle before the write and the
  // request register loads one cycle before that, so the delay stages cover the rest
  localparam int DELAY_STAGES = BEAT_TO_WRITE - 3;

  // delay line
  logic                 stage_valid [DELAY_STAGES];
  logic [INDEX_W-1:0]   stage_index [DELAY_STAGES];
  logic [BEAT_BITS-1:0] stage_data  [DELAY_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
    end else begin
      stage_valid[0] <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      stage_index[0] <= beat_index;
      stage_data[0] <= beat_data;
    end
  end

  for (genvar i = 1; i < DELAY_STAGES; i++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[i] <= 1'b0;
      end else begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (stage_valid[i-1]) begin
        stage_index[i] <= stage_index[i-1];
        stage_data[i] <= stage_data[i-1];
      end
    end
  end

  // write request, one copy a half of the spine
  // The south copy serves pairs 0 and 1 and the north copy, placed at the
  // hub, pairs 2 and 3, so that no write wire crosses more than half the
  // spine in a cycle.
  localparam int HALF_BANKS = NBANK / 2;

  jmx_write_request #(
    .FIRST_BANK (0),
    .BANKS      (HALF_BANKS)
  ) u_request_south (
    .clk        (clk),
    .rst_n      (rst_n),
    .last_valid (stage_valid[DELAY_STAGES-1]),
    .last_index (stage_index[DELAY_STAGES-1]),
    .last_data  (stage_data[DELAY_STAGES-1]),
    .wr_valid   (wr_valid[HALF_BANKS-1:0]),
    .wr_row     (wr_row[0]),
    .wr_half    (wr_half[0]),
    .wr_data    (wr_data[0])
  );

  jmx_write_request #(
    .FIRST_BANK (HALF_BANKS),
    .BANKS      (HALF_BANKS)
  ) u_request_north (
    .clk        (clk),
    .rst_n      (rst_n),
    .last_valid (stage_valid[DELAY_STAGES-1]),
    .last_index (stage_index[DELAY_STAGES-1]),
    .last_data  (stage_data[DELAY_STAGES-1]),
    .wr_valid   (wr_valid[NBANK-1:HALF_BANKS]),
    .wr_row     (wr_row[1]),
    .wr_half    (wr_half[1]),
    .wr_data    (wr_data[1])
  );

endmodule
