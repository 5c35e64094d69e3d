===============================================================================
002 First placement at DATA_WIDTH 14
===============================================================================

The chip was placed from commit f3a8227 with `make place THREADS=8`:
synthesis, floorplan with the 72 pads and 11 macros, timing-driven global
placement, repair and detailed placement. Clocks are ideal, the scan flops are
not yet swapped in, and timing is at the slow corner with 5% derate and 260 ps
of setup uncertainty.

Setup on `clk` is met with +0.554 ns, and TNS is 0. The worst paths end at
the peak unit's magnitude registers and at the accumulator wrappers' read
registers:

    u_core.u_peak.mag[3][31]$_DFF_P_/D      8.230    7.676    0.554 (MET)
    u_core.u_acc_up_b1.rdata[38]$_DFF_P_/D  8.228    7.671    0.558 (MET)
    u_core.u_peak.mag[1][31]$_DFF_P_/D      8.233    7.651    0.581 (MET)

The read-register path holds the macro's 6.4 ns clock-to-output, so the
SRAM clocks are to be planned early against these registers in the clock
tree. The magnitude path runs from the accumulator read data through the
\|re\| + \|im\| adder, and can be split into two stages if the clock tree and
routing take its margin.

Global placement ended at an overflow of 0.099. Utilization after detailed
placement is 50.5% as signoff counts it (cells 537,560 um2 and macros
1,128,217 um2 over a core of 3,297,445 um2), inside the 50 to 56% window of
the floorplan check, which passed all 36 of its rules.

The placement picture is in doc/placement.png.

Not checked in this run: hold, clock trees, routing, scan, and the pads'
electrical limits at 10 pF.
