===============================================================================
032 Balance by level: trials on release 1.2's placement
===============================================================================

Each trial ran the clock tree step on the detailed placement of release 1.2
(the 2_3_place_detail database of run 030), then global route, detailed
route and the ECO on extracted wires with the flow's scripts, 4 threads.
The figures are from the ECO's layout, before fill and decap: `make
clock-tree` with the ECO's own SPEF (slow corner), hold cells counted by
stage in the three layouts, and for five trials `make power-report` (typical
corner, wires extracted by the script, no decap leakage). Release 1.2's own
ECO layout, measured the same way, is the first row. The flow's figures
after the ECO (setup and hold over all clocks at both corners, with the
repair's estimates) are given for comparison; sign-off's figures follow in
section 4.

1 Trials
===============================================================================

- **1.2**: the tree of release 1.2 (gates as sinks in leaf clusters, the
  builder's buffers behind 281 gates removed after balancing, a buffer added
  to 71 wide banks).
- **leaf**: every inferred gate named to the tree builder as a leaf of the
  tree. The builder put 300 gates at level 11, the level of 303 leaf
  buffers, and built nothing below them, as its help says; wide banks then
  had no buffer and 1.5 ns of clock slew. Not routed.
- **leafpre**: as leaf, with a drive-2 buffer put into each of the 99 banks
  wider than 80 um before the tree. The builder took each such buffer as the
  root of a tree of its own and built a drive-16 root and up to four leaf
  buffers below it (27 extra drive-16 cells).
- **skip**: as leafpre, with the bank buffers' nets skipped by the builder,
  which then no longer counted their delay; 0.70 ns of slew at a register.
  Naming the bank buffers as leaves gave the same slew (not routed).
- **mixed**: only the gates of the 337 banks up to 80 um named as leaves;
  the 99 wider banks' gates stay ordinary sinks, and the builder gives each
  a tree of its own, 93 of them a single buffer. That buffer is the
  builder's root cell, a drive-16 buffer: 98 drive-16 cells in clk's tree
  against 13 in 1.2. A copy of this trial with the builder allowed to clone
  gates gave the same layout.
- **mixed2**: mixed, with each root behind a wide bank's gate resized to
  drive 2 (drive 4 where it feeds buffers; 91 cells).
- **mixed3**: mixed2, with a scripted stage after the builder that moves the
  gate of each bank lying more than 0.10 ns from clk's median arrival (slow
  corner, placement parasitics) one level up or down the tree where the net
  has room under the fanout limit. It moved 5 gates and brought the estimated
  spread of clk's sinks from 0.392 to 0.220 ns.

2 Results
===============================================================================

Skew of clk over all flops and macro clock pins, slow corner; hold cells
after the tree, at global route and after routing (cumulative counts of the
three layouts); standard-cell power in mW.

========  ========  ===================  ======  =======  =======  =======  =======
trial     clk skew  hold cells           clock   full     partial  idle     flow
          ns        tree / GR / all      bufs    mW       mW       mW       setup ns
========  ========  ===================  ======  =======  =======  =======  =======
1.2       0.621     834 / 1141 / 1502       950  14.513   5.098    1.048    0.121
leafpre   0.295     766 / 1144 / 1420     1,007  14.712   5.169    1.081    0.219
skip      0.474     787 / 1206 / 1539       921  n/a      n/a      n/a      -0.260
mixed     0.385     724 / 935 / 1230        966  14.716   5.090    0.978    0.113
mixed2    0.485     723 / 909 / 1221        966  14.465   5.028    0.977    0.219
mixed3    0.260     722 / 912 / 1192        965  14.460   5.026    0.976    0.282
========  ========  ===================  ======  =======  =======  =======  =======

The flow's hold after the ECO was +0.097 to +0.105 ns in every routed trial.

3 Reading
===============================================================================

Naming the gates as leaves does what the plan asks: the builder hangs them
at the level of its leaf buffers and balances their banks against the
ungated clusters (leafpre, 0.295 ns). It cost power only through the trees
that it built below the wide banks' buffers (clk's tree power 4.428 against
4.210 mW at full load, drive-16 cells 0.445 against 0.284 mW). In mixed the
same cost came from the drive-16 roots behind the wide gates (0.622 mW in
drive-16 cells). Resizing them (mixed2) took full-load power below 1.2's but
made the wide banks late (0.485 ns), and the scripted stage (mixed3) brought
the skew to 0.260 ns, below the bound of 0.35 ns, with 1,192 hold cells
against 1,502 and power below 1.2's in every workload on this method.

Leafpre pays for itself in skew alone and was not kept: it costs 0.2 mW at
full load. Skip was worse in every figure. Mixed3 was kept: flow/cts.tcl and
flow/clock_balance.tcl give it, and the flow's own run from 2_3_place_detail
gave an ECO layout identical to the trial's (SHA-256 81fb62eb...).

4 The flow's build
===============================================================================

The figures of the full build of the flow at de20952 (fill, decap, GDS) and
sign-off's checks on it are in run 033.
