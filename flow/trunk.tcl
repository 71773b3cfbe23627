# =============================================================================
# trunk.tcl : clock trunk nets routed alone on Metal5 and TopMetal1, and held
# =============================================================================
#
# Specification section 10 puts the clock trunk, from the root to each
# leaf-level buffer, on Metal5 and TopMetal1. A trunk net is a clock net
# whose loads are all buffers or inverters, followed from each clock port
# through buffers and clock gates, as scripts/check_routed.tcl defines it.
# With the clock gates at the leaf level (gate_clone.tcl) these are the
# tree builder's own levels, and flow/trunk_site.tcl has put each of their
# pins where a straight via stack reaches a free Metal5 track.
#
# The stock detailed router cannot be kept to two layers while it routes
# everything (runs/closure.rst section 13), so the trunk nets are routed
# first and alone (gemfish_trunk_route, in a session of its own after the
# clock tree stage: flow/trunk_route.tcl), with every other net's pins
# taken off for the while. The global router then gives them guides like
# any net while their wires are set aside (gemfish_trunk_stash), with a
# check that no repair joined a trunk net (gemfish_trunk_record and
# gemfish_trunk_compare), and they are held while the detailed
# router routes the other nets, in the detailed route stage and the ECO:
#
#   hold     each trunk net's wire is detached and kept, its shapes become
#            special wiring of the net (vias as vias) and the net is made
#            special, so that the router keeps off it; its instance pins
#            are disconnected as well, since the router's writer crashes on
#            a special net with instance pins (signal 11 in
#            dbITerm::setAccessPoint)
#   release  the special wiring is destroyed, the pins are connected again,
#            the net is made ordinary and its own wire attached again, so
#            that extraction, timing and the antenna check see it as routed
#            wiring
#
# A hold lasts within one tool session: the database is never written while
# the trunk is held.

set ::gemfish_trunk_held {}
# Ids of the routing obstructions that stand for the held trunk's patches
set ::gemfish_trunk_patch_ids {}

proc gemfish_is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType]/[$mterm getIoType] {
            POWER/INOUT - GROUND/INOUT - POWER/INPUT - GROUND/INPUT {}
            SIGNAL/INPUT {incr inputs}
            SIGNAL/OUTPUT {incr outputs}
            default {return 0}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Trunk nets of both clocks
proc gemfish_trunk_nets {} {
    set block [ord::get_db_block]
    set trunk {}
    foreach clock {clk_core clk_reg} {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            utl::error FLW 930 "trunk: no clock port $clock"
        }
        set queue [list [$port getNet]]
        set seen {}
        while {[llength $queue] > 0} {
            set queue [lassign $queue net]
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            set drives_buffer 0
            set drives_sink 0
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[gemfish_is_repeater $master]} {
                    set drives_buffer 1
                    foreach output [$inst getITerms] {
                        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                } else {
                    set drives_sink 1
                    if {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                        set gated [[$inst findITerm GCLK] getNet]
                        if {$gated ne "NULL"} {
                            lappend queue $gated
                        }
                    }
                }
            }
            if {$drives_buffer && !$drives_sink} {
                lappend trunk $net
            }
        }
    }
    if {[llength $trunk] == 0} {
        utl::error FLW 931 "trunk: no clock trunk net"
    }
    return $trunk
}

# Track grids of Metal1 and Metal5 without the reserved tracks, for the
# trunk route only. The detailed router's pin access takes its access
# points on the Metal1 tracks and stacks vias straight up from them; with
# the full grid, 549 of the 3,031 trunk pins of the 70c97a4 clock-tree
# database had their preferred access point on a reserved track (pin_access
# on that database), where the via onto Metal5 meets the track's blockage,
# and the router had to leave such pins sideways on Metal2 to Metal4. Three
# trunk routes of that database ended with one or two such shorts. With
# every fourth track taken out of both grids, as the floorplan reserves it
# (floorplan.tcl), the access points and the Metal5 wires lie on free
# tracks. The grids are put back after the route, so that the database
# keeps the kit's grid. Returns the saved patterns.
proc gemfish_trunk_grids_open {block} {
    set tech [ord::get_db_tech]
    set saved {}
    foreach name {Metal1 Metal5} {
        set layer [$tech findLayer $name]
        set grid [$block findTrackGrid $layer]
        set xs {}
        for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
            lappend xs [$grid getGridPatternX $i]
        }
        set ys {}
        for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
            lappend ys [$grid getGridPatternY $i]
        }
        if {[llength $ys] != 1} {
            utl::error FLW 943 "trunk: $name has [llength $ys] horizontal track patterns, one expected"
        }
        lassign [lindex $ys 0] origin count step
        dict set saved $name [list $xs $ys]
        odb::dbTrackGrid_destroy $grid
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $xs {
            $grid addGridPatternX {*}$pattern
        }
        set kept {}
        for {set r 1} {$r < 4} {incr r} {
            set lines [expr {($count - 1 - $r) / 4 + 1}]
            $grid addGridPatternY [expr {$origin + $r * $step}] $lines [expr {4 * $step}]
            lappend kept [expr {$origin + $r * $step}] [expr {4 * $step}]
        }
        # No reserved track's blockage may lie on a kept track; the held
        # trunk's patches are not reserved-track blockages
        if {$name eq "Metal5"} {
            set hits 0
            set reserved 0
            foreach obstruction [$block getObstructions] {
                if {[dict exists $::gemfish_trunk_patch_ids [$obstruction getId]]} {
                    continue
                }
                set box [$obstruction getBBox]
                if {[$box getTechLayer] ne $layer} {
                    continue
                }
                incr reserved
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach {first pitch} $kept {
                    if {$y >= $first && ($y - $first) % $pitch == 0} {
                        incr hits
                    }
                }
            }
            if {$reserved == 0 || $hits > 0} {
                utl::error FLW 944 "trunk: $reserved Metal5 blockages, $hits of them on a kept track"
            }
        }
    }
    utl::info FLW 945 "trunk: Metal1 and Metal5 track grids without the reserved tracks for the trunk route"
    return $saved
}

proc gemfish_trunk_grids_restore {block saved} {
    set tech [ord::get_db_tech]
    dict for {name patterns} $saved {
        lassign $patterns xs ys
        set layer [$tech findLayer $name]
        odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
        set grid [odb::dbTrackGrid_create $block $layer]
        foreach pattern $xs {
            $grid addGridPatternX {*}$pattern
        }
        foreach pattern $ys {
            $grid addGridPatternY {*}$pattern
        }
    }
}

# Other nets' instance pins, taken off for the trunk route so that the
# cells' pins stand as blockages, and connected again after it
proc gemfish_trunk_take_off {block keep} {
    set saved {}
    set pins 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
            continue
        }
        if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
            utl::error FLW 932 "trunk: net [$net getName] is routed already; the trunk is routed first"
        }
        set iterms [$net getITerms]
        if {[llength $iterms] == 0} {
            continue
        }
        lappend saved [list $net $iterms]
        foreach iterm $iterms {
            $iterm disconnect
            incr pins
        }
    }
    utl::info FLW 933 "trunk: [dict size $keep] trunk nets routed alone; $pins pins of [llength $saved] other nets taken off"
    return $saved
}

proc gemfish_trunk_put_back {saved} {
    foreach entry $saved {
        lassign $entry net iterms
        foreach iterm $iterms {
            $iterm connect $net
        }
    }
}

# Trunk nets that the router's report names
proc gemfish_trunk_named {keep drc_report} {
    set input [open $drc_report]
    set text [read $input]
    close $input
    set named {}
    foreach {- name} [regexp -all -inline {net:([^ \t\n]+)} $text] {
        if {[dict exists $keep $name]} {
            dict set named $name 1
        }
    }
    return [dict keys $named]
}

# Ends a trunk route. With no violation the guides are cleared and the
# caller writes the database. Otherwise the named trunk nets and the
# database, pins connected and guides kept, are written for a reroute in a
# session of its own (flow/trunk_retry.tcl): the detailed router reads its
# layers and blockages only at its first run in a session, so a second run
# with other settings in the same session routes as the first. Returns 1
# when the trunk is routed.
proc gemfish_trunk_finish {trunk keep violations drc_report last} {
    set results $::env(RESULTS_DIR)
    set unrouted 0
    foreach net $trunk {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    if {$violations == 0 && $unrouted == 0} {
        foreach net $trunk {
            $net clearGuides
        }
        file delete $results/4_2_trunk_retry.odb $results/4_2_trunk_named.txt
        gemfish_trunk_stubs $trunk
        utl::info FLW 935 "trunk: trunk routed with no violation"
        return 1
    }
    set named [gemfish_trunk_named $keep $drc_report]
    if {$last || [llength $named] == 0 || $unrouted > 0} {
        utl::error FLW 934 "trunk: the trunk route left $violations violations and $unrouted unrouted nets ($drc_report)"
    }
    set output [open $results/4_2_trunk_named.txt w]
    puts $output [join $named \n]
    close $output
    write_db $results/4_2_trunk_retry.odb
    utl::warn FLW 942 "trunk: the trunk route left $violations violations; [llength $named] trunk nets to be routed again with Metal4 at their pins: [lrange $named 0 9]"
    return 0
}

# Routes the trunk nets alone on Metal5 and TopMetal1, on a placed database
# without other routing, with every other net's instance pins taken off.
# Returns 1 when routed with no violation.
proc gemfish_trunk_route {drc_report} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set trunk [gemfish_trunk_nets]
    set keep [dict create]
    foreach net $trunk {
        dict set keep [$net getName] 1
    }
    set saved [gemfish_trunk_take_off $block $keep]

    # Global routes with the clock range of the flow, pins reached from below;
    # guides below Metal5 are lifted to Metal5, so that the detailed router
    # stacks vias onto the pins
    set grids [gemfish_trunk_grids_open $block]
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
    global_route -allow_congestion
    set metal5 [$tech findLayer Metal5]
    foreach net $trunk {
        set boxes {}
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set box [$guide getBox]
            if {[$layer getName] in {Metal1 Metal2 Metal3 Metal4}} {
                set layer $metal5
            }
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        $net clearGuides
        foreach box [lsort -unique $boxes] {
            lassign $box layer x0 y0 x1 y1
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
    set_routing_layers -signal Metal5-TopMetal1 -clock Metal5-TopMetal1
    detailed_route -output_drc $drc_report -verbose 1
    set violations [drt::detailed_route_num_drvs]
    gemfish_trunk_grids_restore $block $grids
    gemfish_trunk_put_back $saved
    return [gemfish_trunk_finish $trunk $keep $violations $drc_report 0]
}

# Reroute of the named trunk nets on the database of a failed trunk route,
# in a session of its own; the other trunk nets keep their wires. In the
# first reroute Metal4 is opened within 0.9 um of the named nets' own pins
# and blocked elsewhere, so that a net whose Metal5 wire met a reserved
# track's blockage can step between free tracks by a short upright jog on
# Metal4, which check_routed takes as a pin stub. Metal4 opened at every
# trunk pin gave jumpers between Metal5 tracks inside other nets' windows
# (runs/closure.rst section 16.6). Returns 1 when routed with no violation.
proc gemfish_trunk_reroute {drc_report last} {
    set block [ord::get_db_block]
    set trunk [gemfish_trunk_nets]
    set keep [dict create]
    foreach net $trunk {
        dict set keep [$net getName] 1
    }
    set input [open $::env(RESULTS_DIR)/4_2_trunk_named.txt]
    set named [split [string trim [read $input]] \n]
    close $input
    set nets {}
    foreach name $named {
        if {![dict exists $keep $name]} {
            utl::error FLW 941 "trunk: $name is not a trunk net"
        }
        set net [$block findNet $name]
        lappend nets $net
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # The last reroute opens Metal4 to the named nets everywhere: it has
    # routed where windows at the pins left violations, at the cost of a
    # few trunk wires on Metal4 that check_routed reports (section 16.7)
    set windows {}
    if {!$last} {
        set windows [gemfish_trunk_metal4_windows $nets]
    }

    # The other trunk nets are held as special wiring, so that the router
    # keeps off them: in a new session its first pass rerouted them too
    gemfish_trunk_hold 1 $named
    set named_keep [dict create]
    foreach name $named {
        dict set named_keep $name 1
    }
    set saved [gemfish_trunk_take_off $block $named_keep]
    set grids [gemfish_trunk_grids_open $block]
    # Metal5 one-directional, so that no jog crosses a reserved track
    # against the layer's direction (section 16.7)
    set_routing_layers -signal Metal4-TopMetal1 -clock Metal4-TopMetal1
    detailed_route_set_unidirectional_layer Metal5
    detailed_route -output_drc $drc_report -verbose 1
    set violations [drt::detailed_route_num_drvs]
    foreach obstruction $windows {
        odb::dbObstruction_destroy $obstruction
    }
    gemfish_trunk_grids_restore $block $grids
    gemfish_trunk_put_back $saved
    gemfish_trunk_release
    return [gemfish_trunk_finish $trunk $keep $violations $drc_report $last]
}

# Metal4 routing blockages over the die but for a window 0.9 um around
# each pin of the given nets, clock ports included, and the other trunk
# nets' Metal4 shapes, in horizontal bands between the windows' edges. Returns
# the blockages, which the caller destroys after the route.
proc gemfish_trunk_metal4_windows {nets} {
    set block  [ord::get_db_block]
    set metal4 [[ord::get_db_tech] findLayer Metal4]
    set die    [$block getDieArea]
    set margin [expr {round(0.9 * [$block getDbUnitsPerMicron])}]
    set windows {}
    set edges [list [$die yMin] [$die yMax]]
    foreach net $nets {
        foreach pin [concat [$net getITerms] [$net getBTerms]] {
            set box [$pin getBBox]
            set x0 [expr {max([$box xMin] - $margin, [$die xMin])}]
            set y0 [expr {max([$box yMin] - $margin, [$die yMin])}]
            set x1 [expr {min([$box xMax] + $margin, [$die xMax])}]
            set y1 [expr {min([$box yMax] + $margin, [$die yMax])}]
            lappend windows [list $y0 $y1 $x0 $x1]
            lappend edges $y0 $y1
        }
    }

    # Metal4 shapes of the other trunk nets' wires, their via stacks, stay
    # open with a spacing around them
    set chosen {}
    foreach net $nets {
        dict set chosen [$net getName] 1
    }
    set space [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    foreach net [gemfish_trunk_nets] {
        if {[dict exists $chosen [$net getName]] || [$net getWire] eq "NULL"} {
            continue
        }
        foreach shape [gemfish_wire_shapes [$net getWire]] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - via x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $metal4} {
                        continue
                    }
                    set y0 [expr {$y + [$box yMin] - $space}]
                    set y1 [expr {$y + [$box yMax] + $space}]
                    lappend windows [list $y0 $y1 [expr {$x + [$box xMin] - $space}] [expr {$x + [$box xMax] + $space}]]
                    lappend edges $y0 $y1
                }
            } elseif {[lindex $shape 1] eq $metal4} {
                lassign $shape - - x0 y0 x1 y1
                lappend windows [list [expr {$y0 - $space}] [expr {$y1 + $space}] [expr {$x0 - $space}] [expr {$x1 + $space}]]
                lappend edges [expr {$y0 - $space}] [expr {$y1 + $space}]
            }
        }
    }
    set clamped {}
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
        lassign $window y0 y1 x0 x1
        set y0 [expr {max($y0, [$die yMin])}]
        set y1 [expr {min($y1, [$die yMax])}]
        lappend clamped [list $y0 $y1 [expr {max($x0, [$die xMin])}] [expr {min($x1, [$die xMax])}]]
        lappend edges $y0 $y1
    }
    set edges [lsort -integer -unique $edges]
    set windows [lsort -integer -index 0 $clamped]

    # Sweep the bands bottom up, with the windows that span each band
    set created {}
    set next 0
    set active {}
    for {set band 0} {$band < [llength $edges] - 1} {incr band} {
        set low  [lindex $edges $band]
        set high [lindex $edges [expr {$band + 1}]]
        while {$next < [llength $windows] && [lindex $windows $next 0] <= $low} {
            lappend active [lindex $windows $next]
            incr next
        }
        set spans {}
        set kept {}
        foreach window $active {
            if {[lindex $window 1] > $low} {
                lappend kept $window
                lappend spans [lrange $window 2 3]
            }
        }
        set active $kept
        set x [$die xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$x0 > $x} {
                lappend created [odb::dbObstruction_create $block $metal4 $x $low $x0 $high]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < [$die xMax]} {
            lappend created [odb::dbObstruction_create $block $metal4 $x $low [$die xMax] $high]
        }
    }
    utl::info FLW 948 "trunk: Metal4 open in [llength $windows] windows, [llength $created] blockages elsewhere"
    return $created
}

# Trunk wires below Metal5 that are not pin stubs, by the rule of
# scripts/check_routed.tcl: a wire below Metal5 must lie wholly within 1 um
# of one pin of its net. Reported, not fatal, since the rule is judged again
# on the routed database.
proc gemfish_trunk_stubs {trunk} {
    set block [ord::get_db_block]
    set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set low 0
    set stubs 0
    set nets {}
    foreach net $trunk {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach shape [gemfish_wire_shapes $wire] {
            if {[lindex $shape 0] ne "wire"} {
                continue
            }
            lassign $shape - layer x0 y0 x1 y1
            if {[$layer getName] in {Metal5 TopMetal1}} {
                continue
            }
            set near 0
            foreach pin $pins {
                lassign $pin px0 py0 px1 py1
                if {$x0 >= $px0 - $reach && $x1 <= $px1 + $reach &&
                    $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
                    set near 1
                    break
                }
            }
            if {$near} {
                incr stubs
            } else {
                incr low
                dict set nets [$net getName] 1
            }
        }
    }
    if {$low > 0} {
        utl::warn FLW 946 "trunk: $low trunk wires below Metal5 away from a pin, on [dict size $nets] nets: [lrange [dict keys $nets] 0 9]"
    }
    utl::info FLW 947 "trunk: $stubs pin stubs below Metal5, $low other trunk wires below Metal5"
    return $low
}

# Shapes of a wire, as {wire layer xmin ymin xmax ymax} for a segment,
# {patch layer xmin ymin xmax ymax} for a patch and {via VIA x y} for a via,
# which stays a via in the held copy: the legaliser's placement check counts
# upright special wire rectangles on Metal2 and Metal3 as blocked layers for
# the cells under them, but not special vias. For the same reason a held
# patch, which lies over its pin's cell, is a routing obstruction on its
# layer while the trunk is held.
#
# The path iterator leaves out the rectangles that the detailed router adds
# to a wire (RECT in DEF: the patches that give a pin's via stack its
# minimum area on Metal2 to Metal4). Without them the held trunk lacked
# about 10,000 patches, the router laid signal wires over them, and
# sign-off found 48 shorts and 231 spacing faults between signal and trunk
# nets (runs/closure.rst section 16.8). They are read from the wire's
# opcodes: a path on a layer, its point, then the rectangle's four offsets
# from that point. A rectangle in any other form stops the flow.
proc gemfish_wire_patches {wire} {
    set tech [ord::get_db_tech]
    set layers {}
    foreach layer [$tech getLayers] {
        dict set layers [$layer getId] $layer
    }
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} {
            continue
        }
        set form [list]
        foreach j [list [expr {$i - 3}] [expr {$i - 2}] [expr {$i - 1}] \
                       [expr {$i + 1}] [expr {$i + 2}] [expr {$i + 3}]] {
            lappend form [expr {$j >= 0 && $j < $length ? [$wire getOpcode $j] & 0x1f : -1}]
        }
        set number [$wire getData [expr {$i - 3}]]
        if {$form ne {0 4 5 11 11 11} || ![dict exists $layers $number]} {
            utl::error FLW 949 "trunk: a wire has a rectangle at opcode $i in a form not read here ($form)"
        }
        set x [$wire getData [expr {$i - 2}]]
        set y [$wire getData [expr {$i - 1}]]
        set x0 [expr {$x + [$wire getData $i]}]
        set y0 [expr {$y + [$wire getData [expr {$i + 1}]]}]
        set x1 [expr {$x + [$wire getData [expr {$i + 2}]]}]
        set y1 [expr {$y + [$wire getData [expr {$i + 3}]]}]
        lappend patches [list patch [dict get $layers $number] \
            [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
    }
    return $patches
}

proc gemfish_wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set item  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$item cget -point]
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list wire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [concat $shapes [gemfish_wire_patches $wire]]
}

# Trunk nets with the shape count of each one's wiring, and the same compared
# later: fails if the trunk nets differ, or a trunk net lost its wire or
# has other wiring
proc gemfish_trunk_record {} {
    set record {}
    foreach net [gemfish_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 927 "trunk: trunk net [$net getName] is not routed"
        }
        dict set record [$net getName] [llength [gemfish_wire_shapes $wire]]
    }
    return $record
}

proc gemfish_trunk_compare {before} {
    set after [gemfish_trunk_record]
    set differ 0
    dict for {name count} $before {
        if {![dict exists $after $name] || [dict get $after $name] != $count} {
            incr differ
        }
    }
    if {$differ > 0 || [dict size $after] != [dict size $before]} {
        utl::error FLW 928 "trunk: $differ of [dict size $before] trunk nets changed;\
            [dict size $after] trunk nets now"
    }
    utl::info FLW 926 "trunk: [dict size $after] trunk nets and their wiring unchanged"
}

# Sets the trunk nets' wires aside (detached, kept in the block), and puts
# them back; for the global route stage, whose tools read a net with a wire
# as detailed-routed
set ::gemfish_trunk_stashed {}
proc gemfish_trunk_stash {} {
    if {[llength $::gemfish_trunk_stashed] > 0} {
        utl::error FLW 911 "trunk: the trunk wires are set aside already"
    }
    set stashed {}
    foreach net [gemfish_trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 912 "trunk: trunk net [$net getName] has no wire to set aside"
        }
        $net clearGuides
        $wire detach
        lappend stashed [list $net $wire]
    }
    set ::gemfish_trunk_stashed $stashed
    utl::info FLW 913 "trunk: wires of [llength $stashed] trunk nets set aside"
}

proc gemfish_trunk_unstash {} {
    foreach entry $::gemfish_trunk_stashed {
        lassign $entry net wire
        if {[$net getWire] ne "NULL"} {
            utl::error FLW 909 "trunk: trunk net [$net getName] got a wire while its own was set aside"
        }
        $wire attach $net
    }
    utl::info FLW 910 "trunk: wires of [llength $::gemfish_trunk_stashed] trunk nets put back"
    set ::gemfish_trunk_stashed {}
}

# Antenna repair leaves the trunk nets out: the antenna checker skips
# special nets. A diode on a trunk net would need a wire that the held
# trunk cannot get, and the global route stage's estimate of a trunk net
# (its global route, not its wire) put one on a trunk net of the 3b9f981
# tree. The trunk's own wires stack straight from each pin to Metal5, where
# the driver joins them.
proc gemfish_repair_antennas {args} {
    set trunk [gemfish_trunk_nets]
    foreach net $trunk {
        $net setSpecial
    }
    set failed [catch {repair_antennas {*}$args} message]
    foreach net $trunk {
        $net clearSpecial
    }
    if {$failed} {
        error $message
    }
}

# Holds every routed trunk net but those named in except; with disconnect
# set, its instance pins are taken off too (for detailed routing)
proc gemfish_trunk_hold {disconnect {except {}}} {
    if {[llength $::gemfish_trunk_held] > 0} {
        utl::error FLW 936 "trunk: the trunk is held already"
    }
    set trunk [gemfish_trunk_nets]
    set held {}
    foreach net $trunk {
        if {[$net getName] in $except} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            utl::error FLW 937 "trunk: trunk net [$net getName] has no wire to hold"
        }
        set boxes [gemfish_wire_shapes $wire]
        set swire [odb::dbSWire_create $net ROUTED]
        set count 0
        set obstructions {}
        foreach box $boxes {
            if {[lindex $box 0] eq "via"} {
                lassign $box - via x y
                odb::dbSBox_create $swire $via $x $y NONE
                incr count
            } elseif {[lindex $box 0] eq "patch"} {
                lassign $box - layer x0 y0 x1 y1
                set obstruction [odb::dbObstruction_create [$net getBlock] $layer $x0 $y0 $x1 $y1]
                lappend obstructions $obstruction
                dict set ::gemfish_trunk_patch_ids [$obstruction getId] 1
            } else {
                lassign $box - layer x0 y0 x1 y1
                odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
                incr count
            }
        }
        $wire detach
        # Guides of a net without pins stop the global router's reading of
        # the guides (signal 11 in GlobalRouter::mergeSegments), so they are
        # kept aside as well
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        $net clearGuides
        $net setSpecial
        set iterms {}
        if {$disconnect} {
            set iterms [$net getITerms]
            foreach iterm $iterms {
                $iterm disconnect
            }
        }
        lappend held [list $net $wire $count $iterms $guides $obstructions]
    }
    set ::gemfish_trunk_held $held
    utl::info FLW 938 "trunk: [llength $held] trunk nets held"
}

# Releases the held nets; fails if a held net's shapes changed
proc gemfish_trunk_release {} {
    set changed 0
    foreach entry $::gemfish_trunk_held {
        lassign $entry net wire count iterms guides obstructions
        foreach obstruction $obstructions {
            dict unset ::gemfish_trunk_patch_ids [$obstruction getId]
            odb::dbObstruction_destroy $obstruction
        }
        set now 0
        foreach swire [$net getSWires] {
            incr now [llength [$swire getWires]]
            odb::dbSWire_destroy $swire
        }
        if {$now != $count} {
            incr changed
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        $net clearSpecial
        $wire attach $net
        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
        }
    }
    set count [llength $::gemfish_trunk_held]
    set ::gemfish_trunk_held {}
    if {$changed > 0} {
        utl::error FLW 939 "trunk: $changed held trunk nets came back with other shapes"
    }
    utl::info FLW 929 "trunk: $count trunk nets released"
}
