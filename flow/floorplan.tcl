# =============================================================================
# floorplan.tcl : macro rows, keep-outs, updater region and pins
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

set core   [$block getCoreArea]
set die    [$block getDieArea]
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]

proc find_macro {block name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}?u_macro" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 960 "floorplan: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Macro rows
# -----------------------------------------------------------------------------
# West to east, each with its offset from the core's west edge in um. Pins of
# every macro lie on its bottom edge, so the north row stays R0 and the south
# row is mirrored, and both face the corridor.
set north_row {
    u_hit_mem_0  150
    u_hit_mem_1  590
    u_hit_mem_2 1120
    u_hit_mem_3 1560
    u_nbr_mem_0 2850
    u_nbr_mem_1 3290
}
set south_row {
    u_pix_mem_0   60
    u_pix_mem_1  965
    u_seg_mem_0 2110
    u_seg_mem_1 2920
}

# The offsets are the plan's for a 3,710 um core and stretch with the core's
# width, so that the open stretches and pin gaps keep their share.
set stretch [expr {[$core dx] / (3710.4 * $dbu)}]

set macros {}
foreach {row orient} {north R0 south MX} {
    foreach {name offset} [set ${row}_row] {
        set inst   [find_macro $block $name]
        set height [[$inst getMaster] getHeight]
        set x [expr {[$core xMin] + round($offset * $stretch * $dbu / $site_w) * $site_w}]
        if {$row eq "north"} {
            set y [expr {[$core yMax] - $height}]
        } else {
            set y [$core yMin]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict set macros $name $inst
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set halo [expr {20 * $dbu}]
dict for {name inst} $macros {
    $inst setHalo $halo $halo $halo $halo 0
}

# Soft blockages over the channels between macros of one row keep logic out
# of their mouths, where global routing would overflow.
foreach row {north south} {
    set boxes {}
    foreach {name offset} [set ${row}_row] {
        set box [[dict get $macros $name] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        if {[lindex $east 0] - [lindex $west 2] < 4 * $halo} {
            set channel [odb::dbBlockage_create $block [lindex $west 2] [lindex $west 1] \
                                                      [lindex $east 0] [lindex $west 3]]
            $channel setSoft
        }
    }
}

# -----------------------------------------------------------------------------
# Updater region
# -----------------------------------------------------------------------------
# The CA state array and its read ports get their own fence below the
# neighbour tables, which feed it. The fence is 360 um tall, and wide enough
# that the updater's cells, each with its padding, fill 55% of it.
set fence_density 0.55
set updater_area 0.0
foreach inst [$block getInsts] {
    if {![string match "u_ca_updater.*" [$inst getName]]} {
        continue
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
    set updater_area [expr {$updater_area + double($width) * [$master getHeight]}]
}
set nbr_west [[dict get $macros u_nbr_mem_0] getBBox]
set nbr_east [[dict get $macros u_nbr_mem_1] getBBox]
set centre [expr {([$nbr_west xMin] + [$nbr_east xMax]) / 2}]
set fence_h [expr {round(360 * $dbu / $row_h) * $row_h}]
set fence_w [expr {int(ceil($updater_area / $fence_density / $fence_h / $site_w)) * $site_w}]
set fence_x [expr {[$core xMin] + round(($centre - $fence_w / 2 - [$core xMin]) / double($site_w)) * $site_w}]
set fence_top [expr {[$core yMin] + (([$nbr_west yMin] - $halo - [$core yMin]) / $row_h) * $row_h}]
utl::info FLW 963 [format "floorplan: updater fence %.1f x %.1f um for %.0f um2 of padded cells" \
    [expr {$fence_w / double($dbu)}] [expr {$fence_h / double($dbu)}] [expr {$updater_area / $dbu / $dbu}]]

set region [odb::dbRegion_create $block ca_updater]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $fence_x [expr {$fence_top - $fence_h}] [expr {$fence_x + $fence_w}] $fence_top
set group [odb::dbGroup_create $region ca_updater]

set members 0
foreach inst [$block getInsts] {
    if {[string match "u_ca_updater.*" [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    utl::warn FLW 961 "floorplan: no cell of u_ca_updater found for its region"
}
utl::info FLW 962 "floorplan: $members cells in region ca_updater"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set order {north {} south {} west {}}
set channel [open $::env(PIN_ORDER_FILE) r]
foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    lassign $line edge port
    if {![dict exists $order $edge]} {
        utl::error FLW 963 "pin order: unknown edge $edge"
    }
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

set listed [concat {*}[dict values $order]]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach port $ports {
    if {[llength [lsearch -all -exact $listed $port]] != 1} {
        utl::error FLW 964 "pin order: port $port is listed [llength [lsearch -all -exact $listed $port]] times"
    }
}
foreach port $listed {
    if {$port ni $ports} {
        utl::error FLW 965 "pin order: $port is no port of the block"
    }
}

# Hit pins fill the gap between hit layers 3 and 4, result pins the gap
# between the pixel buffers, and west pins the corridor's height.
set hit_gap [list [[[dict get $macros u_hit_mem_1] getBBox] xMax] [[[dict get $macros u_hit_mem_2] getBBox] xMin]]
set res_gap [list [[[dict get $macros u_pix_mem_0] getBBox] xMax] [[[dict get $macros u_pix_mem_1] getBBox] xMin]]
set corridor [list [[[dict get $macros u_pix_mem_0] getBBox] yMax] [[[dict get $macros u_hit_mem_0] getBBox] yMin]]

# Edge, layer, span along the edge, and track pitch along the edge
set edges [list \
    north Metal4 $hit_gap  [expr {round(0.48 * $dbu)}] \
    south Metal4 $res_gap  [expr {round(0.48 * $dbu)}] \
    west  Metal3 $corridor [expr {round(0.42 * $dbu)}]]

# The clock pins' via stacks rise to Metal5 on the pin, and their trunk
# wires leave along that Metal5 track. Next to a reserved track's blockage a
# Metal5 wire breaks the spacing of the long parallel run (0.22 um apart),
# so each clock pin is centred on the middle one of the three free tracks
# between two reserved ones (track index 2 modulo 4, counted from the first
# track as reserve_tracks.tcl counts), within 0.84 um of its slot.
set m5_tracks [[$block findTrackGrid [$tech findLayer Metal5]] getGridY]
set m5_first  [lindex $m5_tracks 0]
set m5_pitch  [expr {[lindex $m5_tracks 1] - $m5_first}]
proc free_track_centre {y} {
    upvar #0 m5_first first m5_pitch pitch
    set k [expr {round(double($y - $first) / $pitch)}]
    set best ""
    foreach candidate [list [expr {$k - 2}] [expr {$k - 1}] $k [expr {$k + 1}] [expr {$k + 2}]] {
        if {$candidate % 4 == 2 && ($best eq "" || abs($candidate - $k) < abs($best - $k))} {
            set best $candidate
        }
    }
    return [expr {$first + $best * $pitch}]
}
set clock_pins {clk_core clk_reg}

foreach {edge layer span pitch} $edges {
    set names [dict get $order $edge]
    lassign $span low high
    set step [expr {double($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {round(($low + ($index + 0.5) * $step) / $pitch) * $pitch / double($dbu)}]
        if {$edge eq "west" && $name in $clock_pins} {
            set along [expr {[free_track_centre [expr {round($along * $dbu)}]] / double($dbu)}]
            utl::info FLW 914 "floorplan: $name centred on the free Metal5 track at $along um"
        }
        switch $edge {
            north {set location [list $along [expr {[$die yMax] / double($dbu)}]]}
            south {set location [list $along [expr {[$die yMin] / double($dbu)}]]}
            west  {set location [list [expr {[$die xMin] / double($dbu)}] $along]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
