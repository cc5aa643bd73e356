module jmx_bank
  import jmx_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 wr_valid,
  input  logic [ROW_W-1:0]     wr_row,
  input  logic                 wr_half,
  input  logic [BEAT_BITS-1:0] wr_data,
  input  logic                 hrd_valid,
  input  logic [ROW_W-1:0]     hrd_row,
  input  logic                 crd_valid,
  input  logic [ROW_W-1:0]     crd_row,
  output logic [LINE_BITS-1:0] rd_data
);

  localparam int MACROS = 4;
  localparam int WORD_BITS = LINE_BITS / MACROS;

  logic             read;
  logic [ROW_W-1:0] row;

  // a write takes the cycle from any read
  assign read = (hrd_valid || crd_valid) && !wr_valid;

  always_comb begin
    if (wr_valid) begin
      row = wr_row;
    end else if (hrd_valid) begin
      row = hrd_row;
    end else begin
      row = crd_row;
    end
  end

  // macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    logic write;
    logic select;

    assign write = wr_valid && (wr_half == 1'(m / 2));
    assign select = (write || read) && !scan_en;

    fakeram_256x128 u_sram (
      .rd_out  (rd_data[WORD_BITS*m +: WORD_BITS]),
      .addr_in (row),
      .we_in   (write),
      .wd_in   (wr_data[WORD_BITS*(m%2) +: WORD_BITS]),
      .clk     (clk),
      .ce_in   (select)
    );
  end

endmodule
