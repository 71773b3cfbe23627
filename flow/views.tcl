# =============================================================================
# views.tcl : timing view of one corner and the abstract
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The SDC copy has no driving cells: the model writer would count the
# input driver into every arc, clock ports included, and hide hold misses
# at the top level
load_design 6_final.odb 6_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/gemfish_roi_$corner.lib
if {$corner eq "slow"} {
    set abstract_lef $::env(RESULTS_DIR)/gemfish_roi.lef
    source [file join [file dirname [info script]] abstract.tcl]
}
