===============================================================================
013 Recorded sign-off of the frozen RTL
===============================================================================

Commit c7953fa, which holds the mended own checks, the partial-load case of
two pairs an exchange and the bench with its new runs, was cloned into an
empty folder and built with `make signoff THREADS=8 SIGNOFF_ARGS=--record`.
The RTL and the flow were those of run 012, and the layout came out the same
to the last figure.

    SIGNOFF OPEN gusty_tof (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every sign-off check but mutants passed, and the run wrote runs/signoff.csv.
The bench-derived figures moved with the new window: the partial-load window
starts after the second exchange's first symbol (653,652 ns). The next table
gives the figures that changed against run 012.

=================================  ===============  ===============
figure                             run 012          run 013
=================================  ===============  ===============
lines, branches covered            99.2%, 98.3%     99.3%, 98.4%
mutants, all modules               22 of 30         24 of 30
mutants, control                   17 of 20         17 of 20
DRC time                           3,753 s          4,570 s
=================================  ===============  ===============

DRC took longer because runs 014 and 015 shared the machine in its last
hour. The own checks and the scan shift all passed on this layout:

    PASS  gated_share  93.7% of 4652 flops behind u_core.u_cg_* (at least 90%)
    PASS  hclk       slow  0.124 ns from the mean of 1.654 ns (at most 0.600 ns)
    PASS  smp_clk    slow  0.321 ns from the mean of 1.887 ns (at most 2.308 ns)
    PASS  idle_ratio       idle is 10.2% of full load (at most 15%)
    PASS  partial_ratio    partial load is 40.9% of full load (at most 45%)
    PASS  partial_offsets  partial load at two window offsets differs by 0.57% (at most 2%)
    PASS  ir_VDD          0.275% of 1.2 V (at most 1.6%)
    PASS  scan_shift  8 chains traced and shifted

While this run went on, a probe written for the bench's STOP/START race was
found to have once started a capture on a trigger sample from before the
STOP, with two samples missing (see run 014). The RTL of this run still has that fault, so
its record file was not committed. The strict copy of the kit's antenna deck
(a diode joined only on a higher metal does not count) found no marker on
the GDS of run 011, whose layout this run repeated.
