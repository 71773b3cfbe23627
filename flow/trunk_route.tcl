# =============================================================================
# trunk_route.tcl : clock trunk routed alone, after the clock tree stage
# =============================================================================
# Reads the clock tree stage's database (4_1_cts.odb, trunk cells sited),
# routes the clock trunk nets alone on Metal5 and TopMetal1 (trunk.tcl) and
# writes 4_cts.odb, which the global route stage reads. When the router
# leaves violations it writes 4_2_trunk_retry.odb instead, for
# flow/trunk_retry.tcl. It runs in a session
# of its own: the detailed router's pin access state of a session in which
# pins were taken off and connected again made the global router's
# incremental update crash later in the same session (signal 11 in
# dbITerm::setAccessPoint, from GlobalRouter::updateDirtyRoutes).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

# The global route stage's capacity by layer (route_pre.tcl), with which the
# trunk route was tried
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15

source $::env(GEMFISH_TRUNK)
if {[gemfish_trunk_route $::env(REPORTS_DIR)/4_2_trunk_drc.rpt]} {
    orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
}
