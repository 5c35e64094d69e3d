// ----------------------------------------------------------------------------
// smp_port.sv   DDR sample capture, counter and trigger detect
// ----------------------------------------------------------------------------

module smp_port (
  input  logic        smp_clk,
  input  logic        smp_clk_gated,
  input  logic        rst_n,
  input  logic        on,

  input  logic [11:0] smp_data,
  input  logic        smp_trig,

  input  logic        w_full,
  output logic        w_en,
  output logic [56:0] w_data
);

  // Counter and trigger detect (ungated)
  logic [31:0] count;
  logic        counted;
  logic        trig_seen;
  logic        trig_flag;
  logic        on_before;

  // The counter holds the number of the sample in capture. It resets to all
  // ones so that the first sample after reset is numbered 0.
  always_ff @(posedge smp_clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '1;
      counted   <= 1'b0;
      trig_seen <= 1'b1;
      trig_flag <= 1'b0;
      on_before <= 1'b0;
    end else begin
      count     <= count + 32'd1;
      counted   <= 1'b1;
      trig_seen <= smp_trig;
      trig_flag <= smp_trig && !trig_seen;
      on_before <= on;
    end
  end

  // DDR capture (gated)
  logic [11:0] i_sample;

  always_ff @(posedge smp_clk_gated) begin
    i_sample <= smp_data;
  end

  // FIFO write
  // A sample is complete at the falling edge that takes its Q, so the word is
  // written there with Q straight from the pins. The gate must have been open
  // at the sample's rising edge (on_before), which also passes this falling
  // edge to the FIFO storage. The port must still be on after that edge, so
  // no word lands once the sequencer can count the port as stopped.
  logic sample_ready;

  assign sample_ready = counted && on && on_before;
  assign w_en         = sample_ready && !w_full;
  assign w_data       = {trig_flag, count, i_sample, smp_data};

  // verilator lint_off SYNCASYNCNET
  a_fifo_never_full: assert property (@(negedge smp_clk) disable iff (!rst_n)
    sample_ready |-> !w_full);
  // verilator lint_on SYNCASYNCNET

endmodule
