# =============================================================================
# pin_table.tcl : block pins and reserved tracks as reST tables
# =============================================================================
#
# Usage: ODB=database PIN_TABLE=file.rst [PIN_ORDER_FILE=flow/pin_order.txt]
#        [RUN_NAME=text] openroad -exit -no_init scripts/pin_table.tcl

proc fail {message} {
    puts "pin_table: FAIL $message"
    exit 1
}

foreach name {ODB PIN_TABLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(ODB)
set table    $::env(PIN_TABLE)
set order_file flow/pin_order.txt
if {[info exists ::env(PIN_ORDER_FILE)]} {
    set order_file $::env(PIN_ORDER_FILE)
}
set run $database
if {[info exists ::env(RUN_NAME)]} {
    set run $::env(RUN_NAME)
}
foreach file [list $database $order_file] {
    if {![file exists $file]} {
        fail "$file missing"
    }
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    upvar #0 dbu dbu
    format %.3f [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Pin shapes
# -----------------------------------------------------------------------------
# Each entry: name, direction, layer, centre x, centre y, width, height and
# the position along its edge, all in database units. A signal pin touches
# one die edge; a supply shape inside the outline is a strap.
set edges {north south west east strap}
set shapes [dict create {*}[concat {*}[lmap edge $edges {list $edge {}}]]]
set faults {}

foreach bterm [$block getBTerms] {
    set name   [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[llength $boxes] == 0} {
        lappend faults "$name has no pin shape"
        continue
    }
    if {!$supply && [llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] pin shapes"
    }
    foreach box $boxes {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box yMax] == [$die yMax]} {
            set edge north
            set along $x
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
            set along $x
        } elseif {[$box xMin] == [$die xMin]} {
            set edge west
            set along $y
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
            set along $y
        } elseif {$supply} {
            set edge strap
            set along $x
        } else {
            lappend faults "$name lies on no die edge"
            continue
        }
        dict lappend shapes $edge [list $name [string tolower [$bterm getIoType]] \
            [[$box getTechLayer] getName] $x $y [$box getDX] [$box getDY] $along]
    }
}

# Along each edge: north, south and the straps west to east, west and east
# south to north, as in the pin order file
dict for {edge list} $shapes {
    dict set shapes $edge [lsort -real -index 7 $list]
}

# -----------------------------------------------------------------------------
# Pin order check
# -----------------------------------------------------------------------------
set agreed [dict create {*}[concat {*}[lmap edge {north south west east} {list $edge {}}]]]
set channel [open $order_file r]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[llength $line] != 2 || ![dict exists $agreed [lindex $line 0]]} {
        lappend faults "$order_file:$number: not an edge and a port: $line"
        continue
    }
    lassign $line edge port
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            dict lappend agreed $edge "$bus\[$bit\]"
        }
    } else {
        dict lappend agreed $edge $port
    }
}
close $channel

set placed_edge {}
foreach edge {north south west east} {
    foreach shape [dict get $shapes $edge] {
        dict set placed_edge [lindex $shape 0] $edge
    }
}
set agreed_edge {}
dict for {edge ports} $agreed {
    foreach port $ports {
        if {[dict exists $agreed_edge $port]} {
            lappend faults "$port is listed twice in $order_file"
        }
        dict set agreed_edge $port $edge
    }
}

foreach port [dict keys $agreed_edge] {
    if {![dict exists $placed_edge $port]} {
        lappend faults "$port is in $order_file but is no edge pin of the database"
    } elseif {[dict get $placed_edge $port] ne [dict get $agreed_edge $port]} {
        lappend faults "$port is on the [dict get $placed_edge $port] edge, $order_file puts it on the [dict get $agreed_edge $port] edge"
    }
}
foreach port [dict keys $placed_edge] {
    if {![dict exists $agreed_edge $port]} {
        lappend faults "$port is on the [dict get $placed_edge $port] edge but not in $order_file"
    }
}

# Order along each edge, counting only the pins that both place on that edge
foreach edge {north south west east} {
    set placed {}
    set previous {}
    foreach shape [dict get $shapes $edge] {
        lassign $shape name
        if {$previous ne "" && [lindex $shape 7] == [lindex $previous 7]} {
            lappend faults "$name and [lindex $previous 0] share one position on the $edge edge"
        }
        set previous $shape
        if {[dict exists $agreed_edge $name] && [dict get $agreed_edge $name] eq $edge} {
            lappend placed $name
        }
    }
    set listed [lmap port [dict get $agreed $edge] {
        if {![dict exists $placed_edge $port] || [dict get $placed_edge $port] ne $edge} continue
        set port
    }]
    set reported 0
    for {set index 0} {$index < [llength $placed]} {incr index} {
        if {[lindex $placed $index] ne [lindex $listed $index]} {
            lappend faults "$edge edge, place [expr {$index + 1}]: [lindex $placed $index] in the database, [lindex $listed $index] in $order_file"
            if {[incr reported] == 5} {
                break
            }
        }
    }
}

if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 29] {
        puts "pin_table: $fault"
    }
    fail "[llength $faults] faults against $order_file, no table written"
}
set signals [dict size $placed_edge]
puts "pin_table: $signals signal pins on their edges in the order of $order_file"

# -----------------------------------------------------------------------------
# Reserved Metal5 tracks
# -----------------------------------------------------------------------------
# Metal5 obstructions across the whole die width, as reserve_tracks.tcl draws
# them
set metal5 [$tech findLayer Metal5]
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $metal5 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        lappend reserved [list [expr {([$box yMin] + [$box yMax]) / 2.0}] [$box getDY]]
    }
}
set reserved [lsort -real -index 0 $reserved]
if {[llength $reserved] < 2} {
    fail "[llength $reserved] reserved Metal5 tracks found"
}
set first [lindex $reserved 0 0]
set pitch [expr {[lindex $reserved 1 0] - $first}]
set widths [lsort -unique [lmap track $reserved {lindex $track 1}]]
for {set index 1} {$index < [llength $reserved]} {incr index} {
    set step [expr {[lindex $reserved $index 0] - [lindex $reserved [expr {$index - 1}] 0]}]
    if {$step != $pitch} {
        fail "reserved track [expr {$index + 1}] at y [um [lindex $reserved $index 0]] breaks the [um $pitch] um pitch"
    }
}
if {[llength $widths] != 1} {
    fail "reserved tracks of [llength $widths] widths"
}
puts "pin_table: [llength $reserved] reserved Metal5 tracks from y [um $first] um, pitch [um $pitch] um"

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
proc rst_table {rows} {
    set header {Pin Direction Layer "x (um)" "y (um)" "Width (um)" "Height (um)"}
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule]
    lappend lines [join [lmap width $widths cell $header {format %-*s $width $cell}] " "]
    lappend lines $rule
    foreach row $rows {
        set cells {}
        foreach width $widths cell $row index {0 1 2 3 4 5 6} {
            lappend cells [format [expr {$index < 3 ? "%-*s" : "%*s"}] $width $cell]
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines $rule
    return [join [lmap line $lines {string cat "   " $line}] "\n"]
}

set headings {
    north "North edge"
    south "South edge"
    west  "West edge"
    east  "East edge"
    strap "Supply straps"
}
set intro {
    north "The north edge holds %d pins, listed from west to east in the following table."
    south "The south edge holds %d pins, listed from west to east in the following table."
    west  "The west edge holds %d pins, listed from south to north in the following table."
    east  "The east edge holds %d pins, listed from south to north in the following table."
    strap "The supply pins are %d TopMetal1 straps inside the outline, listed from west to east in the following table."
}

proc heading {text underline} {
    list $text [string repeat $underline [string length $text]] ""
}

set empty [lmap edge {north south west east} {
    if {[llength [dict get $shapes $edge]] > 0} continue
    set edge
}]
set text {}
set rule [string repeat = 33]
lappend text ".. Generated by scripts/pin_table.tcl; do not edit." ""
lappend text $rule "Gemfish-ROI pin list" $rule ""
lappend text "This list is generated by scripts/pin_table.tcl from the $run ([file tail $database]). Every signal pin lies on the edge and in the place along it that $order_file gives, the pin order agreed with both neighbours, which the script checks before it writes the list. Positions are the centres of the pin shapes, in um from the block's lower-left corner."
if {[llength $empty] > 0} {
    lappend text "" "No pin is placed on the [join $empty { or }] edge."
}
lappend text ""

set section 0
foreach edge $edges {
    set rows [lmap shape [dict get $shapes $edge] {
        lassign $shape name direction layer x y width height
        list $name $direction $layer [um $x] [um $y] [um $width] [um $height]
    }]
    if {[llength $rows] == 0} {
        continue
    }
    lappend text {*}[heading "[incr section] [dict get $headings $edge]" =]
    lappend text [format [dict get $intro $edge] [llength $rows]] ""
    lappend text ".. table:: [dict get $headings $edge] pins" ""
    lappend text [rst_table $rows] ""
}

set last [lindex $reserved end 0]
lappend text {*}[heading "[incr section] Reserved Metal5 tracks" =]
lappend text "Every reserved Metal5 track carries a routing obstruction across the whole outline, as given in the following table."
lappend text ""
lappend text ".. table:: Reserved Metal5 tracks"
lappend text ""
set rows [list \
    [list "Tracks" [llength $reserved]] \
    [list "First track centre, y (um)" [um $first]] \
    [list "Last track centre, y (um)" [um $last]] \
    [list "Pitch (um)" [um $pitch]] \
    [list "Obstruction width (um)" [um [lindex $widths 0]]] \
    [list "Span, x (um)" "[um [$die xMin]] to [um [$die xMax]]"]]
set left  [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 0]}] 6]
set right [tcl::mathfunc::max {*}[lmap row $rows {string length [lindex $row 1]}] 5]
set rule "   [string repeat = $left] [string repeat = $right]"
lappend text $rule [string trimright [format "   %-*s %-*s" $left Figure $right Value]] $rule
foreach row $rows {
    lappend text [format "   %-*s %*s" $left [lindex $row 0] $right [lindex $row 1]]
}
lappend text $rule

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $text "\n"]
close $channel
puts "pin_table: PASS, [llength [dict get $shapes strap]] supply straps, table in $table"
