===============================================================================
039 STOP and START against the trailing samples, and the bench in twelve runs
===============================================================================

Run 038 left the bench open on two runs kept as they were, and the sample
port had a fault that no run reached. This run mends the port, corrects the
two runs, folds the four extra runs into the twelve of design.json, adds a
case for the fault, and lays out and signs off commit d1d1943 from synthesis
with two new clock tree stages. The two own targets of 1.4 that run 038
missed, the SRAM clock schedule and the three power figures, are met again.

1 Sample port
===============================================================================

A sample was written to the sample FIFO at the falling edge that takes its
Q whenever the port's gate had been open at its rising edge, even when that
rising edge was the one at which the port turned off. The sequencer arms a
START that waits for the port once it has seen the port off and the FIFO
empty for four cycles, which could come before the last word crossed. The
armed exchange then took that word and its trigger flag, while the port
turned on again two or three edges later, so the capture had a gap and
TRIG, worked back from the last sample's count, came two samples late.
Commit 857cd3d writes a sample only while the port is still on after its
rising edge (`sample_ready = counted && on && on_before`), which holds for
every sample of a capture, its last one included.

The trigger run ends with a new case (commit f3809d7). An exchange of one
pair with capture delay 3 is armed, STOP and START are sent back to back
with no idle cycles, and a one-sample trigger pulse falls on a sample that
the port takes while the STOP reaches it, with a second pulse 36 samples
later. Seven attempts at 13 MS/s and four at 5.07 MS/s move the STOP across
the sample edges. The RESULT must carry a trigger that the exchange may
take and equal the model's RESULT for the nonzero samples behind it
(tests/races, written by model/gen_races.py).

Sign-off's bench check, run on commit e165306 with rtl/smp_port.sv of
6d6bf64 put back, failed on the trigger run alone, in its stop_start case
(attempt 5 at 13 MS/s, a RESULT whose TRIG is no trigger); the other
eleven runs passed. The next table gives the case alone, from the bench
built by hand with seeds 1 to 16.

=====================================  ==================  ==================
stop_start case, seeds 1 to 16         RTL of 6d6bf64      RTL of 857cd3d
=====================================  ==================  ==================
13 MS/s                                fails (TRIG first   passes
                                       pulse + 2)
5.07 MS/s                              fails (TRIG first   passes
                                       pulse + 2)
=====================================  ==================  ==================

2 Bench
===============================================================================

reset_core checked the link pins low from the first host sample point
after `rst_n` fell, which only the asynchronous clear removed in run 037
could give. Every run now checks them low from the sample point after the
third rising `hclk` edge, or the fourth when `rst_n` falls less than 2 ns
before an edge of a running `hclk` (commit 76cb871). Checked one edge
earlier, reset_core fails. The trigger run's watchdog is 18 ms, since each
of its races may capture a whole exchange of about 214 us (commits afcd918
and f3809d7); the run ends at 8.77 ms.

reset_core now runs the core resets of reset_crossing, reset_edge and
reset_held after its own part, and reset_sample ends with the stopped
sample clock of sample_stop, so [[extra_bench]] is gone (commit 25173c4).
Each folded part was run alone on the RTL of release 1.4 (60ca8a3) with
seeds 1 to 8: the parts of reset_crossing, reset_edge and sample_stop fail
there, and reset_held's passes, as it did before it was folded, since it
was added for two mutants and guards no fault of 1.4. On the mended RTL the
twelve runs pass with seeds 1 to 8.

=====================  ==========  =========================================
run                    ends at     what fails on 1.4
=====================  ==========  =========================================
reset_core             0.49 ms     the reset_crossing part (an old answer
                                   replayed) and the reset_edge part
reset_sample           1.84 ms     the sample_stop part (no RESULT)
trigger                8.77 ms     n/a
=====================  ==========  =========================================

3 Clock tree
===============================================================================

The placement of the mended RTL differs from run 038's. Built with run
038's flow (rel17, commit 857cd3d), the tree builder's central buffer stood
at (1272, 1204) um, where 1.4 had it, and clk's flop skew was 0.310 ns.
Three things were off:

- 6 of 22 SRAM clock pins were off the schedule at the slow corner: the
  twiddle pin 0.04 ns after the flops' median against 0.10 ns before it,
  and the far FFT-buffer pins 0.54 ns early against 0.62 ns.
- Power was 14.465, 5.101 and 1.061 mW, partial and idle above 1.4's
  targets. The tree to the gates took 0.478 mW in idle, most of it in
  chains of four drive-2 buffers in front of clusters of ungated FIFO and
  synchronizer flops, one chain per cluster even where two clusters stood
  side by side on one net.
- scan_clk's skew in shift was 0.601 ns against 0.50 ns. The tree builder
  hung the hclk test mux, 0.2 mm from the scan_clk root, behind the buffers
  of the 1.8 mm branch to the smp_clk mux, and the hclk and smp_clk flops
  came last.

Three stages answer them (spec sections 5.4.1, 5.4.5 and 5.4.6). The SRAM
branches take the tap and drives that bring their pins nearest the
schedule, with the root at least at the drive that holds the 0.2 ns slew
aim, and the aim lies 0.05 ns above the schedule, because the routed
offsets came 0.02 to 0.05 ns below the stage's estimate. Chains of equal
length on one net whose last buffers stand within 100 um share one chain,
and their links are sized down within 0.03 ns. The hclk and smp_clk leaf
buffers of the scan_clk tree hang below its root through one repeater
each.

Every trial ran the tree step on the same placement and then routing and
the ECO; power is `make power-report`, skew and SRAM counts `make
clock-tree` and `make clock-tree-shift`.

====================================  ======================  ===========  =========  ===========
trial                                 full/partial/idle mW    clk skew     scan_clk   SRAM pins on
                                                              slow/fast    skew slow  schedule
====================================  ======================  ===========  =========  ===========
run 038's flow                        14.465/5.101/1.061      0.310/0.141  0.601      16 and 20
chains shared, SRAM aim               14.452/5.085/1.046      0.323/0.147  n/a        18 and 22
links to drive 1 by chain             14.445/5.081/1.042      0.321/0.153  n/a        22 and 22
links sized one at a time             14.427/5.069/1.029      0.302/0.149  n/a        18 and 22
root drive floor from the slew aim    14.465/5.078/1.029      0.327/0.125  0.614      22 and 22
the same, restricted to clk's tree    14.477/5.089/1.039      0.316/0.128  0.567      22 and 22
hclk leaf on the root, no lead        n/a                     0.302/0.124  0.491      22 and 20
hclk leaf on the root, lead 0.05      14.446/5.074/1.030      0.309/0.123  0.524      22 and 22
one repeater each, lead 0.05 (kept)   14.479/5.082/1.030      0.302/0.122  0.357      22 and 22
====================================  ======================  ===========  =========  ===========

In the two trials with the hclk leaf on the root, the smp_clk leaf took the
drive-16 repeater that the kept trial gives it. Two trials not listed were judged at the tree step and dropped: the aim in
two rounds with drive-8 macro buffers gave the same choices, and a second
SRAM root for the far macros gained nothing on the estimate. Without the
lead, the far FFT-buffer pins came 2 to 19 ps inside their fast tolerance
across trials and 3 ps outside it once the scan stage had moved the routes.

4 Sign-off
===============================================================================

Commit d1d1943 was cloned into an empty folder and built from synthesis
with `make signoff THREADS=8 SIGNOFF_ARGS=--record` (41 minutes), which also
wrote runs/signoff.csv from this layout. The routed DEF (SHA-256
3d616f2b5601781e...) and the final DEF (cbdfa9fd38df8a8b...) are those of
the kept trial, built at 8 threads in another folder. The verdict::

    PASS  bench        18 of 18 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 766 s
    PASS  gatesim      24 of 24 items passed, 862 s
    OPEN  mutants      1 of 2 items passed, 1397 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved
            equivalent)
    PASS  drc          3 of 3 items passed, 1771 s
    SIGNOFF OPEN gusty_tof (not signed off): 28 passed; open: mutants; not
      applicable: lock, frozen, rebuilt, levels, record

Every check but mutants passed, among them bench, coverage and gatesim,
which run 038 left open. The ten survivors are those that the same bench
left in a scratch run before the layout: six in the draw over all modules
and four in control logic. `make mutant-proofs` proves two of the six equal
to the design, the FFT product bit in any state and the parser_ready term
from a reset, while sign-off's own proof stops undecided on both.
signoff/pending gives each survivor.

The own checks that `make signoff` runs all passed: the timing comparison
in both modes at both corners, power by workload, the clock trees in both
modes with all 22 SRAM pins on schedule, the IR map, port skew, the
four-state outputs, gated share, decap capacitance, the test clock muxes,
the scan shift of all 8 chains, the mutant proofs (4 of 4) and the gate
assertions (4 of 4). `make hold-cells` and `make handoff` ran on the same
build afterwards.

With runs/signoff.csv committed from this run (commit 7e48680), sign-off
was run again on the same build with `--only design,size,bench,placement,
routing,slack,power,constrained,exceptions,record`, in a folder of its own:
``PASS  record  19 of 19 items passed``. CI ran through .ci/run with an
empty HOME in a fresh clone of 7e48680 and passed (6 passed, 290 s), with
mutants open on the same row. model/gen_races.py, run again in that clone,
wrote tests/races unchanged.

5 Figures
===============================================================================

Timing is sign-off's, hold cells are `make hold-cells` on sign-off's
parasitics, and power is `make power-report` at the typical corner with
wires and decap leakage.

=====================================  ============  ============  ============  ==========
figure                                 1.4 (036)     038           039           limit
=====================================  ============  ============  ============  ==========
setup slack, func and shift slow       +1.097/8.170  +1.403/8.487  +1.516/5.921  +1.003 ns
hold slack, fast, func and shift       +0.051        +0.053/0.052  +0.052/0.051  +0.05 ns
hold slack, slow, func and shift       +0.134        +0.179/0.196  +0.180/0.203  +0.05 ns
hold cells, all and on SRAM inputs     323, 209      237, 73       374, 248      1,000, 502
clk flop skew, slow and fast           0.286/0.148   0.345/0.187   0.302/0.122   0.35 ns
scan_clk skew in shift, slow and fast  0.386/0.161   0.403/0.187   0.357/0.197   0.50 ns
SRAM clock pins on schedule, slow and  22 and 22     0 and 2       22 and 22     all
fast (of 22)
full load                              14.480 mW     14.813 mW     14.479 mW     14.540 mW
partial load                           5.092 mW      5.279 mW      5.082 mW      5.096 mW
idle                                   1.000 mW      1.157 mW      1.030 mW      1.044 mW
clk tree to the gates, idle            0.443 mW      0.576 mW      0.447 mW      n/a
sign-off power, clock power (mW)       17.087/4.218  17.391/4.489  17.066/4.176  n/a
clock buffers, power report's count   n/a           1,163         972           n/a
cell area                              610,097 um2   603,589 um2   604,850 um2   n/a
utilization as sign-off counts it      52.60%        52.41%        52.45%        53%
wire length                            2,436,114 um  2,383,510 um  2,352,213 um  n/a
IR drop, sign-off and own map          0.23%         0.25%,        0.18%,        1.6%
                                                     0.19%/0.26%   0.19%/0.16%
decap                                  3.055 nF      3.077 nF      3.076 nF      n/a
port skew hclk, smp_clk (slow)         0.054, 0.312  0.051, 0.501  0.074, 0.446  windows
idle and partial ratio                 6.9%, 35.2%   7.8%, 35.6%   7.1%, 35.1%   15%, 45%
RTL simulation of the 12 runs          n/a           8.4 s         12.6 s        40 s
=====================================  ============  ============  ============  ==========

Setup in shift fell from +8.49 to +5.92 ns at the slow corner, with scan_clk
now reaching the hclk and smp_clk trees earlier; shift runs at 25 MHz. The
SRAM clocks on schedule come later than in run 038, so their inputs need
more hold cells (248 against 73), still within half of 1.3's count. The
worst SRAM pin lies +0.051 ns off its offset at the slow corner and -0.039
ns at the fast one, against tolerances of 0.07 and 0.06 ns. Partial load
stays 0.014 mW and idle 0.014 mW under their targets.

6 Release bars and what was not checked
===============================================================================

The release bars were run on the same build with `signoff --release` in a
folder of their own: SIGNOFF FAIL on mutants alone, 29 passed, the record
20 of 20. `make handoff THREADS=6` wrote the hand-off
views from this run's database (build/handoff/SHA256SUMS); they were not
opened by another tool. No design review was held of the reset change, the
sample-port mend or the three new clock tree stages. The aim's lead of 0.05
ns rests on the routed offsets of this placement's trials; on another
placement the far FFT-buffer pins may again sit near the edge of their fast
window. The testbench's "just before an edge" is taken as less than 2 ns,
which interface section 5 does not quantify, and the RTL lowers the pins at
the third edge even then, so the check in the edge part is one edge looser
than the design. The stop_start case accepts a capture from a trailing
trigger if it runs back to back, which interface section 4.2 excludes, and
the mended RTL never made one. Its sweep does not reach a START refused with
BUSY, which an exploratory run reached and passed.
