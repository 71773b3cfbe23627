# =============================================================================
# trunk_grid_guard.tcl : the trunk route's track grid guards on good and bad
# input
# =============================================================================
# openroad -exit flow/trials/trunk_grid_guard.tcl, with ODB naming a
# clock-tree database (4_1_cts.odb) and CASE one of
#   good       the database as it is: the grids without the reserved tracks
#              are made and put back, and must equal the kit's again
#   blockage   a Metal5 blockage on a kept track: must fail with FLW-0944
#   pattern    a second horizontal Metal1 track pattern: must fail with
#              FLW-0943
# Prints one line and exits 1 unless the case ends as expected.
set status 0
proc grids {block} {
    set text {}
    foreach name {Metal1 Metal5} {
        set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $name]]
        lappend text $name [$grid getGridX] [$grid getGridY]
    }
    return $text
}
source [file join [file dirname [info script]] .. trunk.tcl]

set case $::env(CASE)
if {$case ni {good blockage pattern}} {
    puts "trunk_grid_guard: unknown case $case"
    exit 1
}
if {1} {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set before [grids $block]
    switch $case {
        blockage {
            # centred on the first kept track, 0.84 um from the first line
            set y [expr {[lindex [[$block findTrackGrid [$tech findLayer Metal5]] getGridY] 0] + 420}]
            odb::dbObstruction_create $block [$tech findLayer Metal5] 0 [expr {$y - 100}] 100000 [expr {$y + 100}]
        }
        pattern {
            [$block findTrackGrid [$tech findLayer Metal1]] addGridPatternY 630 10 420
        }
    }
    set failed [catch {
        set saved [gemfish_trunk_grids_open $block]
        gemfish_trunk_grids_restore $block $saved
    } message]
    switch $case {
        good {
            set ok [expr {!$failed && [grids $block] eq $before}]
        }
        blockage {
            set ok [expr {$failed && [string match *FLW-0944* $message]}]
        }
        pattern {
            set ok [expr {$failed && [string match *FLW-0943* $message]}]
        }
    }
    puts "trunk_grid_guard: $case [expr {$failed ? "failed" : "passed"}] ([string range $message 0 120]) -> [expr {$ok ? "as expected" : "NOT AS EXPECTED"}]"
    if {!$ok} {
        set status 1
    }
}
exit $status
