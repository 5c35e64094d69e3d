===============================================================================
026 Clock power of release 1.1 by kind, enable and level
===============================================================================

The routed layout of release 1.1 was rebuilt from the flow of 6f9a3d8 (the
RTL, constraints and flow of af131ce); its DEF has the SHA-256 of run 025
(37221ec4...). On it, `make power-report power-kinds` gave the power by kind
and unit, `make clock-tree` (scripts/clock_tree.tcl, added for this release)
the trees, and `make gate-banks` (scripts/gate_banks.py) the unit gates'
enable duty. All power is standard-cell power at the typical corner with
extracted parasitics and decap fill, over the 40,000-cycle windows of the
three workloads. Nothing of the flow had changed yet.

1 Power by kind
===============================================================================

The table gives standard-cell power in mW by kind.

=========================  =======  =========  ============  ======
kind                       cells    full load  partial load  idle
=========================  =======  =========  ============  ======
clock tree to the gates         70      0.415         0.399   0.415
clock gates                     17      0.060         0.038   0.025
clock tree behind gates        841      3.697         1.231   0.000
flops on ungated clocks        165      0.416         0.387   0.424
flops on gated clocks        4,487      9.432         3.300   0.013
latches                          2      0.004         0.001   0.000
data logic                  36,389      2.021         0.528   0.094
decap and fill             102,623      0.066         0.066   0.066
total                                  16.110         5.950   1.036
=========================  =======  =========  ============  ======

At full and partial load 82% and 83% of the power is clock: the tree behind
the unit gates and the clock pins of the flops behind them, most of which
hold their value while their unit gate is open. The largest units, in mW:

=========================  =========  ============  ======
unit                       full load  partial load  idle
=========================  =========  ============  ======
u_fft                          5.151         1.806   0.001
clock tree                     4.184         1.666   0.433
u_mixer                        1.432         0.367   0.000
u_rotator                      1.173         0.330   0.000
u_accum                        0.745         0.206   0.000
u_seq                          0.609         0.433   0.000
=========================  =========  ============  ======

2 Unit gates and load enables
===============================================================================

Each unit gate's enable duty is the share of the window in which its GATE
net is high. The load enables below the unit gates are folded into the
flops' data multiplexers in the 1.1 netlist, so they were read from a
synthesis that turns them into gates (trial g1 of the next run) and
simulated with the same workloads. The RTL and its enables are the same.

====================  =====  =====  =======  =======  =====  ==========================
unit gate             flops  duty   duty     flops    banks  mean bank duty
                             full   partial  in                full / partial
                                             banks
====================  =====  =====  =======  =======  =====  ==========================
u_cg_fft                841  0.960  0.337        719    152  0.37 / 0.09
u_cg_peak               875  0.027  0.013        597    125  0.02 / 0.02
u_cg_pkt_ctrl           525  0.000  0.000        386     81  0.00 / 0.00
u_cg_mixer              318  0.895  0.226        249     51  0.11 / 0.03
u_cg_accum              237  0.610  0.157        100     21  0.08 / 0.02
u_cg_seq_rec             99  0.224  0.057         25      5  0.11 / 0.03
u_cg_mbist               53  0.000  0.000          4      1  1.00 / 1.00
u_cg_rotator            359  0.583  0.144          0      0  -
u_cg_accs               256  0.610  0.157          0      0  -
u_cg_bufs               192  0.960  0.337          0      0  -
u_cg_smp_port           252  0.990  1.000          0      0  -
other six               419                        0      0  -
====================  =====  =====  =======  =======  =====  ==========================

Banks of four flops or more with a common load enable hold 2,080 flops
(436 gates of four or five flops); the 386 flops behind u_cg_pkt_ctrl
include the write side of the output FIFO. The mean bank duty is the share
of the window in which a bank's enable is high, weighted by flops (the
single BIST bank's enable is high while its unit gate is shut). The rotator's registers load in every
cycle of their unit, and the SRAM wrappers' registers follow their memory's
enable. 541 further flops in 51 registers have a load enable that is low
while their asynchronous reset is asserted, so they stay ungated below their
unit gate (doc/spec.rst section 5.3).

3 Clock trees
===============================================================================

The trees at the slow corner, from the routed database and its SPEF. Levels
count tree cells from the input pad, the test clock mux being level 1.

================================  ===========  =========  ==========
figure                            clk          hclk       smp_clk
================================  ===========  =========  ==========
tree cells (buf_4 / 8 / 16)       537/205/34   33/16/28   56/6/6
unit gates, at level              13, 5 to 7   3, 4 to 6  1, 4
deepest tree cell level           10           8          9
leaf nets, mean fanout            613, 6.5     54, 7.4    49, 6.3
insertion to flops, ns            3.99-4.20    3.81-3.88  3.85-3.92
skew at flops, ns                 0.212        0.063      0.075
insertion to unit gates, ns       3.11-3.53    3.08-3.33  2.95
clock wire, um                    106,925      9,942      10,832
clock net capacitance, pF         28.4         3.0        2.5
tree power full / partial, mW     4.05 / 1.56  0.13/0.13  0.07/0.02
================================  ===========  =========  ==========

The clk tree's power by level, in mW at full and partial load, sits at the
leaves: level 9 takes 2.36 and 0.87, level 10 0.50 and 0.13, and levels 0 to
8 together 1.20 and 0.56. By master, buf_4 takes 2.00 and 0.69 (537 cells,
nearly all leaves), buf_8 1.49 and 0.58 and buf_16 0.50 and 0.25. The
insertion delay includes 2.29 ns to the pad's output, which the SPEF's 1.62 pF
pad net gives.

4 Expected gains and how they were estimated
===============================================================================

Leaf drivers. A leaf drives eight flops or fewer, about 40 fF with its wire,
which a drive-2 buffer takes within 0.16 ns of slew at the slow corner. The
internal energy of buf_2, buf_4 and buf_8 per transition is 0.0100, 0.0186
and 0.0385 pJ in the typical Liberty. Scaling the leaves' internal power of
this run (1.88 and 0.75 mW) by these ratios gives about 1.1 mW at full load
and 0.5 mW at partial load. The switching power of the leaf nets stays.

Register-level gates. Each bank's flops, with their 1.1 instance power,
save the share of their unit's open cycles in which the bank's enable is
low: 1.34 mW at full load and 0.51 mW at partial load. A closed gate costs
0.0217 pJ a cycle (CLK pin internal energy and pin charge), 0.52 and 0.17 mW
for 436 gates. Leaf buffers behind a shut gate stop too, and the enables'
data multiplexers go, which this estimate leaves out.

Together the estimate is about 1.9 mW at full load (12%) and 0.8 mW at
partial load (14%), short of 15% at partial load on its own, so both changes
were taken into the next run.

5 Not done here
===============================================================================

Banks that load unchanged data are listed by `make gate-banks` (section 4 of
its report): ten unit-level banks of 2,595 flops and 9.19 mW at full load
qualify by its rule, which also catches busy banks that load fresh data.
Finding the registers that reload equal values needs an RTL change and a
bench that is not locked, and is left to a later release.
