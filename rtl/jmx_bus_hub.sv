module jmx_bus_hub
  import jmx_pkg::*;
(
  input  logic                           clk,
  input  logic [NBUS-1:0]                south_busy,
  input  logic [NBUS-1:0][LINE_BITS-1:0] south_data,
  input  logic [NBUS-1:0]                north_busy,
  input  logic [NBUS-1:0][LINE_BITS-1:0] north_data,
  output logic [NBUS*LINE_BITS-1:0]      tap_data
);

  logic [NBUS-1:0][LINE_BITS-1:0] south_q;
  logic [NBUS-1:0][LINE_BITS-1:0] north_q;

  // half registers
  // both halves of a bus load whenever either half carries a line on it, so the idle
  // half loads zeros and an old line is never ORed into the tap
  for (genvar k = 0; k < NBUS; k++) begin : g_bus
    always_ff @(posedge clk) begin
      if (south_busy[k] || north_busy[k]) begin
        south_q[k] <= south_data[k];
        north_q[k] <= north_data[k];
      end
    end
  end

  assign tap_data = south_q | north_q;

endmodule
