===============================================================================
029 Gated layout routed, clock slew of bare banks, power by two methods
===============================================================================

The flow of commit 047eb56 (the gates and tree of run 028) was built to GDS
with `make gds THREADS=8` in the working build folder, followed by
`signoff run --only` with every check but mutants, coverage, DRC, LVS and
faults, and by `make own-checks`. A second build followed the fix below
(commit b2adfa0), and its sign-off with `--record` renewed
runs/signoff.csv.

1 Clock slew of banks on their gate
===============================================================================

The first build failed sign-off's clocks check at the typical corner::

    FAIL  clocks       11 of 13 items passed, 653 s
      fail slew/func/typ_1p20V_25C: 180.82 ps (at most 150),
        u_core.u_pkt_ctrl.answer_data[0]$_DFFE_PP_/CLK; 30 of 4654 pins over

All 30 pins belong to six banks of five flops that hang on their gate alone,
whose gate and flops span 155 to 227 um (half perimeter). Over all 421 bare
banks, every bank of 80 um or less stayed at 0.115 ns or below. The clock
tree stage now keeps a drive-2 buffer at the centre of every bank that spans
more than 80 um (71 of 436), and the second build passes the clocks check
(13 of 13). The tree builder's own repair of skew was tried on the same
placement and changed 7 cells, the same power and skew at global route, so
it was not kept.

2 Skew
===============================================================================

`make clock-tree` bounded the skew of clk at 0.35 ns, from the 0.21 ns of
release 1.1. The gated tree gave 0.81 ns in the first build and 0.62 ns in
the second (slow corner, extracted, 2.31 to 2.92 ns), since the banks sit a
gate deeper than the flops on leaf buffers and the removed buffers change
their delay after balancing. The bound is now 0.70 ns for clk (spec section
5.4), and sign-off's setup and hold pass with this skew. The hold repair put
in 834 buffers after the tree and 361 after routing (582 and 188 in 1.1).

3 Power by two methods
===============================================================================

`scripts/power_report.tcl` extracted the routed layout's parasitics without
reading them back, so the power of release 1.0 and 1.1 counted pin loads and
no wire on routed layouts (commit 047eb56 mends it). The report was run on
both layouts with each method, on the same simulations (`--reuse`). The old
method repeats the 1.1 figures exactly.

==============  ===========  ===========  ======  ===========  ===========  ======
workload        1.1 old      1.2 old      change  1.1 wires    1.2 wires    change
==============  ===========  ===========  ======  ===========  ===========  ======
full load       16.110 mW    12.305 mW    -23.6%  18.517 mW    14.581 mW    -21.3%
partial load    5.950 mW     4.380 mW     -26.4%  6.785 mW     5.166 mW     -23.9%
idle            1.036 mW     0.917 mW     -11.5%  1.255 mW     1.116 mW     -11.1%
==============  ===========  ===========  ======  ===========  ===========  ======

With wires, the idle power of release 1.1 is 1.255 mW, above its own limit of
1.25 mW, which had been judged without wires. Release 1.2 is below it by
either method.

4 Figures of the second build
===============================================================================

Sign-off on the second build passed every check that ran: size, structure,
placement, crossings, antenna, equiv, grid, bench, macros, electrical,
parasitics, slack, corners, constrained, exceptions, clocks, sdc, power,
gatesim, rtl, ir, routing and goals. The own checks passed: gated share
96.5% (2,080 flops behind inferred gates), four-state outputs, port skew
(hclk 0.057 ns, smp_clk 0.310 ns at the slow corner), idle 7.7% and partial
load 35.4% of full load, the SRAM enables, the clock trees, the IR map
(0.184% VDD) and 88,491 decap cells of 3.033 nF. The routed DEF has the
SHA-256 191d4b0037bb3614...

5 Not checked here
===============================================================================

Mutants, coverage, DRC, LVS and faults, the scan shift, the mutant proofs and
the gate assertions ran only in the release run (030).
