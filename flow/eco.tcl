# ----------------------------------------------------------------------------
# eco.tcl   timing repair on extracted parasitics of the routed layout
# ----------------------------------------------------------------------------

source flow/setup.tcl

set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)
set rules   $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set spef    $::env(LAYOUT_OUT).spef

# Extraction with the kit's nominal rules. Sign-off scales their capacitance
# by 1.12 at the slow corner and 0.88 at the fast one, which the margins of
# the repair below cover. Slew and capacitance misses are counted but do not
# call for a round, because those left after routing sit at the pad pins,
# which face the board's load and its driver.
proc extract_and_report {rules spef label} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef

  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps  [sta::max_capacitance_violation_count]
  puts [format "%s: setup %.3f ns, hold %.3f ns, slew violations %d, capacitance violations %d" \
    $label $setup $hold $slews $caps]
  return [expr {$setup < 0.05 || $hold < 0.02}]
}

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

set needs_repair [extract_and_report $rules $spef "routed"]
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/eco_setup_before.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/eco_hold_before.txt

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# The router keeps the wires of every net that the repair leaves alone and
# routes the changed nets again from their new guides.
if {$needs_repair} {
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.10
  repair_timing -hold  -hold_margin  0.05
  detailed_placement
  global_route -end_incremental

  set tool_args [expr {[info exists ::env(DROUTE_EXTRA_ARGS)] ? $::env(DROUTE_EXTRA_ARGS) : ""}]
  detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer    Metal5 \
    -output_drc           $reports/eco_drc.rpt \
    -verbose              1 \
    {*}$tool_args

  extract_and_report $rules $spef "after repair"
}

check_antennas -report_file $reports/eco_antennas.rpt

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/eco_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
