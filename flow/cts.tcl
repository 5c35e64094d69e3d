# ----------------------------------------------------------------------------
# cts.tcl   clock trees, repair on propagated clocks, legalization
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Options of the router's own for hold repair come from the environment
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Banks of the inferred gates
# ----------------------------------------------------------------------------

# A gate that synthesis inferred drives a bank of four or five flops. A bank
# whose gate and flops span up to 80 um (half perimeter) hangs on its gate
# alone, which kept every such bank under 0.12 ns of slew at the typical
# corner in run 029. Such a gate is a leaf of the tree. The drive-1 gate
# alone reached 0.18 ns on wider banks against sign-off's 0.15 ns (DR-20),
# so the tree builder gives each wide bank a leaf buffer of its own and
# balances it with the rest of the tree.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set bank_limit     80.0
set inferred_gates {}
set leaf_gates     {}
set wide_gates     {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_core.u_cg_* [$inst getName]]} {
    continue
  }
  lappend inferred_gates [$inst getName]
  lassign [centre $inst] x y
  set xs [list $x]
  set ys [list $y]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $bank_limit} {
    lappend leaf_gates [$inst getName]
  } else {
    lappend wide_gates [$inst getName]
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each functional clock and scan_clk meet at the test clock mux by their pad,
# so one tree below each mux serves both modes. The unit clock gates are the
# first cells of each tree, and the registers behind them are balanced
# against the ungated ones.
#
# Balance by level (spec 5.4): each inferred gate stands where a leaf buffer
# would, on a net that feeds leaf buffers, so that its bank sits at the depth
# of an ungated cluster. The router's tree builder takes such gates as leaves
# of the tree from a hook of its own (tools/README.rst), builds nothing below
# them and balances them with their banks.
#
# The kit's fanout limit of 8 holds on clock nets too, so no cluster or
# buffer drives more than 8 loads. Options of the router's own come from the
# environment.
if {[info exists ::env(CTS_LEAF_GATES_TCL)] && $::env(CTS_LEAF_GATES_TCL) ne ""} {
  source $::env(CTS_LEAF_GATES_TCL)
} else {
  error "no hook in CTS_LEAF_GATES_TCL to mark the inferred gates as leaves of the tree"
}
set tool_args [expr {[info exists ::env(CTS_EXTRA_ARGS)] ? $::env(CTS_EXTRA_ARGS) : ""}]

# The plan of doc/spec.rst section 5.4. Leaves drive clusters of at most
# eight sinks, a load that the drive-2 buffer takes within 0.2 ns of slew at
# the slow corner, so the larger buffers stay in the trunk. A bound on the
# cluster's span only added leaves (run 028), so clusters fill by count.
clock_tree_synthesis \
  -root_buf               sg13g2_buf_16 \
  -buf_list               {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_buffer sg13g2_buf_2 \
  -sink_clustering_size   8 \
  {*}$tool_args

# A narrow bank has nothing between its gate and its flops. Behind a wide
# bank's gate the tree builder puts the root of a tree of its own, in the
# root cell; a bank needs drive 2 there, or drive 4 where the root feeds
# buffers.
set behind  {}
set resized 0
foreach name $inferred_gates {
  set leaf [expr {[lsearch -exact $leaf_gates $name] >= 0}]
  foreach iterm [[[[$block findInst $name] findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [string match sg13g2_*df* [[$load getMaster] getName]]} {
      continue
    }
    if {$leaf} {
      lappend behind [$load getName]
      continue
    }
    set feeds_buffers 0
    foreach out [[[$load findITerm X] getNet] getITerms] {
      if {[$out isInputSignal] && [string match sg13g2_buf_* [[[$out getInst] getMaster] getName]]} {
        set feeds_buffers 1
      }
    }
    set cell [expr {$feeds_buffers ? "sg13g2_buf_4" : "sg13g2_buf_2"}]
    if {[[$load getMaster] getName] ne $cell} {
      replace_cell [get_cells [$load getName]] $cell
      incr resized
    }
  }
}
if {[llength $behind] > 0} {
  error "cells behind the gates of narrow banks: [lrange $behind 0 9]"
}
puts [format "clock tree: %d inferred gates, %d as leaves, %d wide banks, %d bank roots resized" \
  [llength $inferred_gates] [llength $leaf_gates] [llength $wide_gates] $resized]

# Clock gates move ahead of the delay buffers that feed them alone, so that
# those buffers stop with the gate (spec 5.4.4). The gates of the SRAM
# branches wait until sram_clock.tcl has built those branches, so that the
# SRAM clock pins keep their time behind the gate.
set gate_first_skip {u_core.u_cg_bufs.u_cell u_core.u_cg_accs.u_cell u_core.u_cg_twiddle.u_cell}
source flow/gate_first.tcl

# The tree builder balances on its own estimate of the banks' delays. A
# scripted stage then moves the gates and leaf buffers whose flops stand
# furthest from the median arrival a level up or down the tree (spec 5.4).
source flow/clock_balance.tcl

# The builder and the balancing stage keep the platform's wire estimates,
# which balanced the routed tree of release 1.3 to 0.24 ns. The SRAM branches
# and the repair below take the calibrated ones.
source flow/wire_rc.tcl

# The SRAM clock pins are scheduled early (spec 5.4.1) on branches of their own.
source flow/sram_clock.tcl

# The gates of the SRAM branches, and those that lost a sibling to them,
# move ahead of the buffers that feed them alone.
set gate_first_skip {}
source flow/gate_first.tcl

# Neighbouring clusters share one delay chain where the builder gave each
# its own, and the chains' links are sized down.
source flow/delay_chains.tcl

# The second pass can put a chain between a gate and its SRAM root, so the
# SRAM branches are aimed at the schedule last.
sram_aim

# The scan_clk branches to the test clock muxes come straight from the root.
source flow/scan_clock.tcl

# ----------------------------------------------------------------------------
# Timing on propagated clocks
# ----------------------------------------------------------------------------

# The constraints are read again now that the tree exists, so that every port
# delay and exception follows the propagated clocks.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement

report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Hold aims at the release's target of 0.05 ns beyond the uncertainty on
# calibrated estimates (spec 5.4.3); the repair on extracted wires takes what
# routing leaves.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.05 {*}$hold_args

# A clock net that the tree builder skipped still drives all its registers
# from the mux, so every net is held to the fanout limit here.
set over_limit {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 8} {
    lappend over_limit "[$net getName] ($loads)"
  }
}
if {[llength $over_limit] > 0} {
  error "nets over the fanout limit of 8: [lrange $over_limit 0 19]"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/cts_hold_$corner.txt
}
report_clock_skew -digits 3 > $reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
