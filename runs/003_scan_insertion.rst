===============================================================================
003 Scan insertion at placement
===============================================================================

Scan was inserted in the layout flow for the first time. The chip was
synthesized from commit 1038a52 with the working tree's RTL, which held
uncommitted edits to seq.sv and link_if.sv and the scan-out mux change
described below, and placed with `make place scan-shift BUILD=build/scan`
and the swap and stitch scripts named (flow/scan_swap.tcl in the floorplan,
flow/scan_stitch.tcl after global placement). The same netlist was placed
once more without scan (`BUILD=build/scan_base`) for comparison. Clocks are
ideal and timing is at the slow corner.

The first stitch stopped because synthesis had removed the scan-out mux.
With `scan_out` tied low in gusty_core, `test_mode ? scan_out : core data`
folds into an AND gate in front of each output pad, which leaves no input
for a chain:

    sg13g2_and2_1 _059_ (.X(_048_), .A(_001_), .B(_047_));    // c2p of u_pad_hout_data0

The fix is a kept kit mux for each bit in gusty_tof.sv (`g_scan_out[*].u_mux`,
sg13g2_mux2_2 with keep and dont_touch, as the test clock muxes are). Its A1
pin is then tied low by synthesis, and the stitch moves it to the chain end.
The stitch now stops with an error on a netlist without these muxes.

The swap replaced all 4,645 flops (4,451 sg13g2_dfrbpq_1 and 194
sg13g2_dfrbpq_2) by sg13g2_sdfrbpq_1 and _2, so no flop is left outside the
chains. The stitch built the chains listed in the next table. The 12
falling-edge flops of the sample port lead chain 0. A lockup latch joins the
smp_clk and clk trees in chain 0 and the clk and hclk trees in chain 7. The
31 synchronizer first stages are each stitched straight into their second
stage. Wire is the flop-to-flop distance along the chain.

=====  =============  ==============  =====  =======  =======  =========
chain  scan input     scan output     flops  falling  lockups  wire um
=====  =============  ==============  =====  =======  =======  =========
0      hin_data[0]    hout_data[0]    581    12       1        20,035
1      hin_data[1]    hout_data[1]    581    0        0        11,559
2      hin_data[2]    hout_data[2]    581    0        0        11,208
3      hin_data[3]    hout_data[3]    581    0        0        11,405
4      hin_data[4]    hout_data[4]    581    0        0        15,561
5      hin_data[5]    hout_data[5]    580    0        0        14,535
6      hin_data[6]    hout_data[6]    580    0        0        11,799
7      hin_data[7]    hout_data[7]    580    0        1        14,852
=====  =============  ==============  =====  =======  =======  =========

Placement repair gave `scan_en` a tree of 916 buffers, 20 levels deep, with
no net over the kit's fanout limit of 8. Its worst shift-mode setup slack is
6.071 ns, at the falling-edge flops, which take it half a cycle after the
rising edge.

The placement figures with and without scan are compared in the next table.

===========================  ===========  ===========
figure                       without      with scan
===========================  ===========  ===========
WNS clk ns                   +0.987       +0.631
TNS ns                       0.000        0.000
worst scan_clk slack ns      +7.985       +6.071
standard cells               38,837       39,937
standard cell area um2       537,754      613,773
utilization                  51%          53%
global placement overflow    0.0996       0.0987
===========================  ===========  ===========

Scan costs 0.36 ns on the worst clk path, which now ends at a scan flop
behind the rotator's multiplier (the scan flop's setup is larger and its D
pin sits behind its mux):

    u_core.u_rotator.im_cos[28]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.087    7.456    0.631 (MET)
    u_core.u_acc_up_b1.rdata[52]$_DFF_P_/D (sg13g2_sdfrbpq_1)   8.033    7.354    0.678 (MET)

The shift simulation (`make scan-shift`) traced every chain in the netlist
written from the placed DEF, found the lengths of the stitch table, and
shifted 0011 and then random bits through all eight chains from an unknown
start with the kit's cell models:

    scan shift: chain 0   581 flops   1181 bits compared  pass
    ...
    scan_shift: 8 passed, 0 failed
    SCAN SHIFT PASS

It was shown to fail on a copy of that netlist in which the scan input of
`u_core.u_accum.write_data[11]` (position 300 of chain 3) was left open.
The trace reported the open link and 300 flops in no chain, and the
simulation saw 1,180 wrong bits on chain 3 and none elsewhere, with exit
status 1. A missing DEF, chain table or simulator command also ends the
script with status 1.

`signoff run signoff/gusty_tof.toml --early` on the placed DEF with scan
passed lock, sdc (23 items), constrained (19) and exceptions (3), with no
change to the constraints.

As a trial outside the flow, the clock tree script of the time was run on a
copy of this layout. Hold repair then added 765 buffers, the design ended at
+0.742 ns setup and +0.100 ns hold, and the shift simulation passed all eight
chains on that netlist too.

Not checked in this run: hold and the chains after the flow's own clock tree
and routing, equivalence with the scan netlist, and the crossings check on a
final netlist.
