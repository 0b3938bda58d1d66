# CLOCK TREE FANOUT AND BALANCE
# The tree is balanced on a trial global route, because placement estimates put the long trunks and
# the delay cells of padded branches about 0.15 ns apart from where routing puts them.
source $::env(FLOW_DIR)/clock_fanout.tcl
if {[info exists ::env(CLOCK_LEAF_FILL)]} {
    source $::env(FLOW_DIR)/clock_leaves.tcl
}
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
# Buffers are sized on the trial route, since the tree's branch nets run up to 400 um between buffers.
if {[info exists ::env(CLOCK_LEAF_SIZES)]} {
    source $::env(FLOW_DIR)/clock_sizing.tcl
}
source $::env(FLOW_DIR)/clock_balance.tcl

# The balance step routes the nets that it changes again, and a leaf below a lane's capture gate came
# out at 0.22 ns of slew at slow, 0.149 ns at typical against sign-off's 0.15 ns. Leaves and branches
# over their limit on the balanced tree take the next size.
if {[info exists ::env(CLOCK_LEAF_SIZES)]} {
    set ::env(CLOCK_SIZING_GROW_ONLY) 1
    source $::env(FLOW_DIR)/clock_sizing.tcl
    set ::env(CLOCK_SIZING_GROW_ONLY) 0
}

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again now, so that at_mean_arrival gives each port delay its reference register on the
# balanced tree, and timing is repaired only then. ORFS has unset SDC_FILE by this step, hence FLOW_SDC.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
