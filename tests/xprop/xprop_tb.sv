// ----------------------------------------------------------------------------
// xprop_tb.sv   unknown levels on the control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD     = 8.695;
  localparam real HCLK_PERIOD    = 20.0;
  localparam real SMP_CLK_PERIOD = 76.92;
  localparam int  RESET_CYCLES   = 10;
  localparam int  CHECK_CYCLES   = 400;

  logic        clk        = 1'b0;
  logic        hclk       = 1'b0;
  logic        smp_clk    = 1'b0;
  logic        rst_n      = 1'b0;
  logic        hrst_n     = 1'b0;
  logic        smp_rst_n  = 1'b0;
  logic [7:0]  hin_data   = 'x;
  logic        hin_valid  = 1'b0;
  logic        hout_ready = 1'b1;
  logic [11:0] smp_data   = 'x;
  logic        smp_trig   = 1'b0;
  wire         hin_ready;
  wire         hout_valid;
  wire  [7:0]  hout_data;

  gusty_tof dut (
    .clk        (clk),
    .hclk       (hclk),
    .scan_clk   (1'b0),
    .rst_n      (rst_n),
    .hrst_n     (hrst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .hout_data  (hout_data),
    .hout_valid (hout_valid),
    .hout_ready (hout_ready),
    .smp_clk    (smp_clk),
    .smp_data   (smp_data),
    .smp_trig   (smp_trig),
    .smp_rst_n  (smp_rst_n),
    .hin_data   (hin_data),
    .hin_valid  (hin_valid),
    .hin_ready  (hin_ready)
  );

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;
  initial forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  initial forever #(SMP_CLK_PERIOD / 2.0) smp_clk = ~smp_clk;

  // ---- Checks --------------------------------------------------------------

  // Data inputs stay unknown throughout, since nothing is offered on them.
  // Outputs are sampled 1 ns before each hclk edge, as the host does.
  // Unknown samples are counted by output, and hout_data apart by the level
  // of hout_valid.
  string kinds [4] = '{"hin_ready", "hout_valid", "hout_data while hout_valid is low",
                       "hout_data while hout_valid is high or unknown"};
  int    unknown [4];
  real   first [4];
  int    checked = 0;

  task automatic count(input int kind, input logic bad);
    if (bad) begin
      if (unknown[kind] == 0)
        first[kind] = $realtime;
      unknown[kind]++;
    end
  endtask

  task automatic check_outputs();
    checked++;
    count(0, $isunknown(hin_ready));
    count(1, $isunknown(hout_valid));
    count(2, $isunknown(hout_data) && hout_valid === 1'b0);
    count(3, $isunknown(hout_data) && hout_valid !== 1'b0);
  endtask

  initial begin
    // Resets are held from time zero. The first two hclk cycles are left
    // unchecked, because assertion reaches some outputs through a synchronizer.
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(posedge hclk);
      #(HCLK_PERIOD - 1.0);
      if (cycle >= 2)
        check_outputs();
    end

    @(negedge hclk);
    rst_n     = 1'b1;
    hrst_n    = 1'b1;
    smp_rst_n = 1'b1;

    repeat (CHECK_CYCLES) begin
      @(posedge hclk);
      #(HCLK_PERIOD - 1.0);
      check_outputs();
    end

    for (int kind = 0; kind < 4; kind++)
      if (unknown[kind] != 0)
        $display("XPROP unknown %s in %0d of %0d samples, first at %0.1f ns", kinds[kind], unknown[kind],
                 checked, first[kind]);
    if (unknown.sum() == 0)
      $display("XPROP PASS hin_ready, hout_valid and hout_data known in all %0d samples", checked);
    else
      $error("XPROP FAIL %0d unknown output samples", unknown.sum());
    $finish;
  end

endmodule
