===============================================================================
023 Clock gates of the sequencer and the host input
===============================================================================

Run 021 put 0.41 mW of the 1.674 mW at idle into 82 sequencer control flops
on the free clk, and 0.12 mW into the host link's skid buffer and framer on
the free hclk. At full and partial load the sequencer's data gate was open in
nearly every cycle, because it followed the exchange state, so 99 flops that
change only around a sample, a trigger step or a finished symbol took most of
its 0.63 mW. Three changes follow, each judged on the placed estimate in the
order below, each on top of the one before.

- Input gate of the host link (u_cg_link_in): the framer, the skid buffer and
  its pointers (53 flops) run on a gate that opens with a byte moving on the
  pins, a core reset or a byte held in the skid buffer. The enable comes from
  the link's own pad registers in hclk, so the concern of DR-5, a gate whose
  enable crosses from another clock, does not arise.
- Record gate of the sequencer (u_cg_seq_rec): the sample word, sample
  index, capture delay, trigger record and symbol time (99 flops) move from
  the data gate to a gate opened in the same cycle by a FIFO pop, a word
  taken, a trigger record step or a symbol's last accumulator write. The data
  gate keeps the two symbol timers and opens only while a symbol waits for
  the FFT, is in it or is in the accumulator. Its six-flop drain counter,
  which held it open for words left in the sample FIFO, is removed.
- Control gate of the sequencer (u_cg_seq_ctrl): every other sequencer flop
  (82) runs on a gate that is closed only at rest, when no exchange, BIST,
  event, command or drain is in flight, every unit enable is low, the sample
  FIFO is empty, the port is off, the sample reset has not changed and the
  FFT, peak unit and packet controller are idle.

Every enable is high during its domain's reset. Each gate has an assertion
that lists the conditions under which a register behind it changes and
requires the gate open in every such cycle (a_ctrl_gate_open,
a_record_gate_open and a_data_gate_open in seq.sv, a_input_gate_open in
link_if.sv). The locked bench passes all twelve runs on the new RTL with the
same SYMBOL_CYCLES of 5,722 and no assertion failure.

1 Placed estimate
===============================================================================

Standard-cell power at the typical corner from `make place power-report`, in
mW, with ideal clocks and no clock tree.

============================  =========  ============  ======  =====
step                          full load  partial load  idle    gated
============================  =========  ============  ======  =====
release 1.0                      12.949         5.652   1.101  93.6%
input gate of the host link      12.826         5.532   0.975  94.7%
record gate, data gate           12.356         4.873   0.945  94.8%
narrowed
control gate                     12.326         4.873   0.527  96.5%
============================  =========  ============  ======  =====

Each step lowers idle and raises neither other workload, so all three are
kept. The record gate saves little at idle, where the data gate was already
closed, and its saving there is the drain counter's clock.

2 Routed layout
===============================================================================

The whole flow ran on the new RTL (`make finish power-report THREADS=8`, plain
fill as in 1.0). Standard-cell power at the typical corner with extracted
parasitics, in mW.

================  =========  ============  ======  ===========  ==============
layout            full load  partial load  idle    idle / full  partial / full
================  =========  ============  ======  ===========  ==============
release 1.0          16.746         6.879   1.674  10.0%        41.1%
this run             16.045         5.884   0.971  6.0%         36.7%
================  =========  ============  ======  ===========  ==============

By kind, the tree to the unit gates fell from 0.604 to 0.415 mW and the
ungated flops from 0.952 to 0.424 mW at idle. The 165 flops still ungated are
the pad registers, FIFO pointers with their synchronizers, the sample counter
and trigger detector and the reset synchronizers. The DR-11 windows differ by
0.66% and every SRAM enable is a write or a read.

3 Assertions on a narrowed enable
===============================================================================

`make gate-asserts` applies each patch of tests/gates to a copy of the RTL,
each leaving one term out of an enable, and runs the bench run it names:

::

    PASS  ctrl_sample_reset  a_ctrl_gate_open fired 38 times in the reset_sample run (BENCH PASS)
    PASS  data_pending_symbol  a_data_gate_open fired 12 times in the workload run (BENCH FAIL)
    PASS  link_skid_count  a_input_gate_open fired 63733 times in the workload run (BENCH FAIL)
    PASS  record_trigger_step  a_record_gate_open fired 6 times in the workload run (BENCH FAIL)
    4 of 4 narrowed enables caught

The control gate without its sample-reset term still gives the right
packets in the reset_sample run, so only its assertion shows the fault. An
enable without the BIST command term is not caught, because the packet
controller is busy in every cycle that carries the command. That patch is the
bad input of the check (tests/ownchecks/bad_inputs.sh).

4 Not checked here
===============================================================================

The cumulative steps were judged on the placed estimate only. The routed
figures are of all three together, with plain fill; decap fill and its
leakage follow in a later run.
