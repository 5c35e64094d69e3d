===============================================================================
005 First clock tree, route and sign-off of the layout
===============================================================================

The placed layout of run 002 (commit f3a8227, no scan) was taken through the
new stages for the first time: clock trees, global route, detailed route, fill
cells and the final DEF, by flow/cts.tcl, flow/route_global.tcl,
flow/route_detail.tcl and flow/finish.tcl, each called by hand with 8
threads in build/backend. Sign-off then ran its timing and layout groups on
the result (`signoff run signoff/gusty_tof.toml --only timing,layout`).

The tree builder made 691 buffers for `clk` (3,963 sinks, 12 levels, 66 ps
of skew), 80 for `hclk` and 66 for `smp_clk`, with no net over 8 loads. The
unit clock gates sit at the head of their trees, about 1 ns before the
registers. Before repair, 894 endpoints missed hold, nearly all at SRAM
inputs, which ask for 0.81 ns of hold at the slow corner:

    u_core.u_twiddle.u_macro/A_DIN[16]    3.179    2.543   -0.636 (VIOLATED)

Hold repair with a margin of 0.1 ns added 1,170 buffers (0.9% of the cell
area). Global route ended with no overflow, the tightest gcell at 103% of
what detailed routing can fill, and no antenna violation after repair.
Detailed routing took 7 s and left 128 violations, all VDD to VSS shorts on
Metal4 along y = 1317.78 um:

    violation type: Short
        srcs: net:VDD net:VSS
        bbox = (783.6500, 1317.7800) - (785.7600, 1317.7800) on Layer Metal4

That line is the edge where macro rows A2 and B1 stand back to back. The
SRAMs' VDD! and VSS! pins run the full macro height on Metal4, so the pins of
two abutting macros touch wherever they do not line up. The checker names 8
such pairs, the first u_core.u_acc_dn_b0.u_macro and u_core.u_buf0_b0.u_macro.
Run 007 tests a gap between the rows.

Sign-off's first try failed every layout check, because the pad and bond pad
LEF were not among its views. signoff/gusty_tof.toml now lists them under
[platform]. Its electrical check then stopped on a pad pin pattern that
matched no instance (`g_pad_hout_data*/pad`), now `u_pad_hout_data*/pad`.

===========================  ============  ==============
figure                       clock tree    signed off
===========================  ============  ==============
setup WNS ns                 +0.990        +0.902
hold WNS ns                  +0.100        -0.009
router violations            n/a           128 (1 item)
cell area um2                n/a           573,960
power mW                     n/a           31.3
IR drop %                    n/a           passed
===========================  ============  ==============

The one hold miss is at the fast corner in both modes, from
u_core.u_mbist.bist_addr[2] to u_core.u_acc_dn_b0.u_macro/A_BIST_ADDR[2],
where extracted wires took more than the 0.1 ns margin. An ECO stage
(flow/eco.tcl) now repairs hold and setup on the extracted routed layout
before the fill cells go in. Sign-off's placement, grid, antenna, macros,
clocks, power, IR, constraint and corner checks passed.

The decks then ran on the GDS of this layout, with the first version of the
fill (`signoff run signoff/gusty_tof.toml --only drc,lvs`, 77 minutes). LVS
passed 25 of its 26 items and failed only on the same short. DRC passed 3 of
its 12 items. The failures are listed in the next table.

===========  ========  ==================================================
rule         markers   cause
===========  ========  ==================================================
M2.b, NW.b1  4         abutting macros, as above
M2Fil.c      46,874    second fill pass kept 0.31 um from wires, not 0.6
M3Fil.c      6,536     the same
M4Fil.c      4,765     the same
M5Fil.c      3,312     the same
M4Fil.h      1         800 um window under 25%, fill region grown in place
M5Fil.h      9         the same
TM2.bR       1         core ring and its strap to a pad 4.2 um apart
===========  ========  ==================================================

The fill script now sizes the wires again for each pass and no longer grows
one region for all layers. The TM2.bR marker lies at (2314.12, 437.10) um,
where the core ring's TopMetal2 strap to a south-east supply pad runs beside
the ring itself for 92 um. The rule asks for 5.0 um there, because the ring
is wider than 2.5 um. The 981 Pad.fR markers
where the bond pads meet their I/O cells are not counted.
