`timescale 1ns/1ps

module jmx_four_state_tb;

  import jmx_pkg::*;

  localparam int RESET_CYCLES = 20;
  localparam int CYCLES_AFTER = 32;

  // The divider is held while both resets are low, so the AXI domain has no edge
  // until the first clk_axi edge after the restart, at the end of the cycle after
  // the release. Outputs are judged from the negative edge after that one.
  localparam int CHECK_FROM = RESET_CYCLES + 2;
  localparam int NOTE_FROM = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;

  // inputs held at known values
  logic pkt_valid = 1'b0;
  logic [BEAT_BITS-1:0] pkt_data = '0;
  logic cand_valid = 1'b0;
  logic [POS_W-1:0] cand_hist = '0;
  logic [POS_W-1:0] cand_head = '0;
  logic match_ready = 1'b0;
  logic axi_awvalid = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic [31:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bready = 1'b0;
  logic axi_arvalid = 1'b0;
  logic [11:0] axi_araddr = '0;
  logic axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire cand_ready;
  wire match_valid;
  wire [POS_W-1:0] match_start;
  wire [POS_W-1:0] match_offset;
  wire [LEN_W-1:0] match_len;
  wire axi_awready;
  wire axi_wready;
  wire axi_bvalid;
  wire [1:0] axi_bresp;
  wire axi_arready;
  wire axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire div_phase;
  wire [7:0] scan_out;

  jmx_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pkt_valid(pkt_valid),
    .pkt_data(pkt_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_hist(cand_hist),
    .cand_head(cand_head),
    .match_valid(match_valid),
    .match_ready(match_ready),
    .match_start(match_start),
    .match_offset(match_offset),
    .match_len(match_len),
    .axi_aresetn(axi_aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .div_phase(div_phase),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always begin
    #0.426 clk = 1'b1;
    #0.427 clk = 1'b0;
  end

  // control outputs, first cycle seen unknown
  localparam int NCONTROL = 11;
  integer first_unknown [NCONTROL];
  bit reset_unknown [NCONTROL];
  logic [7:0] unknown_value [NCONTROL];
  integer cycle = 0;
  integer checks = 0;
  integer failed = 0;

  function automatic string control_name(int index);
    case (index)
      0: return "cand_ready";
      1: return "match_valid";
      2: return "axi_awready";
      3: return "axi_wready";
      4: return "axi_bvalid";
      5: return "axi_bresp";
      6: return "axi_arready";
      7: return "axi_rvalid";
      8: return "axi_rresp";
      9: return "div_phase";
      default: return "scan_out";
    endcase
  endfunction

  task automatic look(int index, logic [7:0] value, int width);
    logic [7:0] bits;
    bits = value & ((8'd1 << width) - 8'd1);
    if (cycle < CHECK_FROM) begin
      if (^bits === 1'bx) reset_unknown[index] = 1'b1;
      return;
    end
    checks = checks + 1;
    if (^bits === 1'bx && first_unknown[index] < 0) begin
      first_unknown[index] = cycle;
      unknown_value[index] = value;
    end
  endtask

  // The response codes are judged in every cycle, not only with their valid.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (cycle >= NOTE_FROM) begin
      look(0, {7'd0, cand_ready}, 1);
      look(1, {7'd0, match_valid}, 1);
      look(2, {7'd0, axi_awready}, 1);
      look(3, {7'd0, axi_wready}, 1);
      look(4, {7'd0, axi_bvalid}, 1);
      look(5, {6'd0, axi_bresp}, 2);
      look(6, {7'd0, axi_arready}, 1);
      look(7, {7'd0, axi_rvalid}, 1);
      look(8, {6'd0, axi_rresp}, 2);
      look(9, {7'd0, div_phase}, 1);
      look(10, scan_out, 8);
    end
  end

  initial begin
    for (int i = 0; i < NCONTROL; i++) begin
      first_unknown[i] = -1;
      reset_unknown[i] = 1'b0;
    end
    // test_mode clocks axi_in_reset from clk, so that the divider leaves its
    // unknown start
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    test_mode = 1'b0;
    repeat (RESET_CYCLES - 4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (CYCLES_AFTER) @(posedge clk);
    @(negedge clk);
    #0.1;
    for (int i = 0; i < NCONTROL; i++) begin
      if (reset_unknown[i]) begin
        $display("four-state: note: %s unknown in the last cycles of the reset, not judged", control_name(i));
      end
      if (first_unknown[i] >= 0) begin
        failed = failed + 1;
        $display("four-state: %s unknown (%b) from cycle %0d, resets sampled high from edge %0d",
                 control_name(i), unknown_value[i], first_unknown[i], RESET_CYCLES + 1);
      end
    end
    if (failed > 0) $display("FOUR STATE FAIL %0d of %0d control outputs unknown", failed, NCONTROL);
    else $display("FOUR STATE PASS %0d samples of %0d control outputs known", checks, NCONTROL);
    $finish;
  end

endmodule
