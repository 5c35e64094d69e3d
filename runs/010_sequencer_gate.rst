===============================================================================
010 Idle power after gating the sequencer's counters
===============================================================================

Run 009 left idle at 15.5% of full load on a routed layout, against the 15%
limit. At idle the sequencer took 1.02 of the 2.47 mW on 202 ungated flops,
and 131 of them are counters and exchange records that change only while an
exchange is armed or processed: the sample word, delay count, sample index,
FFT and accumulator timers, symbol cycle count and trigger record.

These registers now run on a clock gate of their own (u_cg_seq_data), whose
enable is registered in the sequencer, open during reset, open whenever the
exchange state is not idle or the FFT, accumulator or trigger record is
busy, and held open for 63 cycles after the last sample word so that a word
still in the sample FIFO is taken. An assertion requires the gate open in
every cycle in which one of the registers changes, and fails on an enable
that leaves out the FFT and accumulator terms. The bench passes on the RTL,
from zeros, ones and five random starts, and its logs equal those of the
RTL before the change.

The figures are the placed estimate (`make place power-report`), standard
cells at the typical corner, in mW.

===============  ======  ======
figure           before  after
===============  ======  ======
full load        12.601  12.668
partial load     5.382   5.363
idle             1.749   1.068
idle / full      13.9%   8.4%
partial / full   42.7%   42.3%
windows differ   3.04%   4.37%
gated flops      91.0%   93.8%
===============  ======  ======

The routed measurement was not made with this change, so the routed idle
figure of 15.5% (run 009) stands until it is. The difference between the two
partial-load windows of DR-11 grew, because the new gate follows the
exchange activity inside each window.
