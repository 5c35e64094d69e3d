===============================================================================
011 Whole sign-off run of the committed flow
===============================================================================

The whole run was repeated on the working tree of commit 3d9b57a, which holds
the macro gaps of run 007 in flow/macros.tcl, the gated sequencer counters
and the packet gate. It ran as `make signoff THREADS=8 SIGNOFF_JOBS=8` in a
copy of the work tree that links every file of the repository, so that the
build folder of the repository was left alone. The router's own options now
come from tools/tools.mk (`LAYOUT_OPTIONS`), and the sign-off command keeps a
recipe line of its own, because make runs a line that calls $(MAKE) even
under -n and a preview had started it.

The layout needed the ECO round for hold only. The worst ends were again the
falling-edge sample registers behind the smp_data pads:

    routed: setup 0.239 ns, hold -0.642 ns
    after repair: setup 0.235 ns, hold 0.108 ns

Sign-off timing per mode and corner is given in the next table, in ns.

======  ===============  ===========  ==========
mode    corner           setup WNS    hold WNS
======  ===============  ===========  ==========
func    slow_1p08V_125C  +1.092       +0.344
func    typ_1p20V_25C    +3.782       +0.205
func    fast_1p32V_m40C  +3.921       +0.102
shift   slow_1p08V_125C  +1.942       +0.336
shift   typ_1p20V_25C    +4.955       +0.197
shift   fast_1p32V_m40C  +6.580       +0.102
======  ===============  ===========  ==========

TNS is 0 in every mode and corner. The worst setup path is the read path
from u_core.u_acc_dn_b1.u_macro/A_DOUT[63], and the worst hold path ends at
u_core.u_acc_up_b0.u_macro/A_DIN[12].

Placement, macros, grid, routing (0 router violations), antenna, power
(21.1 mW), IR drop (0.22%), timing, clocks (clock slew 61.8 ps at typical),
electrical, DRC (0 markers with density) and LVS (26 items) passed. The
standard cells take 646,941 um2 and utilization is 53.7%. The run ended
SIGNOFF FAIL on crossings alone: the entry for the reset synchronizers
`u_core.u_rst_clk.stages*` matches no crossing that an earlier entry has not
taken. Mutants (73.3% against 85%) and the record row stay open.

Of the own checks after it, gated share, both X checks, the idle and partial
power ratios and the IR map passed. The port skew script failed, because it
finds no hclk clock pin at u_core.u_accum.stage_row[2][2], a clk register,
while sign-off's own clocks check passed. The partial-load offsets differ by
4.94% against 2%. The scan shift compared all 8 chains and passed, yet its
make target returned an error.

The routed power report of the own checks, at the typical corner, is
summarized in the next table, in mW of standard-cell power.

==============  ======  ========
window          power   of full
==============  ======  ========
full load       16.058  100%
partial load    6.350   39.5%
partial, early  6.664   41.5%
idle            1.658   10.3%
==============  ======  ========

Idle and partial load now meet their limits on the routed layout. The
reset crossing entry was narrowed afterwards to the one synchronizer it
names (`to = u_core.u_rst_core_hclk.stages*`), and crossings alone, run again
on this run's layout, passed. The port skew script and the scan shift's make
target were not mended here.
