# ----------------------------------------------------------------------------
# setup.tcl   views, design and constraints for each layout step
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------

define_corners slow fast

read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# The SRAM views come from the kit. The platform's copy of the 512x64 Liberty
# states the output load limit in farads where the unit is pF, which would
# leave every read data pin with a limit of zero.
foreach macro $macros {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {[info exists ::env(LAYOUT_IN)]} {
  read_db $::env(LAYOUT_IN)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $::env(NETLIST)
  link_design gusty_tof
}

read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Signals and clocks stay on Metal5 and below, under the supply straps. The
# floorplan sets this once it has made the tracks.
if {[info exists ::env(LAYOUT_IN)]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Pad cells must never serve as buffers, and clock gates are only placed by
# hand in the RTL
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
