module jmx_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  input  logic div_phase,
  output logic south_rst_n,
  output logic register_rst_n,
  output logic part_rst_n,
  output logic north_rst_n
);

  // south register
  always_ff @(posedge clk) begin
    south_rst_n <= rst_n;
  end

  // register block copy, taken from the pin so that an access in flight sees the reset at once
  // it changes only at edges where clk_axi does not rise, so that the register block and the
  // slave act on each change at the same edge
  always_ff @(posedge clk) begin
    if (!div_phase) begin
      register_rst_n <= rst_n;
    end
  end

  // partition copy
  // the partition registers this copy once more, so its port registers see the
  // same reset state at the write request that the packet port saw at the beat
  localparam int PART_STAGES = 7;

  logic [PART_STAGES-1:0] part_stage;

  always_ff @(posedge clk) begin
    part_stage <= {part_stage[PART_STAGES-2:0], south_rst_n};
  end

  assign part_rst_n = part_stage[PART_STAGES-1];

  // north copy, one register at the hub and one at the north end
  logic centre_rst_n;

  always_ff @(posedge clk) begin
    centre_rst_n <= south_rst_n;
    north_rst_n <= centre_rst_n;
  end

endmodule
