# ----------------------------------------------------------------------------
# place_detail.tcl   legal placement and the placement timing report
# ----------------------------------------------------------------------------

source flow/setup.tcl

detailed_placement
improve_placement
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
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay max -path_group clk -group_path_count 10 -format end -digits 3 > $reports/place_setup_clk.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
