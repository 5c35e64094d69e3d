===============================================================================
gusty-tof design review
===============================================================================

The architecture was reviewed before design work began, against the
requirements alone, by working concrete cases through it. A second review of
the plan followed. Every finding below changed the plan or the specification,
and each is covered by a test or a run. The severity is serious where the
chip would give a wrong result or miss a target, and minor otherwise.

1 First review
===============================================================================

The findings of the first review are listed in the next table.

=====  ===================================  ========  ==============================  ===============================
item   failing case                         severity  fix                             covered by
=====  ===================================  ========  ==============================  ===============================
DR-1   bins k and k + 512 of a last-stage   serious   accumulator banks split on      bench run workload, with the
       butterfly have the same parity, so             bin bit 9, so each butterfly    accumulator's alternation and
       parity banks need two reads and                sends one bin to each bank      five-cycle assertions, and
       two writes of one bank in two                                                  FIGURE symbol_cycles at most
       cycles, and stage 9 doubles to                                                 6,500
       7,031 cycles a symbol
DR-2   a clipped sample at 45 degrees       serious   the mixer keeps one guard bit   bench run clipped against the
       gives 2,895 + j0, which wraps a                (shift of DATA_WIDTH - 13), so  model, and the model's wrap
       16-bit part placed at full scale,              halving stages never wrap       flag (model test of a clipped
       and halving stages do not help                                                 and an unguarded input)
DR-3   BIST leaves the twiddles at zero,    serious   twiddles-valid bit, cleared by  bench run bist: load, BIST,
       and a later exchange gives a wrong             BIST and core reset; START      START refused, reload, START
       result with no error; BIST during              refused while it is clear;      matched; BIST right after the
       a peak run corrupts it                         BIST refused until the result   last symbol refused
                                                      is queued
DR-4   a core reset in mid-packet, or a     serious   framing in the hclk domain;     bench runs reset_core and
       host link reset alone, leaves the              whole packets buffered before   reset_host with hout_ready
       host out of step with the framing              hout_valid; cut input packets   throttled and a packet parser
                                                      discarded; STATUS RESET first   on both links
DR-5   clock gates of the smp_clk and hclk  serious   enables synchronized in their   signoff crossings in func, and
       units take enables from clk, can               own domain; counter, trigger    bench run trigger: a packet in
       clip pulses, and a closed gate                 detector and FIFO pointers on   idle, a trigger before START;
       stops the timestamp and the input              ungated clocks; the input       a_input_gate_open in every
       framer                                         framer's gate (1.1) opens from  bench run
                                                      its own hclk pad registers
DR-6   shifting through a reset             serious   reset_sync passes the pin in    the scan shift simulation with
       synchronizer resets the chip                   test mode; resets held in       a 0011 pattern through every
                                                      shift                           chain, passing at placement
                                                                                      (run 003)
DR-7   with scan_en held in shift, no       serious   shift holds only test_mode and  signoff timing in shift at the
       capture path between clock trees               the resets; scan_en is timed    fast corner, met with +0.090 ns
       is ever timed                                  as a scan_clk input             of hold (run 006)
DR-8   26 south pads do not fit a 2.5 mm    serious   pads rebalanced to at most 23   the floorplan step placing all
       die                                            a side                          72 pads and the floorplan check
                                                                                      of pad sides
DR-9   a square core at 53% is narrower     serious   core at least 1,860 um wide,    the floorplan check of
       than row A1 with its corridor, and             height from 53% counted as      utilization, keep-out and
       the utilization definitions differ             signoff counts it               macros, and the flow through
                                                                                      global placement
DR-10  ungated flops may exceed 10%         serious   register file behind its own    gated-flop share counted from
                                                      gate; share counted from the    the first synthesized netlist:
                                                      first synthesis                 91.0% (run 001)
DR-11  power windows from a symbol          minor     windows start at a symbol's     partial-load power at two
       boundary overstate partial load                last accumulator write          window offsets, one exchange
                                                                                      apart: 0.55% against 2%
                                                                                      (run 015; 4.94% in run 012,
                                                                                      whose window ran past the
                                                                                      last exchange)
=====  ===================================  ========  ==============================  ===============================

2 Second review
===============================================================================

The cases of the second review are listed in the next table.

=====  ===================================  ========  ==============================  ===============================
item   failing case                         severity  fix                             covered by
=====  ===================================  ========  ==============================  ===============================
R2-1   at a carrier offset of 0.25 bin the  serious   the rotator turns symbol m by   bench run offset against the
       dechirped peak turns 90 degrees a              m F, and the peak unit runs     model, and the model test that
       symbol, so four up symbols add to              after every pair so that F is   the sum cancels without the m F
       zero and the estimates never lock              known from the second pair on   term and adds up with it
R2-2   the capture window opened when the   serious   capture starts at the sample    bench run trigger, with START
       start packet happened to arrive,               counted TRIG + capture delay,   at different times against the
       so the delay moved with the                    and every sample carries its    same trigger
       packet's arrival                               count through the sample FIFO
R2-3   in continuous exchanges the next     serious   the sequencer keeps each        bench run workload: both
       trigger overwrote the timestamp                exchange's trigger count with   RESULT packets of continuous
       before the result was built                    it until its result is queued   exchanges compared
R2-4   hrst_n alone clears the framing,     serious   hrst_n aborts the packet in     bench run reset_host, with the
       and a host that continues its                  progress both ways and the      packet parser on both links
       packet is read out of step                     host restarts its framing
=====  ===================================  ========  ==============================  ===============================

3 Review of the release 1.1 plan
===============================================================================

The plan for the first release after 1.0 first held spare cells, a revision
register and a metal-only change besides the power work. Its review found the
cases listed in the next table. The plan dropped the spare cells, the revision
register and the metal-only change, so four findings need no fix of their own.

=====  ===================================  ========  ==============================  ===============================
item   failing case                         severity  fix                             covered by
=====  ===================================  ========  ==============================  ===============================
DR-12  the frozen-layout check of a         serious   none needed: the metal-only     not applicable; a later ECO
       metal-only change compares each                change is dropped (DR-16)       starts from the finished
       cell's type and place, so rewired                                              database and names only what
       spares and the named exceptions                                                it changes
       fail it, and a start taken before
       fill reads every fill cell as new
DR-13  spare flops with tied clocks fail    serious   none needed: no spare cells     the placed-design check and the
       the placed-design check, and one               (DR-16)                         scan shift of all eight chains
       put into service would sit outside                                             on the 1.1 layout
       the eight scan chains
DR-14  an ECO that edits rtl/ in place      serious   section 10 of the plan states   not applicable to 1.1, which is
       leaves no clean checkout that                  the ECO form: frozen RTL and    a full release; release 1.0
       rebuilds the frozen start, and the             scripts, patches in eco/, an    stays buildable from its commit
       earlier configuration judges the               own configuration with a
       new RTL                                        frozen table
DR-15  a metal-only change cannot mend a    serious   none needed: no metal-only      not applicable
       hold or antenna miss, because no               release is planned (DR-16)
       cell may be added or resized and
       the free sites hold decap
DR-16  about 530 spare cells with open      serious   spare cells, the revision       the decap fill: run 022 (the
       outputs break the rule that every              register and the metal-only     DRC of decap beside every cell
       cell serves the function, and a                change are removed; 1.1 is      of the 1.0 layout, no marker),
       change whose only content is its               decap fill and standard-cell    run 024 (the fill of the 1.1
       own revision is a demonstration                power recovery                  layout) and the DRC of release
                                                                                      run 025
=====  ===================================  ========  ==============================  ===============================

4 Review of the release 1.2 plan
===============================================================================

The plan of release 1.2 adds register-level clock gates, inferred by
synthesis from the load enables of the RTL, and a planned clock tree. Its
review found the cases listed in the next table.

=====  ===================================  ========  ==============================  ===============================
item   failing case                         severity  fix                             covered by
=====  ===================================  ========  ==============================  ===============================
DR-17  the gated-share count stops at the   serious   a flop is gated when a unit     gated-share check of the 1.2
       first gate on the clock path, so a             gate lies anywhere on its       layout in run 030 (96.5%, 2,080
       bank behind an inferred gate counts            clock path; inferred gates are  flops behind inferred gates);
       as ungated, and the synthesis count            walked through and counted in   its bad input, an inferred gate
       takes any gate cell, so a pad                  a column of their own;          on hclk without a unit gate,
       register behind an inferred gate on            synthesis counts by instance    fails at 20%
       the free hclk counts as gated
DR-18  test enables of inferred gates       serious   the scan stage ties every       scan-shift simulation of all
       reach neither scan_en nor the                  inferred gate's test enable to  eight chains on the 1.2 layout
       scan-shift trace, so the chains                scan_en, found by cell and      and sign-off's shift timing in
       break in shift                                 name; the trace counts those    run 030
                                                      pins and requires all of them
DR-19  inferred gates shut during reset     serious   scripts/gate_reset.py shows     synthesis fails unless every
       keep flops with an asynchronous                each gate's enable 1 in reset   gate passes (436 of 436 in
       reset at power-up values when                  or its flops without reset; 51  1.2); sign-off's gate-level
       their synchronizer starts low                  registers (541 flops) are left  runs from random starts in run
                                                      out of inference                030; bad input: an enable that
                                                                                      is a reset flop's Q
DR-20  a larger cluster or bank breaks the  serious   clusters stay at eight sinks;   make clock-tree and sign-off's
       fanout limit of 8, and a bare bank             banks are four or five flops;   electrical and clocks checks
       of eight on 80 um of wire nears the            a bank spanning more than 80    in run 030; the first build
       drive-1 gate's slew limit                      um keeps a buffer behind its    without the span rule failed
                                                      gate (71 of 436), the others    clocks at 0.18 ns (run 029)
                                                      hang on the gate alone
DR-21  new enables in the RTL add mutants   serious   no RTL change; only enables     sign-off's mutants check of run
       that the locked bench cannot catch             the RTL has are gated, by       030, against 24 of 30 and 15 of
                                                      synthesis                       20
DR-22  the equivalence run has no hints     minor     the synthesis for equivalence   the equivalence step of make ci
       for gated registers and most                   writes the hints with its       on the 1.2 netlist, in two
       likely ends undecided                          stages, and the job names them  proofs (tools/README.rst): one
                                                                                      job stayed open after 2,400 s
DR-23  the gate cell is barred in           minor     lifted in synthesis alone; the  the first synthesis of 1.2
       synthesis                                      layout's list keeps it          (run 028)
=====  ===================================  ========  ==============================  ===============================

5 Review of the release 1.3 plan
===============================================================================

The plan of release 1.3 balances the clock tree to the inferred gates'
banks and checks the test clock muxes structurally, with the RTL and the
locked bench as released. Its review found the cases listed in the next
table, and corrected three figures of the plan: a buffer stood behind 281
of the 436 inferred gates in 1.2, not behind every one; the SRAM hold is
largest at the slow corner; and 1.2's skew bound of 0.35 ns had come from
release 1.1's tree, not from the 1.2 plan.

=====  ===================================  ========  ==============================  ===============================
item   failing case                         severity  fix                             covered by
=====  ===================================  ========  ==============================  ===============================
DR-24  the tree builder cannot take a       serious   the builder takes narrow        the trials on 1.2's placement
       bank's delay at a gate's clock pin             banks' gates as leaves (its     (run 032): skew 0.621 to 0.295,
                                                      own option, tools/README.rst);  0.385 and 0.260 ns routed;
                                                      a scripted stage moves the      make clock-tree on the release
                                                      gates of outlying banks a       run (run 033)
                                                      level; skew measured routed
DR-25  delay added on many late leaves      serious   balance by level: gates as      power of each trial (run 032)
       raises clock power                             leaves, wide banks' roots       and of the release run (run
                                                      resized to drive 2 or 4, no     033); no leaf net mixes gate
                                                      delay cell on any branch        and flop pins (run 031)
DR-26  the hold buffer target does not      serious   1.2's hold cells classified by  make hold-cells on 1.2 and 1.1
       follow from the skew bound                     stage and endpoint kind before  (run 031) and on the release
                                                      the target is read; the count   run (run 033)
                                                      is given with and without the
                                                      global-route stage
DR-27  the test clock mux check must be     minor     scripts/clock_mux_check.py,     CI's equivalence step and make
       structural and see the select                  all four pins traced through    own-checks; bad inputs: inputs
                                                      buffers and inverter pairs      swapped, select on scan_en,
                                                                                      select inverted once, a load on
                                                                                      the pad side
DR-28  a balanced tree takes setup from     minor     enable slack and bank delay     run 031 (no gate short by its
       inferred gates' enables and hold               per gate, and shift hold into   bank delay plus 0.1 ns); the
       from shift crossings                           clk flops from the other trees  release run's make clock-tree
                                                      reported before the targets     and make hold-cells (run 033)
=====  ===================================  ========  ==============================  ===============================

6 Review of the release 1.4 plan
===============================================================================

The plan of release 1.4 correlates the repair with sign-off and schedules
the SRAM clock pins early, with the RTL and the locked bench as released.
Its review found the cases listed in the next table, and corrected figures
of the plan: A_ADDR's setup binds on the fall table (-0.59 ns slow, -0.18 ns
fast); A_MEN and A_WEN need +0.46 ns of setup at the slow corner and A_REN
+0.13 ns; the largest hold need is A_DIN of the 512x64 macro (1.05 and
0.41 ns); and the repair after the tree used one wire resistance and
capacitance, not per-layer values. Run 034 also found that the tree below
the unit gates is 0.40 times as deep at the fast corner as at the slow one,
not 0.49, so the fast corner, not the slow one, sets the offset that needs
no hold cell (spec 5.4.1).

=====  ===================================  ========  ================================  ================================
item   failing case                         severity  fix                               covered by
=====  ===================================  ========  ================================  ================================
DR-29  the offset taken from A_ADDR is      serious   the offset that needs no hold     hold cells by endpoint kind on
       about 0.25 ns short                            cell derived per macro type       the routed trial (run 035: 209)
                                                      from its worst input at both      and on the release run (run
                                                      corners with both branch          036)
                                                      derates and the new clock slew
                                                      (spec 5.4.1, scripts/
                                                      sram_offset.py): the fast
                                                      corner binds, 1.12 to 1.15 ns
                                                      slow; SRAM-input target at
                                                      most half of 1,005
DR-30  the offset cannot be built           serious   u_cg_bufs and u_cg_accs move      the trials on 1.3's placement
       below the SRAMs' unit gates at                 onto the central buffer's net     (run 035): reachable offsets
       their 1.3 depth                                with their flops balanced back    0.58 to 0.69 ns slow (0.10 for
                                                      by a chain of buffers; the        the twiddle SRAM), make
                                                      twiddle gate keeps its depth;     clock-tree at both corners,
                                                      SRAM branches stay below their    idle power; the release run
                                                      gates; no delay cell; the
                                                      enables' setup reported
DR-31  correlated repair ends at its        serious   aims from the targets (spec       sign-off's timing of trials 2
       own aim, below 1.3's slack                     5.4.3): ECO setup +1.01 ns and    and 7 (run 035) and of the
                                                      hold 0.051 ns in rounds until     release run (run 036)
                                                      met; 0.05 ns after the tree
                                                      and at global route; the
                                                      higher SRAM hold aim, the
                                                      slow-edge rule and the 0.10 ns
                                                      aims removed
DR-32  the ECO times other constraints      serious   the ECO repairs func and shift    make timing-compare in make
       than sign-off, so a 10 ps match                in sessions of their own, each    signoff (limit 10 ps, bad
       is not measurable                              corner's SPEF read with           inputs in
                                                      -corner; its figures come from    timing_compare_bad.sh); the
                                                      the open timer, a mode and        correlation table of the
                                                      corner a session (make            release run
                                                      eco-timing), since the router's
                                                      timer reads setup 14 to 20 ps
                                                      low (run 034)
DR-33  the estimate after the tree is       serious   per-corner clock and signal       estimate against extraction at
       not per layer, and the new tree                wire values calibrated on the     each stage, before and after
       voids a calibration made on 1.3                first routed trial of the new     (run 035, scripts/
                                                      tree (scripts/                    wire_estimates.tcl): SRAM
                                                      wire_calibrate.py), per-layer     branches within 0.02 ns after
                                                      capacitance at global route,      the tree
                                                      clock trunk nets on Metal4 and
                                                      Metal5 (spec 5.4.2)
DR-34  the shift skew check fails by        minor     both tree checks take the SRAM    make clock-tree and make
       construction with early SRAM                   pins out of the skew bound and    clock-tree-shift in make
       pins                                           hold them to their schedule       signoff; bad inputs: an SRAM
                                                      and tolerance at both corners     pin at the flops' depth, a flop
                                                                                        on the root net, a missing or
                                                                                        short schedule
DR-35  sign-off's extraction factors        minor     read from a sign-off run's own    the correlation tables of runs
       are assumed, not read                          extraction script, log and SPEF   035 and 036
                                                      headers (run 034) and stated
                                                      in spec 5.4.2 before the flow
                                                      uses them (flow/extract.tcl)
=====  ===================================  ========  ================================  ================================
