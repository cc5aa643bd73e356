module jmx_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  /* verilator lint_off NOLATCH */ // the partitions tie their scan outputs low until scan insertion
  always_latch begin
  /* verilator lint_on NOLATCH */
    if (!clk) begin
      q = d;
    end
  end

endmodule
