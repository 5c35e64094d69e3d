===============================================================================
034 Timing correlation and SRAM inputs of release 1.3, before any change
===============================================================================

The layout is that of run 033 (release 1.3, candidate b0ca64b, built from a
clean checkout), with the sign-off output of that run. Nothing of the flow
had changed. The figures below were taken with scripts/timing_view.tcl,
scripts/timing_compare.py and scripts/sram_inputs.tcl, which were written
for this run, and with single extraction sessions named in section 1.

1 Sign-off's extraction
===============================================================================

Sign-off's own extraction script and log (parasitics/slow_1p08V_125C.tcl
and .log of the run) show one extraction in the open timer's session, which
every corner shares:

=========================  =====================================================
item                       value
=========================  =====================================================
rules                      the kit's OpenRCX pattern rules (IHP_rcx_patterns)
process corner             one, model index 0
cut resistances            Cont 22, Via1 to Via4 20, TopVia1 4.0, TopVia2 2.2 ohm
coupling                   below 0.1 fF grounded, max_merge_res 50 ohm
slow corner                capacitance unit 1.12 pF, resistance unit 1 ohm
fast corner                capacitance unit 0.88 pF, resistance unit 1 ohm
typical corner             capacitance unit 1 pF, resistance unit 1 ohm
=========================  =====================================================

The three SPEF files differ in the capacitance unit alone. Resistance is the
same at every corner. The cut resistances equal the technology LEF's. The
42 nets between the ports and the pad cells are not in them.

The flow's databases carry the platform's RC settings, which set the cut
resistances of Via1 to TopVia2 to a tenth of the LEF's. The ECO's
extraction inherited them: the 1.3 ECO's SPEF totals 1.62 Mohm over all
nets against 6.74 Mohm with the LEF's cuts on the same DEF. The router's own
extraction, with the LEF's cuts restored, matches sign-off's resistance
(median ratio 1.004 over the nets of both) but reads more capacitance: the
median net has 3.5% and the median clock net 10% more than sign-off's. The
router's timer, given sign-off's own SPEF and constraints, reads setup
13.9 ps (func, slow) and 19.9 ps (func, fast) below sign-off's figures, on
the read paths from the SRAMs, while hold agrees within 0.3 ps. The open
timer on the final DEF reproduces all eight of sign-off's slack figures
within 0.05 ps.

2 Flow against sign-off
===============================================================================

The ECO of 1.3 timed its own SPEF, read once for both corners, against the
merged constraints. The table compares that view, and the same SPEF timed
per mode in the open timer, with sign-off's figures of the same layout.
Differences are flow less sign-off in ps, over the union of each view's 100
worst endpoints.

======  ======  ===================  =======  ========  ======  =======  ==========  ==========
mode    corner  view                 setup    d setup   hold    d hold   max setup   max hold
======  ======  ===================  =======  ========  ======  =======  ==========  ==========
func    slow    sign-off             1.0026             0.3280
func    slow    ECO, merged          0.2824   -720.2    0.3287  +0.7     48.1        38.9
func    slow    ECO SPEF, func       1.0411   +38.5     0.3288  +0.8     49.4        39.7
shift   slow    sign-off             1.3440             0.3280
shift   slow    ECO, merged          0.2824   -1061.6   0.3287  +0.7     n/a         38.9
shift   slow    ECO SPEF, shift      1.0175   -326.5    0.3288  +0.8     1979.5      39.7
func    fast    sign-off             3.9574             0.1110
func    fast    ECO, merged          4.3463   +388.9    0.1105  -0.5     n/a         22.9
func    fast    ECO SPEF, func       4.3671   +409.7    0.1151  +4.1     409.7       23.0
shift   fast    sign-off             6.2805             0.0992
shift   fast    ECO, merged          4.3463   -1934.2   0.1105  +11.3    n/a         29.0
shift   fast    ECO SPEF, shift      6.1278   -152.7    0.1106  +11.4    947.6       28.2
======  ======  ===================  =======  ========  ======  =======  ==========  ==========

The merged view's worst setup at the slow corner (+0.282 ns) is rst_n
through the reset synchronizer's bypass into the GATE pin of
u_core.u_cg_seq_rec, bounded by the 8 ns reset limit only while test_mode
is free. Per mode the same layout has +1.03 (func) and +1.02 ns (shift). The
flow's SPEF gives each of the 42 port nets 1.62 pF, which sign-off leaves
out; they make the shift setup gaps on the sample and host ports and the
func fast gap, where the clk port net carries 1.86 pF against 0.24 pF. The
shift fast hold gap of +11.4 ps is mostly the cut resistance: with the
LEF's cuts and sign-off's capacitance factors on the router's extraction,
the four corners and modes come out at 0.9490/0.3282, 1.0026/0.3282,
4.3488/0.1112 and 6.1717/0.0997 ns (setup/hold).

3 SRAM inputs
===============================================================================

Worst slack on each input kind with sign-off's parasitics, func mode, with
the 1,005 hold cells of 1.3 in place, and the kit's hold requirement that
the check used (ns). Shift mode has the same hold figures, and setup of
34 to 38 ns.

======  ==============  ======  ======  ========  ======  ======  ========
macro   input           setup   hold    library   setup   hold    library
                        slow    slow    hold      fast    fast    hold
======  ==============  ======  ======  ========  ======  ======  ========
512x64  A_ADDR          5.192   0.553   0.791     7.137   0.157   0.276
512x64  A_DIN           5.874   0.393   0.945     7.374   0.145   0.374
512x64  A_MEN           4.624   0.617   0.356     6.927   0.172   0.166
512x64  A_WEN           6.451   0.559   0.363     7.683   0.173   0.159
512x64  A_REN           4.852   0.587   0.350     7.012   0.148   0.169
512x64  A_BIST_ADDR     3.788   1.371   0.741     6.774   0.412   0.305
512x64  A_BIST_DIN      3.063   1.310   0.877     6.343   0.462   0.350
512x32  A_ADDR          6.888   0.470   0.785     7.775   0.174   0.322
512x32  A_DIN           6.914   0.407   0.847     7.772   0.162   0.326
512x32  A_MEN           6.553   0.567   0.367     7.630   0.173   0.170
512x32  A_WEN           6.525   0.520   0.290     7.604   0.180   0.155
512x32  A_REN           6.791   0.497   0.397     7.710   0.174   0.170
512x32  A_BIST_ADDR     4.863   0.524   0.800     7.124   0.154   0.317
512x32  A_BIST_DIN      3.740   0.508   0.754     6.555   0.148   0.317
256x32  A_ADDR          7.057   0.496   0.774     7.811   0.167   0.316
256x32  A_DIN           7.081   0.412   0.832     7.774   0.180   0.339
256x32  A_MEN           6.645   0.554   0.351     7.651   0.195   0.171
256x32  A_WEN           6.598   0.612   0.365     7.641   0.210   0.169
256x32  A_REN           6.952   0.531   0.365     7.784   0.198   0.161
======  ==============  ======  ======  ========  ======  ======  ========

A_BM, A_BIST_BM and A_BIST_EN are not timed (tied or static). The read
paths from A_DOUT have setup slack of 0.989, 1.088 and 2.353 ns at the slow
corner (512x64, 512x32, 256x32) and 5.695, 5.725 and 6.212 ns at the fast
one. The router's timer reads the first 14 ps below sign-off's +1.003 ns
(section 1).

4 Clock insertion
===============================================================================

Late rise arrival at the clock pins, func mode, with sign-off's parasitics
(ns). The offset is the median of clk's 3,947 flop clock pins less the pin.

=================================  ======  ======  ======  ======
pin                                slow    offset  fast    offset
=================================  ======  ======  ======  ======
median of clk's flops              2.300           0.962
SRAM A_CLK and A_BIST_CLK          2.232   +0.068  0.919   +0.044
                                   to      to      to      to
                                   2.356   -0.056  0.976   -0.014
u_cg_bufs CLK                      1.218   1.081   0.526   0.436
u_cg_bufs GCLK                     1.412   0.887   0.607   0.355
u_cg_accs CLK                      1.233   1.067   0.516   0.446
u_cg_accs GCLK                     1.489   0.811   0.621   0.342
u_cg_twiddle CLK                   1.530   0.770   0.641   0.322
u_cg_twiddle GCLK                  1.794   0.505   0.750   0.212
=================================  ======  ======  ======  ======

The SRAM clock pins' slew is 0.061 to 0.087 ns slow and 0.025 to 0.035 ns
fast. The flops behind each gate have their median 1.115 (bufs), 1.066
(accs) and 0.712 ns (twiddle) after the gate's CLK pin at the slow corner,
and 0.444, 0.430 and 0.294 ns at the fast one, a ratio of 0.40 to 0.41.

The enables of the three gates (GATE pin) have setup slack of 6.165, 5.785
and 6.549 ns slow and 7.597, 7.445 and 7.734 ns fast (bufs, accs, twiddle),
and hold slack of 1.88, 2.19 and 1.55 ns slow. Their test enables (SCE) are
held by case analysis and not timed.

5 Not checked
===============================================================================

The attribution of the flow's differences to the port nets and the cut
resistance rests on single traced paths and the extra extractions of
section 2, not on every endpoint. The hold cells of 1.3 by endpoint kind are
those of run 033 and were not counted again.
