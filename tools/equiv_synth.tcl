# ----------------------------------------------------------------------------
# equiv_synth.tcl   the flow's synthesis, keeping its stages for eqcheck
# ----------------------------------------------------------------------------

# The stages and the hints for the inferred clock gates only guide eqcheck
# and leave the netlist as it is, so the flow's own script runs unchanged
# with -stages added to synthesize
rename synthesize synthesize_plain

proc synthesize {args} {
  synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
  write_hints $::env(EQUIV_STAGES)
}

source tools/synth.tcl
