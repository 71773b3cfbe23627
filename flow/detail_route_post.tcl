# =============================================================================
# detail_route_post.tcl : antenna rounds with the padding in force
# =============================================================================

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
    repair_antennas -iterations 1
    detailed_placement
    check_placement -verbose
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
    utl::info FLW 941 "detail_route_post: detailed routing ended with [drt::detailed_route_num_drvs] violations"
}

# The held trunk becomes routed wiring again
gemfish_trunk_release
