# ----------------------------------------------------------------------------
# tools.mk   commands of the synthesis and layout tools
# ----------------------------------------------------------------------------

# Synthesis reads its settings from the environment that the Makefile sets
SYNTHESIS := gatesyn tools/synth.tcl

# The router takes OpenROAD's commands, so the flow scripts run unchanged
LAYOUT    := laypnr -exit

TOOL_VERSIONS := gatesyn --version; laypnr -version

# Options of the router's own, which the clock tree and routing scripts take
# from the environment. The tree spends skew on timing unless it is bounded,
# and the bound keeps the port registers near their mean arrival. A detailed
# route that has not converged after 40 minutes stops with its violations.
# The clock tree step marks the inferred gates as leaves of the tree through
# a hook. Hold repair pads no end that already meets its aim, which added
# 208 cells for two missed ends in the first routed trial of 1.4.
LAYOUT_OPTIONS := CTS_EXTRA_ARGS="-max_skew 0.20" DROUTE_EXTRA_ARGS="-droute_time_limit 2400" \
                  CTS_LEAF_GATES_TCL=tools/cts_leaf_gates.tcl HOLD_REPAIR_ARGS="-hold_missed_only"

# Hooks that the layout steps source, whose content the stages track
LAYOUT_HOOKS := tools/cts_leaf_gates.tcl

# Gate-level simulation for the own checks. The scripts fill in the fields in
# braces. Times are in ps, the precision of the bench.
GATE_SIM          := poppy sim -f {files} --top {top} --timescale 1ns/1ps -nospecify --threads 1 --seed {seed}
GATE_SIM_RANDOM   := -initreg random:{seed}
GATE_SIM_ACTIVITY := --activity {saif} --activity-scope {scope} --activity-from {from_ps} -timeout {to_ps}

# Chip testbench on the RTL
BENCH_SIM := poppy sim -f {files} --top {top} --timescale 1ns/1ps -nospecify --threads 1 --seed {seed} {plusargs}

# Equivalence of a layout netlist with the RTL, set by the environment that
# the Makefile's ci-equivalence step gives
EQUIVALENCE := bash tools/equiv.sh

# Proofs that mutated modules equal the RTL, run where sign-off's own proof
# gives no answer
MUTANT_PROOFS := bash tools/mutant_proofs.sh
