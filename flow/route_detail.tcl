# ----------------------------------------------------------------------------
# route_detail.tcl   detailed route on the global guides
# ----------------------------------------------------------------------------

source flow/setup.tcl

set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)

# Options of the router's own come from the environment
set tool_args [expr {[info exists ::env(DROUTE_EXTRA_ARGS)] ? $::env(DROUTE_EXTRA_ARGS) : ""}]

detailed_route \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    Metal5 \
  -output_drc           $reports/route_drc.rpt \
  -verbose              1 \
  {*}$tool_args

check_antennas -report_file $reports/route_detail_antennas.rpt

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def
