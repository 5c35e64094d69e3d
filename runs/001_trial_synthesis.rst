===============================================================================
001 Trial synthesis and the data width
===============================================================================

The whole chip was synthesized at the mission clock (8.695 ns) at the slow
corner three times, with DATA_WIDTH at 14, 15 and 16, from the RTL of commit
ce9329a (`make synth BUILD=build/dwN DATA_WIDTH=N`). The specification sets
the width, within 14 to 16, to the value whose cell count comes nearest
32,000.

The counts are given in the next table.

==========  ===========  ==============================  ==========  ======
width       cells        cells less buffers and ties     area um2    flops
==========  ===========  ==============================  ==========  ======
14          35,569       33,114                          515,798     4,645
15          36,026       33,492                          522,614     n/a
16          36,174       33,904                          525,487     4,719
==========  ===========  ==============================  ==========  ======

The width moves the count far less than the plan expected, because the
mixer's multipliers are 12 x 16 bits whatever the width and the twiddles are
16 bits. At 14 bits the count is 11% over the planned 32,000, mostly in the
FFT (8,780 cells in its trial synthesis at 16 bits against 7,300 planned,
258 flops of which drive the SRAM inputs), the peak unit (5,690 against
4,500) and the host link (1,377 against 700, the 26-byte output buffer).
DATA_WIDTH was set to 14 in commit f3a8227. The model and the cases follow,
and all twelve bench runs pass at 14 bits.

The gated-flop share of the 14-bit netlist is 91.0% (4,227 of 4,645 flops
behind unit-level gates), above the 90% target, with an added gate on the
input FIFO storage. The share at 16 bits was 91.2%.

The 15-bit flop count was not read.
