===============================================================================
021 Standard-cell power of release 1.0 by kind
===============================================================================

Release 1.0 (bb8ecd7) was rebuilt in an empty folder with `make gds
power-report THREADS=8`. The power report of its routed layout repeats the
figures of run 020 exactly: 16.746 mW at full load, 6.879 mW at partial load
and 1.674 mW at idle, typical corner, extracted parasitics. The new script
scripts/power_kinds.py (`make power-kinds`) sorts the same instance powers by
kind. A clock buffer or inverter counts as the tree to the gates when it feeds
the clock pin of a gate, an SRAM or a flop on an ungated clock, and as the tree
behind the gates when only gated sinks lie below it. A flop is gated when its
clock traces back to a clock-gate cell.

1 Breakdown
===============================================================================

The table gives standard-cell power in mW by kind.

=========================  ======  =========  ============  ======
kind                       cells   full load  partial load  idle
=========================  ======  =========  ============  ======
clock tree to the gates        86      0.604         0.588   0.604
clock gates                    14      0.051         0.033   0.021
clock tree behind gates       750      3.663         1.332   0.000
flops on ungated clocks       300      0.935         0.906   0.952
flops on gated clocks       4,358      9.476         3.494   0.013
latches                         2      0.005         0.002   0.000
data logic                 36,548      2.011         0.524   0.084
total                                 16.746         6.879   1.674
=========================  ======  =========  ============  ======

At idle 93% of the power is clock: the 300 ungated flops take 0.952 mW in
their clock pins (internal power, no data moves) and the tree that reaches
them and the unit gates takes 0.604 mW. Leakage is 0.008 mW in every
workload. A flop on clk costs 5.0 uW at idle, one on hclk 2.2 uW and one on
smp_clk 0.6 uW.

The ungated flops at idle are listed in the next table, by unit.

=====================  =====  ========  ===========================================
unit                   flops  idle mW   registers
=====================  =====  ========  ===========================================
sequencer                 82   0.413    exchange state, pipeline records, events,
                                        unit enables, drains
host link                 74   0.162    skid buffer (36), framer (11), skid
                                        pointers, pad registers and output
                                        gate enable (27)
input and output FIFO     64   0.232    pointers and pointer synchronizers
sample FIFO               24   0.068    pointers and pointer synchronizers
sample port               36   0.021    sample counter and trigger detector
synchronizers, resets     20   0.054    two-flop synchronizers and reset
                                        synchronizers
=====================  =====  ========  ===========================================

2 Causes
===============================================================================

The sequencer's 82 control flops change only while an exchange, a BIST run,
an event or a command is in flight, yet they run on the free clk, so they
take a quarter of idle power. The host link's skid buffer and framer change
only with a byte on the pins, and take 0.10 mW of the link's 0.162 mW on the
free hclk.

At full and partial load the sequencer's data gate is open in nearly every
cycle, because it follows the exchange state, and its 131 flops take 0.63 mW
in both workloads. Of them, the sample word, sample index, capture delay,
trigger record and symbol time (99 flops) change only around a popped sample,
a trigger step or a finished symbol. Only the two symbol timers count in
every cycle of an FFT or accumulator run.

The FIFO pointer synchronizers, the pad registers and the sample counter
must see every edge of their clocks, and the clock tree to the unit gates
shrinks with the number of ungated flops on it. Neither is changed directly.

3 Not checked here
===============================================================================

The breakdown is of the 1.0 layout alone. Where power goes inside a flop
between its clock pin and its data pins is not separated, because the power
analysis gives internal power per instance, not per pin. The flop figures at
idle are clock-pin power, since no data moves there.
