module jmx_context_store
  import jmx_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 read_enable,
  input  logic [CTX_IDX_W-1:0] read_index,
  output context_t             read_data,
  input  logic                 write_enable,
  input  logic [CTX_IDX_W-1:0] write_index,
  input  context_t             write_data
);

  logic [CTX_W-1:0] read_word;

  // the macro must never be selected while scan shifts
  fakeregfile_32x46 u_regfile (
    .rdata_out(read_word),
    .raddr_in (read_index),
    .ren_in   (read_enable & ~scan_en),
    .wdata_in (write_data),
    .waddr_in (write_index),
    .wen_in   (write_enable & ~scan_en),
    .wmask_in ({CTX_W{1'b1}}),
    .rclk     (clk),
    .wclk     (clk)
  );

  assign read_data = read_word;

endmodule
