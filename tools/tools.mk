# ----------------------------------------------------------------------------
# tools.mk   commands of the synthesis and layout tools
# ----------------------------------------------------------------------------

# Synthesis reads its settings from the environment that the Makefile sets
SYNTHESIS := gatesyn tools/synth.tcl

# The router takes OpenROAD's commands, so the flow scripts run unchanged
LAYOUT    := laypnr -exit

TOOL_VERSIONS := gatesyn --version; laypnr -version
