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
  output logic [NBANK-1:0]     wr_valid,
  output logic [ROW_W-1:0]     wr_row,
  output logic                 wr_half,
  output logic [BEAT_BITS-1:0] wr_data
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

  // write request
  logic                 last_valid;
  logic [INDEX_W-1:0]   last_index;
  logic [BEAT_BITS-1:0] last_data;
  logic [BANK_W-1:0]    last_bank;

  assign last_valid = stage_valid[DELAY_STAGES-1];
  assign last_index = stage_index[DELAY_STAGES-1];
  assign last_data = stage_data[DELAY_STAGES-1];
  assign last_bank = last_index[BANK_W:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int b = 0; b < NBANK; b++) begin
        wr_valid[b] <= last_valid && last_bank == BANK_W'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid) begin
      wr_row <= last_index[INDEX_W-1:BANK_W+1];
      wr_half <= last_index[0];
      wr_data <= last_data;
    end
  end

endmodule
