===============================================================================
018 STOP/START race reproduced
===============================================================================

Run 014 records the fault that commit 7d8a344 mends: a START accepted in the
cycle that popped a trigger sample from before the STOP armed the exchange on
that word. The committed race of the bench's trigger run never met that
cycle, since it left four or eight `hclk` cycles between the STOP and START
packets, and sweeps of the STOP lead with those gaps did not bring the fault
back.

A sweep of the same race with no gap, one, two or three cycles between the
packets and the STOP lead from 160 to 80 ns in 2 ns steps (164 attempts) was
run on the RTL before 7d8a344. With no gap, every lead from 160 to 140 ns
failed as the probe had:

    ATTEMPT 0 lead -160.0 gap 0 stop_minus_edge -158.82
    ERROR at 777414.0 ns: race: RESULT has TRIG 18, the only trigger is at line 18

The current RTL passed all 164 attempts, holding each START until the port
was quiet, so no attempt captured. The trigger run now ends with 8 more
attempts at a lead of 150 ns and no gap (commit 153981e). With them the
trigger run fails on the RTL before 7d8a344 and passes on the current RTL:

    before 7d8a344:  ERROR at 894574.0 ns: race: RESULT has TRIG 1541, the only trigger is at line 1541
                     BENCH FAIL trigger: 1 errors (at 894974.0 ns)
    current:         race: 40 attempts, 0 captures
                     BENCH PASS

The trigger run takes 0.8 s of simulation with them. Sign-off's bench,
gate-level, coverage and mutant checks were run again with the new bench on
the netlists of run 017:

    PASS  coverage     3 of 3 items passed, 51 s
    PASS  bench        18 of 18 items passed, 52 s
    PASS  gatesim      24 of 24 items passed, 185 s
    OPEN  mutants      1 of 2 items passed, 343 s

Mutants stay at 25 of 30 over all modules and 16 of 20 in control logic,
with the survivors of run 015. The layout checks were not run again. Of the
bench, they read only the workload run, for power, which did not change.
