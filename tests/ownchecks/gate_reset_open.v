// ----------------------------------------------------------------------------
// gate_reset_open.v   inferred gate enabled by an inverted reset flop
// ----------------------------------------------------------------------------

module gate_reset_open (clk, rst_n, test_mode, scan_en, start, d, q);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input start;
  input [3:0] d;
  output [3:0] q;
  wire reset_buffered;
  wire busy;
  wire unit_clock;
  wire gated;
  wire gated_buffered;
  wire low;
  wire idle;

  sg13g2_tielo \u_core.tie_low  (.L_LO(low));
  sg13g2_buf_2 \u_core.reset_buf  (.A(rst_n), .X(reset_buffered));
  sg13g2_slgcp_1 \u_core.u_cg_unit.u_cell  (.GATE(start), .SCE(scan_en), .CLK(clk), .GCLK(unit_clock));
  sg13g2_dfrbpq_1 \u_core.u_unit.busy$_DFF_PN0_  (.CLK(unit_clock), .D(start), .RESET_B(rst_n), .Q(busy));
  sg13g2_inv_1 \u_core.u_unit.idle_inv  (.A(busy), .Y(idle));
  sg13g2_slgcp_1 \u_core.u_unit.clockgate$_1  (.GATE(idle), .SCE(low), .CLK(unit_clock), .GCLK(gated));
  sg13g2_buf_1 \u_core.u_unit.clkbuf_1  (.A(gated), .X(gated_buffered));
  sg13g2_dfrbpq_1 \u_core.u_unit.count[0]$_DFFE_PN0P_  (.CLK(gated_buffered), .D(d[0]), .RESET_B(reset_buffered), .Q(q[0]));
  sg13g2_dfrbpq_1 \u_core.u_unit.count[1]$_DFFE_PN0P_  (.CLK(gated_buffered), .D(d[1]), .RESET_B(reset_buffered), .Q(q[1]));
  sg13g2_dfrbpq_1 \u_core.u_unit.count[2]$_DFFE_PN0P_  (.CLK(gated_buffered), .D(d[2]), .RESET_B(reset_buffered), .Q(q[2]));
  sg13g2_dfrbpq_1 \u_core.u_unit.count[3]$_DFFE_PN0P_  (.CLK(gated_buffered), .D(d[3]), .RESET_B(reset_buffered), .Q(q[3]));
endmodule
