// ----------------------------------------------------------------------------
// sram_512x32.sv   buffer bank memory with registered read data
// ----------------------------------------------------------------------------

module sram_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] macro_dout;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Read register
  // The macro output holds between reads, so the register loads every cycle
  // and keeps the last read word with no mux in front of it.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
