===============================================================================
006 Scan layout routed, repaired on extracted wires and streamed
===============================================================================

The whole flow ran from the working tree of commit 5442669, with scan, by
`make gds finish THREADS=8 BUILD=build/backend`: synthesis, floorplan, scan
swap, placement, scan stitch, clock trees, global and detailed route, the
new ECO stage, fill cells, the GDS merge with the kit's seal ring, and
density fill. Sign-off ran its timing and layout groups on the result with a
copy of the configuration that points at build/backend.

After detailed routing, timing on extracted wires held a hold miss that the
estimates before it had not shown. The worst ends are the falling-edge
sample registers behind the smp_data pads, whose clock arrives through the
pad, the test clock mux and a tree of 12 levels:

    smp_data[0] -> u_core.u_smp_port.q_sample[0]$_DFF_N_   slow   -0.597
    smp_data[1] -> u_core.u_smp_port.q_sample[1]$_DFF_N_   slow   -0.534

The ECO stage found these 14 ends, put 241 delay and buffer cells on them,
routed the changed nets again and extracted once more. The router then left
the same 128 Metal4 shorts as in run 005, and nothing else.

===========================  ==============  ==============  ==============
figure                       global route    routed          after ECO
===========================  ==============  ==============  ==============
setup WNS ns (estimate)      +0.822          +0.633          +0.633
hold WNS ns (estimate)       +0.102          -0.597          +0.074
overflow                     0               n/a             n/a
router violations            n/a             128             128
===========================  ==============  ==============  ==============

Sign-off agreed: setup +0.848 ns (func, slow), hold +0.090 ns (func and
shift, fast), and slack, electrical, clocks, constraints, power and IR drop
passed. The standard cells take 645,271 um2 and utilization is 54.0%. Power
is 24.9 mW and the IR drop 0.24%. The only failure is the VDD to VSS short
between macro rows A2 and B1 (run 007).

The GDS merge streamed every cell from the kit's layouts (a cell without one
stops the merge). The kit's seal ring was added around the 2,640 um die, and
density fill inside it. The fill's own density estimate is in the next
table; it counts abutting cells twice where they overlap, so it reads a
little high.

==========  ========  ==========  ========
layer       density   layer       density
==========  ========  ==========  ========
Activ       43.7%     Metal3      49.3%
GatPoly     25.9%     Metal4      49.3%
Metal1      46.3%     Metal5      47.1%
Metal2      36.5%     TopMetal1   50.2%
==========  ========  ==========  ========

TopMetal2 reads 42.9%. Metal2 is the tightest layer against the kit's 35%,
because the signal wires over the rows leave gaps of a few tracks only. The
fill of this run kept later metals clear of the wires of earlier ones too,
through a region that it grew in place. The script now lays each pattern in
a process of its own, which ends that and takes 5.5 minutes in place of 8.5.
DRC and LVS were not run on this GDS.
