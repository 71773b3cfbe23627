# =============================================================================
# check_routed.tcl : hand-off layout rules on the routed database
# =============================================================================
#
# Usage: [ROUTED_ODB=FILE] [ROUTED_STAGE=place] openroad -exit scripts/check_routed.tcl

set database build/flow/results/ihp-sg13g2/gemfish_roi/base/6_final.odb
if {[info exists ::env(ROUTED_ODB)]} {
    set database $::env(ROUTED_ODB)
}

# A placed database gets only the padding and TopMetal2 rules
set stage route
if {[info exists ::env(ROUTED_STAGE)]} {
    set stage $::env(ROUTED_STAGE)
}

proc fail {message} {
    puts "check_routed: FAIL $message"
    exit 1
}

if {$stage ni {place route}} {
    fail "ROUTED_STAGE must be place or route, not '$stage'"
}
if {![file exists $database]} {
    fail "$database missing"
}
read_db $database
puts "check_routed: $database, stage $stage"

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set examples 10

# Signal pins, supplies left out
proc signal_pins {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Layer and box of each shape of a via placed at x y
proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $boxes
}

# Shapes of a net's routing, as {layer xmin ymin xmax ymax via}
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

# Routing present
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$stage eq "route" && $routed == 0} {
    fail "no signal net is routed; give ROUTED_STAGE=place for a placed database"
}
if {$stage eq "place" && $routed > 0} {
    fail "$routed signal nets are routed, so the routed rules must run"
}

set counts {}

# -----------------------------------------------------------------------------
# Clock trunks
# -----------------------------------------------------------------------------
# The clock network is followed from each clock port through buffers,
# inverters (cells with one signal input and one output) and clock gates.
# A trunk net is a clock net whose loads are all buffers or inverters, so
# every net from the port to the leaf-level buffers is one, gated branches
# included. A leaf net, which clocks registers, clock gates or macros, may
# also carry the tree builder's dummy loads and stays a leaf net. Trunk
# wires must be on Metal5 or TopMetal1. Vias are allowed anywhere, and a
# wire below Metal5 only as a pin stub, which lies wholly within pin_reach of
# one pin of the net, so that via stacks can land on the pins.
set pin_reach [expr {round(1.0 * $dbu)}]

proc is_repeater {master} {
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

proc near_pin {shape pins reach} {
    lassign $shape layer x0 y0 x1 y1
    foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 - $reach && $x1 <= $px1 + $reach &&
            $y0 >= $py0 - $reach && $y1 <= $py1 + $reach} {
            return 1
        }
    }
    return 0
}

if {$stage eq "route"} {
    set trunk_errors 0
    foreach clock {clk_core clk_reg} {
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fail "no clock port $clock"
        }

        # Trunk nets
        set queue [list [$port getNet]]
        set seen {}
        set trunk {}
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
                if {[is_repeater $master]} {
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
        if {[llength $trunk] == 0} {
            puts "check_routed:   $clock drives no buffer, so it has no tree"
            incr trunk_errors
            continue
        }

        # Wires of each trunk net
        set segments 0
        set low 0
        set bad_nets 0
        foreach net $trunk {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                incr bad_nets
                if {$bad_nets <= $examples} {
                    puts "check_routed:   $clock trunk net [$net getName] is not routed"
                }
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
            set net_low 0
            foreach shape [wire_shapes $wire] {
                if {[lindex $shape 5]} {
                    continue
                }
                incr segments
                set layer [lindex $shape 0]
                if {$layer in {Metal5 TopMetal1}} {
                    continue
                }
                if {$layer ne "TopMetal2" && [near_pin $shape $pins $pin_reach]} {
                    continue
                }
                incr low
                incr net_low
                if {$low <= $examples} {
                    puts "check_routed:   $clock trunk net [$net getName]: $layer wire at\
                          [format {%.2f %.2f} [expr {[lindex $shape 1] / double($dbu)}] \
                                              [expr {[lindex $shape 2] / double($dbu)}]]"
                }
            }
            if {$net_low > 0} {
                incr bad_nets
            }
        }
        puts "check_routed:   $clock: [llength $trunk] trunk nets, $segments wires,\
              $low off Metal5 and TopMetal1, $bad_nets nets failing"
        incr trunk_errors $bad_nets
    }
    dict set counts trunk $trunk_errors
} else {
    dict set counts trunk "not run"
}

# -----------------------------------------------------------------------------
# Padding
# -----------------------------------------------------------------------------
# A cell with five or more signal pins needs one free site on each side: no
# other cell, macros included, within one site width in its row. Filler and
# decap cells (CORE SPACER) stand in free sites and are left out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells {}
set macros {}
set padded_count 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set padded [expr {[signal_pins $master] >= 5}]
    incr padded_count $padded
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}
if {$padded_count == 0} {
    fail "no placed cell with five or more signal pins"
}

# Macros join every row they cross, as neighbours only, since their halo
# stands in for padding
set row_spans {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    dict set row_spans [$row_box yMin] [$row_box yMax]
}
dict for {row_y0 row_y1} $row_spans {
    foreach macro $macros {
        lassign $macro x0 y0 x1 y1 name
        if {$y0 < $row_y1 && $y1 > $row_y0} {
            dict lappend row_cells $row_y0 [list $x0 $x1 0 $name]
        }
    }
}

set encroached 0
dict for {y cells} $row_cells {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
        lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded left_name
        lassign [lindex $cells $index] right_x0 right_x1 right_padded right_name
        if {!$left_padded && !$right_padded} {
            continue
        }
        if {$right_x0 - $left_x1 < $site_width} {
            incr encroached
            if {$encroached <= $examples} {
                puts "check_routed:   padding: $left_name and $right_name\
                      [expr {($right_x0 - $left_x1) / double($dbu)}] um apart"
            }
        }
    }
}
puts "check_routed:   $padded_count padded cells, site [expr {$site_width / double($dbu)}] um"
dict set counts padding $encroached

# -----------------------------------------------------------------------------
# Reserved Metal5 tracks and TopMetal2
# -----------------------------------------------------------------------------
# Every fourth Metal5 track from the first is reserved, as the flow blocks
# them. A shape overlaps a reserved track when it reaches into the band of a
# Metal5 wire's width centred on the track.
set grid [$block findTrackGrid $metal5]
if {$grid eq "NULL"} {
    fail "no Metal5 track grid"
}
set half_width [expr {[$metal5 getWidth] / 2}]
set reserved {}
set tracks [$grid getGridY]
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
}
set reserved [lsort -integer $reserved]
if {[llength $reserved] == 0} {
    fail "no Metal5 tracks"
}

# Reserved track that a band from y0 to y1 overlaps, or -1
proc reserved_hit {y0 y1} {
    upvar #0 reserved reserved half_width half_width
    set low 0
    set high [expr {[llength $reserved] - 1}]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $reserved $middle] + $half_width <= $y0} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set y [lindex $reserved $low]
    if {$y - $half_width < $y1 && $y + $half_width > $y0} {
        return $y
    }
    return -1
}

set on_reserved 0
set on_top 0
set metal5_shapes 0
proc judge {layer x0 y0 x1 y1 what} {
    upvar #0 on_reserved on_reserved on_top on_top metal5_shapes metal5_shapes
    upvar #0 stage stage examples examples dbu dbu
    if {$layer in {TopMetal2 TopVia2}} {
        incr on_top
        if {$on_top <= $examples} {
            puts "check_routed:   topmetal2: $what on $layer at\
                  [format {%.2f %.2f} [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]"
        }
    }
    if {$layer ne "Metal5" || $stage ne "route"} {
        return
    }
    incr metal5_shapes
    set track [reserved_hit $y0 $y1]
    if {$track >= 0} {
        incr on_reserved
        if {$on_reserved <= $examples} {
            puts "check_routed:   reserved: $what on the track at\
                  y [expr {$track / double($dbu)}], x [expr {$x0 / double($dbu)}]"
        }
    }
}

# Wires and special wires of every net
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 is_via
            judge $layer $x0 $y0 $x1 $y1 "[expr {$is_via ? {via} : {wire}}] of [$net getName]"
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                foreach box [via_boxes $via {*}[$sbox getViaXY]] {
                    judge {*}$box "special via of [$net getName]"
                }
            } else {
                judge [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] \
                      [$sbox xMax] [$sbox yMax] "special wire of [$net getName]"
            }
        }
    }
}

# Ports and fill
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            judge [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                  "pin of [$bterm getName]"
        }
    }
}
foreach fill [$block getFills] {
    set box [$fill getRect]
    judge [[$fill getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] fill
}

# Cell and macro views of this kit draw nothing on Metal5 or TopMetal2, so
# their instances are not searched. A view that does is reported instead.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
            continue
        }
        if {[$layer getName] in {TopMetal2 TopVia2}} {
            incr on_top
        } elseif {[$layer getName] eq "Metal5" && $stage eq "route"} {
            incr on_reserved
        } else {
            continue
        }
        puts "check_routed:   view of $name has shapes on [$layer getName]"
        break
    }
}

dict set counts topmetal2 $on_top

# Routing blockages on the reserved tracks
if {$stage eq "route"} {
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $metal5} {
            dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
        }
    }
    set unblocked 0
    foreach y $reserved {
        if {![dict exists $blocked $y]} {
            incr unblocked
        }
    }
    if {$unblocked > 0} {
        puts "check_routed:   $unblocked reserved tracks carry no routing blockage"
    }
    if {$metal5_shapes == 0} {
        fail "no shape on Metal5 at all"
    }
    puts "check_routed:   [llength $reserved] reserved tracks, $metal5_shapes Metal5 shapes"
    dict set counts reserved [expr {$on_reserved + $unblocked}]
} else {
    dict set counts reserved "not run"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
set failed 0
foreach {rule title} {trunk "clock trunk below Metal5" padding "padding encroached"
                      reserved "shapes on reserved tracks" topmetal2 "shapes on TopMetal2"} {
    set count [dict get $counts $rule]
    puts [format "check_routed: %-28s %s" $title $count]
    if {$count ne "not run" && $count > 0} {
        incr failed
    }
}
if {$failed > 0} {
    fail "$failed of the rules broken"
}
if {$stage eq "place"} {
    puts "check_routed: PASS, placement rules only"
} else {
    puts "check_routed: PASS"
}
