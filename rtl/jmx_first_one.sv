module jmx_first_one
  import jmx_pkg::*;
(
  input  logic [SLOT_CONTEXTS-1:0] request,
  output logic [SLOT_CONTEXTS-1:0] grant
);

  logic [SLOT_CONTEXTS-1:0] prefix;

  // log-depth prefix or, bit i covers request bits i down to 0
  always_comb begin
    prefix = request;
    for (int shift = 1; shift < SLOT_CONTEXTS; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
  end

  assign grant = request & ~(prefix << 1);

endmodule
