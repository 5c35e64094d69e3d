// ----------------------------------------------------------------------------
// sram_probe.sv   SRAM accesses counted at each macro clock edge
// ----------------------------------------------------------------------------

module sram_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  timeunit 1ps;
  timeprecision 1ps;

  // ---- Window ----------------------------------------------------------------

  longint from_ps;
  longint to_ps;
  bit     armed;

  int edges;
  int enables;
  int writes;
  int reads;
  int others;
  int unknown;
  int raced;
  int bist;

  initial begin
    armed = $value$plusargs("sram_from_ps=%d", from_ps) && $value$plusargs("sram_to_ps=%d", to_ps);
    if (armed) begin
      #(to_ps - $time);
      // The strobe prints after every edge of the last time step, and only
      // when the run reaches the window end.
      $strobe("SRAM %m from %0d to %0d edges %0d enables %0d writes %0d reads %0d others %0d unknown %0d raced %0d bist %0d",
              from_ps, to_ps, edges, enables, writes, reads, others, unknown, raced, bist);
    end
  end

  function automatic bit inside_window();
    return armed && $time > from_ps && $time <= to_ps;
  endfunction

  // ---- Functional port -------------------------------------------------------

  // Pins count as they stood before the edge's time step. The netlist runs
  // with zero delays, so a register that drives a pin can change in the same
  // step, and such edges are counted apart as raced.
  always @(posedge A_CLK) begin
    logic men;
    logic wen;
    logic ren;
    men = $sampled(A_MEN);
    wen = $sampled(A_WEN);
    ren = $sampled(A_REN);
    if (inside_window()) begin
      edges++;
      if ({men, wen, ren} !== {A_MEN, A_WEN, A_REN}) begin
        raced++;
      end
      if (men === 1'bx || men === 1'bz) begin
        unknown++;
      end else if (men) begin
        enables++;
        if (wen === 1'b1) begin
          writes++;
        end else if (wen === 1'b0 && ren === 1'b1) begin
          reads++;
        end else if (wen === 1'b0 && ren === 1'b0) begin
          others++;
        end else begin
          unknown++;
        end
      end
    end
  end

  // ---- BIST port -------------------------------------------------------------

  always @(posedge A_BIST_CLK) begin
    if (inside_window() && ($sampled(A_BIST_EN) !== 1'b0 || $sampled(A_BIST_MEN) !== 1'b0)) begin
      bist++;
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_probe probe (.*);
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_probe probe (.*);
bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_probe probe (.*);
