===============================================================================
037 Resets across domains and the last sample
===============================================================================

Release 1.4 had three faults that legal input shows at the pins. A core
reset shorter than an `hclk` period, or given while `hclk` or `smp_clk` was
stopped, never reached the far side of the crossing FIFOs, whose stale
pointers then replayed old commands. A core reset cleared `hin_ready`,
`hout_valid` and `hout_data` as `rst_n` fell, between `hclk` edges, so a byte
could move for the host without the link counting it. And the last sample
of an exchange waited in smp_port for one more rising edge of `smp_clk`.
This run lays out the mended RTL once, from synthesis, and signs it off.

1 Fixes
===============================================================================

A core reset now enters the `hclk` and `smp_clk` domains through a
reset_sync of their own (u_rst_core_hclk, u_rst_core_smp), which holds a
pulse of any width until that clock has run two edges, and then through
sync_2ff, so the host link and its pins see it only at `hclk` edges. The
far FIFO sides clear at their own edges, and the core sides stay in reset
until link_cleared and sample_cleared, passed to `clk` through sync_2ff,
show that the far side has been held in reset. The host pin flops take only
the link reset, and a core reset reaches them through the framer's ready
and offer terms. The sample FIFO is written at the falling edge of
`smp_clk` that takes Q, with Q from the pins (commit 0142f0a).

The first version dropped a command sent as `hclk` started again after a
core reset given while it was stopped: the link saw the reset two edges
after the command's type byte had moved and discarded the packet as cut.
The link now keeps a packet whose type byte moved at the edge that shows
the reset or the one before, holding its bytes in the skid buffer until the
FIFO's link side has been cleared (commit 9194318).

The interface states the new behaviour (sections 4.1, 5 and 5.1): the link
pins fall at the third rising `hclk` edge after `rst_n` falls, the fourth
when it falls just before an edge, and stay as they are while `hclk` is
stopped. The crossing entries of signoff/gusty_tof.toml name the new reset
chains and the two flops that report a cleared far side.

2 Bench
===============================================================================

Four runs were added, written from the interface, and listed under
[[extra_bench]] in signoff/gusty_tof.toml because design.json may list at
most twelve runs. Sign-off runs them for coverage and mutants, not in its
bench check and not at a release. On release 1.4 the first three fail with
these lines (the simulator and Verilator agree)::

    reset_crossing  answer type 81 length 2: 00 01 does not fit the command of type 02
    reset_crossing  EXCH_CFG after rst_n: READ of register 2 answered type 82 length 5: 02 2c 00 ed d8
    reset_edge      hin_ready went to 0 19.37 ns after a rising hclk edge
    reset_edge      READ ID after STATUS RESET: READ of register 0 answered type 81 length 2: 04 01
    sample_stop     no RESULT within 70.4 us of the last sample
    sample_stop     reset: expected RESULT 1, got type 81 length 2: 07 00

On the mended RTL all four pass with seeds 1 to 8 (reset_held added later,
for two new mutants, section 4). reset_crossing failed on commit 0142f0a
(``answer type 82 length 5: 01 00 00 00 00 does not fit the command of type
02``), which commit 9194318 mended.

Two of the twelve runs of design.json fail on the mended RTL, and were kept
as they are, as the change asked:

=============  ================================================================
run            failure
=============  ================================================================
reset_core     ``ERROR at 37729.0 ns: hin_ready is high while a link reset is
               held``, 9 errors at the three sample points after `rst_n`
               falls, 7 ns after an edge
trigger        ``watchdog after 1000000 ns``
=============  ================================================================

reset_core checks that the link pins are low at every sample point while
`rst_n` is low, from the first, 12 ns after it falls. Only pins that a core
reset clears between edges can pass that, which is the fault that this
change removes. In trigger, samples now reach the core half a sample period
sooner, so 22 of its 40 STOP/START races capture, each a full exchange of
about 214 us with the right TRIG, and the 1 ms watchdog ends the run.
Coverage, mutants and the gate-level runs need every run to pass, so they
follow these two. All are open rows of signoff/pending.

3 Sign-off
===============================================================================

Commit 4c78e6d was built in a clone from synthesis to GDS (the clock tree
step and all after it twice, the second time giving the same routed DEF,
SHA-256 dc6345dd66649b4b...) and signed off with `make signoff THREADS=8
SIGNOFF_ARGS=--record`, which also wrote runs/signoff.csv from this layout
(45 minutes for sign-off and the own checks). The verdict::

    OPEN  coverage     1 of 2 items passed, 102 s
    OPEN  bench        16 of 18 items passed, 169 s
    OPEN  mutants      0 of 1 items passed, 216 s
    OPEN  gatesim      20 of 24 items passed, 1124 s
    PASS  drc          3 of 3 items passed, 2161 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN gusty_tof (not signed off): 25 passed; open: bench, coverage,
      mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, record

The lock check is not applicable in the clone, which has no locked copies
beside it. In the working tree `signoff lock` gives LOCK PASS.

Every physical check passed: DRC, LVS, antennas, the grid and IR drop,
routing, slack and electrical rules in both modes at both corners, and
crossings with the new entries. The rtl and equiv checks proved the final
netlist against the mended RTL.

4 With the two runs changed
===============================================================================

To show what the two kept runs hide, the bench was run once in a scratch
copy with the link pins checked from the fourth rising edge after `rst_n`
falls and a 6 ms watchdog for trigger (the only change, seven lines).
Sign-off's design, bench, coverage and mutants checks then gave:

=================================  ============  ============  ===========
figure                             1.4 (036)     037, changed  limit
=================================  ============  ============  ===========
bench runs                         12 of 12      12 of 12      all
coverage, lines and branches       99.3%, 98.4%  99.5%, 98.7%  90%
mutants over all modules           24 of 30      24 of 30      26
mutants in control logic           15 of 20      16 of 20      14
=================================  ============  ============  ===========

The draw moved with the new RTL. reset_held was added to catch two of its
new survivors (the output copy kept across the reset, and every packet
taken as young). Of the ten survivors, five are those of 1.4, two came with
the sequencer's gate in 1.1, and three were traced as invisible at the
pins: young stuck at 1 forwards one byte that is never a type byte and that
the packet controller drops; the abort term in seq lets one sample into a
buffer that is never read; and mbist's done flag without its reset clears
at the first edge of any core reset through the open gate.

5 Clock tree
===============================================================================

The placement of the mended RTL gave the tree builder a tree about 0.3 ns
later at clk's flops, and the balancing stage made it worse: four gate moves
took the sinks' spread from 0.398 to 0.509 ns on its own estimates, and the
routed skew was 0.530 ns at the slow corner against the bound of 0.35 ns. A
gate that joins a net delays that net's other sinks, which the stage did
not time. The stage now times each move alone and keeps it only where the
spread shrinks, and leaf buffers join the gates as candidates in up to
three passes (commit e4faa2a).

==============================  =========  =========  =========  =========
figure                          1.4 (036)  first      timed      leaf
                                                      moves      buffers
==============================  =========  =========  =========  =========
moves kept                      5          4 of 4     1 of 4     4 of 51
spread at the stage, ns         0.220      0.509      0.388      0.309
clk skew routed, slow/fast ns   0.286/     0.530/     n/a        0.394/
                                0.148      0.222                 0.172
==============================  =========  =========  =========  =========

The bound is still missed by 0.044 ns. The FFT buffers' gate branch alone
spreads 0.287 ns below its chain. The SRAM clock pins come 0.88 to 0.95 ns
before the flops' median at the slow corner, against the schedule of 0.62
and 0.69 ns, because the flops come later. That lies nearer the offset that
would need no hold cell (1.12 to 1.15 ns, spec section 5.4.1). The schedule
was not moved to this layout. Both misses are the clock_tree row of
signoff/pending.

6 Figures
===============================================================================

The next table sets the layout against release 1.4. Timing is sign-off's,
hold cells are `make hold-cells` on sign-off's parasitics, and power is
`make power-report` at the typical corner with wires and decap leakage.

=====================================  ============  ============  ==========
figure                                 1.4 (036)     037           limit
=====================================  ============  ============  ==========
setup slack, func and shift slow       +1.097/8.170  +1.441/8.492  +1.003 ns
hold slack, fast, both modes           +0.051        +0.054        +0.05 ns
hold slack, slow, both modes           +0.134        +0.130        +0.05 ns
hold cells, all and on SRAM inputs     323, 209      238, 74       1,000, 502
clk flop skew, slow and fast           0.286/0.148   0.394/0.172   0.35 ns
scan_clk skew in shift, slow and fast  0.386/0.161   0.399/0.172   0.50 ns
SRAM clock pins on schedule            22 of 22      0 of 22       all
full load                              14.480 mW     14.862 mW     14.540 mW
partial load                           5.092 mW      5.335 mW      5.096 mW
idle                                   1.000 mW      1.212 mW      1.044 mW
sign-off power, clock power (mW)       17.087/4.218  17.440/4.562  n/a
cells (synthesis)                      30,885        30,809        n/a
cell area                              610,097 um2   602,361 um2   n/a
utilization as sign-off counts it      52.60%        52.37%        53%
wire length                            2,436,114 um  2,384,342 um  n/a
IR drop, sign-off and own map          0.23%         0.25%,        1.6%
                                                     0.19%/0.26%
decap                                  3.055 nF      3.079 nF      n/a
port skew hclk, smp_clk (slow)         0.054, 0.312  0.051, 0.468  windows
idle and partial ratio                 6.9%, 35.2%   8.2%, 35.9%   15%, 45%
scan chains                            581 and 582   8 of 581      balanced
=====================================  ============  ============  ==========

The earlier SRAM clocks (section 5) cut the hold cells on SRAM inputs from
209 to 74. The power rise is all clock power: the tree builder put 945
buffers under clk against 793 in 1.4. Chain 0 of the scan now leads with
240 falling-edge flops, those of the sample FIFO's write side, and the
shift simulation passed on all 8 chains. The timing comparison held the
ECO within 10 ps of sign-off in both modes at both corners, the mutant
proofs gave their expected verdicts (4 of 4), and the gate assertions
fired on all 4 narrowed enables. CI ran through .ci/run with an empty HOME in
a fresh clone of 4c78e6d and passed (6 passed, 166 s), with bench, coverage
and mutants open on the rows of signoff/pending.


7 Not checked
===============================================================================

The release bars were not run on this layout. `make handoff THREADS=8` wrote
the hand-off views from its database (gusty_tof.def SHA-256
dc6345dd66649b4b..., the sums in build/handoff/SHA256SUMS), and they were
not opened by another tool. The twelve runs of design.json were not changed, so the figures of
section 4 come from a scratch copy and are not the committed bench's. No
design review was held of the reset change.
