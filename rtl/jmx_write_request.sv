module jmx_write_request
  import jmx_pkg::*;
#(
  parameter int FIRST_BANK = 0,
  parameter int BANKS = 4,
  localparam int INDEX_W = POS_W - $clog2(BEAT_BYTES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 last_valid,
  input  logic [INDEX_W-1:0]   last_index,
  input  logic [BEAT_BITS-1:0] last_data,
  output logic [BANKS-1:0]     wr_valid,
  output logic [ROW_W-1:0]     wr_row,
  output logic                 wr_half,
  output logic [BEAT_BITS-1:0] wr_data
);

  logic [BANK_W-1:0] last_bank;
  logic              ours;

  assign last_bank = last_index[BANK_W:1];
  assign ours = int'(last_bank) >= FIRST_BANK && int'(last_bank) < FIRST_BANK + BANKS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wr_valid[b] <= last_valid && last_bank == BANK_W'(FIRST_BANK + b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_valid && ours) begin
      wr_row <= last_index[INDEX_W-1:BANK_W+1];
      wr_half <= last_index[0];
      wr_data <= last_data;
    end
  end

endmodule
