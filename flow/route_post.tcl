# =============================================================================
# route_post.tcl : buffer chains out, timing repair on the global routes,
# and antenna diodes with a margin ahead of detailed routing
# =============================================================================

# The repair at global route can leave long buffer chains as the clock tree
# step can. They are removed, and the nets they joined are routed again.
source $::env(GEMFISH_UNCHAIN)
global_route -start_incremental
if {[remove_buffer_chains 4] > 0} {
    detailed_placement
}
global_route -end_incremental

# Timing repair on the global routes. The flow's own repair at global route
# is skipped (SKIP_INCREMENTAL_REPAIR), since its design repair works
# through every net at about 1,000 a minute; timing repair touches only the
# failing paths. The global routes' detours cost the frozen RTL about 1 ns
# against the tree's estimate (+0.23 ns after the tree, -0.83 ns here, with
# -0.675 ns at sign-off after detailed routing: runs/route_freeze.rst), and
# sizing alone on the routed database cannot win that back. The margins are
# those of the ECO stage.
#
# Edits after the flow's last estimate (its antenna diodes) leave nets marked
# invalid, which an estimate from global routes does not clear, and the
# repair then stops at once (EST-0104, inconsistent parasitics state). An
# estimate from placement clears the marks, and the estimate from the global
# routes replaces its values. Should the repair still stop, the run goes on
# to detailed routing with a warning, and the ECO stage repairs instead.
estimate_parasitics -placement
estimate_parasitics -global_routing
if {[catch {
    repair_timing -setup -setup_margin 0.05 -skip_last_gasp -verbose
    repair_timing -hold -hold_margin 0.05 -verbose
} message]} {
    utl::warn FLW 971 "route_post: timing repair on the global routes stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental

# The flow's antenna repair at global route works to the bare ratio, and the
# detailed router's wires then broke the rule on 71 nets of the frozen RTL
# (runs/route_freeze.rst section 3), each round of repair after detailed
# routing costing a reroute of about half an hour. A margin of 30% on the
# global routes places most of those diodes before the router starts.
gemfish_repair_antennas -iterations 5 -ratio_margin 30

# The repair places its diodes without the cells' padding, so a diode can
# stand against a padded cell. The legaliser moves those clear with the
# padding in force, and the moved diodes' nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# The trunk wires come back, and the trunk nets are those that the stage
# started with: no repair joined a trunk net (an antenna diode on one would
# need a wire that the held trunk cannot get)
gemfish_trunk_unstash
gemfish_trunk_compare $::gemfish_trunk_before
