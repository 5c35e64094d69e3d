===============================================================================
009 Power after closing the packet controller's gate
===============================================================================

Run 004 found partial-load power at 47.1% of full load, above the 45% limit,
and the per-unit table put the packet controller at 2.7 to 2.9 mW in every
window with an exchange and at nothing in idle. Its `busy` output included
the exchange and BIST running flags, so the sequencer kept its gate open for
the whole exchange.

The fix (commit e7e7be8) opens the gate only for waiting bytes, answers and
packets being built, pending events, and a host link reset that must clear a
half-parsed packet or a BIST wait. Over a whole bench run the gate is now
open 2,771 of 121,143 cycles at full load, against 120,396 before. The same
RTL was placed and routed with `make finish` in a build folder of its own and
measured with `make power-report`, once from the RTL before the change and
once after. Figures are standard-cell power at the typical corner in mW.

=======================  ==========  ==========
figure                   before      after
=======================  ==========  ==========
full load                19.633      15.956
partial load             9.638       6.343
partial, earlier window  10.136      6.572
idle                     2.448       2.466
partial / full           49.1%       39.8%
idle / full              12.5%       15.5%
windows differ           5.16%       3.61%
=======================  ==========  ==========

Partial load now meets its limit and idle misses its own, because full load
fell by 3.7 mW while idle stayed. At idle the sequencer takes 1.02 of the
2.47 mW on 202 ungated flops, of which 131 are counters and records that
change only during an exchange. Closing a gate over those is the next fix.

A narrower gate for the rotator and accumulator, open only from the FFT's
last stage, was tried on the placed layout and saved 1.7 mW at full load but
only 0.5 mW at partial load. It made both ratios worse (partial 45.1%, idle
16.1%) and was not kept.

The two windows of DR-11 still differ by more than 2%. The bench's window
reaches the end of the last exchange, while the earlier one lies inside
continuous exchanges, so the difference is in the mixer, the FFT and the
clock tree and not in the packet controller. The routed layouts of this run
still had the 128 Metal4 shorts of runs 005 and 006, which do not move these
figures.
