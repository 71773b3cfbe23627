# =============================================================================
# route_post.tcl : buffer chains out after repair at global route, and
# antenna diodes with a margin ahead of detailed routing
# =============================================================================

# The repair at global route can leave long buffer chains as the clock tree
# step can. They are removed, and the nets they joined are routed again.
source $::env(GEMFISH_UNCHAIN)
global_route -start_incremental
if {[remove_buffer_chains 4] > 0} {
    detailed_placement
}
global_route -end_incremental

# The flow's antenna repair at global route works to the bare ratio, and the
# detailed router's wires then broke the rule on 71 nets of the frozen RTL
# (runs/route_freeze.rst section 3), each round of repair after detailed
# routing costing a reroute of about half an hour. A margin of 30% on the
# global routes places most of those diodes before the router starts.
repair_antennas -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
