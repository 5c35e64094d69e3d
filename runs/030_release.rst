===============================================================================
030 Release run of 1.2
===============================================================================

Commit 04a0bc9 is the release candidate of 1.2. Against release 1.1 it adds
the register-level clock gates and the planned clock tree of runs 028 and
029, the own checks of the clock trees and the gates, the power report with
the wires, the IR map with the LEF's resistances (run 027) and the renewed
runs/signoff.csv. The RTL is that of 1.1, and the testbench and its cases are
those of 1.0 and equal the locked copies. The commit was cloned into an
empty folder, built with `make gds THREADS=8` and signed off with `make
signoff THREADS=8`; runs/signoff.csv was committed while the clone built, and
the clone was brought to 04a0bc9 before sign-off began. No build input
changed with it. The release bars ran as a second sign-off on the same build
with `signoff run signoff/gusty_tof.toml --release -j 6 --out
build/signoff/release` (75 minutes). `make handoff THREADS=8` then wrote the
hand-off views from the same database. The routed DEF is byte for byte that
of run 029 (SHA-256 191d4b0037bb3614...).

1 Verdicts
===============================================================================

The release bars print this verdict::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          26 of 26 items passed, 1874 s
    FAIL  mutants      1 of 2 items passed, 3415 s
    PASS  drc          3 of 3 items passed, 4492 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 12 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL gusty_tof (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels

The ordinary verdict of the same build differs only in that mutants is open,
since its row is on the pending list::

    OPEN  mutants      1 of 2 items passed, 3734 s
    PASS  drc          3 of 3 items passed, 4979 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 10 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN gusty_tof (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, levels

Its DRC ran the kit's extra rules too. Both DRC runs passed with decap in the
rows and left out only the 981 Pad.fR markers where a bond pad meets its I/O
cell, as in 1.0 and 1.1, and LVS passed. The mutants check drew the set of release 1.1 and
caught 24 of 30 over all modules (3 more proved equivalent) and 15 of 20 in
control logic (5 equivalent), as in run 025. The whole run took 83 minutes to
the verdict.

2 Figures against release 1.1
===============================================================================

The table compares the figures of this run with those of run 025. Power
without wires is the method of run 025; with wires is the power report of
this release (spec section 5.5), and its 1.1 column comes from run 029.

=================================  ============  ============
figure                             run 025       run 030
=================================  ============  ============
setup, func, slow corner           +0.984 ns     +0.984 ns
hold, fast corner                  +0.059 ns     +0.095 ns
cells                              35,333        30,885
cells less buffers and ties        33,024        29,309
flops                              4,652         4,652
gated share                        96.5%         96.5%
flops behind inferred gates        0             2,080
cell area                          644,214 um2   618,860 um2
wire length                        2,443,405 um  2,415,900 um
sign-off power, workload run       20.91 mW      17.18 mW
full load, without wires           16.110 mW     12.305 mW
partial load, without wires        5.950 mW      4.380 mW
idle, without wires                1.036 mW      0.917 mW
full load, with wires              18.517 mW     14.581 mW
partial load, with wires           6.785 mW      5.166 mW
idle, with wires                   1.255 mW      1.116 mW
idle / full, with wires            6.8%          7.7%
partial / full, with wires         36.6%         35.4%
DR-11 windows                      0.65%         0.30%
clk skew at flops, slow corner     0.212 ns      0.616 ns
static IR drop (sign-off)          0.22%         0.18%
on-die decoupling                  2.950 nF      3.033 nF
coverage, lines / branches         99.3 / 98.4%  99.3 / 98.4%
mutants, all / control             24 / 15       24 / 15
symbol time                        5,722         5,722
=================================  ============  ============

The partial-load target of at most 5.06 mW and the full-load target of at
most 15.30 mW, both set against run 025's figures, are met with 4.380 and
12.305 mW, and idle does not rise. Counted with the wires, partial load is
23.9% and full load 21.3% below release 1.1. Hold at the fast corner rose to
+0.095 ns, on a scan link between two FFT flops in shift mode
(buf_wdata[157] to the SCD pin of buf_wdata[168]); in functional mode it is
+0.100 ns into the A_ADDR pins of u_acc_up_b1. The hold repair after the tree
and after routing holds both.

The project's own checks ran in `make signoff` after sign-off, on the same
layout, and all passed (power with the wires)::

    PASS  gated_share  96.5% of 4652 flops behind u_core.u_cg_* (at least 90%), 2080 of them also behind an inferred gate
    PASS  hclk       slow  0.066 ns from the mean of 1.849 ns (at most 0.600 ns)
    PASS  smp_clk    slow  0.313 ns from the mean of 2.314 ns (at most 2.308 ns)
    PASS  idle_ratio       idle is 7.7% of full load (at most 15%)
    PASS  partial_ratio    partial load is 35.4% of full load (at most 45%)
    PASS  partial_offsets  partial load at two window offsets differs by 0.30% (at most 2%)
    PASS  sram_access      every enable of every SRAM in every window is a write or a read
    PASS  clk      skew 0.616 ns, at most 0.70 ns
    PASS  clock_tree  3 clocks within their skew bounds and 8 loads a net
    PASS  ir_VDD          0.184% of 1.2 V (at most 1.6%)
    PASS  ir_VSS          0.183% of 1.2 V (at most 1.6%)
    PASS  decap_cap  2 cells within 1 fF to 1 pF, leakage and C/Cox in band
    PASS  scan_shift  8 chains traced and shifted
    4 proofs, all as expected
    4 of 4 narrowed enables caught

The port skew and the IR map now read the extracted wires (commit 047eb56),
so their figures are not comparable with run 025's (hclk 0.048 ns and
smp_clk 0.457 ns there, timed without wires). Every inferred gate passed the
reset check of synthesis (436 of 436), and sign-off's gate-level runs from
random starts passed (gatesim, 24 of 24).

CI ran through .ci/run with an empty HOME in a fresh clone of 4e06e78 (this
candidate with CI's equivalence in two proofs and one more bad-input case):
6 passed in 610 s.

3 Candidates for a later release
===============================================================================

`make gate-banks` on this layout lists 45 banks whose clocked share exceeds
their flops' toggle rate by more than 0.3: ten unit-level banks of 1,527
flops (4.44 mW at full load, the rotator's 359 flops the largest at
1.03 mW) and 35 inferred FFT banks of 167 flops (0.59 mW). Its rule also
catches busy banks that load fresh data, so each needs a look at the RTL
before an enable is narrowed, and that needs a testbench that is not locked.

4 Hand-off
===============================================================================

`make handoff THREADS=8` wrote the views from the database of this run. Their
SHA-256 sums::

    347e6d2be10d31659bf71656873c41e53dcf2176aedb19a684d1b544354a51eb  decap_cap.txt
    50ac84dad9b41666deec33d45f3d075a545010ac1e4972cc1bf653c74163b7d4  gated_share.txt
    191d4b0037bb36148d12812422deceb42a4e691a2f267c00c39065862115e1d5  gusty_tof.def
    09bba8de2baab3441bae695b59c679f5e9341dd848cf92f2c1027dd67d0f6779  gusty_tof.gds
    c6c40bcbc053c9083b8f70854fe54c753d3886073d3c1656b99550abf18e4a02  gusty_tof.lef
    5188ebd79f3f5ddedff77237ad3d35809e930d3e9ef0aa40eecd095081acbee0  gusty_tof.spef
    42f03e8b3aa9c03648e4e5ce9d2bed411628c1726c25b98d126e48ddd025e86c  gusty_tof.v
    38aeaeb6cc23917b6a144677f7d6be7e75aa1406e014bf220ce232baa266cebf  gusty_tof_func.sdc
    793137a892d86f1061faa1bc8aeaccebda8d8a2323602aedc10de9012d5397b1  gusty_tof_func_fast_1p32V_m40C.lib
    e1204bb60b5f5ed9c0a1bf203dbce75cfe3c9e669d21eb67beb0aaf33389f397  gusty_tof_func_slow_1p08V_125C.lib
    5685bfb00b169704361a965b860d74d2ec315c2627513e13faedf59e4a441e9e  gusty_tof_func_typ_1p20V_25C.lib
    fd1c3e5997b01cd6e023f626e6fdaba35beb0fcf724d1162c852dbcbf5ad16be  gusty_tof_shift.sdc
    a83227042744d3fa9189df1d30b71fe2917a0fa6548a13f6b15d0c0f77f4f1e9  gusty_tof_shift_fast_1p32V_m40C.lib
    b2d065be295dd521a6ad4bb4883c6f1e9f7f5271832365bf7fa8880b489b39ba  gusty_tof_shift_slow_1p08V_125C.lib
    58dbef8464ca6e67d991f8fed4ee0c5251a798580d5503f2d528735f05e5109d  gusty_tof_shift_typ_1p20V_25C.lib
    06949c4b858aaa42e02a8095b0099d77013df5759cd8f36ab3b7500dccba04d1  ir.txt
    15a28b54c7c7fafd337452dc1756fc067f028e3f2acceb9954eca79e9b9179fe  ir_VDD.png
    ba172f4b0c687a097d874c6acdf3bb167baced1f354c5e9bf4b5ac264143b1c5  ir_VSS.png
    942fead28401f7e37b6467d711760f5c3e5ff79e317daaba33c593211ce56160  port_skew.txt
    91381ba239e9304ece37e2f61245b2bb6b2ef324193eb0ea1858156aa37989cc  power.txt
    5f35f9a2fce0c5a223a15f95d071a5b80da2d72fa9927622355fddf0a7aea976  power_kinds.txt
    38af4f613e8b1d5476cd9e9244d78335fd735a4cd239e9a50a7ee1db7ac521b3  scan_chains.txt

The picture doc/layout.png was drawn from the layout of this run.

5 Not checked here
===============================================================================

The kit's extra DRC rules ran in the ordinary verdict only, as in run 025.
The mutant survivors are listed in signoff/pending. The bench is locked for
this release, so none was answered by a new test. CI's equivalence compares
neither of its netlists with the RTL's test clock muxes (tools/README.rst).
