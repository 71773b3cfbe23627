# =============================================================================
# eco.tcl : last timing repairs on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Worst slacks by corner, on the current parasitics
proc slack_summary {title} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        utl::info FLW 960 [format "eco %-7s %-4s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" \
            $title $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# Extraction of the routed wires, one RC corner for both delay corners
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    read_spef $spef
}

# -----------------------------------------------------------------------------
# Timing on the routed database
# -----------------------------------------------------------------------------
extract
slack_summary before

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$setup_wns >= 0.0 && $hold_wns >= 0.0} {
    utl::info FLW 961 "eco: no violation, database unchanged"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    exit
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Every placed cell is recorded with its master, location and pin nets, so
# that the nets of new, resized, moved and pin-swapped cells can be found
# after legalisation.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers
global_route -start_incremental
source $::env(GEMFISH_UNCHAIN)
remove_buffer_chains 4
# Hold is repaired with 0.05 ns of margin: sign-off extracts the wires
# again, and 0.03 ns has been seen to leave nothing there
if {$hold_wns < 0.0} {
    repair_timing -hold -hold_margin 0.05 -verbose
}
# Setup is repaired by sizing and pin swaps only: the routed database has
# no global routes in memory, and rebuffering stopped on that (RSZ-0074)
if {$setup_wns < 0.0} {
    repair_timing -setup -skip_last_gasp -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
}

# Cells that kept their master and location are locked while the legaliser
# runs, so that only new and resized cells move. Antenna diodes stay free:
# the router's antenna repair places them without the padding, and the
# legaliser moves them clear of their padded neighbours.
proc unchanged {inst before} {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        return 0
    }
    return [expr {[dict get $before $name] eq [cell_state $inst]}]
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $before]
        && ![string match ANTENNA_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::info FLW 963 "eco: [llength $locked] unchanged cells locked for legalisation"
source $::env(GEMFISH_LEGALISE)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed {}
foreach inst [$block getInsts] {
    if {[unchanged $inst $before]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "eco: [dict size $changed] nets of changed cells rerouted"
global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing, fill and result
# -----------------------------------------------------------------------------
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Rerouted nets can break the antenna rules again: diodes, then another
# detailed route, up to three rounds
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    utl::info FLW 964 "eco: antenna round $round, $violations violating nets"
    if {$violations == 0} {
        break
    }
    repair_antennas -iterations 5
    check_placement
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
slack_summary after

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
