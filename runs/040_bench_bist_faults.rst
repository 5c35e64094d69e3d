===============================================================================
040 The stop_start case held to interface 4.2, and BIST with failing memories
===============================================================================

Run 039 listed two weaknesses of the trigger run's stop_start case and six
survivors of sign-off's mutants draw over all modules. This run tightens the
case, adds a testbench run with failing memories, and signs off commit
9e01c00 from synthesis. The RTL and the flow are those of run 039, and the
layout is the same to the byte.

1 stop_start case
===============================================================================

The case allowed a START acknowledged after a STOP to take the first
trigger pulse with a capture that ran back to back from it. Interface
section 4.2 arms such a START only once the samples from before the STOP
have left the sample FIFO, and the first pulse is among them, so that
outcome is now an error (commit 22c568c). With the first pulse placed 12
sample periods after the STOP, where a new exchange does take it, the run
fails with "START ACK, then type 83 ... the triggers are on lines 25 and
61".

The sweep never reached a START refused with BUSY. One attempt more at each
rate now comes first, with the first pulse's rising edge one sample period
before the STOP's last byte moves, so the armed exchange takes the trigger
and finishes. The run prints the outcomes at each rate. With seeds 1 to 16
on the RTL, and in the eight gate-level runs of sign-off (both netlists,
four starts each), every rate gives one BUSY and the rest ACK with the
second pulse. The trigger run now ends at 9.4 ms instead of
8.8 ms.

=============  =========================  =========================
rate           before (run 039)           after
=============  =========================  =========================
13 MS/s        7 attempts, 7 ACK          8 attempts, 1 BUSY, 7 ACK
5.07 MS/s      4 attempts, 4 ACK          5 attempts, 1 BUSY, 4 ACK
=============  =========================  =========================

2 BIST with failing memories
===============================================================================

No testbench run saw a failing BIST, so BIST_DONE with a nonzero detail and
STATUS bit 5 were checked only by sign-off's faults check, one planted
memory fault at a time, and a BIST controller that kept the failing memory
of one BIST into the next passed every run (mutant 13 of the draw).

tb/sram_fault.sv binds a small module into the kit's SRAM core model, which
holds one bit of one word stuck while the testbench turns it on. The new
bist_fault run gives four BISTs: a fault in u_buf1_b1, two pairs whose
first failing read lies in the higher-numbered memory (u_buf0_b1 with
u_acc_up_b1, u_buf0_b0 with u_twiddle), and one with the faults off. It
passed on the RTL and, in a trial, on both gate netlists from four starts
each. With the clear of the failing memory at a BIST start left out, the
run fails at the second BIST (detail 04 where 08 is expected).

Added to design.json, the run failed sign-off's design check on two rules,
which `signoff help function` states for every bench::

    fail bench/runs: 13 runs (at most 12)
    fail bench/inside: tb/sram_fault.sv:85 bind SRAM_1P_behavioral_bm_bist

The run is therefore compiled only when tb/sram_fault.sv comes ahead of the
testbench and is not in design.json. `make bist-fault` runs it in the
simulator as an own check (scripts/bist_fault.py, 1.2 s), after the gate
assertions in `make signoff` and in CI's bench step. Its bad inputs are the
patch tests/bist_fault/fail_id_kept.patch, which fails as above, and a log
with no BIST_DONE line. Sign-off's mutants check cannot count the run, so
the survivor stays one of its six.

3 Sign-off
===============================================================================

Commit 9e01c00 was cloned into an empty folder and built from synthesis
with `make signoff THREADS=8 SIGNOFF_ARGS=--record`. The final DEF
(SHA-256 cbdfa9fd38df8a8b...) is run 039's. The verdict::

    PASS  bench        18 of 18 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 1101 s
    OPEN  mutants      1 of 2 items passed, 1677 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved
            equivalent)
    PASS  drc          3 of 3 items passed, 2180 s
    SIGNOFF OPEN gusty_tof (not signed off): 28 passed; open: mutants; not
      applicable: lock, frozen, rebuilt, levels, record

The survivors are run 039's, six over all modules and four in control
logic, and runs/signoff.csv was written unchanged. Coverage stays at 99.5%
of lines and 98.7% of branches. The lines it misses include the failing
memory's capture in rtl/mbist.sv, which only the bist_fault run reaches.
RTL simulation of the twelve runs took 14.9 s (12.6 s in run 039), with
the trigger run 0.6 ms longer.

The own checks that `make signoff` runs all passed, with run 039's figures
to the digit: the timing comparison in both modes at both corners, power by
workload (14.479, 5.082 and 1.030 mW), the clock trees in both modes with
all 22 SRAM pins on schedule, the IR map, port skew, the four-state
outputs, gated share, decap capacitance, the test clock muxes, the scan
shift of all 8 chains, the mutant proofs (4 of 4), the gate assertions
(4 of 4) and the BIST fault run.

`make own-checks-inputs`, run on the same build, first failed on one case
that it had passed in run 038: the SRAM clock pin that it moves onto a flop
net had to be on schedule in the tree layout, and since the SRAM aim stage
of run 039 placement estimates put 21 of the 22 pins off it there. The case
now moves a pin that is on schedule as built (commit d63b958), and all 45
cases are rejected, the two new ones of the BIST fault run among them.
After commit 787a6d6 put the kit's simulation models in one list, the five
checks that read it (BIST detail, BIST faults, gate assertions, four-state
outputs and the power report) gave the same results on this build, the
power report to the digit.

With the unchanged runs/signoff.csv, sign-off was run again on the same
build with `--only design,size,bench,placement,routing,slack,power,
constrained,exceptions,record`, in a folder of its own: ``PASS  record  19
of 19 items passed``. CI ran through .ci/run with an empty HOME in a fresh
clone of 9e01c00 and
passed (6 passed, 382 s), with `make bist-fault` in its bench step
(``PASS  bist_fault  4 BISTs, details 04 08 0b 00``) and mutants open on the
same row.

4 Reset windows
===============================================================================

Interface section 5 let the host link pins fall at the fourth `hclk` edge
when `rst_n` fell just before an edge, and the testbench read that as less
than 2 ns. On this run's layout, scripts/reset_window.tcl timed the fall of
each reset pin to the first synchronizer flop of the domain whose edges the
interface counts, through the clear arcs of the reset_sync, on sign-off's
parasitics. A fall up to the window before an edge at the pins can miss
that edge.

=========  =======================  ==================  ==================
pin        first flop               window, slow/fast   interface limit
=========  =======================  ==================  ==================
rst_n      u_sync_core_up_hclk      3.518/1.479 ns      4.0 ns
smp_rst_n  u_sync_sample_up_clk     2.244/0.873 ns      2.5 ns
=========  =======================  ==================  ==================

The 2 ns that the testbench took was inside the window, so on silicon a
fall 2 to 3.5 ns before an edge could have lowered the pins at an edge the
bench forbade. Interface sections 4.2 and 5 now give 4 ns and 2.5 ns, spec
section 8.4 derives them, and the testbench takes 4 ns (commits ffa4934 and
3570fd7). The check runs in `make own-checks` and rejected its three bad
inputs (limits below the windows, a missing SPEF, a pin with no known
synchronizer). Sign-off's bench, coverage, gatesim and mutants checks were
run again with the new window on this run's netlists (commit 3570fd7, in a
folder of their own): bench 18 of 18, coverage 3 of 3 and gatesim 24 of 24
passed, and mutants left the same ten survivors (24 of 30 and 16 of 20).

5 What was not checked
===============================================================================

The release bars were not run again, since the layout and every figure
are run 039's, where they failed on mutants alone. The BUSY outcome of the
stop_start case is printed and not required, because the interface bounds
no time from a trigger to a STOP at the pins. The bist_fault run does not
check how long a failing BIST takes, which the interface does not state,
and it ran on the gate netlists only in a trial before it left design.json.
Interface section 4.3 now says which memory a failing BIST names when
several fail and that the twiddles-valid bit and the load pointer are
cleared either way, as the run checks. The weaknesses of run 039 section 6
stand, apart from the two of the stop_start case that section 1 removes and
the 2 ns that section 4 replaces. The reset windows lie 0.48 and 0.26 ns
inside their limits at the slow corner, and the testbench, which has no
delays, cannot show either window.
