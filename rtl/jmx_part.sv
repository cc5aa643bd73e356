module jmx_part
  import jmx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      wr_valid,
  input  logic [ROW_W-1:0]          wr_row,
  input  logic                      wr_half,
  input  logic [BEAT_BITS-1:0]      wr_data,
  input  logic                      hrd_valid,
  input  logic [ROW_W-1:0]          hrd_row,
  input  logic [BUS_W-1:0]          hrd_bus,
  input  logic                      crd_valid,
  input  logic [ROW_W-1:0]          crd_row,
  input  logic [BUS_W-1:0]          crd_bus,
  input  logic [BYTE_W-1:0]         crd_rot,
  input  logic [BYTE_W-1:0]         crd_first,
  input  logic [RUN_W-1:0]          crd_count,
  input  logic                      crd_dir,
  output logic                      line_valid,
  output logic [BUS_W-1:0]          line_bus,
  output logic [LINE_BITS-1:0]      line_data,
  input  logic [NBUS*LINE_BITS-1:0] tap_data,
  output logic                      res_valid,
  output logic [RUN_W-1:0]          res_run,
  output logic                      res_full,
  input  logic                      scan_en,
  // test_mode has no use here, and scan_in is connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out
);

  // reset
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // request port registers
  logic                 wr_valid_q;
  logic [ROW_W-1:0]     wr_row_q;
  logic                 wr_half_q;
  logic [BEAT_BITS-1:0] wr_data_q;
  logic                 hrd_valid_q;
  logic [ROW_W-1:0]     hrd_row_q;
  logic [BUS_W-1:0]     hrd_bus_q;
  logic                 crd_valid_q;
  logic [ROW_W-1:0]     crd_row_q;
  logic [BUS_W-1:0]     crd_bus_q;
  logic [BYTE_W-1:0]    crd_rot_q;
  logic [BYTE_W-1:0]    crd_first_q;
  logic [RUN_W-1:0]     crd_count_q;
  logic                 crd_dir_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      wr_valid_q <= 1'b0;
      hrd_valid_q <= 1'b0;
      crd_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
      hrd_valid_q <= hrd_valid;
      crd_valid_q <= crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_row_q <= wr_row;
      wr_half_q <= wr_half;
      wr_data_q <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    if (hrd_valid) begin
      hrd_row_q <= hrd_row;
      hrd_bus_q <= hrd_bus;
    end
  end

  always_ff @(posedge clk) begin
    if (crd_valid) begin
      crd_row_q <= crd_row;
      crd_bus_q <= crd_bus;
      crd_rot_q <= crd_rot;
      crd_first_q <= crd_first;
      crd_count_q <= crd_count;
      crd_dir_q <= crd_dir;
    end
  end

  // bank
  logic [LINE_BITS-1:0] bank_data;

  jmx_bank u_bank (
    .clk       (clk),
    .scan_en   (scan_en),
    .wr_valid  (wr_valid_q),
    .wr_row    (wr_row_q),
    .wr_half   (wr_half_q),
    .wr_data   (wr_data_q),
    .hrd_valid (hrd_valid_q),
    .hrd_row   (hrd_row_q),
    .crd_valid (crd_valid_q),
    .crd_row   (crd_row_q),
    .rd_data   (bank_data)
  );

`ifndef SYNTHESIS
  // bank collision check
  // At the top, rst_n is a staged register that can power up high, so the
  // check waits for the first reset seen at rst_q rather than for rst_n.
  logic bank_collision;
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!rst_q),
    .armed    (checks_armed)
  );

  assign bank_collision = (wr_valid_q && hrd_valid_q)
                       || (wr_valid_q && crd_valid_q)
                       || (hrd_valid_q && crd_valid_q);

  always @(posedge clk) begin
    if (checks_armed && rst_n && rst_q) begin
      assert (!bank_collision)
      else $error("jmx_part: bank operations collide (write %0b, head read %0b, history read %0b)",
                  wr_valid_q, hrd_valid_q, crd_valid_q);
    end
  end
`endif

  // head line
  logic             head_valid;
  logic [BUS_W-1:0] head_bus;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      head_valid <= 1'b0;
      line_valid <= 1'b0;
    end else begin
      head_valid <= hrd_valid_q;
      line_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hrd_valid_q) begin
      head_bus <= hrd_bus_q;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid) begin
      line_bus <= head_bus;
      line_data <= bank_data;
    end
  end

  // lane
  jmx_lane u_lane (
    .clk       (clk),
    .rst_n     (rst_q),
    .valid     (crd_valid_q),
    .bus       (crd_bus_q),
    .rot       (crd_rot_q),
    .first     (crd_first_q),
    .count     (crd_count_q),
    .dir       (crd_dir_q),
    .tap_data  (tap_data),
    .history   (bank_data),
    .res_valid (res_valid),
    .res_run   (res_run),
    .res_full  (res_full)
  );

  assign scan_out = '0;

endmodule
