module jmx_powerup_check (
  input logic        clk,
  input logic        rst_n,
  input logic        axi_aresetn,
  input logic        test_mode,
  input logic        axi_awvalid,
  input logic [11:0] axi_awaddr,
  input logic        axi_wvalid,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_bready,
  input logic        axi_arvalid,
  input logic [11:0] axi_araddr,
  input logic        axi_rready,
  input logic [31:0] read_data
);

  // both resets sampled low at edges 1 to RESET_EDGES, then rst_n high and axi_aresetn free
  localparam int RESET_EDGES = 16;
  localparam int IDLE_FROM = 3;
  localparam int RELEASE = RESET_EDGES + 1;
  localparam int LAST = RELEASE + 8;

  // units wired as in the top
  logic        south_rst_n;
  logic        register_rst_n;
  logic        part_rst_n;
  logic        north_rst_n;
  logic        clk_axi;
  logic        div_phase;
  logic        axi_hold;
  logic        axi_idle;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        write_valid;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [9:0]  read_address;
  logic        read_take;

  jmx_reset_pipe u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .div_phase      (div_phase),
    .south_rst_n    (south_rst_n),
    .register_rst_n (register_rst_n),
    .part_rst_n     (part_rst_n),
    .north_rst_n    (north_rst_n)
  );

  jmx_clock_divider u_clock_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .axi_idle    (axi_idle),
    .test_mode   (test_mode),
    .clk_axi     (clk_axi),
    .div_phase   (div_phase),
    .axi_hold    (axi_hold)
  );

  jmx_axi_slave u_axi_slave (
    .clk_axi       (clk_axi),
    .axi_aresetn   (axi_aresetn),
    .axi_hold      (axi_hold),
    .idle          (axi_idle),
    .core_ready    (register_rst_n),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_take     (read_take),
    .read_data     (read_data)
  );

  // clk edges before this solver step, and up to and including it
  // only the registers of this check start known, and every register of the units starts free
  logic       clk_before = 1'b1;
  logic [5:0] edges = '0;
  logic [5:0] cycle;

  always @($global_clock) begin
    clk_before <= clk;
    if (clk && !clk_before && edges != '1) begin
      edges <= edges + 1'b1;
    end
  end

  assign cycle = edges + 6'(clk && !clk_before);

  // clk toggles at every step, and inputs change only while it is low
  logic [99:0] inputs;
  logic [99:0] inputs_before;

  assign inputs = {rst_n, axi_aresetn, test_mode, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb,
                   axi_bready, axi_arvalid, axi_araddr, axi_rready, read_data};

  always @($global_clock) begin
    inputs_before <= inputs;
  end

  always @(*) begin
    assume (clk != clk_before);
    assume (!test_mode);
    if (clk) begin
      assume (inputs == inputs_before);
    end
    if (edges < RESET_EDGES) begin
      assume (!rst_n);
      assume (!axi_aresetn);
    end else begin
      assume (rst_n);
    end
  end

  // AXI outputs idle and the divider stopped in the reset, from every start
  logic clk_axi_before = 1'b1;
  logic axi_edge_before = 1'b0;
  logic axi_edge_seen;
  logic axi_outputs_idle;

  always @($global_clock) begin
    clk_axi_before <= clk_axi;
    axi_edge_before <= axi_edge_seen;
  end

  assign axi_edge_seen = axi_edge_before || (clk_axi && !clk_axi_before);

  assign axi_outputs_idle = !axi_awready && !axi_wready && !axi_bvalid && !axi_arready && !axi_rvalid
                            && axi_bresp == 2'b00
                            && axi_rresp == 2'b00
                            && !write_valid
                            && !read_take;

  always @(*) begin
    if (cycle >= IDLE_FROM && cycle <= RESET_EDGES) begin
      stopped_in_reset : assert (!clk_axi && !div_phase && axi_hold);
    end
    if ((axi_edge_seen || cycle >= IDLE_FROM) && cycle <= RELEASE + 4) begin
      idle_in_reset : assert (axi_outputs_idle);
    end

    // fixed restart, div_phase after the release edge and two held clk_axi edges
    // clk_axi is high only in the high phase of clk, and the count falls at each clk_axi edge
    if (cycle >= RELEASE) begin
      restart_phase : assert (div_phase == (cycle[0] == 1'(RELEASE)) && clk_axi == (clk && cycle[0] != 1'(RELEASE)));
      restart_hold : assert (axi_hold == (cycle <= RELEASE + 2));
    end
  end

  // the assumptions leave a path to the end of the run
  always @(*) begin
    run_end : cover (cycle == LAST);
  end

endmodule
