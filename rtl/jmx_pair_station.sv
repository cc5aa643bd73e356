module jmx_pair_station
  import jmx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [1:0]                     line_valid,
  input  logic [1:0][BUS_W-1:0]          line_bus,
  input  logic [1:0][LINE_BITS-1:0]      line_data,
  input  logic [NBUS-1:0]                chain_busy_in,
  input  logic [NBUS-1:0][LINE_BITS-1:0] chain_data_in,
  output logic [NBUS-1:0]                chain_busy_out,
  output logic [NBUS-1:0][LINE_BITS-1:0] chain_data_out
);

  // bus selects, west then east
  logic [1:0][NBUS-1:0] drive;

  for (genvar side = 0; side < 2; side++) begin : g_side
    for (genvar k = 0; k < NBUS; k++) begin : g_bus
      assign drive[side][k] = line_valid[side] && line_bus[side] == BUS_W'(k);
    end
  end

  // and-or chain
  for (genvar k = 0; k < NBUS; k++) begin : g_chain
    assign chain_data_out[k] = chain_data_in[k]
                             | ({LINE_BITS{drive[0][k]}} & line_data[0])
                             | ({LINE_BITS{drive[1][k]}} & line_data[1]);
    assign chain_busy_out[k] = chain_busy_in[k] || drive[0][k] || drive[1][k];
  end

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk),
    .in_reset (!rst_n),
    .armed    (checks_armed)
  );

  // one driver per bus
  always @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int k = 0; k < NBUS; k++) begin
        assert ((drive[0][k] && drive[1][k]) !== 1'b1)
        else $error("jmx_pair_station: both partitions of the pair drive bus %0d", k);
        assert (((drive[0][k] || drive[1][k]) && chain_busy_in[k]) !== 1'b1)
        else $error("jmx_pair_station: bus %0d is driven by this pair and by the pair before it", k);
      end
    end
  end
`endif

endmodule
