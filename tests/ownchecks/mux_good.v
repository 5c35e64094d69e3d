// ----------------------------------------------------------------------------
// mux_good.v   three test clock muxes wired as intended
// ----------------------------------------------------------------------------

module mux_top(clk, hclk, smp_clk, scan_clk, test_mode, scan_en, rst_n, q);
  input clk;
  input hclk;
  input smp_clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input rst_n;
  output [2:0] q;
  wire _011_;
  wire _012_;
  wire _025_;
  wire _026_;
  wire _038_;
  wire _041_;
  wire _042_;
  wire clknet_0__042_;
  wire clknet_leaf_0__042_;
  wire clknet_leaf_1__042_;
  wire net1025;
  wire net1026;
  wire \u_core._1986_ ;
  wire \u_core._2000_ ;
  wire u_clk_mux_out;
  wire u_hclk_mux_out;
  wire u_smp_clk_mux_out;
  wire [2:0] \u_core.q ;

  sg13g2_IOPadIn u_pad_clk (.p2c(_011_),
    .pad(clk));
  sg13g2_IOPadIn u_pad_hclk (.p2c(_026_),
    .pad(hclk));
  sg13g2_IOPadIn u_pad_smp_clk (.p2c(_025_),
    .pad(smp_clk));
  sg13g2_IOPadIn u_pad_scan_clk (.p2c(_042_),
    .pad(scan_clk));
  sg13g2_IOPadIn u_pad_test_mode (.p2c(_012_),
    .pad(test_mode));
  sg13g2_IOPadIn u_pad_scan_en (.p2c(_041_),
    .pad(scan_en));
  sg13g2_IOPadIn u_pad_rst_n (.p2c(_038_),
    .pad(rst_n));
  sg13g2_IOPadOut16mA u_pad_q0 (.c2p(\u_core.q [0]),
    .pad(q[0]));
  sg13g2_IOPadOut16mA u_pad_q1 (.c2p(\u_core.q [1]),
    .pad(q[1]));
  sg13g2_IOPadOut16mA u_pad_q2 (.c2p(\u_core.q [2]),
    .pad(q[2]));
  sg13g2_IOPadVdd u_pad_west_vdd0 ();
  sg13g2_Filler2000 IO_FILL_IO_WEST_0_0 ();
  sg13g2_fill_2 FILLER_0_0 ();
  sg13g2_decap_4 FILLER_0_2 ();
  sg13g2_antennanp ANTENNA_1 (.A(_026_));

  // test_mode buffered, and through an inverter pair for the third mux
  sg13g2_buf_4 rebuffer1025 (.X(net1025),
    .A(_012_));
  sg13g2_buf_1 rebuffer1026 (.A(_012_),
    .X(net1026));
  sg13g2_inv_1 \u_core._2283_  (.Y(\u_core._2000_ ),
    .A(net1025));
  sg13g2_inv_2 \u_core._2270_  (.Y(\u_core._1986_ ),
    .A(\u_core._2000_ ));

  // scan_clk tree
  sg13g2_buf_16 clkbuf_0__042_ (.X(clknet_0__042_),
    .A(_042_));
  sg13g2_buf_2 clkbuf_leaf_0__042_ (.A(clknet_0__042_),
    .X(clknet_leaf_0__042_));
  sg13g2_dlygate4sd3_1 hold1 (.A(clknet_0__042_),
    .X(clknet_leaf_1__042_));

  sg13g2_mux2_2 \u_clk_mux.u_mux  (.A0(_011_),
    .A1(clknet_leaf_0__042_),
    .S(net1026),
    .X(u_clk_mux_out));
  sg13g2_mux2_2 \u_hclk_mux.u_mux  (.A0(_026_),
    .A1(clknet_leaf_0__042_),
    .S(net1025),
    .X(u_hclk_mux_out));
  sg13g2_mux2_2 \u_smp_clk_mux.u_mux  (.A0(_025_),
    .A1(clknet_leaf_1__042_),
    .S(\u_core._1986_ ),
    .X(u_smp_clk_mux_out));

  // core flops, and a core mux that the check must leave alone
  sg13g2_mux2_2 \u_core.u_rst_clk.u_mux  (.A0(_038_),
    .A1(_041_),
    .S(\u_core._2000_ ),
    .X(\u_core.q [2]));
  sg13g2_dfrbpq_1 \u_core.q[0]$_DFF_PN0_  (.Q(\u_core.q [0]),
    .CLK(u_clk_mux_out),
    .D(\u_core.q [1]),
    .RESET_B(_038_));
  sg13g2_dfrbpq_1 \u_core.q[1]$_DFF_PN0_  (.Q(\u_core.q [1]),
    .CLK(u_hclk_mux_out),
    .D(\u_core.q [0]),
    .RESET_B(_038_));
  sg13g2_sdfrbpq_1 \u_core.smp$_DFF_PN0_  (.Q(),
    .CLK(u_smp_clk_mux_out),
    .D(\u_core.q [0]),
    .SCD(\u_core.q [1]),
    .SCE(_041_),
    .RESET_B(_038_));
endmodule
