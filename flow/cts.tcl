# ----------------------------------------------------------------------------
# cts.tcl   clock trees, repair on propagated clocks, legalization
# ----------------------------------------------------------------------------

source flow/setup.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each functional clock and scan_clk meet at the test clock mux by their pad,
# so one tree below each mux serves both modes. The unit clock gates are the
# first cells of each tree, and the registers behind them are balanced
# against the ungated ones.
#
# The kit's fanout limit of 8 holds on clock nets too, so no cluster or
# buffer drives more than 8 loads. Options of the router's own come from the
# environment.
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

# A gate that synthesis inferred drives a bank of four or five flops. The
# tree builder puts a buffer behind most such gates, which costs power in
# every cycle the gate is open, so those buffers go. A bank whose gate and
# flops span up to 80 um (half perimeter) hangs on its gate alone, which kept
# every such bank under 0.12 ns of slew at the typical corner in run 029's
# first build. A wider bank gets a drive-2 buffer at the centre of its flops,
# since the drive-1 gate alone reached 0.18 ns there against sign-off's
# 0.15 ns (DR-20).
set inferred_gates {}
set bank_buffers   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_core.u_cg_* [$inst getName]]} {
    continue
  }
  lappend inferred_gates $inst
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend bank_buffers [$load getName]
    }
  }
}
if {[llength $bank_buffers] > 0} {
  remove_buffers {*}$bank_buffers
}

set bank_limit 80.0
set wide_banks 0
foreach gate $inferred_gates {
  set net [[$gate findITerm GCLK] getNet]
  lassign [$gate getLocation] x y
  set xs [list $x]
  set ys [list $y]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend sinks [list $x $y]
    }
  }
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span <= $bank_limit} {
    continue
  }
  set cx 0.0
  set cy 0.0
  foreach sink $sinks {
    set cx [expr {$cx + [lindex $sink 0]}]
    set cy [expr {$cy + [lindex $sink 1]}]
  }
  set centre [list [ord::dbu_to_microns [expr {round($cx / [llength $sinks])}]] \
                   [ord::dbu_to_microns [expr {round($cy / [llength $sinks])}]]]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -location $centre \
    -buffer_name clkbuf_bank -net_name clknet_bank
  incr wide_banks
}
puts [format "clock tree: %d of %d inferred gates drive their banks alone, %d through a buffer (%d tree buffers removed)" \
  [expr {[llength $inferred_gates] - $wide_banks}] [llength $inferred_gates] $wide_banks [llength $bank_buffers]]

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

# The SRAM inputs ask for up to 0.8 ns of hold. A margin of 0.1 ns keeps
# them met once routed wires replace the estimates.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.10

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
