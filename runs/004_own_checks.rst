===============================================================================
004 Own checks on the first routed layout
===============================================================================

The project's own checks ran for the first time on a routed layout, with
`make own-checks THREADS=4` at commit fdbf2c0 and the scripts of the working
tree. The layout was build/final/gusty_tof.def as written at 17:10 by the
clock tree and routing flow then in progress, from a netlist without scan. It
has 847 clock buffers, and its parasitics were extracted with the platform's
rules. The gated share and the four-state check read the synthesized netlist
of 17:03, and the RTL of the working tree. Power, activity and IR are at the
typical corner (typ_1p20V_25C).

Idle power and IR drop are met, and so are the skews at the port registers.
Partial load is 47.1% of full load, above the 45% target, and the two
partial-load windows of design review item DR-11 differ by 4.78%, above 2%::

    PASS  idle_ratio       idle is 11.3% of full load (at most 15%)
    FAIL  partial_ratio    partial load is 47.1% of full load (at most 45%)
    FAIL  partial_offsets  partial load at two window offsets differs by 4.78% (at most 2%)
    PASS  ir_VDD          0.345% of 1.2 V (at most 1.6%)
    PASS  hclk       slow  0.100 ns from the mean of 1.467 ns (at most 0.600 ns)

The power by unit shows the cause of the partial-load figure. The packet
controller takes 2.7 to 2.9 mW in every window with an exchange, at either
load, and nothing at idle, so its clock gate is open for the whole exchange.
The clock tree takes 3.0 mW at partial load against 5.7 mW at full load,
while the mixer and the FFT fall to 19% and 32% of their full-load power.
Without the packet controller in either load the ratio would be 41.6%, so
its gate enable is the first thing to narrow.

The second partial window starts one exchange earlier, at the last
accumulator write of the first exchange's up symbol, and holds the same
accumulator enable counts (1,024 and 525 cycles) as the bench's window. The
earlier window lies within continuous exchanges, while the bench's window
reaches the end of the last exchange. Most of the 0.60 mW between them is in
the packet controller (0.26 mW) and the clock tree (0.14 mW), so the two
windows do not yet see the same state.

The four-state check fails on the netlist. `hout_data` is unknown while
`hout_valid` is low in 389 of 408 samples after reset, because the output pad
register takes the packet buffer's front byte, which had no reset. The RTL of
the working tree resets that buffer, and passes::

    FAIL  xprop_netlist  389 unknown output samples
          XPROP unknown hout_data while hout_valid is low in 389 of 408 samples, first at 309.0 ns
    PASS  xprop_rtl      hin_ready, hout_valid and hout_data known in all 408 samples

The placed layout built at 17:06 in a folder of its own had given the
estimates in the next table, with parasitics from placement and no clock
tree.

=========================  ===============  ===============
figure                     placed estimate  routed
=========================  ===============  ===============
full load, cells mW        20.06            26.50
partial load, cells mW     10.20            12.49
idle, cells mW             2.15             3.01
partial / full             50.8%            47.1%
idle / full                10.7%            11.3%
partial windows differ     1.73%            4.78%
SRAM at full load mW       3.51             3.51
hclk port skew, slow       2.85 ns          0.10 ns
gated flops                91.0%            91.0%
IR drop, VDD               not run          0.345%
=========================  ===============  ===============

Not checked in this run: power and IR at the slow and fast corners, one
extraction served all three corners of the skew check, glitch power (the
simulation has no delays), scan, and the netlist with the buffer reset. The
bench's window start is an estimate from the pins, as tb/README.rst says.
