# ----------------------------------------------------------------------------
# route_detail.tcl   detailed route on the global guides
# ----------------------------------------------------------------------------

source flow/setup.tcl

set_propagated_clock [all_clocks]

set reports $::env(REPORT_DIR)

# The route stops after 40 minutes with its violations left, so that a
# layout that does not converge is looked at rather than waited for.
detailed_route \
  -bottom_routing_layer Metal2 \
  -top_routing_layer    Metal5 \
  -output_drc           $reports/route_drc.rpt \
  -droute_time_limit    2400 \
  -verbose              1

check_antennas -report_file $reports/route_detail_antennas.rpt

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def
