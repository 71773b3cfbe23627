# =============================================================================
# trunk_route_trial.tcl : detailed routing of the clock trunk nets alone
# =============================================================================
# A trial, not a flow stage. It reads a copy of the global-routed database,
# keeps only the clock trunk nets (every other net loses its guides, its
# wiring and its pins, so the router sees the cells' pins as blockages),
# and routes them with the stock detailed router in one of three modes:
#
#   free       signals' layer range of the flow (Metal2 to TopMetal1)
#   top        layer range Metal5 to TopMetal1; guides below Metal5 are
#              lifted to Metal5, so the router must stack vias onto pins
#   windows    Metal2 to TopMetal1, with Metal2 to Metal4 obstructed
#              everywhere except a window of 1 um around each trunk pin
#
# It then counts the trunk nets that break the routed-database rule
# (a wire below Metal5 not wholly within 1 um of one of the net's pins), as
# scripts/check_routed.tcl does, by layer and length.
#
# A database from before global routing is routed globally first, for the
# trunk nets alone, when TRIAL_GRT is set.
#
# TRIAL_TM1_PITCH widens TopMetal1's track pitch for the route (below), and
# TRIAL_UNGATED keeps only the trunk nets that no clock gate drives.
#
#   TRIAL_ODB=.../5_1_grt.odb TRIAL_OUT=x.odb TRIAL_MODE=windows \
#   TRIAL_END_ITER=8 openroad -no_init -exit -threads 4 trunk_route_trial.tcl
# =============================================================================

read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set mode  $::env(TRIAL_MODE)
set reach [expr {round(1.0 * $dbu)}]
if {$mode ni {free top windows}} {
    error "trunk_route_trial: TRIAL_MODE must be free, top or windows"
}

proc is_repeater {master} {
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            incr signals
        }
    }
    return [expr {$signals == 2}]
}

# Trunk nets: clock nets whose loads are all buffers or inverters
set trunk {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffer 0
    set sink 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        if {[is_repeater [[$iterm getInst] getMaster]]} {
            set buffer 1
        } else {
            set sink 1
        }
    }
    if {$buffer && !$sink} {
        lappend trunk $net
    }
}
if {[llength $trunk] == 0} {
    error "trunk_route_trial: no clock trunk net"
}
# TRIAL_UNGATED keeps only the trunk nets reached from the clock ports
# through buffers alone, leaving out the subtrees behind clock gates
if {[info exists ::env(TRIAL_UNGATED)]} {
    set reached [dict create]
    set queue {}
    foreach clock {clk_core clk_reg} {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "trunk_route_trial: no clock port $clock"
        }
        lappend queue [$port getNet]
    }
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $reached [$net getName]]} {
            continue
        }
        dict set reached [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_repeater [$inst getMaster]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    set ungated {}
    foreach net $trunk {
        if {[dict exists $reached [$net getName]]} {
            lappend ungated $net
        }
    }
    puts "trunk_route_trial: [llength $ungated] of [llength $trunk] trunk nets are not behind a clock gate"
    set trunk $ungated
    if {[llength $trunk] == 0} {
        error "trunk_route_trial: no trunk net outside the clock gates' subtrees"
    }
}

set keep [dict create]
foreach net $trunk {
    dict set keep [$net getName] 1
}

# Every other net leaves the routing
set dropped 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
        continue
    }
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    incr dropped
}
puts "trunk_route_trial: [llength $trunk] trunk nets, $dropped other nets dropped, mode $mode"

# TopMetal1's track pitch (2.28 um) is below its width plus spacing
# (1.64 + 1.64 um), so two neighbouring tracks can never both carry a wire.
# TRIAL_TM1_PITCH gives the trunk route a wider upright pitch on the same
# origin (4.56 um: every second track).
if {[info exists ::env(TRIAL_TM1_PITCH)]} {
    set layer [$tech findLayer TopMetal1]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
        error "trunk_route_trial: TopMetal1 has no single track pattern in x and y"
    }
    lassign [$grid getGridPatternX 0] x_origin x_count x_step
    lassign [$grid getGridPatternY 0] y_origin y_count y_step
    set step [expr {round($::env(TRIAL_TM1_PITCH) * $dbu)}]
    if {$step <= $x_step || $step % $x_step != 0} {
        error "trunk_route_trial: TRIAL_TM1_PITCH must be a multiple of [expr {$x_step / double($dbu)}] um"
    }
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $x_origin [expr {($x_count - 1) * $x_step / $step + 1}] $step
    $grid addGridPatternY $y_origin $y_count $y_step
    puts "trunk_route_trial: TopMetal1 upright tracks every [expr {$step / double($dbu)}] um from [expr {$x_origin / double($dbu)}] um"
}

# A database without global routes (TRIAL_GRT set, for one after the clock
# tree) gets them here, for the trunk nets alone, in the mode's layer range
if {[info exists ::env(TRIAL_GRT)]} {
    # As in the flow: clock nets in Metal5 to TopMetal1, pins reached from
    # below (a signal range of Metal5 and up alone stops with GRT-0229, since
    # TopMetal1 is the only upright layer); top mode then lifts the guides
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
    set start [clock seconds]
    global_route -allow_congestion -verbose
    puts "trunk_route_trial: global routing took [expr {[clock seconds] - $start}] s"
}

if {$mode eq "top"} {
    set_routing_layers -signal Metal5-TopMetal1 -clock Metal5-TopMetal1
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
} else {
    set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1
}

# Windows: the die in 7.2 um tiles; tiles without a window are merged
# along x, and a tile with windows is cut into bands by their edges
if {$mode eq "windows"} {
    set tile 7200
    set die [$block getDieArea]
    set X0 [$die xMin]
    set Y0 [$die yMin]
    set X1 [$die xMax]
    set Y1 [$die yMax]
    set nx [expr {($X1 - $X0 + $tile - 1) / $tile}]
    set ny [expr {($Y1 - $Y0 + $tile - 1) / $tile}]
    set windows {}
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            set b [$iterm getBBox]
            set w [list [expr {max($X0, [$b xMin] - $reach)}] [expr {max($Y0, [$b yMin] - $reach)}] \
                        [expr {min($X1, [$b xMax] + $reach)}] [expr {min($Y1, [$b yMax] + $reach)}]]
            for {set i [expr {([lindex $w 0] - $X0) / $tile}]} {$i <= ([lindex $w 2] - $X0) / $tile} {incr i} {
                for {set j [expr {([lindex $w 1] - $Y0) / $tile}]} {$j <= ([lindex $w 3] - $Y0) / $tile} {incr j} {
                    dict lappend windows "$i,$j" $w
                }
            }
        }
    }
    set rects {}
    for {set j 0} {$j < $ny} {incr j} {
        set ya [expr {$Y0 + $j * $tile}]
        set yb [expr {min($Y1, $ya + $tile)}]
        set run -1
        for {set i 0} {$i <= $nx} {incr i} {
            set has [expr {$i < $nx && [dict exists $windows "$i,$j"]}]
            if {$i < $nx && !$has} {
                if {$run < 0} {
                    set run $i
                }
                continue
            }
            if {$run >= 0} {
                lappend rects [list [expr {$X0 + $run * $tile}] $ya [expr {min($X1, $X0 + $i * $tile)}] $yb]
                set run -1
            }
            if {!$has} {
                continue
            }
            set xa [expr {$X0 + $i * $tile}]
            set xb [expr {min($X1, $xa + $tile)}]
            set clipped {}
            foreach w [dict get $windows "$i,$j"] {
                lassign $w a b c d
                set a [expr {max($a, $xa)}]
                set c [expr {min($c, $xb)}]
                set b [expr {max($b, $ya)}]
                set d [expr {min($d, $yb)}]
                if {$a < $c && $b < $d} {
                    lappend clipped [list $a $b $c $d]
                }
            }
            set ys [list $ya $yb]
            foreach w $clipped {
                lappend ys [lindex $w 1] [lindex $w 3]
            }
            set ys [lsort -integer -unique $ys]
            for {set k 0} {$k < [llength $ys] - 1} {incr k} {
                set b0 [lindex $ys $k]
                set b1 [lindex $ys $k+1]
                set spans {}
                foreach w $clipped {
                    lassign $w a b c d
                    if {$b <= $b0 && $d >= $b1} {
                        lappend spans [list $a $c]
                    }
                }
                set x $xa
                foreach span [lsort -integer -index 0 $spans] {
                    lassign $span a c
                    if {$a > $x} {
                        lappend rects [list $x $b0 $a $b1]
                    }
                    set x [expr {max($x, $c)}]
                }
                if {$x < $xb} {
                    lappend rects [list $x $b0 $xb $b1]
                }
            }
        }
    }
    foreach name {Metal2 Metal3 Metal4} {
        set layer [$tech findLayer $name]
        foreach r $rects {
            lassign $r x0 y0 x1 y1
            odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        }
    }
    puts "trunk_route_trial: [llength $rects] obstructions on each of Metal2 to Metal4"
}

set args [list -output_drc [file rootname $::env(TRIAL_OUT)]_drc.rpt -verbose 1]
if {[info exists ::env(TRIAL_END_ITER)]} {
    lappend args -droute_end_iter $::env(TRIAL_END_ITER)
}
set start [clock seconds]
detailed_route {*}$args
puts "trunk_route_trial: detailed routing took [expr {[clock seconds] - $start}] s"
write_db $::env(TRIAL_OUT)

# -----------------------------------------------------------------------------
# Rule count
# -----------------------------------------------------------------------------
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

proc wire_shapes {wire} {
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
                foreach box [via_boxes $via [$point getX] [$point getY]] {
                    lappend shapes [concat $box 1]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] 0]
            }
        }
    }
    return $shapes
}

set counts {}
set failing 0
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr failing
        dict incr counts unrouted
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        set b [$iterm getBBox]
        lappend pins [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    set low 0
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1 via
        if {$via || $layer in {Metal5 TopMetal1}} {
            continue
        }
        set stub 0
        foreach pin $pins {
            lassign $pin a b c d
            if {$x0 >= $a - $reach && $x1 <= $c + $reach && $y0 >= $b - $reach && $y1 <= $d + $reach} {
                set stub 1
                break
            }
        }
        if {$stub} {
            continue
        }
        incr low
        set length [expr {max($x1 - $x0, $y1 - $y0) / double($dbu)}]
        dict incr counts "$layer [expr {$length < 2 ? "under 2 um" : $length < 5 ? "2 to 5 um" : $length < 20 ? "5 to 20 um" : "over 20 um"}]"
    }
    if {$low > 0} {
        incr failing
    }
}
puts "trunk_route_trial: $failing of [llength $trunk] trunk nets with wires below Metal5 off their pins"
foreach key [lsort [dict keys $counts]] {
    puts "trunk_route_trial:   $key: [dict get $counts $key]"
}
