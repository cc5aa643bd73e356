// Simulation only: the checks of a unit start at its first reset, because
// registers start unknown, or random in a two-state netlist simulation.
// A unit's reset passes through up to nine staging registers, whose random
// start can look like a short reset, so only RESET_CYCLES cycles in a row in
// reset arm the checks. Every real reset lasts at least 16 cycles.
module jmx_check_arm (
  input  logic clk,
  input  logic in_reset,
  output logic armed
);

  localparam int RESET_CYCLES = 12;

  int reset_run;

  initial begin
    armed = 1'b0;
    reset_run = 0;
  end

  always @(posedge clk) begin
    if (!in_reset) begin
      reset_run <= 0;
    end else if (reset_run < RESET_CYCLES) begin
      reset_run <= reset_run + 1;
    end

    if (in_reset && reset_run >= RESET_CYCLES - 1) begin
      armed <= 1'b1;
    end
  end

endmodule
