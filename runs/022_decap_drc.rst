===============================================================================
022 Decap cells beside every cell of the 1.0 layout
===============================================================================

The 1.0 flow filled the free sites with plain fill cells, on a comment that
the kit's decap cells break rule M1.b beside some cells. No run record showed
it, so the routed 1.0 database (bb8ecd7, rebuilt in run 021) was finished
again with `sg13g2_decap_8` and `sg13g2_decap_4` ahead of the fill cells and
checked with sign-off's DRC alone (`signoff run signoff/gusty_tof.toml --only
drc --out build/signoff/decap_drc -j 8`).

A first try listed all six cells in one `filler_placement`. The placer takes
the widest cell first, and `sg13g2_fill_8` (8 sites) is wider than
`sg13g2_decap_8` (7 sites), so only 7,425 decap cells were placed. A second
try with the decap cells in a call of their own stopped with DPL-0002, since
no decap cell fills a gap of one site. The run below uses one call with
`sg13g2_decap_8`, `sg13g2_decap_4`, `sg13g2_fill_2` and `sg13g2_fill_1`, which
puts decap into every gap of four sites or more.

==============  ===========  ===================
cell            1.0 layout   with decap first
==============  ===========  ===================
sg13g2_decap_8            0               79,666
sg13g2_decap_4            0                6,551
sg13g2_fill_8        68,959                    0
sg13g2_fill_4         7,425                    0
sg13g2_fill_2         8,478                7,627
sg13g2_fill_1         9,528                8,736
==============  ===========  ===================

Every decap cell abuts its neighbours, so each kind of standard cell of the
layout has a decap cell beside it somewhere.

1 What the deck marks
===============================================================================

Rule M1.b (Metal1 space or notch of 0.18 um) ran in the deck's back-end
table and marked nothing, nor did any other rule of the front-end tables
(active, contact, poly, latch-up and the rest). The deck marks only what it
marks on every layout of this chip, outside the standard-cell rows.

=============  =====  ====================================  ============================
rule           count  where                                 one marker (um)
=============  =====  ====================================  ============================
Pad.fR_M2        576  recommended exit length at the bond   (1313.6, 143) to (1347, 147)
                      pads, Metal2
Pad.fR_M3 to      72  the same on Metal3 to TopMetal1,      (331, 143) to (401, 147)
Pad.fR_TM1            each
Pad.fR_TM2       117  the same on TopMetal2                 (1277, 143) to (1347, 147)
NW.b1          1,002  inside the SRAMs of rows A2 and B1,   (1783.8, 1316.28) to
                      from the reduced macro layout (run    (1785.46, 1462.18)
                      016)
=============  =====  ====================================  ============================

Why the cells should not clash bears this out. The Metal1 of `sg13g2_decap_8`
keeps 0.175 um from its left edge and 0.155 um from its right edge below the
rails, and that of `sg13g2_decap_4` 0.130 um from both. The closest Metal1 of
any kit cell to its own edge is 0.105 um (`sg13g2_and2_1`), so two abutting
cells keep at least 0.235 um. The router used Metal1 only inside the cells,
at its via landings.

2 Verdict
===============================================================================

The DRC alone took 55 minutes and passed::

    PASS  drc          3 of 3 items passed, 3301 s
            note: not counted: 981 markers inside black boxes, where a bond pad meets its I/O cell
            (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 981 markers it leaves out are the Pad.fR rows of the table above. The
NW.b1 markers lie inside the SRAM macros, which sign-off checks as black
boxes.

3 Decision
===============================================================================

Decap cells take the free sites from release 1.1 on, with plain fill only in
gaps of one to three sites, where no decap cell fits. No placement rule is
needed, because the deck names no neighbour. The comment in flow/finish.tcl
was not borne out and is removed.
