===============================================================================
008 Continuous integration, first full run
===============================================================================

The CI run was made as `bash .ci/run` under `env -i` with an empty HOME and
no standard input, in a fresh clone of commit ff0e65e with the CI files laid
on top (.ci/run, scripts/check_placed.tcl, tools/equiv.sh,
tools/equiv_synth.tcl and the Makefile's CI section), and with a read-only
copy of the shared folder beside the clone. Other jobs loaded the machine
(load 10 to 20) throughout. The run stopped at its second step, as it must,
so the later steps were then run in the same clone by
`make ci CI_STEPS="flow equivalence early floorplan"` and after the flow's
failure by `make ci CI_STEPS="equivalence early floorplan"`.

The result of each step is given in the next table.

===========  =======  ======  ================================================
step         result   time s  detail
===========  =======  ======  ================================================
model        pass     5       64 tests
bench        FAIL     369     lock, design and bench pass (bench 70 s),
                              mutants 76.7% of 30 caught, 85% required
flow         FAIL     36      6 supply pins of the scan lockup cells open
equivalence  pass     37      placed netlist proved equal to the RTL
early        pass     61      SIGNOFF PARTIAL, lock, sdc, constrained and
                              exceptions pass
floorplan    pass     7       36 rules pass on the globally placed DEF
total                 515     about 8.6 minutes, within the 20 minute aim
===========  =======  ======  ================================================

Mutants. 23 of the 30 mutants over all modules were caught (4 more are
equivalent). The survivors named by sign-off include:

    note: survivor 0 (all): rtl/accum.sv:110: u_core.u_accum.stage_valid[3] stuck at 1 ...
    note: survivor 8 (all): rtl/sync_2ff.sv:17: u_core.u_sync_link_up_clk.q is never reset
    note: survivor 24 (all): rtl/pkt_ctrl.sv:190: '!byte_first' inverted ...

Scan lockup supplies. The stitch after global placement adds the lockup
latches and their tie cell after the floorplan has connected the supply
pins, so their VDD and VSS pins stay on no net:

    FAIL  supply pins              6 of 78037 off a supply net scan_lockup_tie/VDD scan_lockup_tie/VSS scan_lockup_0/VDD ...

A `global_connect` after the stitch joins them. Applied by hand to the
placed layout of the working tree, it gave the result in the next table. The
fix belongs at the end of flow/scan_stitch.tcl and is not yet made.

=========================  ======================  ======================
check                      as stitched             after global_connect
=========================  ======================  ======================
supply pins off a net      6 of 77,575             0 of 77,575
check_placed.tcl           15 passed, 1 failed     16 passed, 0 failed
=========================  ======================  ======================

Equivalence. The checker takes every cell marked as a pad for a box with a
free output, so the held scan_en stopped at its pad, and the first proof of
the scan netlist failed at 4,611 points, the eight hout_data pins among
them. A copy of the pad Liberty without the pad marks gives the pads their
logic, and the proof then passes with the 11 SRAMs as the only boxes. With
scan in, test_mode is held low as well, because the chains reach hout_data
only in test mode. Without the synthesis stages as hints, the proof of the
netlist before scan was still open after 20 minutes.

Each new check was shown to fail on a bad input, as listed in the next table.

=======================  ==============================================  ==============================
check                    bad input                                       result
=======================  ==============================================  ==============================
constraint names         flow.sdc with smp_trigger and u_clk_mux.u_mx    FAIL, both patterns named
unconstrained endpoints  flow.sdc without the output delay of            FAIL, 1 unconstrained endpoint
                         hout_valid
macro legality           u_buf0_b1 moved onto u_buf0_b0, left movable    FAIL, overlap, grid, status
supplies                 VDDARRAY! of u_twiddle cut, its Metal5 straps   FAIL, supply pins and VDD grid
                         removed
equivalence              hout_valid pad fed from hin_ready's net         not equivalent, exit 1
equivalence              one nand2 replaced by a nor2                    no answer after 13 min, exit 2
=======================  ==============================================  ==============================

Unchecked: the whole run was not made as one call past the bench step, and
its time was measured on a loaded machine. The flow was checked at global
placement only.
