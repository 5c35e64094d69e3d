// ----------------------------------------------------------------------------
// gated_half.v   flat netlist with one of two flops behind a unit gate
// ----------------------------------------------------------------------------

module gated_half (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  wire buffered;

  sg13g2_slgcp_1 \u_core.u_cg_unit.u_cell  (.GATE(enable), .SCE(1'b0), .CLK(clk), .GCLK(gated));
  sg13g2_buf_2 \u_core.clkbuf_1  (.A(gated), .X(buffered));
  sg13g2_dfrbpq_1 \u_core.u_unit.q_reg  (.CLK(buffered), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_core.u_seq.q_reg  (.CLK(clk), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
endmodule
