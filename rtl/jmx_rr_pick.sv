module jmx_rr_pick
  import jmx_pkg::*;
(
  input  logic [SLOT_CONTEXTS-1:0] request,
  input  logic [SLOT_CONTEXTS-1:0] above,
  output logic [SLOT_CONTEXTS-1:0] grant
);

  logic [SLOT_CONTEXTS-1:0] upper_grant;
  logic [SLOT_CONTEXTS-1:0] lower_grant;

  jmx_first_one u_upper (
    .request(request & above),
    .grant  (upper_grant)
  );

  jmx_first_one u_lower (
    .request(request),
    .grant  (lower_grant)
  );

  assign grant = (|(request & above)) ? upper_grant : lower_grant;

endmodule
