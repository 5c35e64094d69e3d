===============================================================================
027 Layer resistances of the own IR map
===============================================================================

The own IR map (`make ir-map`, scripts/ir_map.tcl) sources the platform's
setRC.tcl for the signal parasitics. Its `set_layer_rc` lines also set the
layer resistances that the IR solver reads, so the map solved the grid with
Metal1 at 1.367 ohm/sq instead of the LEF's 0.135, Metal2 to Metal5 at 0.126
to 0.507 instead of 0.103, and Via1 to Via4 at 2 ohm a cut instead of 20.
Sign-off's IR check solves the same grid with the LEF values, which is most of
the gap between the map's 0.305% to 0.616% and sign-off's 0.22%.

1 Why the worst node moved
===============================================================================

The solver builds its Metal1 network from the followpin rails together with
the supply pins of every cell. Where the pins of two cells on a shared rail
overlap by a few nanometres, the network gets a sliver that carries the rail
current along its thin side. Fill cells have only the rail strip as their pin,
but the decap cells have fingers that reach into the rail from inside the cell,
so the decap fill adds many new edges near those of the neighbouring cells.

On the 1.0 layout with decap (decap_build/final/gusty_tof.def) the worst VDD
node was the decap FILLER_181_1718 at (1216.6, 1115.7) on Metal1. The VDD rail
of rows 180 and 181 begins at x = 1214.88 below the halo of u_acc_dn_b0 and
is fed by one via stack, from Metal1 to the TopMetal1 strap at x = 1273.24.
The finger of the decap FILLER_181_1831 (x = 1272.065 to 1272.325) overlaps
that of the nand2 u_core.u_sample_fifo._1246_ in row 180 by 5 nm, and the
solver's network put this sliver in series with the whole stub::

    R444101 Node_Metal1_1272320_1115775 Node_Metal1_1272325_1114360 R=3.869520e+02

The stub holds four scan flops, clkbuf_leaf_9_u_core__1942_ and a few gates,
about 14 uA in all, so the map showed a step of 5.6 mV at the via and 7.39 mV
at the far end. The decap cells themselves draw only their leakage (0.79 nW
for a decap_8 in the solver's power), so their current is right. In a trial
with every decap and fill cell taken off the rails, the same layout gave
0.305% again at the worst node of the layout with plain fill.

The map's worst node of the 1.1 layout (base11/final/gusty_tof.def), at
(714.7, 1561.1), lies on a 49 um piece of the row 299 rail between two such
slivers, between the via stacks at x = 668.44 and 744.04. Sign-off's IR report
of the same layout (rel11/build/signoff/gusty_tof/ir/VDD.voltage.csv under
/var/cache/gusty-tof) shows
the same piece, but with its steps of 0.53 mV instead of 3.7 mV, and puts its
own worst node elsewhere, at (1509.4, 1772.2) on a decap of row 354, 2.65 mV.

The grid has no weak spot that this explains. The stub of rows 180 and 181 is
58 um of Metal1 fed from one end, which is about 18 ohm, so its true drop is
near 0.13 mV. flow/pdn.tcl was left as it is.

2 Fix
===============================================================================

scripts/ir_map.tcl keeps the LEF resistance of every layer before setRC.tcl
runs and sets them again with `set_layer_rc` once the parasitics are in. It
fails if a layer does not read back its LEF value. The power that the solver
distributes does not change (20.4 mW on VDD for the 1.0 layouts). With the
LEF values the sliver above is 38 ohm::

    R444101 Node_Metal1_1272320_1115775 Node_Metal1_1272325_1114360 R=3.820500e+01

3 Figures
===============================================================================

The map ran again with the fix on the three layouts from the full-load
activity of each, with extracted parasitics. The activity of both 1.0 layouts
is the same file (rel10_saved/power_routed/full.pin.saif, equal to
decap_build/checks/power/full.pin.saif), and the 1.1 layout has
base11/checks/power/full.pin.saif. The table compares the map of run 025 with
this run and with sign-off.

=====================  =========  ==============  ===========  =====================
layout                 map        worst VDD drop  average VDD  worst VDD node (um)
=====================  =========  ==============  ===========  =====================
1.0, plain fill        run 025    0.305%          1.32 mV      (1371.8, 1508.2)
1.0, plain fill        this run   0.203%          1.52 mV      (1399.2, 1840.9)
1.0, decap fill        run 025    0.616%          1.31 mV      (1216.6, 1115.7)
1.0, decap fill        this run   0.210%          1.38 mV      (1089.4, 1915.9)
1.1, decap fill        run 025    0.420%          1.26 mV      (714.7, 1561.1)
1.1, decap fill        this run   0.201%          1.32 mV      (1509.4, 1772.2)
1.1, decap fill        sign-off   0.22%           1.38 mV      (1509.4, 1772.2)
=====================  =========  ==============  ===========  =====================

The worst VSS drop fell from 0.245%, 0.237% and 0.246% to 0.168%, 0.160% and
0.168% in the same order. The layouts are rel10_build/final/gusty_tof.def
(1.0, plain fill), decap_build/final/gusty_tof.def (1.0, decap fill) and
base11/final/gusty_tof.def (1.1) under /var/cache/gusty-tof. On the 1.1
layout the map's worst VDD node is now the decap FILLER_354_2328, the node at
which sign-off's report has its worst drop. On the 1.0 layout with decap it is
FILLER_392_1453 on the VDD rail of row 392, between the via stacks at
x = 1046.44 and 1122.04, and the decap fill moves the worst drop by 0.08 mV.

The bad-input case of the map in tests/ownchecks/bad_inputs.sh was run alone
and still fails with ``FAIL  ir_map  no readable file in IR_SAIF, which
power-report writes``.

4 Not checked here
===============================================================================

The slivers are still in the network, with a tenth of their former
resistance, and sign-off's solver has them too. On the 1.0 layout with decap
the stub's step is now 0.55 mV, and steps of 0.1 to 0.2 mV still bound the
piece of rail around the new worst node. A trial that cut every cell's
supply pin down to its rail strip gave 0.274% on VDD and 0.315% on VSS on the
1.0 layout with decap, but it ran with the old resistances only and was not
taken further. The branch for an unrouted layout, which estimates the
parasitics from placement, was not run after the change. The full
`make own-checks` and `make own-checks-inputs` were not run.
