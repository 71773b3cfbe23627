# =============================================================================
# views.tcl : timing view of one corner and the abstract
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The SDC copy has no driving cells: the model writer would count the
# input driver into every arc, clock ports included, and hide hold misses
# at the top level
load_design 6_final.odb 6_views.sdc
set corner $::env(CORNERS)

# Each corner reads the extraction with its wire capacitance scaled as
# sign-off scales it, times 1.12 at the slow corner and 0.88 at the fast
# one; with the nominal extraction the slow view read input setup up to
# 0.46 ns short of flat timing.
set factor [dict get {slow 1.12 fast 0.88} $corner]
set input [open $::env(RESULTS_DIR)/6_final.spef]
set text [read $input]
close $input
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
    utl::error FLW 978 "views: no capacitance unit line in 6_final.spef"
}
set spef $::env(RESULTS_DIR)/6_final_$corner.spef
set output [open $spef w]
puts -nonewline $output $text
close $output
unset text
read_spef $spef
set_propagated_clock [all_clocks]

# The model carries the tree's insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/gemfish_roi_$corner.lib
if {$corner eq "slow"} {
    set abstract_lef $::env(RESULTS_DIR)/gemfish_roi.lef
    source [file join [file dirname [info script]] abstract.tcl]
}
