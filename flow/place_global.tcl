# ----------------------------------------------------------------------------
# place_global.tcl   timing-driven global placement
# ----------------------------------------------------------------------------

source flow/setup.tcl

# The channels are far below full, so a moderate density keeps each unit
# together near its macros without crowding the macro pins
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains are stitched by the flop places found here. The lockup latches
# are put on their flops and legalized with the rest.
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
}

set result $::env(LAYOUT_OUT)
write_db  $result.odb
write_def $result.def
