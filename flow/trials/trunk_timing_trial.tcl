# =============================================================================
# trunk_timing_trial.tcl : clock and slack figures of a placed database
# =============================================================================
# A trial, not a flow stage. It times a database after the clock tree (the
# flow's 4_cts.odb, or the same database with the trunk cells moved by
# trunk_site_trial.tcl) at both corners with wires estimated from the
# placement, and prints, for each clock, the latency to the registers'
# clock pins (insertion delay) and its spread, and for the design the worst
# setup and hold slack and the number of failing endpoints. The two
# databases are compared at the same estimate; the figures are estimates,
# not sign-off timing.
#
#   TRIAL_ODB=x.odb TRIAL_SDC=.../4_cts.sdc TRIAL_PLATFORM=.../platform/ihp-sg13g2 \
#   openroad -no_init -exit -threads 2 trunk_timing_trial.tcl
# =============================================================================

foreach name {TRIAL_ODB TRIAL_SDC TRIAL_PLATFORM PDK_ROOT} {
    if {![info exists ::env($name)]} {
        error "trunk_timing_trial: $name is not set"
    }
}
set platform $::env(TRIAL_PLATFORM)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libs [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
               $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
               $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
define_corners slow fast
dict for {corner files} $libs {
    foreach file $files {
        if {![file exists $file]} {
            error "trunk_timing_trial: no Liberty file $file"
        }
        read_liberty -corner $corner $file
    }
}
read_db $::env(TRIAL_ODB)
read_sdc $::env(TRIAL_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Slack with the SDC's derates, both corners together
foreach {kind flag} {setup -max hold -min} {
    sta::redirect_string_begin
    report_worst_slack $flag -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {worst slack\s+(?:\S+\s+)?(-?[\d.]+)} $text -> slack]} {
        error "trunk_timing_trial: worst $kind slack not read: $text"
    }
    puts [format "trunk_timing_trial: %s worst %s ns, %d failing endpoints" $kind $slack \
        [sta::endpoint_violation_count [string range $flag 1 end]]]
}

# Latency to the registers' clock pins without derates, as
# scripts/report_clocks.tcl reads it
unset_timing_derate
foreach clock {clk_core clk_reg} {
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_clock_latency -clocks $clock -scenes $corner -digits 3
        set report [sta::redirect_string_end]
        set section [string first "rise -> rise" $report]
        set latency [regexp -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} \
                         [string range $report $section end]]
        set spread [regexp -inline -line {^\s*(-?[\d.]+)\s+skew\s*$} \
                        [string range $report $section end]]
        if {$section < 0 || [llength $latency] != 3 || [llength $spread] != 2} {
            error "trunk_timing_trial: latency report of $clock at $corner not read:\n$report"
        }
        puts [format "trunk_timing_trial: %s %s insertion %.3f to %.3f ns, skew %.3f ns" \
                  $clock $corner [lindex $latency 1] [lindex $latency 2] [lindex $spread 1]]
    }
}
