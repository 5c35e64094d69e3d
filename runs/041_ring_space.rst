===============================================================================
041 TopMetal2 space beside the supply ring rails (TM2.bR)
===============================================================================

The GDS of commit bcafdd2 broke the kit's recommended rule TM2.bR at two
places, (1320.24, 414.42) and (1320.24, 2224.02), which sign-off's DRC had
passed (run 040, drc 3 of 3). The rule asks for 5.0 um of space beside a
TopMetal2 line wider than 5.0 um where the two run side by side for more
than 50 um. This run finds the cause, adds a check of the rule, tries two
ring layouts and signs off the second from synthesis in a clean clone.

1 The markers
===============================================================================

Both places lie midway between the two 10 um rails of the core supply
ring, which flow/pdn.tcl drew 3 um apart. Along the south and north sides
the rails are TopMetal2 (on the east and west they are TopMetal1), and
they run side by side for 1,898 um.

Commit bcafdd2 was built again from synthesis into the same final DEF as
run 040 (SHA-256 cbdfa9fd38df8a8b...). On its GDS:

- The kit's TopMetal2 table, run alone through the kit's DRC runner with
  its recommended rules on (the log shows "RECOMMENDED enabled: true" and
  "Executing rule TM2.bR"), gave no marker. Nor did it for two 10 um
  rails 3 um apart in a GDS of their own. The rule is a separation check
  between TopMetal2 and its lines over 5 um wide; run shielded, as the
  deck runs it, it marks nothing there, and run unshielded it marks the
  gap.
- The new own check `make wide-space` (scripts/wide_space.py) measures
  every pair of facing TopMetal2 edges unshielded against the wide lines.
  It gave exactly the two markers above::

      TM2.bR  space 3.00 um at (1320.24, 414.42), run 1898.00 um
      TM2.bR  space 3.00 um at (1320.24, 2224.02), run 1898.00 um
      FAIL  wide_space  2 markers of TM2.bR: less than 5.0 um beside a wide line

It runs in `make own-checks`, its report goes into the hand-off, and `make
own-checks-inputs` rejects a missing GDS, the two rails 3 um apart
(tests/ownchecks/wide_rails.py draws them) and a GDS without the chip's
top cell.

2 Trial A: both ring layers 5 um apart
===============================================================================

Commit 449137d set the space of both ring layers to 5 um. Cloned into an
empty folder and built from synthesis with `make signoff THREADS=8
SIGNOFF_ARGS=--record`, it ended SIGNOFF OPEN on mutants alone (28 passed,
drc 3 of 3), and `make wide-space` passed. But the placement was not run
040's: the outer TopMetal1 rails moved out by 2 um with the via stacks
from the Metal1 rails, which block Metal2 to Metal5 beside the core, and
global placement's routing estimate reads them. The floorplans differed
in their TopMetal1 and TopMetal2 shapes alone; after global placement the
components differed.

On that layout three own targets that run 040 met were missed:

=================================  ===================  ===================
figure                             run 040              trial A
=================================  ===================  ===================
setup, func slow (sign-off)        +1.516 ns            +1.528 ns
hold, worst (sign-off)             +0.051 ns            +0.051 ns
SRAM clock pins on schedule        22 of 22             20 of 22 (u_buf1_b0
                                                        at 0.736 ns against
                                                        0.620 ns, slow)
full-load power, with wires        14.479 mW            14.573 mW (target
                                                        14.540)
partial-load power, with wires     5.082 mW             5.113 mW (target
                                                        5.096)
idle power, with wires             1.030 mW             1.024 mW
rst_n window, slow                 3.518 ns             3.656 ns (limit 4.0)
smp_rst_n window, slow             2.244 ns             2.468 ns (limit 2.5)
=================================  ===================  ===================

Trial A is not kept.

3 Kept: the TopMetal2 rails alone 5 um apart
===============================================================================

TM2.bR concerns TopMetal2 alone, and TopMetal1 has no such rule, so
commit 5235f35 keeps the TopMetal1 rails 3 um apart and sets 5 um for the
TopMetal2 rails only (`-spacings {3.0 5.0}`). In the working build the
floorplan's shapes on Metal1 to Metal5 were, shape for shape, those of the
rebuild of bcafdd2 (section 1), and so were the placed components. Commit 5235f35 was then
cloned into an empty folder and built from synthesis with `make signoff
THREADS=8 SIGNOFF_ARGS=--record` (3,022 s). The final DEF (SHA-256
6045b56332d74a28...) holds run 040's components, nets and pins; only its
special nets differ. The verdict::

    PASS  bench        18 of 18 items passed, 111 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  lvs          26 of 26 items passed, 995 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  gatesim      24 of 24 items passed, 1422 s
    OPEN  mutants      1 of 2 items passed, 1776 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved
            equivalent)
    PASS  drc          3 of 3 items passed, 2200 s
    SIGNOFF OPEN gusty_tof (not signed off): 28 passed; open: mutants; not
      applicable: lock, frozen, rebuilt, levels, record

Every figure is run 040's: setup +1.516 ns and hold +0.051 ns, the ECO's
figures to the digit in both modes and corners, power 14.479, 5.082 and
1.030 mW with wires, all 22 SRAM clock pins on schedule, the reset windows
(3.518 and 2.244 ns slow), IR drop 0.18% (own map 0.19% VDD, 0.16% VSS).
runs/signoff.csv was written unchanged. Every own check that `make signoff`
runs passed: the timing comparison, the own checks with `make wide-space`
among them (``PASS  wide_space  no TopMetal2 space under 5.0 um beside the
173 wide polygons``), the scan shift of all 8 chains, the mutant proofs, the
gate assertions and the BIST fault run. The kit's TopMetal2 table, run
alone with its recommended rules on, gave no marker on this GDS either.

On the same build, `make own-checks-inputs` rejected all 51 bad inputs,
the three of the wide-space check among them, and sign-off was run again
with `--only design,size,bench,placement,routing,slack,power,constrained,
exceptions,record` in a folder of its own: ``PASS  record  19 of 19 items
passed``. `make handoff` wrote the hand-off views from this run's
database, wide_space.txt among the reports. CI ran through .ci/run with
an empty HOME in a fresh clone of c2376da and passed (6 passed, 333 s).

4 Not run
===============================================================================

The kit's whole deck with its recommended rules on was not run on the
chip; only its TopMetal2 table was. `make wide-space` covers TM2.bR alone,
and no other rule of the kit was measured unshielded.
