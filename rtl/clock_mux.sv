// ----------------------------------------------------------------------------
// clock_mux.sv   test clock select on one kit mux cell
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  // One named kit cell, so that the constraints and the clock tree see a fixed root pin
  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_mux (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
