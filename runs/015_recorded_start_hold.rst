===============================================================================
015 Recorded sign-off with the START hold
===============================================================================

Commit 2f2a245, which adds the crossing entry that run 014 lacked, was cloned
into an empty folder and built with `make signoff THREADS=8
SIGNOFF_ARGS=--record`. It repeated the layout of run 014 and wrote
runs/signoff.csv, which is committed with this record. Every sign-off check
but mutants passed:

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  bench        18 of 18 items passed, 128 s
    PASS  crossings    11 of 11 items passed, 184 s
    PASS  equiv        6 of 6 items passed, 187 s
    PASS  coverage     3 of 3 items passed, 235 s
    PASS  placement    3 of 3 items passed, 246 s
    PASS  antenna      1 of 1 items passed, 267 s
    PASS  grid         11 of 11 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 318 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  slack        36 of 36 items passed, 321 s
    PASS  corners      12 of 12 items passed, 323 s
    PASS  constrained  19 of 19 items passed, 560 s
    PASS  clocks       13 of 13 items passed, 561 s
    PASS  exceptions   3 of 3 items passed, 561 s
    PASS  sdc          23 of 23 items passed, 561 s
    PASS  gatesim      24 of 24 items passed, 691 s
    PASS  routing      6 of 6 items passed, 761 s
    PASS  power        5 of 5 items passed, 848 s
    PASS  macros       15 of 15 items passed, 923 s
    PASS  ir           2 of 2 items passed, 999 s
    PASS  rtl          7 of 7 items passed, 1128 s
    OPEN  mutants      1 of 2 items passed, 1332 s
    PASS  lvs          26 of 26 items passed, 1781 s
    PASS  drc          3 of 3 items passed, 4506 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Sign-off timing per mode and corner is given in the next table, in ns.

======  ===============  ===========  ==========
mode    corner           setup WNS    hold WNS
======  ===============  ===========  ==========
func    slow_1p08V_125C  +0.982       +0.299
func    typ_1p20V_25C    +3.718       +0.185
func    fast_1p32V_m40C  +3.893       +0.100
shift   slow_1p08V_125C  +1.219       +0.299
shift   typ_1p20V_25C    +4.516       +0.185
shift   fast_1p32V_m40C  +6.287       +0.100
======  ===============  ===========  ==========

The next table compares the main figures with run 013, the recorded run of
the frozen RTL.

=================================  ===============  ===============
figure                             run 013          run 015
=================================  ===============  ===============
synthesized cells                  35,649           35,166
cells less buffers and ties        33,028           32,720
flops                              4,652            4,658
standard cell area                 646,941 um2      646,431 um2
utilization as sign-off counts     53.72%           53.70%
setup slack, func, slow            +1.092 ns        +0.982 ns
hold slack, fast                   +0.102 ns        +0.100 ns
power, typical                     21.13 mW         21.65 mW
IR drop                            0.22%            0.22%
lines, branches covered            99.3%, 98.4%     99.3%, 98.4%
mutants, all modules               24 of 30         25 of 30
mutants, control                   17 of 20         16 of 20
=================================  ===============  ===============

Mutants over all modules stay below the bar of 26. Of the five survivors, two
change no output but were not proved so in the time allowed (the FFT
product bit below the rounding bit, and the parser's ready term) and three
cannot be driven from legal stimulus (a link synchronizer output without
reset, BIST fail_id after a memory failure, and the BIST read enable during
writes). The draw changed where seq.sv changed: the sample-drain mutant of
the sequencer's data gate, caught in run 013, is no longer drawn, and two new
ones, in the START hold's arm term and in the running flag, were caught by
the reset_host run.

The own checks and the scan shift passed on this layout:

    PASS  gated_share  93.6% of 4658 flops behind u_core.u_cg_* (at least 90%)
    PASS  hclk       slow  0.067 ns from the mean of 1.665 ns (at most 0.600 ns)
    PASS  idle_ratio       idle is 10.0% of full load (at most 15%)
    PASS  ir_VDD          0.305% of 1.2 V (at most 1.6%)
    PASS  ir_VSS          0.245% of 1.2 V (at most 1.6%)
    PASS  partial_offsets  partial load at two window offsets differs by 0.55% (at most 2%)
    PASS  partial_ratio    partial load is 41.1% of full load (at most 45%)
    PASS  scan_shift  8 chains traced and shifted
    PASS  smp_clk    slow  0.316 ns from the mean of 2.299 ns (at most 2.308 ns)

The scan chains hold 582 or 583 flops each, and the scan shift compared every
bit of all eight. The DRC deck took 4,506 s, most of it in one tile of the
extra rules.
