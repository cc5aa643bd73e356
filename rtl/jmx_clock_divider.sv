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
  // a four-state simulation must open the gate through test_mode, or the divider stays unknown
  logic axi_in_reset;

  always_ff @(posedge clk_axi) begin
    axi_in_reset <= !axi_aresetn;
  end

  // divider
  // div_phase is the gate's enable, so it announces each clk_axi edge, and an announced
  // edge still rises at a stop, where hold already holds the axi domain
  // it stops in a core reset once a clk_axi edge has seen the axi reset, and because
  // axi_in_reset cannot change while clk_axi is stopped, only rst_n restarts it
  // the stop also waits for an idle slave, because at power-up axi_in_reset can read set
  // before any clk_axi edge, and the slave keeps its power-up values while the clock stands
  logic hold;
  logic stop;

  assign hold = !rst_n && axi_in_reset;
  assign stop = hold && axi_idle;

  always_ff @(posedge clk) begin
    div_phase <= !stop && !div_phase;
  end

  // axi domain held in reset from the stop to the second clk_axi edge after the restart
  // the count falls at each clk_axi edge, and the gated clock rises in the same time step as
  // clk and ahead of the nonblocking updates, so the slave samples the count from before the
  // edge, as the silicon does
  logic [1:0] hold_count;

  always_ff @(posedge clk) begin
    if (hold) begin
      hold_count <= 2'd2;
    end else if (div_phase && hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign axi_hold = hold || hold_count != '0;

  // clk_axi, every clk pulse in test mode
  jmx_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (div_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

endmodule
