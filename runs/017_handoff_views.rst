===============================================================================
017 Clean checkout with the hand-off views
===============================================================================

Commit 9b5b9e4 adds `make handoff` and sign-off's coverage check in CI, and
changes neither the RTL nor the flow. It was cloned into an empty folder and
built with `make signoff THREADS=8` in 84 minutes, then `make handoff
THREADS=8` in 24 seconds. The routed DEF is byte for byte the one of run 015,
and sign-off compared its figures with runs/signoff.csv:

    PASS  record       20 of 20 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1343 s
    SIGNOFF OPEN gusty_tof (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every own check passed with the figures of run 015 (idle 10.0% and partial
load 41.1% of full load, window offsets 0.55% apart, gated share 93.6%, IR
drop 0.305% on VDD and 0.245% on VSS, port skew 0.067 ns on hclk and 0.316
ns on smp_clk at the slow corner), and the scan shift passed on all 8 chains.

The hand-off views were written from this run's database. The next table
gives the rising clock-to-output delay of `hout_valid` in the func models,
interpolated at a 10 pF load over the models' range of clock transitions,
which shows that each model has its own corner's delays.

================  ==============================
corner            hout_valid rise at 10 pF
================  ==============================
slow_1p08V_125C   6.55 to 6.58 ns
typ_1p20V_25C     4.05 to 4.07 ns
fast_1p32V_m40C   2.80 to 2.82 ns
================  ==============================

Mutants over all modules stay at 25 of 30, with the survivors of run 015.
Raising the configuration's patience from 3 to 12 was tried on a copy before
this run, to see whether the survivors' proofs would get more time. The
proofs kept their limit of 20 s of processor time, so patience stays at 3
and the survivors stand as listed in signoff/pending.
