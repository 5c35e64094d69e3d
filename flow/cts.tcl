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

clock_tree_synthesis \
  -root_buf             sg13g2_buf_16 \
  -buf_list             {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 \
  {*}$tool_args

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
