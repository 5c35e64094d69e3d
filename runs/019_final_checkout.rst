===============================================================================
019 Clean checkout with the reproduced race
===============================================================================

Commit 76639bc holds the bench of run 018, whose trigger run ends with the
STOP/START attempts that reproduce the fault of the START hold. It was
cloned into an empty folder and built with `make signoff THREADS=8` in 65
minutes, then `make handoff THREADS=8` in 20 seconds. The routed DEF is byte
for byte the one of runs 015 and 017.

    PASS  bench        18 of 18 items passed, 160 s
    PASS  gatesim      24 of 24 items passed, 427 s
    OPEN  mutants      1 of 2 items passed, 986 s
    PASS  drc          3 of 3 items passed, 3242 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every other check, the own checks and the scan shift gave the figures of
run 015 (setup +0.982 ns, hold +0.100 ns, idle 10.0% and partial load 41.1%
of full load, window offsets 0.55% apart, gated share 93.6%, port skew 0.067
ns on hclk and 0.316 ns on smp_clk). Mutants stay at 25 of 30 over all
modules and 16 of 20 in control logic.
