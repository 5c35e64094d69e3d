# ----------------------------------------------------------------------------
# route_global.tcl   global route, repair on routed estimates, antennas
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Options of the router's own for hold repair come from the environment
set hold_args [expr {[info exists ::env(HOLD_REPAIR_ARGS)] ? $::env(HOLD_REPAIR_ARGS) : ""}]

set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

# Detailed routing slows down most where Metal2 is crowded, so global routing
# leaves most of Metal2 and half of Metal3 to the ways into the pins.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

source flow/wire_rc.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set reports $::env(REPORT_DIR)

global_route \
  -congestion_iterations  100 \
  -congestion_report_file $reports/route_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold  -hold_margin  0.05 {*}$hold_args
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Repair aims 30% under the antenna limits, so that the detailed routes,
# which stray from their guides, stay under them too.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $reports/route_global_antennas.rpt

set result $::env(LAYOUT_OUT)
write_guides $result.guide
write_db  $result.odb
write_def $result.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing

report_design_area
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3

foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/route_global_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/route_global_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_electrical.txt
