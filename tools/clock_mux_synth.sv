// ----------------------------------------------------------------------------
// clock_mux_synth.sv   synthesis view of the test clock mux
// ----------------------------------------------------------------------------

// gatesyn infers no clock gate anywhere in a design whose clocks pass a cell
// (SEQ-011 counts no candidate), so synthesis reads the functional path of
// the mux alone. scripts/clock_mux_insert.py puts the kit mux back under its
// own name in the written netlist, and every later step sees the RTL's mux.
module clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  assign clk_out = clk_func;

endmodule
