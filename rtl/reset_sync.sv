// ----------------------------------------------------------------------------
// reset_sync.sv   reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};
  end

  // Scan bypass as a kit mux cell so that the pad reset reaches the flops
  // directly in test mode and synthesis cannot fold the select away
  (* keep, dont_touch = "true" *)
  sg13g2_mux2_2 u_mux (
    .A0 (stages[1]),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
