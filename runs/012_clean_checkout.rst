===============================================================================
012 Whole sign-off run from a clean checkout
===============================================================================

Commit eefc814 was cloned into an empty folder and built with
`make signoff THREADS=8`, with no build folder from earlier runs. The clone
took 7 minutes to the GDS and picture, and sign-off 63 minutes, nearly all of
it DRC, which runs beside the other checks. The own checks and the scan shift
took another 6 minutes.

The chip rebuilt to the same figures as run 011, which was made from a
working tree, so the flow repeats exactly with pinned threads:

    routed: setup 0.239 ns, hold -0.642 ns
    after repair: setup 0.235 ns, hold 0.108 ns
    SIGNOFF OPEN gusty_tof (not signed off): 28 passed; open: mutants, record

The crossings check passed with the narrowed reset entry of eefc814. Sign-off
figures are given in the next table.

=================================  ===================
figure                             value
=================================  ===================
setup slack, func, slow            +1.092 ns
hold slack, fast, both modes       +0.102 ns
synthesized cells                  35,649
cells less buffers and ties        33,028
core                               1,860.00 x 1,776.60 um
utilization as sign-off counts     53.72%
router violations                  0
DRC markers, density on            0
LVS                                26 of 26 items
power, typical                     21.13 mW
IR drop                            0.22%
lines, branches covered            99.2%, 98.3%
mutants, all modules               22 of 30 (73.3%)
mutants, control                   17 of 20 (85%)
=================================  ===================

The open checks were mutants (on the pending list) and record, since
runs/signoff.csv did not exist yet.

The own checks that ran after sign-off gave the results below.

    PASS  gated_share  93.7% of 4652 flops behind u_core.u_cg_* (at least 90%)
    FAIL  port_skew  hclk reaches no clock pin of u_core.u_accum.stage_row[2][2]$_DFF_P_ at slow
    PASS  idle_ratio       idle is 10.3% of full load (at most 15%)
    PASS  partial_ratio    partial load is 39.5% of full load (at most 45%)
    FAIL  partial_offsets  partial load at two window offsets differs by 4.94% (at most 2%)
    PASS  ir_VDD          0.282% of 1.2 V (at most 1.6%)
    SCAN SHIFT FAIL: 1 trace problems, simulation passed

All three failures lay in the checks, not in the chip. The port skew script
traced hin_data into the scan chains' first flops on `clk`, and the scan
shift counted an antenna diode on the scan_en tree as a wrong load. Both
scripts were mended in d80aab6 and then passed on this layout: hclk ports
0.124 ns from their mean at the slow corner (window 0.600 ns), smp_clk
0.321 ns (window 2.308 ns), and 8 of 8 chains shifted. The power windows of
the partial-load bench run reached past the end of its last exchange. The
partial case now has two pairs an exchange and the windows start after the
second exchange's first symbol. The power report on this layout with that
bench gave 0.57% between the two offsets, idle 10.2% and partial load 40.9%.

The floorplan derived the core from the netlist at every run. It rounded up to
470 rows, and doc/spec.rst had given 469. The outline is now fixed at 470
rows in the floorplan, which builds the same core as this run.
