// ----------------------------------------------------------------------------
// gated_inferred_unit.v   inferred gate behind a unit gate
// ----------------------------------------------------------------------------

module gated_inferred_unit (clk, scan_clk, test_mode, enable, d, q);
  input clk;
  input scan_clk;
  input test_mode;
  input enable;
  input [4:0] d;
  output [4:0] q;
  wire clk_func;
  wire gated;
  wire inner_gated;
  wire inner_buffered;

  sg13g2_mux2_2 \u_clk_mux.u_mux  (.A0(clk), .A1(scan_clk), .S(test_mode), .X(clk_func));
  sg13g2_slgcp_1 \u_core.u_cg_unit.u_cell  (.GATE(enable), .SCE(1'b0), .CLK(clk_func), .GCLK(gated));
  sg13g2_dfrbpq_1 \u_core.u_unit.q_reg  (.CLK(gated), .D(d[0]), .RESET_B(1'b1), .Q(q[0]));

  sg13g2_slgcp_1 \u_core.u_link_if.clockgate$_1  (.GATE(enable), .SCE(1'b0), .CLK(gated), .GCLK(inner_gated));
  sg13g2_buf_2 \u_core.clkbuf_1  (.A(inner_gated), .X(inner_buffered));
  sg13g2_dfrbpq_1 \u_core.u_link_if.pad_reg[0]  (.CLK(inner_buffered), .D(d[1]), .RESET_B(1'b1), .Q(q[1]));
  sg13g2_dfrbpq_1 \u_core.u_link_if.pad_reg[1]  (.CLK(inner_buffered), .D(d[2]), .RESET_B(1'b1), .Q(q[2]));
  sg13g2_dfrbpq_1 \u_core.u_link_if.pad_reg[2]  (.CLK(inner_buffered), .D(d[3]), .RESET_B(1'b1), .Q(q[3]));
  sg13g2_dfrbpq_1 \u_core.u_link_if.pad_reg[3]  (.CLK(inner_buffered), .D(d[4]), .RESET_B(1'b1), .Q(q[4]));
endmodule
