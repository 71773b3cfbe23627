# =============================================================================
# eco.tcl : last timing repairs on the routed database
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# The clock trunk is held while nets are routed again (trunk.tcl)
source $::env(GEMFISH_TRUNK)

# The trunk's nets and the cells on them. The repairs leave them as built:
# nets and cells are marked do-not-touch while the repairs run (only then,
# since the hold of the trunk disconnects their pins, which a do-not-touch
# object refuses), and a trunk net is never among the nets routed again,
# since the trunk keeps its own wires through the ECO. In the second round
# of the run of bc1387e a repair changed the trunk net
# clknet_8_90__leaf_clk_core, its wire was gone before the reroute, and the
# hold of the trunk stopped on it (FLW-0937).
set trunk_names {}
set trunk_cells {}
set trunk_nets {}
foreach net [gemfish_trunk_nets] {
    dict set trunk_names [$net getName] 1
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
        dict set trunk_cells [[$iterm getInst] getName] [$iterm getInst]
    }
}
utl::info FLW 982 "eco: [dict size $trunk_names] trunk nets and [dict size $trunk_cells] trunk cells kept as built"

proc trunk_touch {nets cells value} {
    foreach net $nets {
        $net setDoNotTouch $value
    }
    dict for {name inst} $cells {
        $inst setDoNotTouch $value
    }
}

# The trunk's wires as the ECO found them. Each hold of the trunk first
# counts the trunk nets that have lost their wire since the last check, by
# step, and gives each such net a copy of its wire back, which is correct
# only because the repairs leave the trunk's cells and pins as built
# (FLW-0983, FLW-0984).
set trunk_copies {}
foreach net $trunk_nets {
    if {[$net getWire] eq "NULL"} {
        utl::error FLW 988 "eco: trunk net [$net getName] has no wire at the start"
    }
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set trunk_copies [$net getName] $copy
}

proc trunk_wires_lost {step} {
    set lost {}
    foreach net $::trunk_nets {
        if {[$net getWire] eq "NULL"} {
            lappend lost $net
        }
    }
    if {[llength $lost] > 0} {
        utl::warn FLW 986 "eco: [llength $lost] trunk nets without a wire after $step: [lrange [lmap net $lost {$net getName}] 0 9]"
    }
    return $lost
}

proc trunk_wires_mend {step} {
    set lost [trunk_wires_lost $step]
    foreach net $lost {
        set wire [odb::dbWire_create $::block]
        $wire append [dict get $::trunk_copies [$net getName]]
        $wire attach $net
        $net setWireOrdered 0
    }
    if {[llength $lost] > 0} {
        utl::warn FLW 987 "eco: [llength $lost] trunk wires put back from the ECO's copy"
    }
}

# Each trunk net's pins, by cell and pin name
proc trunk_pins {nets} {
    set pins {}
    foreach net $nets {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# A net that the ECO may route again: not special and not the trunk's
proc reroutable {net trunk_names} {
    return [expr {$net ne "NULL" && ![$net isSpecial]
                  && ![dict exists $trunk_names [$net getName]]}]
}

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

# Extraction of the routed wires. The slow and fast corners take its
# capacitance times 1.12 and 0.88, the maximum and minimum RC of sign-off.
#
# The repairs estimate the wires of every net that they change. Without an
# estimate in force they fall back to wire load models, that is to no wire
# at all (EST-0027), so that a net that they split or a cell that they size
# is timed without its wire: on the 7d94cbc trial a fanout repair put a
# sg13g2_buf_1 on 2.5 mm of gate-enable wire, 663 fF, and the round read
# setup 2.2 ns worse. The placement estimate is therefore put in force
# first, and the extracted wires then replace it on every routed net, so
# that the unchanged nets keep their extracted values and the changed ones
# get the Steiner estimate.
proc extract {} {
    estimate_parasitics -placement
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/5_4_eco.spef
    write_spef $spef
    foreach {corner factor} {slow 1.12 fast 0.88} {
        set input [open $spef]
        set text [read $input]
        close $input
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
            utl::error FLW 968 "eco: no capacitance unit line in $spef"
        }
        set output [open $::env(RESULTS_DIR)/5_4_eco_$corner.spef w]
        puts -nonewline $output $text
        close $output
    }
    annotate
}

# The placement estimate, then the last extraction's wires on every net
# that it holds. Once a repair has run with extracted wires in force, the
# estimator keeps watching the database, and each later edit (the fillers'
# removal, a removed buffer chain, a moved clock pin) marks nets whose
# wires it no longer knows; the next repair then stops (EST-0104,
# inconsistent parasitics state), as in the second round of the run of bc1387e.
# Each round therefore annotates again after those edits and ahead of its
# repairs, which clears the marks, and a net whose pins changed is timed on
# the estimate until the next extraction.
proc annotate {} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
    }
}

# Extraction rewrites every wire as one ordered path per net, which the
# detailed router reads back wrongly: a turn into an extended end (on an
# off-grid macro or port pin) becomes one diagonal wire (DRT-1010), and legs
# after a via stack land on the wrong layer. A copy of each routed wire is
# therefore kept aside and put back before the database is routed or written.
proc keep_wires {block} {
    set copies {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append $wire
            dict set copies [$net getName] $copy
        }
    }
    return $copies
}

proc restore_wires {block copies rerouted} {
    dict for {name copy} $copies {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict exists $rerouted $name]} {
            odb::dbWire_destroy $copy
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        $copy attach $net
        $net setWireOrdered 0
    }
}

# The router's antenna repair places its diodes without the padding, so a
# diode can stand against a padded cell. Each round legalises its diodes
# with the padding in force, and the placement check then fails on padding
# alone (DPL-0011) only where an earlier stage left such a diode, which is
# let pass with a warning. Any other failure stops the run.
proc check_legal {} {
    utl::teeStringBegin
    set failed [catch {check_placement -verbose} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set warnings [regexp -all -inline -line {^\[WARNING DPL-[0-9]+\].*$} $output]
    set other [lsearch -all -inline -not -regexp $warnings {DPL-0011}]
    if {[llength $warnings] == 0 || [llength $other] > 0} {
        error $message
    }
    utl::warn FLW 969 "eco: placement check failed on padding only: [lindex $warnings 0]"
}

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

proc unchanged {inst before} {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        return 0
    }
    return [expr {[dict get $before $name] eq [cell_state $inst]}]
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# The changed nets are in the incremental route. The others keep the guides
# of the main global route, since none of their pins has moved.
proc check_guides {nets} {
    set unguided {}
    foreach net $nets {
        set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$terms > 1 && [llength [$net getGuides]] == 0} {
            lappend unguided [$net getName]
        }
    }
    if {[llength $unguided] > 0} {
        utl::error FLW 965 "eco: no route guides on [llength $unguided] rerouted nets: [lrange $unguided 0 9]"
    }
}

# When the router stops on nets that it cannot read back or reach (DRT-1010,
# DRT-1231), their wires are destroyed as well and it runs again, at most
# twice
proc route_changed {block} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        trunk_wires_mend "the steps ahead of the reroute"
        gemfish_trunk_hold 1
        set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1} message]
        set output [utl::teeStringEnd]
        gemfish_trunk_release
        if {!$failed} {
            break
        }
        set named {}
        foreach line [regexp -all -inline -line {^\[ERROR DRT-[0-9]+\].*$} $output] {
            foreach {- name} [regexp -all -inline {[Nn]et ([^ ,]+)} $line] {
                set net [$block findNet [string trimright $name .]]
                if {[reroutable $net $::trunk_names]} {
                    dict set named [$net getName] $net
                }
            }
            foreach pin [regexp -all -inline {[^ ]+/[^ ,]+} $line] {
                set iterm [$block findITerm $pin]
                if {$iterm ne "NULL" && [reroutable [$iterm getNet] $::trunk_names]} {
                    dict set named [[$iterm getNet] getName] [$iterm getNet]
                }
            }
        }
        if {$attempt == 3 || [dict size $named] == 0} {
            error $message
        }
        utl::warn FLW 966 "eco: detailed routing stopped ($message), [dict size $named] named nets are routed again"
        destroy_wires [dict values $named]
        check_guides [dict values $named]
    }
    utl::info FLW 967 "eco: detailed routing ended with [drt::detailed_route_num_drvs] violations"
}

# Worst setup and hold slack over both corners, and the slew and
# capacitance misses. Fanout is not counted: the count crashes OpenSTA here
# (signal 11 in CheckFanouts::check), and fanout depends on the netlist, not
# the wires, so the repairs ahead of routing already hold it.
proc misses {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                 [sta::time_sta_ui [sta::worst_slack_cmd min]] \
                 [sta::max_slew_violation_count] \
                 [sta::max_capacitance_violation_count]]
}

# Register clock pins whose slew at the slow corner exceeds the limit. The
# clock slew limit of 150 ps holds at the typical corner; on the frozen RTL's
# routed database the slow corner read 1.24 times the typical slew at the
# worst pin (269 against 218 ps), so 170 ps at slow leaves a margin. A pin
# that a clock gate drives directly (gate_clone.tcl) has its own limit: the
# gate's slow transition is 1.55 times its typical one over 23 to 39 fF
# (Liberty tables of sg13g2_slgcp_1), so 150 ps at typical is 232 ps at slow,
# and 210 ps leaves a like margin.
set clock_slew_limit 0.170
set gated_slew_limit 0.210
proc slow_clock_pins {limit gated_limit} {
    set found {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set gated 0
        if {[$iterm getNet] ne "NULL"} {
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [[[$other getInst] getMaster] findMTerm GCLK] ne "NULL"} {
                    set gated 1
                }
            }
        }
        if {$gated && $slew <= $gated_limit} {
            continue
        }
        lappend found $iterm
    }
    return $found
}

# A register clock pin with too slow a slew sits at the far end of a long
# leaf route. It moves to the nearest other leaf of the same clock buffer or
# gate that has room under the fanout limit, within 150 um; both leaves are
# routed again. Without such a leaf only its own leaf is routed again.
proc move_clock_pin {block iterm} {
    set leaf [$iterm getNet]
    set nets [list $leaf]
    set driver ""
    foreach candidate [$leaf getITerms] {
        if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
        }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        return $nets
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance [expr {150 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach sibling [[[$driver findITerm A] getNet] getITerms] {
        set buffer [$sibling getInst]
        if {$buffer eq $driver || [[$sibling getMTerm] getName] ne "A" || [$buffer findITerm X] eq "NULL"} {
            continue
        }
        set output [[$buffer findITerm X] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 8} {
            continue
        }
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} {
            set best $output
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        lappend nets $best
    }
    utl::info FLW 974 "eco: clock pin [[$iterm getInst] getName] on [$leaf getName][expr {$best ne "" ? " moved to [$best getName]" : " routed again"}]"
    return $nets
}

# -----------------------------------------------------------------------------
# Rounds of repair and incremental routing
# -----------------------------------------------------------------------------
# Each round repairs on the extracted wires, routes the changed nets again,
# and extracts and times both corners once more. The reroute can spoil the
# paths that it touches (0.34 ns on the frozen RTL's first ECO), and the next
# round repairs what it spoiled. The rounds stop when nothing fails, after
# three rounds, or when a round leaves the sum of the worst setup and hold
# misses no better by 5 ps, and the best round's database is kept. On the
# design of 972b3fc the third round took sign-off setup from -0.234 ns to
# +0.052 ns.
set max_rounds 3
set routed_wires [keep_wires $block]
extract
slack_summary "round 0"
lassign [misses] setup_wns hold_wns slew_count cap_count
set scores [list [expr {min($setup_wns, 0.0) + min($hold_wns, 0.0)}]]
set databases [list $::env(RESULTS_DIR)/5_3_fillcell.odb]
utl::info FLW 970 "eco: round 0, $slew_count slew and $cap_count capacitance violations"

for {set round 1} {$round <= $max_rounds} {incr round} {
    set clock_pins [slow_clock_pins $clock_slew_limit $gated_slew_limit]
    if {$setup_wns >= 0.0 && $hold_wns >= 0.0 && $slew_count + $cap_count == 0
        && [llength $clock_pins] == 0} {
        utl::info FLW 961 "eco: no violation after round [expr {$round - 1}]"
        break
    }

    # Repair
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }
    remove_fillers

    # The database keeps the detailed router's signal range up to TopMetal1,
    # so the incremental global route of the changed nets gets the main
    # route's layers back
    set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1
    global_route -start_incremental
    source $::env(GEMFISH_UNCHAIN)
    remove_buffer_chains 4

    # Slow clock pins move to another leaf first, since the repairs time
    # their registers on the new clock arrival
    set clock_nets {}
    foreach iterm $clock_pins {
        foreach net [move_clock_pin $block $iterm] {
            dict set clock_nets [$net getName] $net
        }
    }

    annotate
    set trunk_before [trunk_pins $trunk_nets]
    trunk_touch $trunk_nets $trunk_cells 1

    # Slew and capacitance first, since their buffers change the paths that
    # timing repair then works on
    if {$slew_count + $cap_count > 0} {
        repair_design -verbose
    }

    # Hold is repaired with 0.05 ns of margin: sign-off extracts the wires
    # again, and 0.03 ns has been seen to leave nothing there
    if {$hold_wns < 0.0} {
        repair_timing -hold -hold_margin 0.05 -verbose
    }

    # Setup is repaired by sizing and pin swaps only: the routed database
    # has no global routes in memory, and rebuffering stopped on that
    # (RSZ-0074)
    if {$setup_wns < 0.0} {
        repair_timing -setup -setup_margin 0.05 -skip_last_gasp -skip_buffering \
            -skip_gate_cloning -skip_buffer_removal -verbose
    }
    trunk_touch $trunk_nets $trunk_cells 0
    dict for {name inst} $trunk_cells {
        if {[lrange [dict get $before $name] 0 1] ne [lrange [cell_state $inst] 0 1]} {
            utl::error FLW 983 "eco: trunk cell $name changed in the repairs"
        }
    }
    dict for {name pins} [trunk_pins $trunk_nets] {
        if {$pins ne [dict get $trunk_before $name]} {
            utl::error FLW 984 "eco: the pins of trunk net $name changed in the repairs"
        }
    }

    # Cells that kept their master and location are locked while the
    # legaliser runs, so that only new and resized cells move. Antenna
    # diodes stay free, so that the legaliser moves any that an earlier
    # stage left against a padded neighbour.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst $before]
            && ![string match ANTENNA_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::info FLW 963 "eco: round $round, [llength $locked] unchanged cells locked for legalisation"
    source $::env(GEMFISH_LEGALISE)
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal

    # Nets of changed cells are routed again
    set changed $clock_nets
    foreach inst [$block getInsts] {
        if {[unchanged $inst $before]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[reroutable $net $::trunk_names]} {
                dict set changed [$net getName] $net
            }
        }
    }
    trunk_wires_lost "the repairs and legalisation"
    restore_wires $block $routed_wires $changed
    trunk_wires_lost "the wires' restoration"
    destroy_wires [dict values $changed]
    trunk_wires_lost "the changed nets' wire removal"
    utl::info FLW 962 "eco: round $round, [dict size $changed] nets of changed cells rerouted"
    global_route -end_incremental
    trunk_wires_lost "the incremental global route"
    check_guides [dict values $changed]

    set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
    route_changed $block

    # Rerouted nets can break the antenna rules again: diodes, legalised
    # with the padding, then another detailed route, up to three times. The
    # legaliser can also move a routed cell that stood against a padded
    # neighbour, and the nets of every cell that moved are routed again.
    #
    # The trunk is held through each pass (trunk.tcl), so that the antenna
    # check, the diodes and the incremental global route leave it alone: with
    # the trunk only made special for the repair, a trunk net lost its wire
    # in the pass (clknet_5_22_0_clk_core on the 7d94cbc trial), though none
    # broke the antenna rule.
    for {set pass 1} {$pass <= 3} {incr pass} {
        trunk_wires_mend "the reroute"
        gemfish_trunk_hold 1
        set violations [check_antennas]
        utl::info FLW 964 "eco: round $round, antenna pass $pass, $violations violating nets"
        if {$violations == 0} {
            gemfish_trunk_release
            break
        }
        repair_antennas -iterations 1
        set places {}
        foreach inst [$block getInsts] {
            dict set places [$inst getName] [$inst getLocation]
        }
        set_routing_layers -signal Metal2-Metal5 -clock Metal5-TopMetal1
        global_route -start_incremental
        source $::env(GEMFISH_LEGALISE)
        detailed_placement
        set moved {}
        foreach inst [$block getInsts] {
            if {[dict get $places [$inst getName]] eq [$inst getLocation]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[reroutable $net $::trunk_names]} {
                    dict set moved [$net getName] $net
                }
            }
        }
        destroy_wires [dict values $moved]
        utl::info FLW 959 "eco: round $round, antenna pass $pass, [dict size $moved] nets of moved cells rerouted"
        global_route -end_incremental
        check_guides [dict values $moved]
        check_legal
        gemfish_trunk_release
        set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
        route_changed $block
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_legal

    # The database is written ahead of the extraction, which would order its
    # wires again, and the copies of the wires are taken after it, so that
    # the database holds none
    set database $::env(RESULTS_DIR)/5_4_eco_round$round.odb
    write_db $database
    set routed_wires [keep_wires $block]
    extract
    slack_summary "round $round"
    lassign [misses] setup_wns hold_wns slew_count cap_count
    utl::info FLW 970 "eco: round $round, $slew_count slew and $cap_count capacitance violations"
    set score [expr {min($setup_wns, 0.0) + min($hold_wns, 0.0)}]
    set previous [lindex $scores end]
    lappend scores $score
    lappend databases $database
    if {$score < $previous + 0.005} {
        utl::info FLW 972 [format "eco: round %d gained %.3f ns, no further round" $round [expr {$score - $previous}]]
        break
    }
}

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
# Highest score first, the earliest round among equals
set best 0
for {set index 1} {$index < [llength $scores]} {incr index} {
    if {[lindex $scores $index] > [lindex $scores $best]} {
        set best $index
    }
}
utl::info FLW 973 [format "eco: scores by round %s, round %d kept" \
    [join [lmap score $scores {format %.3f $score}] " "] $best]
file copy -force [lindex $databases $best] $::env(RESULTS_DIR)/5_route.odb
