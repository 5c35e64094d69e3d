===============================================================================
020 Release run
===============================================================================

Commit b701924 is the release candidate of 1.0. Against run 019 it adds the
stopped-clock reset cases of the bench, three planted memory faults, the
module proofs of the two undecided mutants, the SRAM writes and reads of the
power report and the output pad derivation, and it copies the locked limits
again (size ratio 1.0 and the die-area goal). The RTL and the flow are those
of run 019. The commit was cloned into an empty folder and built with
`make signoff THREADS=8` in 89 minutes. The release bars ran as a second
sign-off on the same build, started once the build had reached the GDS, with
`signoff run signoff/gusty_tof.toml --release -j 6 --out
build/signoff/release` (47 minutes). `make handoff THREADS=8` then wrote the
hand-off views from the same database in 19 seconds. The routed DEF is byte
for byte that of runs 015, 017 and 019.

1 Verdicts
===============================================================================

The release bars print this verdict::

    FAIL  mutants      1 of 2 items passed, 1884 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    PASS  drc          3 of 3 items passed, 2854 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 10 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gusty_tof (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The ordinary verdict of the same build differs only in that mutants is open,
since its row is on the pending list. Its DRC ran the kit's extra rules too::

    OPEN  mutants      1 of 2 items passed, 1501 s
    PASS  drc          3 of 3 items passed, 4488 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 12 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Faults and goals had nothing to judge in run 019. Both now pass: the three
planted faults are named as memories 3, 7 and 11, and the die area is
6,969,600 um2 against the goal's 6,969,600 um2 at most.

2 Figures
===============================================================================

The next table compares the main figures with run 019.

==========================  ============  ============
figure                      run 019       run 020
==========================  ============  ============
setup slack, func slow      +0.982 ns     +0.982 ns
hold slack                  +0.100 ns     +0.100 ns
synthesized cells           35,166        35,166
cell area                   646,431 um2   646,431 um2
power                       21.65 mW      21.65 mW
static IR drop              0.22%         0.22%
symbol cycles               5,722         5,722
coverage, lines/branches    99.3/98.4%    99.3/98.4%
mutants, all/control        25/30, 16/20  25/30, 16/20
idle, partial of full load  10.0, 41.1%   10.0, 41.1%
DR-11 window offsets        0.55%         0.55%
bench runs together         8.3 s         11.3 s
==========================  ============  ============

The own checks, the scan shift and the mutant proofs that `make signoff`
runs after sign-off all passed. The new lines of the power report read as
follows for the full load (all 44 rows of three workloads say yes)::

    workload   memory       edges  enables  activity  writes  reads  neither  BIST  enables = writes + reads
    full load  u_acc_up_b0  24382     3079   3078.47    1031   2048        0     0  yes
    full load  u_buf1_b0    38396    11164  11164.92    5632   5532        0     0  yes
    full load  u_twiddle    23276     4093   4093.00       0   4093        0     0  yes
    PASS  sram_access      every enable of every SRAM in every window is a write or a read

    PASS  fft_product_bit: equal to the original (paired), Verdict: EQUIVALENT
    PASS  parser_ready: equal to the original (reset), Verdict: EQUIVALENT
    PASS  parser_ready_free: differs from the original (free), the designs differ at in_pop in frame 2
    PASS  fft_rounding_bit: differs from the original (paired), the designs differ at buf_wdata[64] in frame 19
    4 proofs, all as expected

The bench's new cases gave these lines in the reset_sample run::

    RESULT 1 of reset: TRIG 2 RTD 365 PUP 140 PDN -153 FREQ -7 TAU -147 MUP 2358 MDN 2088
    reset_sample: ABORTED 385.7 ns after smp_rst_n fell, smp_clk stopped
    RESULT 1 of reset: TRIG 3 RTD 365 PUP 140 PDN -153 FREQ -7 TAU -147 MUP 2358 MDN 2088

The layout picture drawn from this database has the same pixels as
doc/layout.png (a pixel comparison gave 0 differences), so the committed
picture is kept.

3 Hand-off views
===============================================================================

The SHA256SUMS of build/handoff are listed below::

    71ebbf688d1e36240087d765cf45d3921202835f34704c3a8b910a64f07d9c2d  gated_share.txt
    8495f9c9bb78f59a774c6585ce58d78c34298bd2834f7f523a10a04847a5517e  gusty_tof.def
    4a312856616a918ec5bccd05c0782c49dbbd65918c484763a2e9d54fb18f8fb9  gusty_tof.gds
    c6c40bcbc053c9083b8f70854fe54c753d3886073d3c1656b99550abf18e4a02  gusty_tof.lef
    5ba1bf684db8ed62320529eab465a53284382603587bf9afeae7e892bd075b01  gusty_tof.spef
    1c5dc1830fdb70efd9370fe52b121e08961cab1e206f68f3789d9b962cdb77a3  gusty_tof.v
    38aeaeb6cc23917b6a144677f7d6be7e75aa1406e014bf220ce232baa266cebf  gusty_tof_func.sdc
    4cc9d05d54b4d964b57db199efea6bc9b34a517894aafc313f8ad65b14dc6c3b  gusty_tof_func_fast_1p32V_m40C.lib
    5b4f16d77ee1e9e9f8ba73cac04f93d1746dc12a324b0c88e550cc4db082ccce  gusty_tof_func_slow_1p08V_125C.lib
    edf2ef4ad4df0b8ad9414827103d99fc7c67ec91609fb8a331be6ddba4473204  gusty_tof_func_typ_1p20V_25C.lib
    fd1c3e5997b01cd6e023f626e6fdaba35beb0fcf724d1162c852dbcbf5ad16be  gusty_tof_shift.sdc
    086351233317a1cee761ce39aea59c137a6879c8d51ea6ce2bc4804b164c23d9  gusty_tof_shift_fast_1p32V_m40C.lib
    efb565ed1168a2625b08a1bd7fa4f8a83fc6211b53c04e9442317420c8258475  gusty_tof_shift_slow_1p08V_125C.lib
    1c919c61537732d83016da6b056e475384d0e0b96f394c471236c7ed85344e0e  gusty_tof_shift_typ_1p20V_25C.lib
    dc7b8708201268af119b3c933dece3b226d566eb93ce9c3976343c689f24bc73  ir.txt
    07d2ee9dc11d95c3677aca36d693598cb55ddbca04d8c899a0cb1f05f92a7859  ir_VDD.png
    7165b03ed50b40d423ed5cd342c4bfba3a5905d48fda282656a963ce8752f29e  ir_VSS.png
    772a56faf07bc5be18f6e82c108837ff3868e9ab3f1dc8c59faf6a48e4915374  port_skew.txt
    8f8ee41d6608ffbdab5ab5802400f7f88006613182d2c4609312d4c15477be40  power.txt
    dad8f500b5fd6c35c62dc77c7eb300527dcfeccf5045d5c8af7905fa36705073  scan_chains.txt

4 As a new user
===============================================================================

The release commit fc9a3b2 was cloned again into an empty folder and built
with an empty HOME, as the README says: `.ci/run` (which runs `make ci`)
passed 6 of 6 steps in 427 s, and `make synth`, `make place`, `make gds`,
`make own-checks` and `make handoff` with THREADS=8 each ended with status 0
(18 s, 12 s, 346 s, 427 s and 18 s). Every own check passed with the figures
above. The routed DEF and every hand-off view but the GDS equal those listed
in section 3 byte for byte. The GDS differs in 3,228 bytes, all of them in
the date fields of its 538 library and structure headers.

5 Left open
===============================================================================

The mutants check misses its bar over all modules, 25 of 30 against 26, as
in every run since 015, and fails the release bars. Its row in
signoff/pending gives each survivor's cause and the five attempts. Not run
here: the strict antenna deck of run 011, the kit's deck on the full SRAM
layout of run 016, and the STA of the output pads of spec section 7.5,
which was made on the same DEF from run 019.
