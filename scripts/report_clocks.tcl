# =============================================================================
# report_clocks.tcl : utilisation, clock skew and insertion delay
# =============================================================================
#
# Usage: [CLOCKS_RESULTS=FOLDER] openroad -exit scripts/report_clocks.tcl

set results build/flow/results/ihp-sg13g2/gemfish_roi/base
if {[info exists ::env(CLOCKS_RESULTS)]} {
    set results $::env(CLOCKS_RESULTS)
}
set platform build/flow/platform/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set table build/own/clocks.txt
file mkdir [file dirname $table]

set lines {}
set faults {}
proc emit {line} {
    upvar #0 lines lines
    puts $line
    lappend lines $line
}

# -----------------------------------------------------------------------------
# Utilisation
# -----------------------------------------------------------------------------
# Cells and macros over the core area. Filler and decap cells (CORE SPACER)
# are left out, as they only take up free sites.
emit "Utilisation"
emit [format "  %-10s %-18s %12s %12s %12s %8s" stage database "cells um2" "macros um2" "core um2" "util %"]
foreach {stage file} {start 2_floorplan.odb end 6_final.odb} {
    if {![file exists $results/$file]} {
        emit [format "  %-10s %-18s missing" $stage $file]
        lappend faults "no $stage database $results/$file"
        continue
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $results/$file
    set block [[$db getChip] getBlock]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0 || $cells <= 0} {
        lappend faults "$file has no core area or no cells"
    } else {
        emit [format "  %-10s %-18s %12.0f %12.0f %12.0f %8.1f" $stage $file $cells $macros \
                  $core_area [expr {100.0 * ($cells + $macros) / $core_area}]]
    }
    odb::dbDatabase_destroy $db
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Latencies are read with propagated clocks and placement parasitics, and
# without the SDC's derates, so that the skew is the plain spread of clock
# arrival over the sinks of each clock (rising edges).
emit ""
emit "Clock tree"
emit [format "  %-9s %-6s %14s %14s %10s" clock corner "insertion min" "insertion max" skew]

set cts_odb $results/4_cts.odb
set sdc $results/4_cts.sdc
if {![file exists $sdc]} {
    set sdc flow/gemfish_roi.sdc
}
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
          RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
          RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib}
}

if {![file exists $cts_odb]} {
    emit "  no clock tree database $cts_odb"
    lappend faults "no clock tree database $cts_odb"
} else {
    define_corners {*}[dict keys $libraries]
    dict for {corner files} $libraries {
        foreach file $files {
            set path $platform/lib/$file
            if {[string match RM_* $file]} {
                set path $sram_lib/$file
            }
            read_liberty -corner $corner $path
        }
    }
    read_db $cts_odb
    read_sdc $sdc
    source $platform/setRC.tcl
    unset_timing_derate
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement

    foreach clock {clk_core clk_reg} {
        foreach corner [dict keys $libraries] {
            sta::redirect_string_begin
            set status [catch {report_clock_latency -clocks $clock -scenes $corner -digits 3} message]
            set report [sta::redirect_string_end]
            if {$status} {
                lappend faults "report_clock_latency for $clock at $corner: $message"
                continue
            }

            # First rise to rise section
            set section [string first "rise -> rise" $report]
            set latency [regexp -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} \
                             [string range $report $section end]]
            set spread [regexp -inline -line {^\s*(-?[\d.]+)\s+skew\s*$} \
                            [string range $report $section end]]
            if {$section < 0 || [llength $latency] != 3 || [llength $spread] != 2} {
                emit [format "  %-9s %-6s unreadable latency report" $clock $corner]
                lappend faults "latency report of $clock at $corner not read:\n$report"
                continue
            }
            emit [format "  %-9s %-6s %14.3f %14.3f %10.3f" $clock $corner \
                      [lindex $latency 1] [lindex $latency 2] [lindex $spread 1]]
        }
    }
    emit "  times in [sta::unit_scale_abbreviation time]s, from [file tail $cts_odb] and [file tail $sdc]"
}

# -----------------------------------------------------------------------------
# Table and verdict
# -----------------------------------------------------------------------------
set channel [open $table w]
puts $channel [join $lines \n]
close $channel

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "report_clocks: $fault"
    }
    puts "report_clocks: FAIL"
    exit 1
}
puts "report_clocks: PASS, table in $table"
