===============================================================================
gusty-tof integration notes
===============================================================================

gusty-tof is delivered as one routed chip of 2,640 x 2,640 um with a pad ring
of 72 pads, a seal ring and density fill. These notes list the views that go
with the GDS, how they were made and what a user of them must supply. Pins,
packets and resets are specified in doc/interface.rst, and the pad sides and
floorplan in sections 7 and 8 of doc/spec.rst.

1 Views
===============================================================================

`make handoff` writes the views of the routed database into build/handoff,
with a SHA256SUMS file. It needs the GDS (`make gds`) and the reports of the
own checks (`make own-checks`), and fails if one of them is missing. The next
table lists the files.

=====================================  ==========================================
file                                   content
=====================================  ==========================================
gusty_tof.gds                          layout with seal ring and fill
gusty_tof.def                          routed database, decap and fill cells
                                       included
gusty_tof.lef                          abstract: die outline, signal and
                                       supply pins on the bond pads, every
                                       layer blocked over the die
gusty_tof.v                            routed netlist without decap and fill
                                       cells and bond pads
gusty_tof.spef                         parasitics of every net but the 42
                                       between the ports and the pad cells,
                                       extracted with the kit's nominal
                                       rules as sign-off extracts them
gusty_tof_func.sdc,                    constraints of each mode as the layout
gusty_tof_shift.sdc                    applies them, with the board driver and
                                       load
gusty_tof_MODE_CORNER.lib              Liberty model of the chip for each mode
                                       (func, shift) and corner
                                       (slow_1p08V_125C, typ_1p20V_25C,
                                       fast_1p32V_m40C)
power.txt                              standard cell power of the three
                                       workloads, SRAM power and enable counts
power_kinds.txt                        the same power by kind and by unit
decap_cap.txt                          decap cells on the die and their
                                       capacitance
gated_share.txt                        flops behind unit-level clock gates
ir.txt, ir_VDD.png, ir_VSS.png         static IR drop and its maps
port_skew.txt                          clock arrival at the port registers
scan_chains.txt                        order of the flops in each scan chain
wide_space.txt                         TopMetal2 space beside wide lines
                                       (the kit's recommended rule TM2.bR,
                                       which sign-off's DRC does not mark)
=====================================  ==========================================

In the abstract each signal pin is the Metal5 shape of its bond pad, since
signal routing ends at Metal5, and each supply pin (VDD, VSS, IOVDD, IOVSS)
is the TopMetal2 shape. Every bond pad carries the whole metal stack, so a
signal pad is bonded on its TopMetal2 opening like a supply pad.

2 Timing models
===============================================================================

Each Liberty model is written in a session that has loaded only its own
corner's libraries, so that no delay of another corner can enter it. The SRAMs have no view at
-40 C, so the fast models use their -55 C view.

The models leave out the board's driving cell, which the SDC applies to
every input (sg13g2_buf_4), because a model would count it into every arc
from an input. The user's own driver and load then select the table entry.
Exceptions that name a through or to point, which include the 8.0 ns bounds
on the reset pins and on the crossings, are not carried into the model, so
the model can be tighter than the chip.

The SPEF is extracted as sign-off extracts the layout: the kit's nominal
rules with the technology LEF's cut resistances (specification section
5.4.2). Sign-off scales its capacitance by 1.12 at the slow corner and 0.88
at the fast one and keeps its resistance, and each Liberty model was written
from the SPEF so scaled for its corner. The slacks of section 8 of the
specification and of runs/ are sign-off's figures.

3 Board conditions
===============================================================================

The chip meets its port budgets (doc/spec.rst section 8.3) under the board
conditions of its constraints, which the next table lists.

==================================  ===========================================
condition                           value
==================================  ===========================================
load on every output                10 pF
I/O supply (IOVDD)                  3.3 V, timed from 3.0 to 3.6 V
core supply (VDD)                   1.2 V, timed from 1.08 to 1.32 V
driver on every input               a sg13g2_buf_4 cell
edge at the input pads, 10% to 90%  0.53 ns slow, 0.34 ns typical, 0.22 ns
                                    fast
I/O supply pads                     9 IOVDD and 9 IOVSS
==================================  ===========================================

The constraints set no input transition of their own. The edge in the table
is that of the sg13g2_buf_4 on the `hclk` pad of the routed layout. The input
pad's tables cover edges from 0.12 to 3.5 ns, but the input budgets of
doc/interface.rst section 1.2 are timed with the edge of the buf_4, and a
slower edge adds delay in the input pads.

The outputs are 16 mA cells whose Liberty limit is below 10 pF (2.10 pF at the
slow corner). That limit is the load at which the library's transition rule of
1.2 ns is reached, and 10 pF lies inside the cells' delay tables, as
doc/spec.rst section 7.5 derives. The models therefore report those outputs
above their limit at the board load.

When all ten outputs switch together at the fast corner, they draw up to
255 mA from IOVDD and 0.36 nC per edge, and 10.3 mA on average when each
toggles every `hclk` cycle. Four of the nine pairs of I/O supply pads lie
beside the outputs, on the south side and at its two corners. Bonded with
up to 5.3 nH each, they keep ground bounce within 0.4 V. Each 10 nF of
decoupling at the IOVDD pins drops by 36 mV per such edge.

The core supply has 3.03 nF of on-die decoupling between VDD and VSS, in
88,491 decap cells spread over the standard-cell rows (doc/spec.rst section
5.2, typical corner). It leaks 0.068 mW at 1.2 V and 25 C. Board decoupling
of VDD is sized with this capacitance in parallel. At idle the core draws
0.93 mA from VDD for its standard cells, with the routed wires counted
(doc/spec.rst section 5.5).

The three functional clocks are asynchronous to one another. Each domain
leaves reset on the second rising edge of its own clock after its reset pin
rises (doc/interface.rst section 1.2), so its clock must run for the reset to
end. A reset pin may be pulsed while its clock is stopped, as doc/interface.rst
section 5.1 describes.

4 Test
===============================================================================

In test mode (`test_mode` high) every flop is clocked by `scan_clk` at up to
25 MHz, and the resets pass straight to the flops. With `scan_en` high the
eight chains shift from `hin_data[7:0]` to `hout_data[7:0]`. scan_chains.txt
gives the flops of each chain in shift order, which a pattern generator
needs. The chains hold 581 flops each in run 039, and the clock
gates that synthesis inferred open with `scan_en`, so a shift reaches every
flop. Memory BIST is started over the host link with the BIST command and
runs March C- on all 11 SRAMs. Its result is the BIST_DONE status packet,
whose detail names the first failing memory (doc/interface.rst section 4.3).

5 Status
===============================================================================

The chip is not signed off, as the README states. The views of this
commit come from run 039, which passed every sign-off check but mutants,
and were written from its database (runs/039_stop_start.rst gives the DEF's
SHA-256). Release 1.4
and its views come from run 036 and commit 60ca8a3, release 1.3 from run
033 and commit 571a0fd, release 1.2 from run 030 and commit 1282431, release
1.1 from run 025 and commit 6f9a3d8, and release 1.0 from run 020 and commit
bb8ecd7. The views carry no figure of their own.
