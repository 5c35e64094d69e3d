===============================================================================
gusty-tof runs
===============================================================================

Every run that decided something is listed here, with a record of its own.
Slack is setup slack on `clk` at the slow corner (slow_1p08V_125C, 5% derate,
260 ps uncertainty) unless the note says otherwise. Cell area is the standard
cell area without macros and pads.

1 Run table
===============================================================================

The table lists the runs in order.

=====  ==========  =======  ============  =======  ======  ======  ========  =====  ==========  ==========================================
run    date        commit   stage         WNS ns   TNS ns  hold    overflow  DRC    area um2    note
=====  ==========  =======  ============  =======  ======  ======  ========  =====  ==========  ==========================================
001    2026-12-20  ce9329a  synthesis     n/a      n/a     n/a     n/a       n/a    515,798     DATA_WIDTH 14, 15 and 16 compared; 14 set
002    2026-12-20  f3a8227  placement     +0.554   0.000   n/a     n/a       n/a    537,560     first placement at DATA_WIDTH 14, ideal
                                                                                                clocks
003    2026-12-20  1038a52  placement     +0.631   0.000   n/a     0.099     n/a    613,773     scan in 8 chains of 580 and 581 flops,
                                                                                                shift simulation passes, +0.987 on the
                                                                                                same netlist without scan
004    2026-12-20  fdbf2c0  own checks    n/a      n/a     n/a     n/a       n/a    n/a         routed layout of 17:10, idle 11.3% and
                                                                                                IR 0.35% met, partial 47.1% and DR-11
                                                                                                offsets 4.78% fail, hout_data unknown
005    2026-12-20  f3a8227  route         +0.902   0.000   -0.009  0         128    573,960     first route, no scan: macro rows A2 and
                                                                                                B1 abut and short VDD to VSS on Metal4
006    2026-12-20  5442669  GDS           +0.848   0.000   +0.090  0         128    645,271     scan, ECO mends hold of -0.597 at the
                                                                                                sample pads, fill, same shorts as 005
007    2026-12-20  7d01f75  sign-off      +0.730   0.000   +0.094  0         0      654,048     2 um between abutting SRAMs (copy of
                                                                                                macros.tcl): routing, DRC and LVS pass
008    2026-12-20  ff0e65e  global place  n/a      n/a     n/a     0.0995    n/a    602,965     CI in 515 s: mutants 76.7% and six open
                                                                                                supply pins of the scan lockups fail,
                                                                                                placed netlist proved equal to the RTL
009    2026-12-20  e7e7be8  route         n/a      n/a     n/a     0         128    n/a         power after the packet gate: partial
                                                                                                39.8% met, idle 15.5% missed
010    2026-12-20  0012e4c  placement     n/a      n/a     n/a     n/a       n/a    n/a         sequencer counters gated: idle 8.4% and
                                                                                                partial 42.3% (placed estimate)
011    2026-12-20  3d9b57a  sign-off      +1.092   0.000   +0.102  0         0      646,941     whole run: layout, timing, DRC and LVS
                                                                                                pass, crossings entry fails
012    2026-12-21  eefc814  sign-off      +1.092   0.000   +0.102  0         0      646,941     clean checkout: same figures as 011,
                                                                                                open only mutants and record; three own
                                                                                                checks fail on their own scripts
013    2026-12-21  c7953fa  sign-off      +1.092   0.000   +0.102  0         0      646,941     recorded: open on mutants alone (24 of
                                                                                                30), every own check passes
014    2026-12-21  cdbafa9  sign-off      n/a      n/a     n/a     0         n/a    n/a         START hold in the sequencer: crossings
                                                                                                fails on its new synchronizer, stopped
                                                                                                during DRC
015    2026-12-21  2f2a245  sign-off      +0.982   0.000   +0.100  0         0      646,431     recorded: open on mutants alone (25 of
                                                                                                30), every own check passes
016    2026-12-21  2f2a245  DRC windows   n/a      n/a     n/a     n/a       0      n/a         NW.b1 in rows A2 and B1 seen only on
                                                                                                sign-off's reduced SRAMs, none in the
                                                                                                GDS of run 015
017    2026-12-21  9b5b9e4  sign-off      +0.982   0.000   +0.100  0         0      646,431     clean checkout: same DEF as 015, record
                                                                                                passes, open on mutants alone; hand-off
                                                                                                views in 24 s
018    2026-12-21  153981e  bench         n/a      n/a     n/a     n/a       n/a    n/a         STOP/START race with no gap fails on the
                                                                                                RTL before 7d8a344 and passes now
019    2026-12-21  76639bc  sign-off      +0.982   0.000   +0.100  0         0      646,431     clean checkout with the new race: same
                                                                                                DEF and figures, open on mutants alone
020    2026-12-21  b701924  release       +0.982   0.000   +0.100  0         0      646,431     release candidate: same DEF, open on
                                                                                                mutants alone, FAIL on it at --release;
                                                                                                faults and die-area goal pass
021    2026-12-21  bb8ecd7  power         n/a      n/a     n/a     n/a       n/a    n/a         1.0 rebuilt: power by kind, 93% of idle
                                                                                                is clock, 0.41 mW in 82 sequencer flops
022    2026-12-21  bb8ecd7  DRC           n/a      n/a     n/a     n/a       0      n/a         1.0 layout with decap ahead of fill: no
                                                                                                M1.b marker, decap wherever it fits
023    2026-12-21  32b824c  route         +0.984   0.000   +0.059  0         n/a    n/a         sequencer control and record gates, host
                                                                                                input gate: idle 0.971 mW routed (6.0%)
024    2026-12-21  a8a609c  GDS           +0.984   0.000   +0.059  0         n/a    644,214     decap fill, 2.950 nF: idle 1.036 mW
                                                                                                (6.4%), full 16.110, partial 5.950
025    2026-12-21  af131ce  release       +0.984   0.000   +0.059  0         0      644,214     release candidate 1.1: open on mutants
                                                                                                alone (24 of 30), FAIL on it at --release;
                                                                                                power targets met, 2.950 nF of decap
026    2026-12-21  6f9a3d8  power         n/a      n/a     n/a     n/a       n/a    644,214     1.1 rebuilt: 82% of full and 83% of
                                                                                                partial load is clock; trees by level,
                                                                                                load enables by duty
027    2026-12-21  40689df  own IR map    n/a      n/a     n/a     n/a       n/a    n/a         map solved with setRC's resistances:
                                                                                                0.420% to 0.201% on 1.1 with the LEF's
028    2026-12-21  e55b60b  global route  +0.942   0.000   +0.100  n/a       n/a    n/a         inferred gates and drive-2 leaves:
                                                                                                partial 6.20 to 4.61 mW placed estimate
029    2026-12-21  1151e90  sign-off      +0.984   0.000   +0.095  0         n/a    618,860     bare banks broke clock slew, fixed; power
                                                                                                with wires 5.166 mW partial (6.785 in
                                                                                                1.1); recorded
030    2026-12-21  04a0bc9  release       +0.984   0.000   +0.095  0         0      618,860     release candidate 1.2: open on mutants
                                                                                                alone (24 of 30), FAIL on it at --release;
                                                                                                power targets met by both methods
031    2026-12-21  04a0bc9  analysis      +0.984   0.000   +0.095  0         0      618,860     1.2 before changes: 1,502 hold cells (979
                                                                                                in 1.1), scan links 225 (20); group
                                                                                                means within 0.06 ns, skew 0.616 ns
032    2026-12-21  de20952  trials        n/a      n/a     n/a     n/a       n/a    n/a         tree trials on 1.2's placement: gates as
                                                                                                leaves, wide roots resized, a balancing
                                                                                                stage: skew 0.621 to 0.260 ns routed
033    2026-12-22  b0ca64b  release       +1.003   0.000   +0.099  0         0      617,072     release candidate 1.3: open on mutants
                                                                                                alone, FAIL on it at --release; skew
                                                                                                0.243 ns, 1,373 hold cells, power below 1.2
034    2026-12-22  b0ca64b  analysis      +1.003   0.000   +0.099  0         0      617,072     1.3 before changes: ECO reads +0.282 on
                                                                                                merged constraints, cut resistance at a
                                                                                                tenth, router's timer 14 to 20 ps low
035    2026-12-22  f3b81e0  trials        +1.097   0.000   +0.051  0         0      n/a         early SRAM clocks and correlated repair
                                                                                                on 1.3's placement: 323 hold cells, ECO
                                                                                                equal to sign-off, power under 1.3
036    2026-12-22  61f2768  release       +1.097   0.000   +0.051  0         0      610,097     release candidate 1.4: open on mutants
                                                                                                alone, FAIL on it at --release; 323 hold
                                                                                                cells, ECO equal to sign-off, power
                                                                                                below 1.3
037    2026-12-22  4c78e6d  sign-off      +1.441   0.000   +0.054  0         0      602,361     resets across domains and the sample write
                                                                                                mended: open on two kept runs of the bench;
                                                                                                clk skew 0.394, power above 1.4's
038    2026-12-22  aef341c  sign-off      +1.403   0.000   +0.052  0         0      603,589     gates ahead of their delay chains: clk
                                                                                                skew 0.345 within its bound, idle power
                                                                                                1.157 mW, still above 1.4's; open as 037
039    2026-12-23  d1d1943  sign-off      +1.516   0.000   +0.051  0         0      604,850     STOP/START race mended, bench in twelve
                                                                                                runs: open on mutants alone (24 of 30);
                                                                                                SRAM schedule and 1.4's power met again
040    2026-12-23  9e01c00  sign-off      +1.516   0.000   +0.051  0         0      604,850     stop_start held to interface 4.2, BIST
                                                                                                fault run as an own check (sign-off's
                                                                                                bench rejects it): same DEF as 039
041    2026-12-24  5235f35  sign-off      +1.516   0.000   +0.051  0         0      604,850     ring's TopMetal2 rails 5 um apart (TM2.bR,
                                                                                                make wide-space): placement and nets of
                                                                                                040; trial A on 449137d moved both ring
                                                                                                layers and missed three own targets
=====  ==========  =======  ============  =======  ======  ======  ========  =====  ==========  ==========================================
