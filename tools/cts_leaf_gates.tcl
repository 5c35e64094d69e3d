# ----------------------------------------------------------------------------
# cts_leaf_gates.tcl   hook of the clock tree step
# ----------------------------------------------------------------------------

# laypnr's tree builder takes the gates named by set_cts_config -leaf_gates
# as leaves of the tree: each hangs where a leaf buffer would, nothing is
# built below it, and the time to its bank counts in the balance. flow/cts.tcl
# sources this with the gates of narrow banks in leaf_gates.
if {![info exists leaf_gates] || [llength $leaf_gates] == 0} {
  error "no inferred gates to mark as leaves"
}
set_cts_config -leaf_gates $leaf_gates
