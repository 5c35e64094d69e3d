===============================================================================
035 Early SRAM clocks and correlated repair, trials on 1.3's placement
===============================================================================

Seven trials ran from the placement of release 1.3 (run 033's
2_3_place_detail, unchanged) through the clock tree, routing and the ECO,
each with the scripts of the time; the last is the state of commit f3b81e0.
Sign-off's timing (`signoff run --only slack`) was run on trials 2 and 7,
`make power-report` on trials 2 to 7 and `make hold-cells` on trials 1, 2,
3, 5 and 7. Figures named "open timer" come from `make eco-timing`.

1 Mechanism
===============================================================================

The tree builder and the balancing stage run as in 1.3. A scripted stage
(flow/sram_clock.tcl) then takes the SRAM clock pins off the flops' tree,
moves `u_cg_bufs` and `u_cg_accs` with their root buffers onto the input net
of the central buffer, beside it, and adds chain buffers ahead of each moved
gate's old first level until its flops reach the median again. Each gate,
`u_cg_twiddle` included, gets a second root for its SRAMs and a drive-2
buffer at each SRAM's clock pins. The clock arrivals of trial 7 with the
ECO's extraction (ns, func mode; shift mode gives the same offsets against
scan_clk's flops of the clk tree):

==============================  ======  ==============  ======  ==============
pin                             slow    offset          fast    offset
==============================  ======  ==============  ======  ==============
median of clk's flops           2.320                   0.979
u_cg_bufs and u_cg_accs CLK     0.823   1.497           0.350   0.629
u_cg_bufs GCLK                  1.045   1.275           0.451   0.529
u_cg_accs GCLK                  1.050   1.270           0.452   0.527
u_cg_twiddle CLK                1.578   0.742           0.666   0.313
u_cg_twiddle GCLK               1.898   0.422           0.800   0.179
512x64 clock pins                       0.678 to 0.694          0.290 to 0.302
512x32 clock pins                       0.578 to 0.663          0.221 to 0.286
256x32 clock pins                       0.103                   0.049 to 0.050
==============================  ======  ==============  ======  ==============

The moved gates see their clock 0.40 ns earlier than in 1.3 (run 034), and
their enables' setup falls from 6.165 to 5.644 ns (bufs) and from 5.785 to
5.534 ns (accs) at the slow corner, 7.373 and 7.336 ns at the fast one.
The bufs gate's flops needed no chain and the accs gate's one buffer; clk's
flop skew is 0.286 ns slow and 0.148 ns fast, scan_clk's in shift 0.386 and
0.161 ns. The SRAMs' hold need of spec 5.4.1 (1.12 to 1.15 ns slow, 0.46 to
0.47 ns fast) is not reached, so hold cells remain on the SRAM inputs.

2 Trials
===============================================================================

Each trial changed what its row names and kept the rest of the one before.
Hold cells are those of the layout by stage (tree, global route, ECO); power
is standard-cell power with wires at the typical corner, in mW; setup and
hold in ns at the worst corner of either mode.

=====  ==============================================  ===========  ==========  ======  ======  ====================
trial  change                                          by stage     all (SRAM)  setup   hold    full/partial/idle mW
=====  ==============================================  ===========  ==========  ======  ======  ====================
1      first structure: tap buffer, drive-16 roots,    438/240/208  886 (600)   n/a     n/a     not run
       drive-8 SRAM buffers and chain, guessed
       clock RC, ECO pads near misses
2      calibrated estimates (section 4), hold aims     362/30/61    453 (347)   +1.022  +0.051  14.653/5.140/0.996
       0.05 ns, no padding of met ends
3      drive-2 SRAM buffers and chain stages           359/33/50    442 (332)   +1.054  +0.051  14.598/5.122/0.996
4      drive-2 tap, drive-8 roots                      not counted              +1.013  +0.051  14.539/5.099/0.989
5      twiddle gate stays, drive-8 chain tail          328/64/31    423 (321)   +1.024  +0.052  14.509/5.100/0.999
6      gates on the central buffer's net, no tap       not counted  about 349   +1.012  +0.052  14.494/5.094/0.995
7      drive-4 moved root and chain tail               278/21/24    323 (209)   +1.097  +0.051  14.480/5.092/1.000
=====  ==============================================  ===========  ==========  ======  ======  ====================

The limits are 1.3's 1,373 hold cells (1,005 on SRAM inputs), +1.003 ns of
setup, +0.05 ns of hold and 14.540, 5.096 and 1.044 mW. Trial 1's ECO found
two ends under its hold aim and added 208 buffers; with the router's option
that pads no met end it resized two cells and added none, and hold ended at
+0.053 ns. Trials 2 to 4 kept every gate moved: the twiddle gate, one level
deeper than the others, needed a chain of four buffers, and its SRAM root
ran 0.8 mm from the centre. The new roots, chains and SRAM buffers took
0.306 mW at full load in trial 2, sized for speed; sizing each by its load
(two SRAM pins of 3.8 fF, one buffer input, 40 to 80 fF of wire to a chain)
and dropping the tap brought them to the limits. Partial load stays the
closest figure, 4 uW under 1.3's in trial 7.

The setup slack ends near the ECO's aim of +1.01 ns in trials 4 and 6: the
worst path there was an accumulator bank's read path (A_DOUT to rdata),
whose drivers the ECO left weak once it met the aim. With the SRAM clock
0.68 ns early the read paths of trial 7 have +1.091 ns (512x64) and
+1.194 ns (512x32) at the slow corner, and the worst path is a rotator
register (+1.097 ns).

3 Correlation
===============================================================================

The ECO's figures of trials 2 and 7, each mode and corner in a session of
its own with the ECO's last extraction, against sign-off's of the same
layout (`make timing-compare`, ns):

=====  =====  ======  ======  ======  ========  ========  ===============
trial  mode   corner  setup   hold    d setup   d hold    worst endpoints
=====  =====  ======  ======  ======  ========  ========  ===============
2      func   slow    1.0221  0.1776  +0.0000   +0.0000   100 of 100 alike
2      func   fast    3.9684  0.0511  +0.0000   +0.0000   100 of 100 alike
2      shift  slow    8.1686  0.1776  +0.0000   +0.0000   100 of 100 alike
2      shift  fast    9.1229  0.0511  +0.0000   +0.0000   100 of 100 alike
7      func   slow    1.0975  0.1335  +0.0000   +0.0000   100 of 100 alike
7      func   fast    3.9479  0.0515  +0.0000   +0.0000   100 of 100 alike
7      shift  slow    8.1703  0.1335  +0.0000   +0.0000   100 of 100 alike
7      shift  fast    9.1238  0.0515  +0.0000   +0.0000   100 of 100 alike
=====  =====  ======  ======  ======  ========  ========  ===============

The router's own timer, on the same parasitics, read trial 2's func setup
as +1.013 (slow) and +3.949 ns (fast), 9 and 19 ps under sign-off, and its
hold as sign-off's.

4 Estimates against extraction
===============================================================================

scripts/wire_calibrate.py fitted the wire values of flow/wire_rc.tcl on
trial 1's routed layout and its extraction (nominal; the corners scale
capacitance by 1.12 and 0.88):

==================  ======  ==========  ==========  ==========
nets                count   length um   ohm/um      fF/um
==================  ======  ==========  ==========  ==========
clock, all          1,388   144,268     3.185       0.1160
clock trunk         437     96,439      2.391       0.1130
clock leaf          951     47,830      4.785       0.1222
signal              30,235  2,248,672   2.639       0.1425
==================  ======  ==========  ==========  ==========

The per-layer fit gave 0.1446, 0.1584, 0.1293 and 0.1316 fF/um on Metal2 to
Metal5. The estimates of trial 7's tree at each stage, with the platform's
values (before) and the calibrated ones (after), were compared with the
extraction of the routed layout by scripts/wire_estimates.tcl. Errors are
estimate less extraction over the 11 SRAMs, in ns; the branch runs from
the input of the SRAM root buffer to the SRAM clock pin.

=======  ============  ==========  =============  =============  =============
corner   stage         values      flop median    offset error   branch error
                                   error          mean, worst    mean, worst
=======  ============  ==========  =============  =============  =============
slow     tree          platform    -0.017         +0.014 +0.028  -0.058 -0.078
slow     tree          calibrated  +0.045         +0.021 +0.037  -0.001 -0.018
slow     global route  platform    -0.015         +0.006 +0.026  -0.030 -0.051
slow     global route  calibrated  +0.051         +0.002 +0.026  +0.040 +0.057
fast     tree          platform    +0.031         -0.003 +0.008  +0.008 +0.012
fast     tree          calibrated  +0.016         +0.005 +0.014  +0.004 +0.013
fast     global route  platform    +0.024         -0.010 -0.017  +0.020 +0.027
fast     global route  calibrated  +0.018         -0.007 -0.016  +0.022 +0.032
=======  ============  ==========  =============  =============  =============

After the tree the calibrated values put the SRAM branches within 0.02 ns
of their extraction at both corners, where the platform's values read them
0.06 ns short at the slow corner. At global route the calibrated layers
read the branches 0.04 ns long at the slow corner and the platform's
0.03 ns short, so neither is better there. The offsets, which the stage
uses, agree within 0.04 ns with either set.

5 Hold cells by kind
===============================================================================

Hold cells of trial 7 against run 033 (1.3), by the kind of endpoint they
serve:

==================  =====  =======  ======
kind                1.3    trial 7  change
==================  =====  =======  ======
SRAM input          1,005  209      -796
scan link           60     18       -42
crossing in shift   18     4        -14
the rest            290    92       -198
all                 1,373  323      -1,050
==================  =====  =======  ======

Of the SRAM inputs, 187 cells serve A_DIN, 10 A_ADDR, 5 the enables and 7
the BIST port. 87 cells of the rest lie on shift hold paths from input
ports.

6 Not checked
===============================================================================

Every trial was judged on its routed layout after the ECO, since the tree,
global and detailed routing and the ECO took about four minutes together;
no trial was judged at global route alone. Trials 4 and 6 had no hold-cell
count by kind (their logs gave about 349
cells for trial 6), trial 1 no power report, and trials 1 and 3 to 6 no
sign-off timing; their setup and hold are the open timer's or the router's
as noted. The offsets of section 1 were read with the ECO's extraction,
which sign-off's reproduced in trials 2 and 7. Partial load in trial 7 is
within 4 uW of its limit.
