===============================================================================
014 Sequencer START hold, first whole run
===============================================================================

A probe written for the bench's STOP/START race saw the frozen RTL fail once.
STOP reached the core while a trigger sample was on its way through the
sample FIFO, and the next START was accepted in the very cycle that popped
it. The sequencer armed on that word, so the exchange captured from a sample
taken before the STOP, and the two samples that the port had dropped while it
was off were missing from the symbol:

    POP 567888000 count 64 trig 1 en_data 1 state 0 start 1 stop 0
    POP 567958000 count 65 trig 0 en_data 1 state 3 start 0 stop 0
    POP 568192000 count 68 trig 0 en_data 1 state 3 start 0 stop 0
    ERROR at 781294.0 ns: race: RESULT has TRIG 66, the only trigger is at line 66

The race as committed times START later and never met that cycle again, and
sweeps of the STOP lead from 40 to 200 ns before the trigger in 2 ns steps
did not bring it back, so no committed run reproduces it. The code showed the
cause plainly: a word popped while IDLE was kept when START came in its pop
cycle. Commit 7d8a344 changes the RTL after its freeze for this reason. The
sequencer now takes the port's own enable back on `clk` through a sync_2ff
and holds a START until the port is off and the sample FIFO has been empty
for four cycles. A START after a quiet port arms in its own cycle, as before,
so every other run is unchanged.

Commit cdbafa9 was built from a clean checkout with `make signoff THREADS=8
SIGNOFF_ARGS=--record`. The new netlist has 35,124 cells (32,720 less buffers
and ties), and the layout needed the usual hold repair:

    routed: setup -0.236 ns, hold -0.229 ns
    after repair: setup 0.112 ns, hold 0.114 ns

Sign-off failed crossings alone, on the new synchronizer:

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core.u_sync_smp_on.q (smp_clk) to u_core.u_sync_smp_on_clk.meta (clk)

Timing, electrical, gate-level simulation, equivalence, power, IR, routing,
coverage and LVS passed, and mutants over all modules reached 25 of 30. The
crossing entry was added in 2f2a245, and this run was stopped during DRC,
since run 015 repeats its layout from that commit.
