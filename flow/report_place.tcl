# =============================================================================
# report_place.tcl : placed timing at both corners and the CA loop
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
set fields {slew capacitance input_pin fanout}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
set summary {}
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend summary [format "%-5s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns" $corner \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# -----------------------------------------------------------------------------
# CA update loop
# -----------------------------------------------------------------------------
# The state array's flops, from register to register inside the updater
set state {}
foreach cell [all_registers -cells] {
    if {[string match "u_ca_updater.*state*" [get_full_name $cell]]} {
        lappend state $cell
    }
}
if {[llength $state] == 0} {
    lappend summary "CA loop: no state register found in u_ca_updater"
} else {
    set loop [find_timing_paths -from $state -to $state -path_delay max -scenes slow]
    if {[llength $loop] == 0} {
        lappend summary "CA loop: no path between [llength $state] state registers"
    } else {
        set path [lindex $loop 0]
        set arrival [get_property [lindex [get_property $path points] end] arrival]
        lappend summary [format "CA loop: %d state registers, arrival %.3f ns, slack %.3f ns at slow" \
            [llength $state] $arrival [get_property $path slack]]
    }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
set channel [open $report w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

report_checks -path_delay max -scenes slow -group_path_count 10 \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 \
    -format full_clock_expanded -fields $fields -digits 3 >> $report
if {[llength $state] > 0} {
    report_checks -from $state -to $state -path_delay max -scenes slow \
        -format full_clock_expanded -fields $fields -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
