module jmx_axi_slave (
  input  logic        clk_axi,
  input  logic        axi_aresetn,
  input  logic        axi_hold,
  output logic        idle,
  input  logic        core_ready,
  input  logic        rst_n,
  input  logic        div_phase,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */ // byte offset within the word is not decoded
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */ // byte offset within the word is not decoded
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        write_valid,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  read_address,
  output logic        read_take,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic reset;

  assign reset = !axi_aresetn || axi_hold;

  // write channel
  logic write_ready;
  logic write_pending;
  logic write_strobe;
  logic write_response;
  logic accept_write;

  assign accept_write = axi_awvalid && axi_wvalid && core_ready && !write_ready && !write_pending && !write_response;

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready <= accept_write;
      write_pending <= write_ready && core_ready;
      if (write_pending) begin
        write_response <= 1'b1;
      end else if (axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (write_ready) begin
      write_address <= axi_awaddr[11:2];
      write_data <= axi_wdata;
      write_strobe <= axi_wstrb != '0;
    end
  end

  // the core applies the write at the edge that ends the pending cycle unless the register
  // block is in reset, and core_ready is that reset
  always_ff @(posedge clk_axi) begin
    if (reset) begin
      axi_bresp <= OKAY;
    end else if (write_pending) begin
      axi_bresp <= core_ready ? OKAY : SLVERR;
    end
  end

  assign write_valid = write_pending && write_strobe;

  // read channel
  // the core holds the value captured at the end of read_take, and it is presented a cycle later
  logic read_ready;
  logic read_hold;
  logic read_response;
  logic accept_read;

  assign accept_read = axi_arvalid && core_ready && !read_ready && !read_take && !read_hold && !read_response;

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      read_ready <= 1'b0;
      read_take <= 1'b0;
      read_hold <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_ready <= accept_read;
      read_take <= read_ready && core_ready;
      read_hold <= read_take;
      if (read_hold) begin
        read_response <= 1'b1;
      end else if (axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_ready) begin
      read_address <= axi_araddr[11:2];
    end
  end

  always_ff @(posedge clk_axi) begin
    if (read_hold) begin
      axi_rdata <= core_ready ? read_data : '0;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (reset) begin
      axi_rresp <= OKAY;
    end else if (read_hold) begin
      axi_rresp <= core_ready ? OKAY : SLVERR;
    end
  end

  // handshake outputs
  // A core reset can begin between the decision and the handshake, and no access may be taken
  // after its first edge. core_ready follows rst_n only at the clk edge between two clk_axi
  // edges, one clk period before the handshake, so in the clk cycle before that edge (div_phase
  // low) the rst_n pin stands for it. The readies then fall within that cycle and never change
  // at that edge.
  logic core_open;

  assign core_open = core_ready && (rst_n || div_phase);
  assign axi_awready = write_ready && core_open;
  assign axi_wready = write_ready && core_open;
  assign axi_bvalid = write_response;
  assign axi_arready = read_ready && core_open;
  assign axi_rvalid = read_response;

  // every reset register at its reset value
  assign idle = !(write_ready || write_pending || write_response || read_ready || read_take || read_hold || read_response)
                && axi_bresp == OKAY
                && axi_rresp == OKAY;

`ifndef SYNTHESIS
  logic checks_armed;

  jmx_check_arm u_check_arm (
    .clk      (clk_axi),
    .in_reset (reset),
    .armed    (checks_armed)
  );

  // the master holds its valids until ready
  always_ff @(posedge clk_axi) begin
    if (checks_armed && !reset) begin
      assert (!(write_ready && !(axi_awvalid && axi_wvalid)))
      else $error("jmx_axi_slave: write valid withdrawn before ready");
      assert (!(read_ready && !axi_arvalid))
      else $error("jmx_axi_slave: read valid withdrawn before ready");
    end
  end
`endif

endmodule
