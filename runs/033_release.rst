===============================================================================
033 Release run of 1.3
===============================================================================

Commit b0ca64b is the release candidate of 1.3. Against release 1.2 it adds
the clock tree balanced by level (spec section 5.4, runs 031 and 032), the
ECO's slow-edge upsizing on late clk paths and its higher hold aim at the
SRAM inputs, the structural check of the test clock muxes, the hold-cell
and sink-group reports, and runs/signoff.csv renewed from the first build of
the ECO change. The RTL is that of 1.1 and 1.2, and the testbench and its
cases are those of 1.0 and equal the locked copies. The commit was cloned
into an empty folder, built with `make gds THREADS=8` and signed off with
`make signoff THREADS=8`. The release bars ran as a second sign-off on the
same build, started five minutes later, with `signoff run
signoff/gusty_tof.toml --release -j 6 --out build/signoff/release`. `make
handoff THREADS=8` then wrote the hand-off views from the same database. The
routed DEF is byte for byte that of the build in the working tree that
renewed runs/signoff.csv (SHA-256 69438feed39c5922...).

1 The first build, and the ECO
===============================================================================

The flow of de20952 (the tree of run 032's mixed3 trial) built the whole
chip from the same placement. Sign-off's slack check on it gave setup
+0.951 ns and hold +0.087 ns, both below release 1.2's +0.984 and +0.095 ns:

- setup: u_core.u_pkt_ctrl.clock_held to answer_valid, with edges of 0.9 to
  1.6 ns where weak drivers face 82 to 280 fF of wire. The ECO's own
  extraction read this path at +1.58 ns, since sign-off reads the wires 12%
  heavier at the slow corner, so no margin of the repair reached it.
  Release 1.2's tree had given this path useful skew.
- hold: u_core.u_mbist.access_twiddle to the A_BIST_MEN pin of u_twiddle in
  shift mode, fast corner, with the twiddle SRAM's clock 0.11 ns after its
  launching flop; sign-off reads the wires 12% lighter at the fast corner.

Attempts, all in flow/eco.tcl:

- A hold margin of 0.08 ns for the ECO's repair (0.05 before) added 609 hold
  cells against 280, which would have broken the hold-cell target. Not kept.
- Kept (46c6a16): each driver with an edge slower than 0.5 ns on a clk path
  within 1.7 ns of the ECO's slack takes the next drive strength (7 cells),
  and the hold repair aims 0.04 ns higher at the SRAM inputs alone, by a
  larger hold uncertainty at the SRAM clock pins during that repair (461
  hold cells against 280). Sign-off: setup +1.003 ns, hold +0.099 ns.

2 Verdicts
===============================================================================

The release bars print this verdict::

    PASS  lvs          26 of 26 items passed, 3232 s
    FAIL  mutants      1 of 2 items passed, 3272 s
    PASS  drc          3 of 3 items passed, 3379 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 10 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gusty_tof (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The ordinary verdict of the same build differs only in that mutants is open,
since its row is on the pending list, and its DRC ran the kit's extra rules
too::

    OPEN  mutants      1 of 2 items passed, 3298 s
    PASS  drc          3 of 3 items passed, 4677 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 11 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

The whole run took 78 minutes to the verdict, with the release bars running
beside it.

DRC at the release bars left the kit's extra rules out (over 10,000 cells)
and counted none of the 981 Pad.fR markers where a bond pad meets its I/O
cell, as in 1.0 to 1.2. The mutants check drew the set of release 1.1 and
caught 24 of 30 over all modules (3 more proved equivalent) and 15 of 20 in
control logic (5 equivalent), as in runs 025 and 030.

3 Figures against release 1.2
===============================================================================

Timing at the slow corner with sign-off's extracted parasitics; power at the
typical corner with wires and decap leakage (`make power-report`); clock
skew from `make clock-tree`, which extracts the wires itself (run 030's
method); hold cells from `make hold-cells` with sign-off's fast and slow
parasitics.

=================================  ============  ============  ==============
figure                             run 030       run 033       1.3 target
=================================  ============  ============  ==============
setup, func, slow corner           +0.984 ns     +1.003 ns     at least +0.984
hold, fast corner                  +0.095 ns     +0.099 ns     at least +0.095
clk skew, slow corner              0.616 ns      0.243 ns      at most 0.35
hclk skew                          0.077 ns      0.067 ns      at most 0.35
smp_clk skew                       0.101 ns      0.101 ns      at most 0.50
scan_clk skew in shift             n/a           0.354 ns      at most 0.50
hold cells, tree and routing       1,195         1,183         below 1,195
hold cells, all stages             1,502         1,373
full load, with wires              14.581 mW     14.540 mW     at most 14.581
partial load, with wires           5.166 mW      5.096 mW      at most 5.166
idle, with wires                   1.116 mW      1.044 mW      at most 1.116
idle / full, with wires            7.7%          7.2%          at most 15%
partial / full, with wires         35.4%         35.0%         at most 45%
DR-11 windows                      0.30%         0.33%         within 2%
sign-off power, workload run       17.18 mW      17.14 mW
cells                              30,885        30,885
cell area                          618,860 um2   617,072 um2
wire length                        2,415,900 um  2,404,820 um
gated share                        96.5%         96.5%
static IR drop (sign-off)          0.18%         0.18%
on-die decoupling                  3.033 nF      3.037 nF
coverage, lines / branches         99.3 / 98.4%  99.3 / 98.4%
mutants, all / control             24 / 15       24 / 15
symbol time                        5,722         5,722
=================================  ============  ============  ==============

Hold cells by endpoint kind (`make hold-cells`; the stage is the one that
added the cell):

==================  ======  ======  ==================
endpoint kind       1.2     1.3     1.3 tree / GR / ECO
==================  ======  ======  ==================
SRAM input             836   1,005  577 / 144 / 284
scan link              225      60  40 / 8 / 12
crossing in shift       16      18  5 / 6 / 7
port                     0       0  0 / 0 / 0
the rest               425     290  100 / 32 / 158
all                  1,502   1,373  722 / 190 / 461
==================  ======  ======  ==================

Scan links, whose hold is a flop's clock-to-output less the skew between
neighbours, fell to 60 (20 in 1.1), and the rest fell by a third. The SRAM
inputs rose by 169, the price of the higher hold aim of section 1; without
it the ECO added 280 cells instead of 461.

Insertion of clk by sink group, slow corner:

==========================  =====  =======  =======  =======  =======
group                       count  min ns   mean ns  max ns   skew ns
==========================  =====  =======  =======  =======  =======
flops, ungated clusters     1,868    2.162    2.251    2.335    0.173
flops, bare banks           1,628    2.133    2.227    2.309    0.176
flops, banks with a buffer    452    2.124    2.279    2.367    0.243
inferred gate CLK pins        436    1.431    1.968    2.092    0.660
unit gate CLK pins             13    0.995    1.278    1.679    0.684
SRAM clock pins                22    2.173    2.218    2.293    0.120
==========================  =====  =======  =======  =======  =======

The inferred gates' enables lost nothing that matters (DR-28): the worst
GATE setup slack is 2.051 ns against 1.896 ns in 1.2, and no gate has less
slack than its bank delay plus 0.1 ns. No leaf net carries both a gate's
clock pin and flop clock pins. Hold in shift mode into clk flops from the
other trees: from hclk flops +0.110 ns (0.135 in 1.2) and from smp_clk flops
+0.199 ns (0.122) at the fast corner, none below zero. clk's tree takes
4.166 mW at full load, 1.590 mW at partial and 0.349 mW idle (4.210, 1.660
and 0.423 in 1.2): the balanced tree is cheaper at every load.

The project's own checks ran in `make signoff` after sign-off, on the same
layout, and all passed::

    PASS  gated_share  96.5% of 4652 flops behind u_core.u_cg_* (at least 90%), 2080 of them also behind an inferred gate
    PASS  clock_mux  17 checks passed in build/synth/gusty_tof.v
    PASS  clock_mux  u_smp_clk_mux: S from pad u_pad_test_mode through 19 buffers and 2 inverters
    PASS  clock_mux  17 checks passed in build/final/gusty_tof.v
    PASS  hclk       slow  0.054 ns from the mean of 1.843 ns (at most 0.600 ns)
    PASS  smp_clk    slow  0.312 ns from the mean of 2.331 ns (at most 2.308 ns)
    PASS  idle_ratio       idle is 7.2% of full load (at most 15%)
    PASS  partial_ratio    partial load is 35.0% of full load (at most 45%)
    PASS  partial_offsets  partial load at two window offsets differs by 0.33% (at most 2%)
    PASS  sram_access      every enable of every SRAM in every window is a write or a read
    PASS  clk      skew 0.243 ns, at most 0.35 ns
    PASS  clock_tree  3 clocks within their skew bounds and 8 loads a net
    PASS  ir_VDD          0.190% of 1.2 V (at most 1.6%)
    PASS  ir_VSS          0.160% of 1.2 V (at most 1.6%)
    PASS  decap_cap  2 cells within 1 fF to 1 pF, leakage and C/Cox in band
    PASS  scan_shift  8 chains traced and shifted
    4 proofs, all as expected
    4 of 4 narrowed enables caught

`make clock-tree-shift`, added after the candidate, ran by hand on the same
layout::

    PASS  scan_clk skew 0.354 ns, at most 0.50 ns

CI ran through .ci/run with an empty HOME in a fresh clone of b0ca64b: 6
passed in 518 s, among them the test clock mux check on the synthesized and
placed netlists (17 checks each). `make own-checks-inputs` rejected every
bad input, the five new mux cases and three hold-cell cases among them.

4 Hand-off
===============================================================================

`make handoff THREADS=8` wrote the views from the database of this run.
Their SHA-256 sums::

    4b82989394f54ae6b791ed907de560c023a215842252a066e58177e337362b7c  decap_cap.txt
    50ac84dad9b41666deec33d45f3d075a545010ac1e4972cc1bf653c74163b7d4  gated_share.txt
    69438feed39c592266f27c5cd2acadcd909830dd09472ccdb5bf53048dc707b0  gusty_tof.def
    f123af1a8f1bb5e21cfcd9667dc380af49a7f0bef458dd9268bbebe21d143e88  gusty_tof.gds
    c6c40bcbc053c9083b8f70854fe54c753d3886073d3c1656b99550abf18e4a02  gusty_tof.lef
    4d781c408b768ce72ad629c623bd072a8ee937908cef993d2a274ab270f7cd99  gusty_tof.spef
    19262d6d576c6182575b121cb7d3736a3a1cc5c4bd455a822ad7741edec95276  gusty_tof.v
    38aeaeb6cc23917b6a144677f7d6be7e75aa1406e014bf220ce232baa266cebf  gusty_tof_func.sdc
    c9f1efff7012229dd1881486c7e8e8b269384ccbdea771fdcf3583657e34ada2  gusty_tof_func_fast_1p32V_m40C.lib
    8233c0ffe788a8e6cabbe14b6dcdd91d7762b65755fa97e2344b1c266ea4b30f  gusty_tof_func_slow_1p08V_125C.lib
    125395991df86714c5ddcd181b90ee9313edde1ef8cb9b98ca8dc50041f88c5c  gusty_tof_func_typ_1p20V_25C.lib
    fd1c3e5997b01cd6e023f626e6fdaba35beb0fcf724d1162c852dbcbf5ad16be  gusty_tof_shift.sdc
    dc061bfc6a6819e510092fe5db6956838b5786656e8c7eae7b16c6674cb4186d  gusty_tof_shift_fast_1p32V_m40C.lib
    bb224f6f8f5779c1f08e56e0622e9a85ede25e902d6fcd595fa1a18825affde3  gusty_tof_shift_slow_1p08V_125C.lib
    ec063b2949b912aa7df03996e27e042562c74b924a729050a50218786fe8b886  gusty_tof_shift_typ_1p20V_25C.lib
    03ce0885f4ed332bf1ec5936e2a6cd14455e4fbb4e7e6f5264c64009d0b89ad8  ir.txt
    6ef52cd54b6d13e4c5f3e3f702d693770114dc2b59db26ee895fb21744b531c3  ir_VDD.png
    7cf7d9598b30f8238236ea68bd6dd6542bf798f52e21a0352198b7a437dcb302  ir_VSS.png
    ecc8f94d0f37a766f937d0195da9f42283d04163e38071770070bfac64fe485b  port_skew.txt
    0fd1402ce917f84e255ac5c11d906c1f4f0f0ae251c8737d2ed8f1ed8eb317be  power.txt
    7ac6c9c1d064fdb1094f6738a47386ccd63179442811cd6bacdd1317b762da34  power_kinds.txt
    38af4f613e8b1d5476cd9e9244d78335fd735a4cd239e9a50a7ee1db7ac521b3  scan_chains.txt

The picture doc/layout.png was drawn from the layout of this run.

5 Not checked here
===============================================================================

The kit's extra DRC rules ran in the ordinary verdict only. The mutant
survivors are listed in signoff/pending. The bench is locked for this
release, so none was answered by a new test. Neither equivalence proof
compares the test clock muxes; the structural check stands in without
comparing function. `make clock-tree-shift` was added after the candidate
and ran by hand on this layout (section 3).
