# =============================================================================
# abstract.tcl : block abstract with the reserved tracks open
# =============================================================================

# The writer bloats and merges the shapes of each layer, and on Metal5 the
# routing blockages of the reserved tracks are merged with them into one sheet
# over the block. Its Metal5 group is replaced by strips in the gaps between
# reserved tracks, each held off the track's wire by the Metal5 minimum
# spacing. The caller sets abstract_lef.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]

set written $abstract_lef.written
write_abstract_lef $written

# Reserved tracks, every fourth from the south edge
set width     [$metal5 getWidth]
set clearance [expr {$width / 2 + [$metal5 getSpacing]}]
set tracks    [[$block findTrackGrid $metal5] getGridY]
set reserved  {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
}

# Strips in the gaps, the north edge closing the last one
# A gap narrower than one wire, as at the die edges, holds no block shape and
# gets no strip.
set strips {}
set low [$die yMin]
foreach y [concat $reserved [expr {[$die yMax] + $clearance}]] {
    set high [expr {$y - $clearance}]
    if {$high - $low >= $width} {
        lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
    }
    set low [expr {$y + $clearance}]
}

# Metal5 group replaced
# The strips carry the design-rule width of one wire, so that a router does
# not hold a reserved track to the wide-metal spacing of a strip about 1 um
# tall.
set input [open $written]
set lines [split [read -nonewline $input] \n]
close $input

set output   {}
set in_obs   0
set layer    ""
set replaced 0
foreach line $lines {
    set words   [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "LAYER" && [lindex $words 1] in {TopMetal2 TopVia2}} {
        utl::error FLW 976 "abstract: [lindex $words 1] shape in $written, a layer of the chip"
    }
    if {$keyword eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $keyword eq "END"} {
        set in_obs 0
        set layer ""
    } elseif {$in_obs && $keyword eq "LAYER"} {
        set layer [lindex $words 1]
        if {$layer eq "Metal5"} {
            lappend output [format "    LAYER Metal5 DESIGNRULEWIDTH %.3f ;" [expr {$width / double($dbu)}]]
            lappend output {*}$strips
            incr replaced
            continue
        }
    } elseif {$layer eq "Metal5"} {
        if {$keyword ne "RECT"} {
            utl::error FLW 977 "abstract: Metal5 obstruction '$line' is not a rectangle"
        }
        continue
    }
    lappend output $line
}
if {$replaced != 1} {
    utl::error FLW 977 "abstract: $replaced Metal5 obstruction groups in $written, one expected"
}

set result [open $abstract_lef w]
puts $result [join $output \n]
close $result
file delete $written
utl::info FLW 975 "abstract: [llength $strips] Metal5 strips between [llength $reserved] reserved tracks"
