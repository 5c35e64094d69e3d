// ----------------------------------------------------------------------------
// gusty_tof.sv   chip top with pad ring and test clock muxes
// ----------------------------------------------------------------------------

module gusty_tof #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        hrst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [7:0]  hout_data,
  output logic        hout_valid,
  input  logic        hout_ready,
  input  logic        smp_clk,
  input  logic [11:0] smp_data,
  input  logic        smp_trig,
  input  logic        smp_rst_n,
  input  logic [7:0]  hin_data,
  input  logic        hin_valid,
  output logic        hin_ready
);

  // --------------------------------------------------------------------------
  // Input pads
  // --------------------------------------------------------------------------

  // Every pad is kept by attribute, since scan_en and the supply pads have no
  // reader before scan insertion and synthesis would drop them

  logic        clk_pad;
  logic        hclk_pad;
  logic        scan_clk_pad;
  logic        smp_clk_pad;
  logic        rst_n_pad;
  logic        hrst_n_pad;
  logic        smp_rst_n_pad;
  logic        test_mode_pad;
  logic        scan_en_pad;
  logic        hout_ready_pad;
  logic        smp_trig_pad;
  logic        hin_valid_pad;
  logic [11:0] smp_data_pad;
  logic [7:0]  hin_data_pad;

  // The pad pin is inout in the kit models, and an input port may not be
  // driven from there, so each input reaches its pad through a wire
  wire         clk_bond        = clk;
  wire         hclk_bond       = hclk;
  wire         scan_clk_bond   = scan_clk;
  wire         smp_clk_bond    = smp_clk;
  wire         rst_n_bond      = rst_n;
  wire         hrst_n_bond     = hrst_n;
  wire         smp_rst_n_bond  = smp_rst_n;
  wire         test_mode_bond  = test_mode;
  wire         scan_en_bond    = scan_en;
  wire         hout_ready_bond = hout_ready;
  wire         smp_trig_bond   = smp_trig;
  wire         hin_valid_bond  = hin_valid;
  wire [11:0]  smp_data_bond   = smp_data;
  wire [7:0]   hin_data_bond   = hin_data;

  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_clk        (.pad(clk_bond),         .p2c(clk_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hclk       (.pad(hclk_bond),        .p2c(hclk_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_scan_clk   (.pad(scan_clk_bond),    .p2c(scan_clk_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_clk    (.pad(smp_clk_bond),     .p2c(smp_clk_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_rst_n      (.pad(rst_n_bond),       .p2c(rst_n_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hrst_n     (.pad(hrst_n_bond),      .p2c(hrst_n_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_rst_n  (.pad(smp_rst_n_bond),   .p2c(smp_rst_n_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_test_mode  (.pad(test_mode_bond),   .p2c(test_mode_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_scan_en    (.pad(scan_en_bond),     .p2c(scan_en_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hout_ready (.pad(hout_ready_bond),  .p2c(hout_ready_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_trig   (.pad(smp_trig_bond),    .p2c(smp_trig_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_valid  (.pad(hin_valid_bond),   .p2c(hin_valid_pad));

  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data0  (.pad(smp_data_bond[0]), .p2c(smp_data_pad[0]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data1  (.pad(smp_data_bond[1]), .p2c(smp_data_pad[1]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data2  (.pad(smp_data_bond[2]), .p2c(smp_data_pad[2]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data3  (.pad(smp_data_bond[3]), .p2c(smp_data_pad[3]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data4  (.pad(smp_data_bond[4]), .p2c(smp_data_pad[4]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data5  (.pad(smp_data_bond[5]), .p2c(smp_data_pad[5]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data6  (.pad(smp_data_bond[6]), .p2c(smp_data_pad[6]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data7  (.pad(smp_data_bond[7]), .p2c(smp_data_pad[7]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data8  (.pad(smp_data_bond[8]), .p2c(smp_data_pad[8]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data9  (.pad(smp_data_bond[9]), .p2c(smp_data_pad[9]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data10 (.pad(smp_data_bond[10]), .p2c(smp_data_pad[10]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_smp_data11 (.pad(smp_data_bond[11]), .p2c(smp_data_pad[11]));

  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data0  (.pad(hin_data_bond[0]), .p2c(hin_data_pad[0]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data1  (.pad(hin_data_bond[1]), .p2c(hin_data_pad[1]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data2  (.pad(hin_data_bond[2]), .p2c(hin_data_pad[2]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data3  (.pad(hin_data_bond[3]), .p2c(hin_data_pad[3]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data4  (.pad(hin_data_bond[4]), .p2c(hin_data_pad[4]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data5  (.pad(hin_data_bond[5]), .p2c(hin_data_pad[5]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data6  (.pad(hin_data_bond[6]), .p2c(hin_data_pad[6]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadIn u_pad_hin_data7  (.pad(hin_data_bond[7]), .p2c(hin_data_pad[7]));

  // --------------------------------------------------------------------------
  // Output pads
  // --------------------------------------------------------------------------

  logic [7:0] hout_data_pad;
  logic       hout_valid_pad;
  logic       hin_ready_pad;

  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_valid (.pad(hout_valid),  .c2p(hout_valid_pad));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hin_ready  (.pad(hin_ready),   .c2p(hin_ready_pad));

  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data0 (.pad(hout_data[0]), .c2p(hout_data_pad[0]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data1 (.pad(hout_data[1]), .c2p(hout_data_pad[1]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data2 (.pad(hout_data[2]), .c2p(hout_data_pad[2]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data3 (.pad(hout_data[3]), .c2p(hout_data_pad[3]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data4 (.pad(hout_data[4]), .c2p(hout_data_pad[4]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data5 (.pad(hout_data[5]), .c2p(hout_data_pad[5]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data6 (.pad(hout_data[6]), .c2p(hout_data_pad[6]));
  (* keep, dont_touch = "true" *) sg13g2_IOPadOut16mA u_pad_hout_data7 (.pad(hout_data[7]), .c2p(hout_data_pad[7]));

  // --------------------------------------------------------------------------
  // Supply pads
  // --------------------------------------------------------------------------

  (* keep, dont_touch = "true" *) sg13g2_IOPadVdd   u_pad_west_vdd0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVdd   u_pad_west_vdd1   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVss   u_pad_west_vss0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_west_iovdd1 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_west_iovss1 ();

  (* keep, dont_touch = "true" *) sg13g2_IOPadVdd   u_pad_east_vdd0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVss   u_pad_east_vss0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVss   u_pad_east_vss1   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();

  (* keep, dont_touch = "true" *) sg13g2_IOPadVdd   u_pad_south_vdd0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVss   u_pad_south_vss0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_south_iovss1 ();

  (* keep, dont_touch = "true" *) sg13g2_IOPadVdd   u_pad_north_vdd0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVdd   u_pad_north_vdd1   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVss   u_pad_north_vss0   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadVss   u_pad_north_vss1   ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_north_iovdd1 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVdd u_pad_north_iovdd2 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_north_iovss1 ();
  (* keep, dont_touch = "true" *) sg13g2_IOPadIOVss u_pad_north_iovss2 ();

  // --------------------------------------------------------------------------
  // Test clock muxes
  // --------------------------------------------------------------------------

  logic core_clk;
  logic core_hclk;
  logic core_smp_clk;

  clock_mux u_clk_mux (
    .clk_func  (clk_pad),
    .clk_scan  (scan_clk_pad),
    .test_mode (test_mode_pad),
    .clk_out   (core_clk)
  );

  clock_mux u_hclk_mux (
    .clk_func  (hclk_pad),
    .clk_scan  (scan_clk_pad),
    .test_mode (test_mode_pad),
    .clk_out   (core_hclk)
  );

  clock_mux u_smp_clk_mux (
    .clk_func  (smp_clk_pad),
    .clk_scan  (scan_clk_pad),
    .test_mode (test_mode_pad),
    .clk_out   (core_smp_clk)
  );

  // --------------------------------------------------------------------------
  // Core
  // --------------------------------------------------------------------------

  logic [7:0] core_hout_data;
  logic [7:0] scan_out;

  gusty_core #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_core (
    .clk        (core_clk),
    .hclk       (core_hclk),
    .smp_clk    (core_smp_clk),
    .rst_n      (rst_n_pad),
    .hrst_n     (hrst_n_pad),
    .smp_rst_n  (smp_rst_n_pad),
    .test_mode  (test_mode_pad),
    .scan_en    (scan_en_pad),
    .smp_data   (smp_data_pad),
    .smp_trig   (smp_trig_pad),
    .hin_data   (hin_data_pad),
    .hin_valid  (hin_valid_pad),
    .hin_ready  (hin_ready_pad),
    .hout_data  (core_hout_data),
    .hout_valid (hout_valid_pad),
    .hout_ready (hout_ready_pad),
    .scan_in    (hin_data_pad),
    .scan_out   (scan_out)
  );

  // Scan outputs share the host output data pins. Each select is a kept kit
  // mux, since scan_out is tied low until the chains are stitched and
  // synthesis would otherwise fold the mux into a gate on test_mode.
  for (genvar index = 0; index < 8; index++) begin : g_scan_out
    (* keep, dont_touch = "true" *)
    sg13g2_mux2_2 u_mux (
      .A0 (core_hout_data[index]),
      .A1 (scan_out[index]),
      .S  (test_mode_pad),
      .X  (hout_data_pad[index])
    );
  end

endmodule
