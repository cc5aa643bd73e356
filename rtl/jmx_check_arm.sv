// Simulation only: the checks of a unit start at its first reset, because
// registers start unknown, or random in a two-state netlist simulation.
module jmx_check_arm (
  input  logic clk,
  input  logic in_reset,
  output logic armed
);

  initial begin
    armed = 1'b0;
  end

  always @(posedge clk) begin
    if (in_reset) begin
      armed <= 1'b1;
    end
  end

endmodule
