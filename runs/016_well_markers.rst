===============================================================================
016 Well markers in the SRAM rows
===============================================================================

Sign-off's DRC of run 015 passed, but the well table of its report listed
1,002 NW.b1 markers (PWell narrower than 1.8 um between NWells of different
nets), which it does not count because they lie inside the macros. All of
them were in the six macros of rows A2 and B1, which stand back to back
2.28 um apart, and none in rows A1 and B2:

    u_acc_dn_b0 258, u_acc_dn_b1 258, u_buf0_b0 130, u_twiddle 130,
    u_buf0_b1 113, u_buf1_b0 113

Each marker is a strip 1.66 um wide, running from the edge that faces the
other row 146 um into the array. The question was whether the back-to-back
rows break the rule in the real layout.

The kit's DRC deck was run by hand (KLayout, deep mode, every table) on
windows of two layouts. The layout that sign-off checks is not the GDS as
written: its SRAMs keep only a few of their shapes (NWell 123 polygons in a
200 x 150 um window, against 17,102 in the GDS). The results are given in the
next table.

=============================================================  ===============
layout checked                                                 NW.b1 markers
=============================================================  ===============
sign-off's layout, window x 1700 to 1900, y 1250 to 1400 um    118
GDS of run 015, the same window                                0
GDS of run 015, rows A2 and B1 whole, x 380 to 2260,           0
y 1110 to 1520 um
kit 512x64 and 512x32 macros alone                             0
the two macros back to back, 2.28 um and 10 um apart           0
=============================================================  ===============

The markers therefore come from the reduced macros of sign-off's layout and
not from the chip, and the floorplan stays as it is. The window of rows A2
and B1 gave 211 other markers, all in cells and wires that the window cuts,
and Metal1 pin off-grid markers in the SRAMs' own bit-line driver cells,
which the kit's macros show alone too. The whole chip with its
full macros was not run through the deck.
