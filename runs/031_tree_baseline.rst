===============================================================================
031 Clock tree and hold repair of release 1.2, before any change
===============================================================================

The layouts are those of run 030 (release 1.2, commit 04a0bc9; DEF SHA-256
191d4b00...) and of run 025 (release 1.1, af131ce). Nothing of the flow had
changed. `make hold-cells` (scripts/hold_cells.tcl) counted the hold repair
cells of both with sign-off's extracted parasitics of each layout (fast and
slow corner SPEF). `make clock-tree` gave the insertion by sink group and
the inferred gates' enable slack on the 1.2 layout, with the parasitics that
the script extracts itself, as `make own-checks` runs it (run 030's method;
sign-off's slow SPEF reads 0.673 ns of clk skew where this reads 0.616 ns).

1 Hold repair cells by stage and endpoint kind
===============================================================================

The figures of 770 (1.1) and 1,195 (1.2) given so far counted the repair
after the tree and after routing. The repair at global route adds 209 and
307 cells that stay in the layout, so the layouts hold 979 and 1,502 hold
cells. Both counts are kept below.

======================  ======  ======  =======
stage                   1.1     1.2     change
======================  ======  ======  =======
after the tree             582     834     +252
at global route            209     307      +98
after routing              188     361     +173
tree and routing           770   1,195     +425
all                        979   1,502     +523
======================  ======  ======  =======

A cell counts under the first kind of the list among the loads it reaches
through buffers, delay cells and logic gates.

==================  ======  ======  =======
endpoint kind       1.1     1.2     change
==================  ======  ======  =======
SRAM input             680     836     +156
scan link               20     225     +205
crossing in shift       15      16       +1
port                     0       0        0
the rest               264     425     +161
==================  ======  ======  =======

Of the SRAM inputs in 1.2, 632 cells serve A_DIN, 125 A_ADDR, 34 the
enables and 45 the BIST port (1.1: 519, 105, 32, 24). 268 cells of the rest
lie on a shift hold path from an input port (262 in 1.1), so nearly all of
the rest's growth is on paths between flops. The crossings in shift are
hclk to clk (11), clk to smp_clk (3) and smp_clk to clk (2).

The scan links explain most of the growth: a link is a direct path from Q
to the scan input of the next flop in the chain, and its hold slack is the
flop's clock-to-output less the skew between the two flops. 1.1's tree left
20 of them to repair; 1.2's left 225. The SRAM inputs need hold cells at
any skew, since A_DIN and A_ADDR ask for 0.85 to 1.05 ns of hold at the
slow corner, more than a flop's clock-to-output, and they grew by 23% where
the SRAM clock pins moved against their launching flops.

Hold in shift mode into clk flops from the other trees (one path a flop):

==============  =====  ===========  ===========
from            flops  1.1 fast     1.2 fast
==============  =====  ===========  ===========
hclk flops         17     0.196 ns     0.135 ns
smp_clk flops      62     0.148 ns     0.122 ns
==============  =====  ===========  ===========

At the slow corner the same paths have 0.570 and 0.424 ns (1.1), 0.463 and
0.354 ns (1.2). Func mode times no hold between the three clocks.

2 Insertion delay of clk by sink group
===============================================================================

Slow corner, late rise arrival less the source edge.

==========================  =====  =======  =======  =======  =======
group                       count  min ns   mean ns  max ns   skew ns
==========================  =====  =======  =======  =======  =======
flops, ungated clusters     1,868    2.397    2.529    2.653    0.257
flops, bare banks           1,734    2.307    2.471    2.680    0.373
flops, banks with a buffer    346    2.407    2.505    2.924    0.517
inferred gate CLK pins        436    1.842    2.212    2.447    0.605
unit gate CLK pins             13    1.201    1.524    1.998    0.797
SRAM clock pins                22    2.412    2.505    2.641    0.228
all flops and SRAM pins     3,970    2.307    2.924             0.616
==========================  =====  =======  =======  =======  =======

The group means lie within 0.059 ns of each other: the tree is balanced on
average, and the skew comes from the spread inside the gated groups, which
the flow's edits after balancing made (removed buffers behind 281 gates, a
buffer added to 71 wide banks). 15 of the 71 wide banks have more than one
buffer level behind their gate, since the tree builder had built a tree of
its own below them. The earliest flops are bare banks (2.307 ns), the latest
a wide bank of the packet controller (2.924 ns).

No leaf net carries both an inferred gate's clock pin and flop clock pins
(0 of 867): the tree builder put the gates on nets of their own at levels 7
to 10 (4, 22, 57 and 33 nets), so the mixed leaf nets that the plan feared
(DR-25) do not occur in 1.2.

3 Enable setup of the inferred gates
===============================================================================

A gate's enable (GATE pin) is timed to the gate's own clock, which comes a
bank's delay before the flops' clocks.

================  =====  =======  =======  =======
value             count  min ns   med ns   max ns
================  =====  =======  =======  =======
GATE setup slack    436    1.896    5.623    7.594
bank delay          436    0.196    0.244    1.065
================  =====  =======  =======  =======

No gate has an enable slack below its bank delay plus 0.1 ns, so hanging a
gate a bank's delay earlier in the tree costs at most 1.07 ns of a slack of
at least 1.90 ns (DR-28): balancing cannot make an enable path fail.

4 What follows
===============================================================================

Balancing removes the skew inside the gated groups, which should bring the
scan-link cells back towards 1.1's count; it cannot remove the SRAM input
cells, which need hold delay whatever the tree. The hold-cell target of
release 1.3 is read against 1,195 (tree and routing, as the figure was set)
and against 1,502 (all stages).
