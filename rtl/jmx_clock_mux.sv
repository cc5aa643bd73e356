module jmx_clock_mux (
  input  logic clock_a,
  input  logic clock_b,
  input  logic select,
  (* keep *)
  output logic clock_out
);

  assign clock_out = select ? clock_b : clock_a;

endmodule
