module jmx_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic axi_idle,
  input  logic test_mode,
  output logic clk_axi,
  output logic div_phase,
  output logic axi_hold
);

  // axi reset as the last clk_axi edge saw it
  // axi_aresetn has the AXI budget against clk_axi, so only a clk_axi register may take it
  // a four-state simulation must clock it from clk through test_mode, or the divider stays unknown
  logic axi_in_reset;

  always_ff @(posedge clk_axi) begin
    axi_in_reset <= !axi_aresetn;
  end

  // divider
  // run delays the restart by one cycle, so div_phase can announce the first rising edge
  // it stops in a core reset once a clk_axi edge has seen the axi reset, and an edge that
  // div_phase announced still rises, with the axi domain held in reset through hold
  // axi_in_reset cannot change while clk_axi is stopped, so only rst_n restarts it
  // the stop also waits for an idle slave, because at power-up axi_in_reset can read set
  // before any clk_axi edge, and the slave keeps its power-up values while the clock stands
  logic hold;
  logic stop;
  logic run;
  logic run_next;
  logic divided;
  logic divided_next;

  assign hold = !rst_n && axi_in_reset;
  assign stop = hold && axi_idle;
  assign run_next = !stop;
  assign divided_next = run && !divided;

  always_ff @(posedge clk) begin
    run <= run_next;
    divided <= divided_next;
    div_phase <= run_next && !divided_next;
  end

  // axi domain held in reset from the stop to the second edge after the restart
  // clk_axi comes from a flop, so in simulation its edges follow the core updates of the same edge
  // the count therefore moves down only at edges where clk_axi does not rise, and where it is
  // set at a rising edge, hold already holds the axi domain
  logic [1:0] hold_count;

  always_ff @(posedge clk) begin
    if (hold) begin
      hold_count <= 2'd3;
    end else if (!div_phase && hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign axi_hold = hold || hold_count != '0;

  // clock select, clk in test mode
  jmx_clock_mux u_clock_mux (
    .clock_a   (divided),
    .clock_b   (clk),
    .select    (test_mode),
    .clock_out (clk_axi)
  );

endmodule
