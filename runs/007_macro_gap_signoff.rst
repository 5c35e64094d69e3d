===============================================================================
007 Gaps between the SRAMs, and the whole sign-off run
===============================================================================

Runs 005 and 006 left VDD to VSS shorts wherever two SRAMs abut: rows A2 and
B1 stand back to back, and four pairs in rows B1 and B2 stand side by side.
The macros' VDD! and VSS! pins run the full height on Metal4, and their
Metal1 and Metal2 shapes reach the outline, so abutting macros touch on
three layers. The kit's deck named the same places (M2.b, M4.a, M4.b, M1.b
and NW.b1 along y = 1317.78 um and x = 1223.5 um).

The change tried here gives every such pair a gap of 2.0 um, snapped up to
the track and site pitches (`macro_gap`, added to row_b1, buf0_b1_x,
buf1_b0_x and buf2_b1_x), first in a copy of flow/macros.tcl. The same change
is in flow/macros.tcl since commit 607b581. The flow ran in a copy of the
work tree with that one file changed, from the working tree of commit
7d01f75, by `make signoff THREADS=8 SIGNOFF_JOBS=8`, which builds the layout
and the GDS and then runs every check. A first try with the A2 to B1 gap alone
routed clean, but the deck of run 005 had also marked the side-by-side
pairs (M1.b at x = 1223.5 um), which the router's checker does not see.

The router left no violation, and the ECO stage mended setup and hold that
the extracted wires had taken:

    routed: setup -0.177 ns, hold -0.265 ns
    after repair: setup 0.094 ns, hold 0.114 ns

The setup miss was on the flow's own bound from rst_n to the reset pins of
every flop, which holds with test_mode free. Sign-off, which holds
test_mode, reads 2.807 ns of recovery slack on that path.

===========================  ==============  ==============
figure                       run 006         this run
===========================  ==============  ==============
setup WNS ns (func, slow)    +0.848          +0.730
hold WNS ns (fast)           +0.090          +0.094
router violations            128             0
DRC markers counted          not run         0
LVS                          not run         pass
cell area um2                645,271         654,048
utilization %                54.0            53.9
power mW                     24.9            19.1
IR drop %                    0.24            0.21
===========================  ==============  ==============

The RTL of this run differs from run 006's (the unit clock gates open
during reset), so area and power changed with it too.

Sign-off passed placement, macros, grid, routing, antenna, power, IR,
timing, clocks, electrical, DRC (863 rules with density, 0 markers) and LVS
(26 items). The worst setup path is now the SRAM read path,
u_core.u_acc_up_b1.u_macro/A_DOUT[0] to u_core.u_acc_up_b1.rdata[0].
The whole run ended SIGNOFF FAIL on checks outside the layout: crossings (a
reset synchronizer stage on clk read by one on hclk, new in the RTL of that
working tree), record (no row in runs/signoff.csv yet) and mutants (open).

The deck's NWell table also wrote 1,002 NW.b1 markers inside the SRAM arrays
of rows A2 and B1, which sign-off does not count because the macros are
black boxes. The kit's deck finds none in the 512x32 macro on its own, and
none appeared inside the arrays while the rows abutted, so they follow from how the deck
joins the arrays' wells across the macro edge. They were not looked into
further.

The floorplan check (scripts/check_floorplan.tcl) fails its rule that row
B1 stands back to back with row A2 on this layout, and passes the other 35.
