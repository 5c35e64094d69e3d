===============================================================================
028 Register-level gates and the clock tree, judged at global route
===============================================================================

The changes of release 1.2 were judged on the layout after the clock tree and
global route, with parasitics estimated from placement, by `make
power-report` on each trial's DEF. The figures are standard-cell power in mW
at the typical corner over the workload windows of run 026, without the
decap fill that the finished layout adds (0.066 mW). Each trial started
from a saved placement: the 1.1 placement for the tree alone, and the
placement of the gated synthesis for the rest.

1 Inference in synthesis
===============================================================================

With `set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4` and the flow's
settings, synthesis inferred no gate at all: SEQ-011 reported "0 clock gates
for 0 bits ... 253 with a late or untimed enable". The same settings on the
core alone gave 369 gates for 2,625 bits. The trials below found two causes,
each of which stops every gate of the chip.

==========================================================  ============
trial                                                       gates, bits
==========================================================  ============
chip, flow.sdc                                              0
chip, clocks defined at the mux outputs or the pads         0
chip, mux select tied low, or scan input tied low           0
wrapper of the core with one test clock mux (on clk only)   0
same wrapper without the mux                                369, 2,625
chip, muxes read as wires, 3 clocks and test pins on clk    557, 2,620
chip, muxes read as wires, flow.sdc                         0
same, flow.sdc without scan_clk, test pins on all clocks    0
same, flow.sdc parts one by one, test pins on clk           557, 2,620
same, synth.sdc and the exception list of section 2         436, 2,080
==========================================================  ============

A cell on any clock path, kept or not, stops inference everywhere, so
synthesis reads the mux in a view without it and the netlist gets the kit
mux back afterwards. Timing `test_mode`, which selects every flop's reset
bypass, to scan_clk alone or to all three functional clocks also stops it,
and timing it with `scan_en` and `rst_n` to clk does not, which
constraints/synth.sdc does. The muxes put back are checked by the
equivalence step of CI against the RTL.

2 Gates shut during reset
===============================================================================

`scripts/gate_reset.py` on the first gated netlist (557 gates) found 3 gates
open in reset over reset flops, 431 over flops without a reset, and 123 shut
in reset over 546 reset flops. Their 51 registers (541 flops) went into
constraints/gating_except.txt. The next synthesis made 436 gates: 3 open and
433 over flops without a reset, none shut. The gated share stays at 96.5%,
with 2,080 of the 4,487 gated flops also behind an inferred gate.

3 Trials
===============================================================================

The tree trials changed only flow/cts.tcl. The table gives the power, the
leaf buffers of clk as the tree builder made them, and the slack after
global route at the slow and fast corners.

====  ===================================  ======  =======  =====  ======  =====  =====
run   netlist and tree                     full    partial  idle   leaves  setup  hold
====  ===================================  ======  =======  =====  ======  =====  =====
base  1.1, leaves buf_4 to buf_16          17.319  6.201    0.936  621     0.991  0.101
tr1   1.1, buf_2 leaves, span 50 um        16.850  6.027    0.929  1,037   1.050  0.102
tr2   1.1, buf_2 leaves                    16.323  5.807    0.847  693     1.056  0.102
g1    gated, span 50 um                    14.431  4.906    0.827  1,295   0.876  0.100
g2    gated, span 50 um, bank buffers off  13.886  4.770    0.824  1,295   1.020  0.100
g3    gated, span 90 um, bank buffers off  13.648  4.723    0.865  944     0.790  0.100
g4    gated, bank buffers off              13.398  4.605    0.817  836     0.942  0.100
====  ===================================  ======  =======  =====  ======  =====  =====

Drive-2 leaves alone (tr2) gave 1.00 mW at full and 0.39 mW at partial load,
close to run 026's estimate of 1.1 and 0.5 mW. The gates added 2.93 and 1.20
mW (tr2 to g4), above the estimate of 0.8 and 0.3 mW, since the enables'
multiplexers went with them (synthesis made 4,451 cells fewer). The tree builder put
a buffer behind most inferred gates (444 in g2, 281 in g4), and taking them
off saved 0.14 mW at partial load. A bound on the cluster's span only split
clusters: 90 um, the bound that the leaf buffer's slew allows, added 108
leaves and cost 0.12 mW at partial load with the same largest register slew
(0.154 ns at the slow corner), so it was not kept. g4 is the flow of commit
b1f6c46: partial load 25.7% and full load 22.6% below the base.

4 Not checked here
===============================================================================

These are placed estimates. The routed layout, the ECO, the decap fill and
sign-off follow in run 029. The DR-20 slew of the banks that hang on their
gate was read only as the tree builder's largest register slew.
