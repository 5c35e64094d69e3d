# ----------------------------------------------------------------------------
# module_synth.tcl   gatesyn mapping of one module for a proof
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(MODULE_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# Registers as in the flow, so that a paired proof can match them by name
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set parameters {}
if {$::env(MODULE_PARAMETERS) ne ""} {
  set parameters [list -parameter $::env(MODULE_PARAMETERS)]
}
read_rtl -top $::env(MODULE_TOP) {*}$parameters $::env(MODULE_SOURCE)
synthesize
write_netlist -flat $::env(MODULE_NETLIST)
