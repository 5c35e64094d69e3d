===============================================================================
036 Release run of 1.4
===============================================================================

Commit 61f2768 is the release candidate of 1.4. Against release 1.3 it adds
the early SRAM clock branches, the ECO on sign-off's parasitics in one
session a mode, the calibrated estimates, the aims from the targets, the
tree checks with the SRAM schedule at both corners, and runs/signoff.csv
renewed from trial 7 of run 035, whose routed DEF this build reproduces
byte for byte (SHA-256 c8a011eab5f841e6...). The RTL is that of 1.1 to 1.3,
and the testbench and its cases are those of 1.0 and equal the locked
copies (`signoff lock`: LOCK PASS). The commit was cloned into an empty
folder and signed off with `make signoff THREADS=8`, which built the chip
from synthesis to GDS (99 minutes in all). The release bars ran as a second
sign-off on the same build, started five minutes after the first, with
`signoff run signoff/gusty_tof.toml --release -j 6 --out
build/signoff/release` (56 minutes). `make handoff THREADS=8` then wrote the
hand-off views from the same database.

1 Verdicts
===============================================================================

The ordinary sign-off prints this verdict::

    PASS  drc          3 of 3 items passed, 4414 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 17 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

The release bars print this one::

    PASS  drc          3 of 3 items passed, 3343 s
    FAIL  mutants      1 of 2 items passed, 3164 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gusty_tof (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The mutants check is the open row of signoff/pending with its 'tool:'
reason, the same draw as 1.1 to 1.3 since the RTL is unchanged (80% over
all modules and 75% in control logic). After sign-off, `make signoff` ran
the timing comparison, the own checks, the scan shift of all 8 chains, the
mutant proofs and the gate assertions (4 of 4), and every one passed.

2 Targets of release 1.4
===============================================================================

The next table gives the targets of spec section 5.7 against run 033.
Timing is sign-off's, hold cells are counted by `make hold-cells` with
sign-off's parasitics, power is `make power-report` at the typical corner
with wires and decap leakage.

=======================================  ============  ============  ============
figure                                   1.3 (033)     1.4           limit
=======================================  ============  ============  ============
ECO against sign-off, each corner, mode  up to 1.9 ns  0.0 ps        10 ps
hold cells on SRAM inputs                1,005         209           502
hold cells, all stages                   1,373         323           1,000
setup slack, func slow                   +1.003 ns     +1.097 ns     +1.003 ns
setup slack, shift slow                  +1.344 ns     +8.170 ns     +1.003 ns
hold slack, fast, func and shift         +0.099 ns     +0.051 ns     +0.05 ns
hold slack, slow, func and shift         +0.328 ns     +0.134 ns     +0.05 ns
clk flop skew, slow and fast             0.249/0.110   0.286/0.148   0.35 ns
scan_clk skew in shift, slow and fast    0.381/0.146   0.386/0.161   0.50 ns
SRAM clock pins on schedule              none          22 of 22      all
full load                                14.540 mW     14.480 mW     14.540 mW
partial load                             5.096 mW      5.092 mW      5.096 mW
idle                                     1.044 mW      1.000 mW      1.044 mW
=======================================  ============  ============  ============

The skews of 1.3 in this table are those of the new check on 1.3's layout
(capacitance scaled per corner, run 034's extraction); run 033 gave 0.243
and 0.354 ns on nominal parasitics. 1.3's shift setup is sign-off's
+1.344 ns, on an input port path that the 1.4 layout times at +8.17 ns.

The hold cells by stage and kind:

==================  =====  =====  =====  =====  ===================
kind                tree   GR     ECO    all    1.3 (033)
==================  =====  =====  =====  =====  ===================
SRAM input          175    12     22     209    1,005
scan link           12     4      2      18     60
crossing in shift   4      0      0      4      18
the rest            87     5      0      92     290
all                 278    21     24     323    1,373
==================  =====  =====  =====  =====  ===================

By pin family the SRAM-input cells serve A_DIN (187), A_ADDR (10), the
enables (5) and the BIST port (7). They are 154 drive-1 buffers, one
drive-2 buffer and 168 delay cells.

3 Correlation
===============================================================================

`make timing-compare`, run inside `make signoff`, timed sign-off's
parasitics and effective constraints again on the final DEF (which
reproduced sign-off's eight figures within 1 ps) and compared them with the
ECO's own views of `make eco-timing`:

======  ======  =======  =======  ======  ======  ============  ===========
mode    corner  setup    d setup  hold    d hold  max d, 100    endpoints
                                                  worst         alike
======  ======  =======  =======  ======  ======  ============  ===========
func    slow    1.0975   0.0000   0.1335  0.0000  0.0000        100 of 100
func    fast    3.9479   0.0000   0.0515  0.0000  0.0000        100 of 100
shift   slow    8.1703   0.0000   0.1335  0.0000  0.0000        100 of 100
shift   fast    9.1238   0.0000   0.0515  0.0000  0.0000        100 of 100
======  ======  =======  =======  ======  ======  ============  ===========

The worst setup path is a rotator register (u_core.u_rotator.re_cos[28]);
the worst hold end is the twiddle SRAM's A_WEN at the fast corner. The
comparison's bad inputs (`make timing-compare-inputs`) were run on this
build: the limit case of the candidate's script no longer failed, since
the ECO now agrees with sign-off, and was replaced by a late copy of the
ECO's own view (commit 21cf99b, section 6); all 19 cases were then
rejected and the ECO's view passed the 10 ps limit.

4 Everything of 1.3
===============================================================================

The figures that release 1.3 met, on this build:

==================================  ============  ============
figure                              1.3 (033)     1.4
==================================  ============  ============
cells (synthesis)                   30,885        30,885
cell area                           617,072 um2   610,097 um2
utilization as sign-off counts it   52.72%        52.60%
wire length                         2,404,820 um  2,436,114 um
sign-off power                      17.141 mW     17.087 mW
sign-off clock power                4.148 mW      4.218 mW
clock slew at typical               119.8 ps      120.0 ps
IR drop, sign-off                   0.18%         0.23%
IR drop, own map (VDD, VSS)         0.18%, 0.15%  0.25%, 0.16%
decap                               3.037 nF      3.055 nF
port skew hclk, smp_clk (slow)      0.054, 0.312  0.054, 0.312
gated share                         96.5%         96.5%
idle and partial ratio              7.2%, 35.0%   6.9%, 35.2%
DR-11 window difference             0.33%         0.27%
==================================  ============  ============

Every SRAM enable was a write or a read in every workload window. The
IR drop rose by 0.05 points where the moved gates, their roots and the SRAM
roots stand beside the central buffer; it stays far under the 1.6% limit.

5 Hand-off views
===============================================================================

`make handoff THREADS=8` wrote the views in 61 s. Their SPEF is now the
extraction of flow/extract.tcl, the Liberty models each from it scaled for
its corner. SHA256SUMS of build/handoff::

    c8a011eab5f841e6ae916f31cf286386297a7fd82465ea38e32a5fdacce0fb34  gusty_tof.def
    16ac2a08df0ad8e754b4f7e23dd4b0aa9a6e1b50d59fe89c87e85a3d8c82df27  gusty_tof.gds
    c6c40bcbc053c9083b8f70854fe54c753d3886073d3c1656b99550abf18e4a02  gusty_tof.lef
    b6cdf2cd0c4f276e20daebc9dac4ec522434b517ef97e9bc2a877fead09c7bb9  gusty_tof.spef
    ff727deaec4eaeecfa974cea3f28810bfd540516b56576e5a2814c12f1c546bb  gusty_tof.v
    38aeaeb6cc23917b6a144677f7d6be7e75aa1406e014bf220ce232baa266cebf  gusty_tof_func.sdc
    7dd64109261c6f56b37b6f19b4dc8bbed796d687b0653146d37fbef4ab9e124e  gusty_tof_func_fast_1p32V_m40C.lib
    600dbb1ed4e5f37b48e8d722935efda0c0549dc9b9642b9319bf688fda2ec599  gusty_tof_func_slow_1p08V_125C.lib
    3ec083c7ba3f474203036c31bc70170b942c35cb36367b01be53caff01272ba2  gusty_tof_func_typ_1p20V_25C.lib
    fd1c3e5997b01cd6e023f626e6fdaba35beb0fcf724d1162c852dbcbf5ad16be  gusty_tof_shift.sdc
    7a5d50a10bdfc9fc093052d9286358b5081dacf24be402e72dbe8ff317503c1c  gusty_tof_shift_fast_1p32V_m40C.lib
    7b9ab138e39439c078fe119b32015fd7233ef479b32aa1dd18b4a253ed8a4565  gusty_tof_shift_slow_1p08V_125C.lib
    ed2d0d716f2432cdf1d04abb59d74994927b22abe14ba6df6b32b1851f884285  gusty_tof_shift_typ_1p20V_25C.lib
    aa06edb979183cedcd8aa7cd067516feaf54878f34af86e0f38eec7acdd22ec7  decap_cap.txt
    50ac84dad9b41666deec33d45f3d075a545010ac1e4972cc1bf653c74163b7d4  gated_share.txt
    55a9483f2d69302600ee3982defa88782c14cd4801fac2d771ab7121e726c480  ir.txt
    f1ec1fc98bccdc075001390a9046c9da1d1145d6bc2fbfd6f631e1e553318896  ir_VDD.png
    6ab61023cbbc82dc244e16a83b8eaca85dfadcc93f6ce63257ceff0cac7c673e  ir_VSS.png
    ae9f90f76a522d33e398003888e2168836cd02165ac56a281265efa43c3a8c2c  port_skew.txt
    9b9c8d29193c67547c10e30d26a4d0a15bf30ab68e3675ac956f3246c3507b51  power.txt
    c10fbe3cf8381c3ab28ad0c80027f8ead776f4b0ffabb8f9d26a122e2adb9dda  power_kinds.txt
    38af4f613e8b1d5476cd9e9244d78335fd735a4cd239e9a50a7ee1db7ac521b3  scan_chains.txt

6 Continuous integration and later commits
===============================================================================

CI ran through .ci/run with an empty HOME in a fresh clone of 61f2768 and
passed: 6 passed, 0 failed, 550 s (model 4 s, bench 390 s, flow 33 s,
equivalence 46 s with the test clock mux check, early 70 s, floorplan
7 s). `make own-checks-inputs` rejected every bad input on the layout of
run 035's trial 7, the same DEF, among them the new clock-tree cases.

Commit 21cf99b changes the limit case of tests/ownchecks/timing_compare_bad.sh
(section 3); later commits change documents. None changes the build.

7 Not checked
===============================================================================

Partial-load power is 4 uW under 1.3's, the closest of the targets. The
hold slack of +0.051 ns ends 1.5 ps above its target by design, since each
repair stops at its aim. Sign-off's figures of the typical corner were not
compared with the ECO, which times slow and fast only. The scan_clk skew of
1.3 in the first table was measured by the new check on 1.3's routed DEF,
not in run 033.
