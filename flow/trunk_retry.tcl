# =============================================================================
# trunk_retry.tcl : reroute of the trunk nets that the router named
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_2_trunk_retry.odb 4_cts.sdc

source $::env(GEMFISH_TRUNK)
set last [expr {$::env(TRUNK_ATTEMPT) >= 2}]
if {[gemfish_trunk_reroute $::env(REPORTS_DIR)/4_3_trunk_retry_$::env(TRUNK_ATTEMPT)_drc.rpt $last]} {
    orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
}
