# =============================================================================
# detail_route_post.tcl : antenna rounds with the padding in force
# =============================================================================

# The trunk, held through the detailed route with its pins taken off
# (detail_route_pre.tcl), becomes routed wiring again: the antenna check
# then sees it, and the placement check does not count its held shapes over
# its own cells' free pins as blocked layers. It is held again around each
# further detailed route.
gemfish_trunk_release

# The stock rounds after detailed routing are skipped
# (SKIP_ANTENNA_REPAIR_POST_DRT), since their diodes can stand against
# padded cells. Here the legaliser moves each round's diodes clear with the
# padding in force before the router connects them.
source $::env(GEMFISH_LEGALISE)
for {set round 1} {$round <= 5} {incr round} {
    set violations [check_antennas]
    utl::info FLW 940 "detail_route_post: antenna round $round, $violations violating nets"
    if {$violations == 0} {
        break
    }
    gemfish_repair_antennas -iterations 1
    detailed_placement
    check_placement -verbose
    gemfish_trunk_hold 1
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    gemfish_trunk_release
    utl::info FLW 941 "detail_route_post: detailed routing ended with [drt::detailed_route_num_drvs] violations"
}
