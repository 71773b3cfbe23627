# =============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# =============================================================================
#
# Run by openroad through the flow's environment (make check-floorplan);
# CHECK_ODB names another database to check, and CHECK_STAGE=global marks
# it as a global placement.

set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
    set database $::env(CHECK_ODB)
}
set legal 1
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne ""} {
    if {$::env(CHECK_STAGE) ne "global"} {
        error "check_floorplan: unknown CHECK_STAGE $::env(CHECK_STAGE)"
    }
    set legal 0
}
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]

set passed 0
set failed 0
proc verdict {name ok detail} {
    upvar #0 passed passed failed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# Checks that need a legal placement are named as skipped on a global one
proc skipped {name} {
    puts "SKIP $name: not judged on a global placement, whose cells overlap; make check-floorplan judges it on the legal placement"
}

proc um {value} {
    upvar #0 dbu dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

# -----------------------------------------------------------------------------
# Utilisation
# -----------------------------------------------------------------------------
# Cells and macros over the core, held to 48 % within 3 points as the
# outline was set: without the buffers that the flow adds to the synthesised
# netlist, since the abc buffers are gone at the floorplan.
set cell_area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^sg13g2_buf_} [$master getName]]} {
            set buffer_area [expr {$buffer_area + $area}]
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set starting [expr {100.0 * ($cell_area - $buffer_area + $macro_area) / $core_area}]
set placed   [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilisation [expr {abs($starting - 48.0) <= 3.0}] \
    [format "%.1f %% without flow buffers, %.1f %% placed (cells %.0f um2, of which buffers %.0f, macros %.0f, core %.0f)" \
        $starting $placed [expr {$cell_area / $dbu / $dbu}] [expr {$buffer_area / $dbu / $dbu}] \
        [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Planned position from the core's west edge (um, for a 3,710 um core and
# stretched with the core's width), row and orientation
set plan {
    u_hit_mem_0  150 north R0
    u_hit_mem_1  590 north R0
    u_hit_mem_2 1120 north R0
    u_hit_mem_3 1560 north R0
    u_nbr_mem_0 2850 north R0
    u_nbr_mem_1 3290 north R0
    u_pix_mem_0   60 south MX
    u_pix_mem_1  965 south MX
    u_seg_mem_0 2110 south MX
    u_seg_mem_1 2920 south MX
}

set macros {}
foreach {name offset row orient} $plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        verdict macro/$name 0 "[llength $found] macros match"
        continue
    }
    set inst [lindex $found 0]
    dict set macros $name $inst
    set box [$inst getBBox]
    set x [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
    set offset [expr {$offset * [$core dx] / (3710.4 * $dbu)}]
    set problems {}
    if {abs($x - $offset) > 2.0} {
        lappend problems "x [format %.2f $x] um, planned $offset"
    }
    if {([$box xMin] - [$core xMin]) % $site_w != 0} {
        lappend problems "off the site grid"
    }
    if {[$inst getOrient] ne $orient} {
        lappend problems "orientation [$inst getOrient]"
    }
    if {$row eq "north" && [$box yMax] != [$core yMax]} {
        lappend problems "top [um [$box yMax]], core top [um [$core yMax]]"
    }
    if {$row eq "south" && [$box yMin] != [$core yMin]} {
        lappend problems "bottom [um [$box yMin]], core bottom [um [$core yMin]]"
    }
    if {![$inst isFixed]} {
        lappend problems "not fixed"
    }
    verdict macro/$name [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join $problems ", "] : "$row $orient at x [format %.2f $x] um"}]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set halo [expr {20 * $dbu}]
set short_halos {}
dict for {name inst} $macros {
    set box [$inst getHalo]
    if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo
            || [$box xMax] < $halo || [$box yMax] < $halo} {
        lappend short_halos $name
    }
}
verdict halos [expr {[llength $short_halos] == 0}] \
    [expr {[llength $short_halos] ? "under 20 um: $short_halos" : "20 um on every macro"}]

# No cell inside a macro's halo
set keep_out {}
dict for {name inst} $macros {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $keep_out {
        lassign $zone x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            incr intruders
            break
        }
    }
}
if {$legal} {
    verdict halo_clear [expr {$intruders == 0}] "$intruders cells inside a macro halo"
} else {
    skipped halo_clear
}

# A soft blockage over every channel narrower than 80 um between row neighbours
set missing {}
foreach row {north south} {
    set boxes {}
    foreach {name offset macro_row orient} $plan {
        if {$macro_row eq $row && [dict exists $macros $name]} {
            lappend boxes [list $name [[dict get $macros $name] getBBox]]
        }
    }
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        set x0 [[lindex $west 1] xMax]
        set x1 [[lindex $east 1] xMin]
        if {$x1 - $x0 >= 80 * $dbu} {
            continue
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
                set covered 1
            }
        }
        if {!$covered} {
            lappend missing "[lindex $west 0]-[lindex $east 0]"
        }
    }
}
verdict channels [expr {[llength $missing] == 0}] \
    [expr {[llength $missing] ? "no soft blockage: $missing" : "soft blockages in every channel"}]

# Updater fence
set group [$block findGroup ca_updater]
if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    verdict ca_region 0 "no group ca_updater with a region"
} else {
    set region [$group getRegion]
    set box [lindex [$region getBoundaries] 0]
    set members 0
    set outside 0
    set strays 0
    set padded_area 0.0
    foreach inst [$block getInsts] {
        set location [$inst getLocation]
        set inside [expr {[lindex $location 0] >= [$box xMin] && [lindex $location 0] < [$box xMax]
                          && [lindex $location 1] >= [$box yMin] && [lindex $location 1] < [$box yMax]}]
        if {[string match "u_ca_updater.*" [$inst getName]]} {
            incr members
            if {!$inside || [$inst getGroup] ne $group} {
                incr outside
            }
            set master [$inst getMaster]
            set width [$master getWidth]
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= 5} {
                set width [expr {$width + 2 * $site_w}]
            }
            set padded_area [expr {$padded_area + double($width) * [$master getHeight]}]
        } elseif {$inside && [$inst getGroup] ne $group} {
            incr strays
        }
    }
    set width  [expr {[$box getDX] / double($dbu)}]
    set height [expr {[$box getDY] / double($dbu)}]
    set density [expr {100.0 * $padded_area / (double([$box getDX]) * [$box getDY])}]
    # Other cells inside the fence are judged on the legal placement only,
    # since the global placement lets cells overlap its edge
    set ok [expr {$members > 0 && $outside == 0 && (!$legal || $strays == 0)
                  && abs($height - 360) <= 10 && $density <= 60.0
                  && [$region getRegionType] eq "EXCLUSIVE"}]
    verdict ca_region $ok [format "%.0f x %.0f um %s, %d updater cells at %.1f %% with padding, %d outside, %d others inside" \
        $width $height [$region getRegionType] $members $density $outside $strays]
}

# -----------------------------------------------------------------------------
# Padding
# -----------------------------------------------------------------------------
# One free site on each side of every cell with five or more signal pins
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [$inst getName]]
}
set encroached 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        set need [expr {([lindex $left 2] + [lindex $right 2]) * $site_w}]
        if {[lindex $right 0] - [lindex $left 1] < $need} {
            incr encroached
            if {$encroached <= 3} {
                puts "  padding: [lindex $left 3] and [lindex $right 3]"
            }
        }
    }
}
if {$legal} {
    verdict padding [expr {$encroached == 0}] "$encroached neighbour pairs closer than their padding"
} else {
    skipped padding
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set order {north {} south {} west {}}
set channel [open flow/pin_order.txt r]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    lassign $line edge port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend order $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend order $edge $port
    }
}
close $channel

set spans {}
if {[dict exists $macros u_hit_mem_1] && [dict exists $macros u_hit_mem_2]} {
    dict set spans north [list [[[dict get $macros u_hit_mem_1] getBBox] xMax] \
                               [[[dict get $macros u_hit_mem_2] getBBox] xMin]]
}
if {[dict exists $macros u_pix_mem_0] && [dict exists $macros u_pix_mem_1]} {
    dict set spans south [list [[[dict get $macros u_pix_mem_0] getBBox] xMax] \
                               [[[dict get $macros u_pix_mem_1] getBBox] xMin]]
}
dict set spans west [list [$die yMin] [$die yMax]]

foreach edge {north south west} {
    set problems {}
    set previous -1
    foreach name [dict get $order $edge] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend problems "$name missing"
            continue
        }
        set placed 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set placed 1
                set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                set layer [[$box getTechLayer] getName]
            }
        }
        if {!$placed} {
            lappend problems "$name unplaced"
            continue
        }
        switch $edge {
            north {set on_edge [expr {$cy >= [$die yMax] - $dbu}]; set along $cx}
            south {set on_edge [expr {$cy <= [$die yMin] + $dbu}]; set along $cx}
            west  {set on_edge [expr {$cx <= [$die xMin] + $dbu}]; set along $cy}
        }
        if {!$on_edge} {
            lappend problems "$name off the $edge edge"
        }
        if {[dict exists $spans $edge]} {
            lassign [dict get $spans $edge] low high
            if {$along < $low || $along > $high} {
                lappend problems "$name outside its gap"
            }
        }
        if {$along <= $previous} {
            lappend problems "$name out of order"
        }
        if {$layer in {Metal5 TopMetal1 TopMetal2}} {
            lappend problems "$name on $layer"
        }
        set previous $along
    }
    verdict pins/$edge [expr {[llength $problems] == 0}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 4] ", "] : "[llength [dict get $order $edge]] pins in order"}]
}

set unlisted {}
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        lappend unlisted [$bterm getName]
    }
}
verdict pins/listed [expr {[llength $unlisted] == 0}] \
    [expr {[llength $unlisted] ? "not in the pin order: $unlisted" : "every port in the pin order"}]

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and ports reached from a net through buffers only
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set scan_flops $inst 1
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
        incr plain_flops
    }
}
verdict scan/flops [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, $plain_flops without scan"

set visited {}
set lengths {}
set problems {}
for {set chain 0} {$chain < 9} {incr chain} {
    set expected [expr {$chain == 8 ? "clk_reg" : "clk_core"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "chain $chain has no input"
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set clocks {}
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends on $object"
            }
            break
        }
        if {[dict exists $visited $object]} {
            lappend problems "chain $chain meets [$object getName] twice"
            break
        }
        dict set visited $object 1
        dict set clocks [clock_source [$object findITerm CLK]] 1
        set last $object
        incr length
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at [$object getName]"
            break
        }
    }
    if {[dict keys $clocks] ne [list $expected]} {
        lappend problems "chain $chain clocked by [dict keys $clocks]"
    }
    if {$last ne "" && [regexp {first_stage} [$last getName]]} {
        lappend problems "chain $chain ends on synchroniser stage [$last getName]"
    }
    lappend lengths $length
}
verdict scan/chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "9 chains, one clock each"}]

set unchained [expr {[dict size $scan_flops] - [dict size $visited]}]
verdict scan/coverage [expr {$unchained == 0}] "$unchained scan flops on no chain"

set core_lengths [lrange $lengths 0 7]
set longest  [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
verdict scan/balance [expr {$shortest > 0 && $longest - $shortest <= max(2, $longest / 50)}] \
    "clk_core chains $core_lengths, clk_reg chain [lindex $lengths 8]"

# Scan enable on every scan flop and clock gate
set scan_en_nets {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    dict set scan_en_nets $net 1
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
        }
    }
}
set unhooked 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && ![dict exists $scan_en_nets [$enable getNet]]} {
        incr unhooked
    }
}
verdict scan/enable [expr {$unhooked == 0}] "$unhooked scan enables off scan_en"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set layers_ok [expr {[info exists ::env(MIN_ROUTING_LAYER)] && [info exists ::env(MAX_ROUTING_LAYER)]
                     && $::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}]
verdict routing/layers $layers_ok \
    "signal layers [expr {[info exists ::env(MIN_ROUTING_LAYER)] ? $::env(MIN_ROUTING_LAYER) : "?"}] to [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "?"}]"

# Nothing of the block on TopMetal2, and TopMetal1 only for supplies
set top_shapes 0
set tm1_signal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getName] in {TopMetal1 TopMetal2}} {
                incr tm1_signal
            }
        }
    }
}
verdict routing/top_metal [expr {$top_shapes == 0 && $tm1_signal == 0}] \
    "$top_shapes TopMetal2 shapes, $tm1_signal signal shapes on TopMetal1 or TopMetal2"

# Every fourth Metal5 track blocked over the die, and no supply shape near one
set metal5 [$tech findLayer Metal5]
set tracks [[$block findTrackGrid $metal5] getGridY]
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
}
set open_tracks 0
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    set y [lindex $tracks $index]
    lappend reserved $y
    if {![dict exists $blocked $y]} {
        incr open_tracks
    }
}
verdict routing/reserved [expr {$open_tracks == 0 && [llength $reserved] > 0}] \
    "[llength $reserved] reserved Metal5 tracks, $open_tracks without a blockage"

# A shape on Metal5 must keep 0.24 um from a reserved track's 0.2 um wire
set clearance [expr {round(0.34 * $dbu)}]
set pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set first [lindex $reserved 0]
set near 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layers {}
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                foreach via_box [$via getBoxes] {
                    if {[$via_box getTechLayer] eq $metal5} {
                        lappend layers [list [expr {$centre + [$via_box yMin]}] [expr {$centre + [$via_box yMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $metal5} {
                lappend layers [list [$box yMin] [$box yMax]]
            }
            foreach span $layers {
                lassign $span low high
                set k [expr {int(floor(($low - $first) / double($pitch)))}]
                foreach track [list [expr {$first + $k * $pitch}] [expr {$first + ($k + 1) * $pitch}]] {
                    if {$low < $track + $clearance && $high > $track - $clearance} {
                        incr near
                    }
                }
            }
        }
    }
}
verdict routing/reserved_clear [expr {$near == 0}] "$near supply shapes on Metal5 within 0.34 um of a reserved track"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
puts "$passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
