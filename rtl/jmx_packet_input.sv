module jmx_packet_input
  import jmx_pkg::*;
#(
  localparam int INDEX_W = POS_W - $clog2(BEAT_BYTES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 south_rst_n,
  input  logic                 pkt_valid,
  input  logic [BEAT_BITS-1:0] pkt_data,
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [INDEX_W-1:0]   beat_index,
  output logic [INDEX_W-1:0]   arrival_next,
  output logic [INDEX_W-1:0]   valid_beats
);

  localparam logic [INDEX_W-1:0] WINDOW_BEATS = INDEX_W'(WINDOW_BYTES / BEAT_BYTES);

  // port registers
  // a beat is taken only at an edge with rst_n high, so the valid uses the pin itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= pkt_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pkt_valid) begin
      beat_data <= pkt_data;
    end
  end

  // arrival pointer and valid history, in beats
  // the pointer one beat ahead is kept in flops, so the candidate ages see only a select
  logic [INDEX_W-1:0] arrival;
  logic [INDEX_W-1:0] arrival_ahead;

  assign beat_index = arrival;
  assign arrival_next = beat_valid ? arrival_ahead : arrival;

  always_ff @(posedge clk) begin
    if (!south_rst_n) begin
      arrival <= '0;
      arrival_ahead <= INDEX_W'(1);
      valid_beats <= '0;
    end else if (beat_valid) begin
      arrival <= arrival_ahead;
      arrival_ahead <= arrival_ahead + 1'b1;
      if (valid_beats != WINDOW_BEATS) begin
        valid_beats <= valid_beats + 1'b1;
      end
    end
  end

endmodule
