# =============================================================================
# trunk_site.tcl : trunk cells moved to sites with free Metal5 access
# =============================================================================
# Run at the end of the clock tree stage, at global scope (uplevel #0), and
# by flow/trials/trunk_site_trial.tcl on a copy of a clock-tree database.
# Every cell with a pin on a clock trunk net (a clock net whose loads are
# all buffers or inverters, as in scripts/check_routed.tcl) moves to the
# nearest site where each of those pins has an access point: a Via1 site on
# the pin's Metal1 shape, on a Metal2 track and under a Metal5 track that is
#   - not reserved (every fourth track from the die's south edge),
#   - not within 0.34 um of a Metal5 strap of the grid,
#   - not within 0.39 um of a Metal4 strap, which the via stack crosses,
#   - at least 2 um from another trunk net's access point on the same track
#     and 1 um from one on a neighbouring track,
# so that a straight via stack reaches Metal5 inside the pin. Cells that find
# no site get a second pass with half those spacings and a wider search
# (24 rows and 500 sites either way). Cells keep their fence (inside the
# updater's region, or outside it), stay in rows, and overlap no fixed cell
# (nor its padding site) and no other moved cell. The moved cells are then
# held while the legaliser places the rest around them, and stay FIRM, so
# that no later legalisation moves them. Fails when a cell finds no site or
# the placement check fails.
# =============================================================================
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {v} {
    return [expr {round($v * $::dbu)}]
}

# -----------------------------------------------------------------------------
# Trunk nets and the pins on them
# -----------------------------------------------------------------------------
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

set trunk {}
foreach clock {clk_core clk_reg} {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        utl::error FLW 917 "trunk_site: no clock port $clock"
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
}
if {[llength $trunk] == 0} {
    utl::error FLW 916 "trunk_site: no trunk net"
}

# Cells and their pins on trunk nets
set cells {}
foreach net $trunk {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict lappend cells [$inst getName] [[$iterm getMTerm] getName]
    }
}
puts "trunk_site: [llength $trunk] trunk nets, [dict size $cells] cells with a trunk pin"

# -----------------------------------------------------------------------------
# Grid, reserved tracks and straps
# -----------------------------------------------------------------------------
set metal5 [$tech findLayer Metal5]
set tracks [[$block findTrackGrid $metal5] getGridY]
set track0 [lindex $tracks 0]
set tpitch [expr {[lindex $tracks 1] - $track0}]
set ntracks [llength $tracks]
set xgrid [[$block findTrackGrid [$tech findLayer Metal2]] getGridX]
set xpitch [expr {[lindex $xgrid 1] - [lindex $xgrid 0]}]
set xoff [expr {[lindex $xgrid 0] % $xpitch}]

# Metal5 straps block the tracks within 0.34 um of their edges, Metal4 straps
# the x range within 0.39 um
set m5_block {}
set m4_block {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "Metal5"} {
                set lo [expr {([$box yMin] - [um 0.34] - $track0) / double($tpitch)}]
                set hi [expr {([$box yMax] + [um 0.34] - $track0) / double($tpitch)}]
                for {set t [expr {int(ceil($lo))}]} {$t <= int(floor($hi))} {incr t} {
                    dict lappend m5_block $t [list [expr {[$box xMin] - [um 0.5]}] [expr {[$box xMax] + [um 0.5]}]]
                }
            } elseif {$layer eq "Metal4" && [$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
                lappend m4_block [list [expr {[$box xMin] - [um 0.39]}] [expr {[$box xMax] + [um 0.39]}] \
                                       [$box yMin] [$box yMax]]
            }
        }
    }
}
puts "trunk_site: [dict size $m5_block] Metal5 tracks touched by straps, [llength $m4_block] Metal4 straps"

# Metal4 straps by 50 um bucket of x
set m4_bucket {}
foreach s $m4_block {
    lassign $s x0 x1
    for {set b [expr {$x0 / 50000}]} {$b <= $x1 / 50000} {incr b} {
        dict lappend m4_bucket $b $s
    }
}

proc track_free {t x} {
    if {$t < 0 || $t >= $::ntracks || $t % 4 == 0} {
        return 0
    }
    if {[dict exists $::m5_block $t]} {
        foreach span [dict get $::m5_block $t] {
            if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                return 0
            }
        }
    }
    set y [expr {$::track0 + $t * $::tpitch}]
    if {[dict exists $::m4_bucket [expr {$x / 50000}]]} {
        foreach s [dict get $::m4_bucket [expr {$x / 50000}]] {
            lassign $s x0 x1 y0 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                return 0
            }
        }
    }
    return 1
}

# Access points of other nets, by track: list of {x net}
set taken {}
set gap_same 2000
set gap_next 1000
proc spaced {t x net} {
    foreach {dt gap} [list 0 $::gap_same -1 $::gap_next 1 $::gap_next] {
        set k [expr {$t + $dt}]
        if {![dict exists $::taken $k]} {
            continue
        }
        foreach point [dict get $::taken $k] {
            lassign $point px pnet
            if {$pnet ne $net && abs($px - $x) < [expr {$gap * $::dbu / 1000}]} {
                return 0
            }
        }
    }
    return 1
}

# -----------------------------------------------------------------------------
# Pin shapes by master, in the master's frame
# -----------------------------------------------------------------------------
set shapes {}
proc pin_rects {master pin} {
    set key "[$master getName]/$pin"
    if {![dict exists $::shapes $key]} {
        set rects {}
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "Metal1"} {
                    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set ::shapes $key $rects
    }
    return [dict get $::shapes $key]
}

proc place_rect {rect orient w h x y} {
    lassign $rect a b c d
    switch $orient {
        R0     {set r [list $a $b $c $d]}
        MX     {set r [list $a [expr {$h - $d}] $c [expr {$h - $b}]]}
        MY     {set r [list [expr {$w - $c}] $b [expr {$w - $a}] $d]}
        R180   {set r [list [expr {$w - $c}] [expr {$h - $d}] [expr {$w - $a}] [expr {$h - $b}]]}
        default {utl::error FLW 915 "trunk_site: orientation $orient"}
    }
    lassign $r a b c d
    return [list [expr {$a + $x}] [expr {$b + $y}] [expr {$c + $x}] [expr {$d + $y}]]
}

# An access point of one pin at a placement, or {} if there is none. Via1
# is 0.19 um square; Metal1 encloses it by 0.01 um, and by 0.05 um on two
# opposite sides.
set half [um 0.095]
set enclosures [list [list [um 0.05] [um 0.01]] [list [um 0.01] [um 0.05]]]
proc access {master pin orient x y net} {
    set output [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
    set w [$master getWidth]
    set h [$master getHeight]
    set best {}
    foreach rect [pin_rects $master $pin] {
        lassign [place_rect $rect $orient $w $h $x $y] a b c d
        set cx [expr {($a + $c) / 2}]
        set t0 [expr {int(ceil(($b - $::track0) / double($::tpitch)))}]
        set t1 [expr {int(floor(($d - $::track0) / double($::tpitch)))}]
        for {set t $t0} {$t <= $t1} {incr t} {
            set ty [expr {$::track0 + $t * $::tpitch}]
            set k0 [expr {int(ceil(($a - $::xoff) / double($::xpitch)))}]
            set k1 [expr {int(floor(($c - $::xoff) / double($::xpitch)))}]
            for {set k $k0} {$k <= $k1} {incr k} {
                set tx [expr {$::xoff + $k * $::xpitch}]
                set fits 0
                foreach e $::enclosures {
                    lassign $e ex ey
                    if {$tx - $::half - $ex >= $a && $tx + $::half + $ex <= $c &&
                        $ty - $::half - $ey >= $b && $ty + $::half + $ey <= $d} {
                        set fits 1
                    }
                }
                if {!$fits || ![track_free $t $tx] || ![spaced $t $tx $net]} {
                    continue
                }
                # An output pin keeps off the tracks of its row's input
                # pins (the fifth or sixth of the row's nine), so that the
                # next cell's input finds its track free
                set cost [expr {abs($tx - $cx)}]
                if {$output} {
                    set rel [expr {($t * $::tpitch + $::track0 - $y) / $::tpitch}]
                    set a_track [expr {$orient in {R0 MY} ? 4 : 5}]
                    set cost [expr {$cost + 10000 * max(0, 3 - abs($rel - $a_track))}]
                }
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $t $tx]
                }
            }
        }
    }
    return $best
}

# -----------------------------------------------------------------------------
# Rows, fixed cells and the fence
# -----------------------------------------------------------------------------
set rows {}
set site_w 0
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set bbox [$row getBBox]
    dict lappend rows $ry [list [$bbox xMin] [$bbox xMax] [$row getOrient]]
    set site_w [[$row getSite] getWidth]
}
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $rows]]

# Occupied spans by row: fixed cells, then the moved cells. A fixed cell
# keeps one free site on each side, since the legaliser's padding check
# counts it for the fixed cells with five or more signal pins (the SRAM
# read capture registers)
set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isFixed] || [dict exists $cells [$inst getName]]} {
        continue
    }
    set b [$inst getBBox]
    for {set y [$b yMin]} {$y < [$b yMax]} {incr y $row_h} {
        dict lappend occupied $y [list [expr {[$b xMin] - $site_w}] [expr {[$b xMax] + $site_w}]]
    }
}
proc free_span {y x0 x1} {
    if {![dict exists $::occupied $y]} {
        return 1
    }
    foreach span [dict get $::occupied $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}
proc in_row {y x0 x1} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach r [dict get $::rows $y] {
        lassign $r a b orient
        if {$x0 >= $a && $x1 <= $b} {
            return $orient
        }
    }
    return {}
}

set fence {}
set group [$block findGroup ca_updater]
if {$group ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
        lappend fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc fence_ok {inside x0 y0 x1 y1} {
    foreach f $::fence {
        lassign $f a b c d
        set within [expr {$x0 >= $a && $x1 <= $c && $y0 >= $b && $y1 <= $d}]
        set touches [expr {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b}]
        if {$inside && $within} {
            return 1
        }
        if {!$inside && $touches} {
            return 0
        }
    }
    return [expr {!$inside}]
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------
# Cells are taken in order of their trunk pins' count, buffers with both
# pins on the trunk first. Each takes the nearest site (rows within 4 up or
# down, 60 sites either way, then 12 rows and 250 sites) where every trunk
# pin has an access point.
set flips {R0 {R0 MY} MX {MX R180}}
set order {}
dict for {name pins} $cells {
    lappend order [list $name [llength $pins]]
}
set order [lsort -integer -decreasing -index 1 $order]

set moved 0
set stayed 0
set failed {}
set total_dx 0
set worst 0
set points 0
set relaxed 0
# A second pass takes the cells that found no site, with half the spacing
# between stacks and a wider search (24 rows, 500 sites)
set searches {4 60 12 250}
foreach pass {first second} {
  if {$pass eq "second"} {
    if {[llength $failed] == 0} {
        break
    }
    puts "trunk_site: [llength $failed] cells without a site after the first pass; second pass with half spacing"
    set order {}
    foreach f $failed {
        lappend order [list [lindex $f 0] 0]
    }
    set failed {}
    set gap_same 1000
    set gap_next 500
    set searches {4 60 12 250 24 500}
  }
  foreach entry $order {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set pins [dict get $cells $name]
    lassign [$inst getLocation] x y
    set w [$master getWidth]
    set inside [expr {[$inst getGroup] ne "NULL"}]
    set found {}
    set reasons {}
    foreach {rows_out sites_out} $searches {
        set candidates {}
        for {set dr -$rows_out} {$dr <= $rows_out} {incr dr} {
            set ny [expr {$y + $dr * $row_h}]
            for {set ds -$sites_out} {$ds <= $sites_out} {incr ds} {
                lappend candidates [list [expr {abs($ds) * $site_w + abs($dr) * $row_h}] \
                                         [expr {$x + $ds * $site_w}] $ny]
            }
        }
        foreach c [lsort -integer -index 0 $candidates] {
            lassign $c cost nx ny
            set orient [in_row $ny $nx [expr {$nx + $w}]]
            if {$orient eq {}} {
                dict incr reasons row
                continue
            }
            if {![free_span $ny $nx [expr {$nx + $w}]]} {
                dict incr reasons occupied
                continue
            }
            if {![fence_ok $inside $nx $ny [expr {$nx + $w}] [expr {$ny + $row_h}]]} {
                dict incr reasons fence
                continue
            }
            foreach o [dict get $flips $orient] {
                set aps {}
                foreach pin $pins {
                    set net [[[$inst findITerm $pin] getNet] getName]
                    set ap [access $master $pin $o $nx $ny $net]
                    if {$ap eq {}} {
                        dict incr reasons "no access $pin"
                        set aps {}
                        break
                    }
                    lappend aps [list $pin $net [lindex $ap 1] [lindex $ap 2]]
                }
                if {[llength $aps] == [llength $pins]} {
                    # Two pins of one cell need their own room too
                    set clash 0
                    foreach p $aps {
                        foreach q $aps {
                            if {$p ne $q && [lindex $p 2] == [lindex $q 2] &&
                                abs([lindex $p 3] - [lindex $q 3]) < [um 2.0]} {
                                set clash 1
                            }
                        }
                    }
                    if {!$clash} {
                        set found [list $nx $ny $o $aps $cost]
                        break
                    }
                }
            }
            if {$found ne {}} {
                break
            }
        }
        if {$found ne {}} {
            break
        }
    }
    if {$found eq {}} {
        lappend failed [list $name "$name ([$master getName], $reasons)"]
        continue
    }
    if {$pass eq "second"} {
        incr relaxed
    }
    lassign $found nx ny o aps cost
    if {$nx == $x && $ny == $y && $o eq [$inst getOrient]} {
        incr stayed
    } else {
        incr moved
        set total_dx [expr {$total_dx + $cost}]
        set worst [expr {max($worst, $cost)}]
    }
    $inst setOrient $o
    $inst setLocation $nx $ny
    $inst setPlacementStatus LOCKED
    dict lappend occupied $ny [list $nx [expr {$nx + $w}]]
    foreach p $aps {
        lassign $p pin net t tx
        dict lappend taken $t [list $tx $net]
        incr points
    }
  }
}
puts "trunk_site: $stayed cells stay, $moved moved (mean [format %.2f \
    [expr {$moved ? $total_dx / double($moved) / $dbu : 0}]] um, worst [format %.2f \
    [expr {$worst / double($dbu)}]] um), [llength $failed] without a site, $relaxed sited at half spacing; $points access points"
foreach f $failed {
    puts "trunk_site:   no site for [lindex $f 1]"
}

# -----------------------------------------------------------------------------
# The other cells legalised around the held ones
# -----------------------------------------------------------------------------
set before {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
        dict set before [$inst getName] [$inst getLocation]
    }
}
source $::env(GEMFISH_LEGALISE)
detailed_placement
# check_placement raises an error on any failure
check_placement -verbose
set shift 0
set shifted 0
set far 0
dict for {name loc} $before {
    set inst [$block findInst $name]
    lassign $loc x0 y0
    lassign [$inst getLocation] x1 y1
    set d [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$d > 0} {
        incr shifted
        set shift [expr {$shift + $d}]
        set far [expr {max($far, $d)}]
    }
}
puts "trunk_site: legaliser moved $shifted other cells, mean [format %.2f \
    [expr {$shifted ? $shift / double($shifted) / $dbu : 0}]] um, worst [format %.2f \
    [expr {$far / double($dbu)}]] um"

# The sited cells stay fixed through the later stages' legalisations and
# repairs, so that their stacks keep their tracks
foreach name [dict keys $cells] {
    [$block findInst $name] setPlacementStatus FIRM
}
if {[llength $failed] > 0} {
    utl::error FLW 919 "trunk_site: [llength $failed] trunk cells found no site"
}
