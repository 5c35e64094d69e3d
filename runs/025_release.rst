===============================================================================
025 Release run of 1.1
===============================================================================

Commit af131ce is the release candidate of 1.1. Against release 1.0 it adds
the clock gates of run 023, the decap fill of runs 022 and 024 and the
renewed runs/signoff.csv. The testbench and its cases are those of 1.0 and
equal the locked copies. The commit was cloned into an empty folder and built
with `make signoff THREADS=8`. The release bars ran as a second sign-off on
the same build, started once the build had reached the GDS, with `signoff run
signoff/gusty_tof.toml --release -j 6 --out build/signoff/release` (53
minutes). `make handoff THREADS=8` then wrote the hand-off views from the same
database. The routed DEF is byte for byte that of run 024.

1 Verdicts
===============================================================================

The release bars print this verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 3040 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  mutants      1 of 2 items passed, 3188 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 8 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gusty_tof (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The ordinary verdict of the same build differs only in that mutants is open,
since its row is on the pending list. Its DRC ran the kit's extra rules too::

    OPEN  mutants      1 of 2 items passed, 2992 s
    PASS  drc          3 of 3 items passed, 5211 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 11 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Both DRC runs passed with decap in the rows and left out only the 981 Pad.fR
markers where a bond pad meets its I/O cell, as on release 1.0. LVS compared
144,749 instances, decap and fill included, and passed. The whole run took
105 minutes.

2 Figures against release 1.0
===============================================================================

The table compares the figures of this run with those of run 020.

============================  ============  ============
figure                        run 020       run 025
============================  ============  ============
setup, func, slow corner      +0.982 ns     +0.984 ns
hold, fast corner             +0.100 ns     +0.059 ns
cells                         35,166        35,333
cells less buffers and ties   32,720        33,024
flops                         4,658         4,652
gated share                   93.6%         96.5%
cell area                     646,431 um2   644,214 um2
wire length                   2,490,700 um  2,443,405 um
sign-off power, workload run  21.65 mW      20.91 mW
full load, standard cells     16.746 mW     16.110 mW
partial load                  6.879 mW      5.950 mW
idle                          1.674 mW      1.036 mW
idle / full                   10.0%         6.4%
partial / full                41.1%         36.9%
DR-11 windows                 0.55%         0.65%
static IR drop (sign-off)     0.22%         0.22%
on-die decoupling             none          2.950 nF
coverage, lines / branches    99.3 / 98.4%  99.3 / 98.4%
mutants, all / control        25 / 16       24 / 15
symbol time                   5,722         5,722
============================  ============  ============

Hold at the fast corner fell to +0.059 ns, on the path from the
accumulator's write data into the A_DIN pins of u_acc_up_b0. It is met in
both modes at every corner, and the record check allows the change against
runs/signoff.csv, which run 024 renewed.

The project's own checks ran in `make signoff` after sign-off, on the same
layout, and all passed::

    PASS  gated_share  96.5% of 4652 flops behind u_core.u_cg_* (at least 90%)
    PASS  hclk       slow  0.048 ns from the mean of 1.639 ns (at most 0.600 ns)
    PASS  smp_clk    slow  0.457 ns from the mean of 2.061 ns (at most 2.308 ns)
    PASS  idle_ratio       idle is 6.4% of full load (at most 15%)
    PASS  partial_ratio    partial load is 36.9% of full load (at most 45%)
    PASS  partial_offsets  partial load at two window offsets differs by 0.65% (at most 2%)
    PASS  sram_access      every enable of every SRAM in every window is a write or a read
    PASS  ir_VDD          0.420% of 1.2 V (at most 1.6%)
    PASS  ir_VSS          0.246% of 1.2 V (at most 1.6%)
    PASS  decap_cap  2 cells within 1 fF to 1 pF, leakage and C/Cox in band
    PASS  scan_shift  8 chains traced and shifted
    4 proofs, all as expected
    4 of 4 narrowed enables caught

The own IR map puts more drop on VDD than in run 020 (0.420% against
0.305%), while sign-off's IR check gives 0.22% in both. Both lie far below
the 1.6% limit. The own map was run again on the 1.0 layout of run 021, with
plain fill and with the decap fill of run 022, from the full-load activity of
each. The rise comes with the decap fill, and the clock gates take part of it
back.

=====================  ==============  ================  =====================
layout                 worst VDD drop  average VDD drop  worst node (um)
=====================  ==============  ================  =====================
1.0, plain fill        0.305%          1.32 mV           (1371.8, 1508.2)
1.0, decap fill        0.616%          1.31 mV           (1216.6, 1115.7)
1.1, decap fill        0.420%          1.26 mV           (714.7, 1561.1)
=====================  ==============  ================  =====================

The average drop does not move, and the decap cells draw only their 0.066 mW
of leakage, yet the worst node lands elsewhere in each layout. Why the
solver's worst node moves with the fill was not found. Sign-off's own IR
check, which reads the drop at the logic cells, gives 0.22% on the 1.1
layout.

CI ran through .ci/run with an empty HOME in a fresh clone of c6d599b (this
candidate with the tool table of tools/README.rst): 6 passed in 464 s.

3 Hand-off
===============================================================================

`make handoff THREADS=8` wrote the views from the database of this run. Their
SHA-256 sums::

    d2b70b95bbb358d6dca8ab2e6ba66a5a648b18f0c0e60224aedefd453c376e82  decap_cap.txt
    a450ea768de2c3be73186a452ee9c8342481766e7b69f75ebcd2c24d36c656f7  gated_share.txt
    37221ec435e80e322d05c566359d0c9c4b45f2161e6c1b0186ee0f83b5d52552  gusty_tof.def
    be8f9bbe90fa45fe3850677aac3e41f4eaa55a830b260c65c15c67d836a2ccef  gusty_tof.gds
    c6c40bcbc053c9083b8f70854fe54c753d3886073d3c1656b99550abf18e4a02  gusty_tof.lef
    3dccca3422ec756bf554e762a7ff8b8f8642dbd3dc9bc981bb34672fe88381e8  gusty_tof.spef
    e10cebe531b1a69d949c19c2fc67eca05f0cd673f7b9877ee87c223f2992bde6  gusty_tof.v
    38aeaeb6cc23917b6a144677f7d6be7e75aa1406e014bf220ce232baa266cebf  gusty_tof_func.sdc
    5ad9e6040ccc9b6fd515720012ea53e5c134d2071bb229ff30cda70d9be997ee  gusty_tof_func_fast_1p32V_m40C.lib
    f8c33316587528d294acd23d018215382923d72cff475c21d0c4981e252e60a1  gusty_tof_func_slow_1p08V_125C.lib
    64ef84eeb6255b76fe94315696fa8e7133d8e90d659916d665453d3126bbb08c  gusty_tof_func_typ_1p20V_25C.lib
    fd1c3e5997b01cd6e023f626e6fdaba35beb0fcf724d1162c852dbcbf5ad16be  gusty_tof_shift.sdc
    9401e8978598cfbfb1e8a160f30c7f66c3a4d8b48c073b25b8bd16ed1453d909  gusty_tof_shift_fast_1p32V_m40C.lib
    8c61062d844904de0b4195b29066d46f94239c0604112df6982e456675a71545  gusty_tof_shift_slow_1p08V_125C.lib
    89c6603cf02a0650033e6ced306acdd5d5414d306b77416cd0c6e9720e3b43f4  gusty_tof_shift_typ_1p20V_25C.lib
    6a4b7f09e17796d3ef7d5426f056cbb09e4ee3f592bf6f67a1e1d25e98a28184  ir.txt
    4f353edbffc7733965b54a418048be45b1e6d8b6175467a556694be07ddfe583  ir_VDD.png
    3aa8ca4fe583cc693f3d98f54a91ec378728e3f1ec7ba790dd03329e603d23a5  ir_VSS.png
    6aa386a23de39d72ebc959f3cb8cfaa4544449cb4d64d0fc8c36b94633a65cfb  port_skew.txt
    5d62b2bd26bf133da8ceac09595378ed7c702bdf7c3b382b97e6b24fddd3ce30  power.txt
    460696af378253af106a0a4920d658e3646fe759b4360838e97fddb6f63650fb  power_kinds.txt
    de13dde016fd207feaaf7fcf728958b795a42b6b59a65d7f10bc03e7c64f5c9e  scan_chains.txt

The picture doc/layout.png was drawn from the layout of run 024, whose DEF
has the same SHA-256 sum as the DEF above.

4 Not checked here
===============================================================================

The kit's extra DRC rules ran in the ordinary verdict only, as in run 020.
The mutant survivors are listed in signoff/pending. The bench is locked for
this release, so none was answered by a new test.
