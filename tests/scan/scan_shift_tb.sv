// ----------------------------------------------------------------------------
// scan_shift_tb.sv   shift through all eight scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  logic        scan_clk = 1'b0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  hout_data;
  logic        hout_valid;
  logic        hin_ready;

  gusty_tof dut (
    .clk        (1'b0),
    .hclk       (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'b1),
    .hrst_n     (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .hout_data  (hout_data),
    .hout_valid (hout_valid),
    .hout_ready (1'b0),
    .smp_clk    (1'b0),
    .smp_data   (12'd0),
    .smp_trig   (1'b0),
    .smp_rst_n  (1'b1),
    .hin_data   (scan_in),
    .hin_valid  (1'b0),
    .hin_ready  (hin_ready)
  );

  // 25 MHz, as in the shift mode constraints
  always #20 scan_clk = ~scan_clk;

  int latency [CHAINS];
  int flops   [CHAINS];
  int falling [CHAINS];
  int compared[CHAINS];
  int errors  [CHAINS];
  int first_error[CHAINS];

  bit sent [CHAINS][$];

  initial begin
    int longest;
    int head_cycles;
    int cycles;
    int passed;

    // ---- Chain lengths -----------------------------------------------------

    // A chain led by falling-edge flops passes a bit from its first flop to
    // the next rising-edge flop within one cycle, so it shows every bit one
    // cycle sooner than its flop count.
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("flops%0d=%%d", chain), flops[chain]) ||
          !$value$plusargs($sformatf("falling%0d=%%d", chain), falling[chain]) ||
          flops[chain] < 1) begin
        $fatal(1, "scan shift: no flop count for chain %0d", chain);
      end
      latency[chain] = flops[chain] - (falling[chain] > 0 ? 1 : 0);
      if (flops[chain] > longest)
        longest = flops[chain];
      first_error[chain] = -1;
    end

    // ---- Patterns ----------------------------------------------------------

    // 0011 fills every chain first, then random bits follow it out
    head_cycles = ((longest + 7) / 4) * 4;
    cycles      = 2 * head_cycles + longest + 4;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < head_cycles)
          sent[chain].push_back(cycle % 4 >= 2);
        else
          sent[chain].push_back(1'($urandom));
      end
    end

    // ---- Shift -------------------------------------------------------------

    // The tester drives 10 ns after the rising edge and strobes 5 ns before
    // the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #10;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = sent[chain][cycle];
      #25;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= latency[chain]) begin
          compared[chain]++;
          if (hout_data[chain] !== sent[chain][cycle - latency[chain]]) begin
            errors[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
      end
    end

    // ---- Verdict -----------------------------------------------------------

    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && compared[chain] > 2 * head_cycles) begin
        passed++;
        $display("scan shift: chain %0d  %4d flops  %5d bits compared  pass",
                 chain, flops[chain], compared[chain]);
      end else begin
        $display("scan shift: chain %0d  %4d flops  %5d bits compared  %5d wrong, first in cycle %0d  FAIL",
                 chain, flops[chain], compared[chain], errors[chain], first_error[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, CHAINS - passed);
    if (passed != CHAINS)
      $fatal(1, "scan shift: %0d chains failed", CHAINS - passed);
    $finish;
  end

endmodule
