module jmx_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic clk_axi,
  output logic div_phase,
  output logic axi_hold
);

  logic both_low;

  assign both_low = !rst_n && !axi_aresetn;

  // divider
  // run delays the restart by one cycle, so div_phase can announce the first rising edge
  // when both resets fall while clk_axi is high, it runs one more cycle so the slave samples the axi reset
  // only the first low edge allows that, so an unknown divider still settles to 0 while both are low
  logic both_low_q;
  logic run;
  logic run_next;
  logic divided;
  logic divided_next;

  assign divided_next = run && !divided;
  assign run_next = !both_low || (run && divided && !both_low_q);

  always_ff @(posedge clk) begin
    both_low_q <= both_low;
    run <= run_next;
    divided <= divided_next;
    div_phase <= run_next && !divided_next;
  end

  // axi domain held in reset at the first two edges after a restart
  // clk_axi comes from a flop, so in simulation its edges follow the core updates of the same edge
  // the count therefore moves only at edges where clk_axi does not rise
  logic [1:0] hold_count;

  always_ff @(posedge clk) begin
    if (both_low) begin
      hold_count <= 2'd3;
    end else if (!div_phase && hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign axi_hold = hold_count != '0;

  // clock select, clk in test mode
  jmx_clock_mux u_clock_mux (
    .clock_a   (divided),
    .clock_b   (clk),
    .select    (test_mode),
    .clock_out (clk_axi)
  );

endmodule
