===============================================================================
024 Decap fill and the power of the 1.1 layout
===============================================================================

After run 022, flow/finish.tcl fills the free sites of the routed 1.1
database with `sg13g2_decap_8`, `sg13g2_decap_4`, `sg13g2_fill_2` and
`sg13g2_fill_1` in one call, widest first. The routing and the clock trees are
those of run 023, so timing does not change.

==============  =======  ==========  ================
cell            count    area um2    share of free
                                     row area
==============  =======  ==========  ================
sg13g2_decap_8   79,875   1,014,476  92.4%
sg13g2_decap_4    6,521      47,327   4.3%
sg13g2_fill_2     7,642      27,731   2.5%
sg13g2_fill_1     8,585      15,577   1.4%
==============  =======  ==========  ================

`make decap-cap` simulates one cell of each decap kind in ngspice with the
kit's typical models and counts the cells in the layout: 35.47 fF for
decap_8 and 17.92 fF for decap_4, 2.950 nF in all between VDD and VSS.

1 Power
===============================================================================

The power analysis reads the decap cells from the layout with their Liberty
leakage, 0.066 mW in all, and counts it in the standard-cell power of every
workload. Figures in mW, typical corner, extracted parasitics.

==============  ===========  ============  ============  =====
workload        release 1.0  run 023       this run      limit
                             (plain fill)  (decap fill)
==============  ===========  ============  ============  =====
full load       16.746       16.045        16.110        16.746
partial load    6.879        5.884         5.950         6.879
idle            1.674        0.971         1.036         1.25
idle / full     10.0%        6.0%          6.4%          15%
partial / full  41.1%        36.7%         36.9%         45%
==============  ===========  ============  ============  =====

Idle falls by 38% against release 1.0, and full and partial load by 3.8% and
13.5%. The DR-11 windows differ by 0.65%, and every SRAM enable in every
workload is a write or a read.

2 Other checks on this layout
===============================================================================

On the working tree's build, sign-off's slack, electrical and clocks checks
passed (setup +0.984 ns, hold +0.059 ns), as did size, placement, bench,
power, constrained, exceptions and sdc in a run with `--record`, which renewed
runs/signoff.csv. The own checks gave a gated share of 96.5%, known outputs
in all 408 samples, port skew of 0.048 ns on hclk and 0.457 ns on smp_clk at
the slow corner, and static IR drop of 0.420% on VDD and 0.246% on VSS. DRC
and LVS of this layout were left to the release run.
