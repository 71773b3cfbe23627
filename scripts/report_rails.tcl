# =============================================================================
# report_rails.tcl : supply rails against reserved tracks and ties
# =============================================================================
#
# Usage: ODB=database openroad -no_init -exit scripts/report_rails.tcl

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
    puts "report_rails: FAIL no database (set ODB)"
    exit 1
}
read_db $::env(ODB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Reserved Metal5 tracks
set metal5 [$tech findLayer Metal5]
set tracks [[$block findTrackGrid $metal5] getGridY]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
}
set half_track [expr {[$metal5 getWidth] / 2}]

# Rails, straps and rail vias of each supply
set failed 0
foreach name {VDD VSS} {
    set rails {}
    set straps {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {![string match "*NULL*" $via] && [[$via getBottomLayer] getName] eq "Metal1"} {
                    lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
                continue
            }
            switch [[$box getTechLayer] getName] {
                Metal1 { lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                Metal5 { lappend straps [list [$box yMin] [$box yMax]] }
            }
        }
    }
    set rails  [lsort -unique $rails]
    set straps [lsort -unique $straps]
    if {[llength $rails] == 0} {
        puts "report_rails: FAIL no Metal1 rails on $name"
        set failed 1
        continue
    }

    set under_track 0
    set under_strap 0
    set untied 0
    set fewest -1
    foreach rail $rails {
        lassign $rail left bottom right top
        foreach y $reserved {
            if {$y + $half_track > $bottom && $y - $half_track < $top} {
                incr under_track
                break
            }
        }
        foreach strap $straps {
            if {[lindex $strap 0] <= $bottom && [lindex $strap 1] >= $top} {
                incr under_strap
                break
            }
        }
        set ties 0
        foreach via $vias {
            lassign $via x y
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                incr ties
            }
        }
        if {$ties == 0} {
            incr untied
        }
        if {$fewest < 0 || $ties < $fewest} {
            set fewest $ties
        }
    }
    puts [format "%-4s %5d rail pieces  %3d under a reserved track  %3d under a Metal5 strap  %3d without a tie  fewest ties a piece %d" \
        $name [llength $rails] $under_track $under_strap $untied $fewest]
}
exit $failed
