# ----------------------------------------------------------------------------
# place_repair.tcl   slew, capacitance and fanout repair after placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Every load of a constant gets its own tie cell, which keeps tie nets off
# the fanout limit of 8
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def
