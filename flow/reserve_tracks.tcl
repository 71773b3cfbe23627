# =============================================================================
# reserve_tracks.tcl : routing blockages on the chip's Metal5 tracks
# =============================================================================

# Every fourth Metal5 track, counted from the die's south edge, is kept free
# across the whole block for the chip's east-west lines. A routing blockage
# as wide as a wire covers each, in every run. They are added after the grid,
# because pdngen drops every macro strap near them, although the straps keep
# their spacing.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]

set half_width [expr {[$metal5 getWidth] / 2}]
set tracks [[$block findTrackGrid $metal5] getGridY]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    set y [lindex $tracks $index]
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] \
                                             [$die xMax] [expr {$y + $half_width}]
    incr reserved
}
utl::info FLW 966 "reserve_tracks: $reserved Metal5 tracks reserved"
