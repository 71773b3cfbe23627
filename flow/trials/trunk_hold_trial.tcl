# =============================================================================
# trunk_hold_trial.tcl : routed nets held fixed through detailed routing
# =============================================================================
# A trial, not a flow stage. It reads the database that
# trunk_route_trial.tcl writes in free mode (the clock trunk nets routed,
# every other net without pins) and holds every second routed clock net
# while the router reroutes the others:
#
#   hold     the net's wire is detached from it and kept; its shapes become
#            special wiring of the net, the net is made special, and its
#            instance pins are disconnected (the router's writer crashes
#            in dbITerm::setAccessPoint on a special net with instance pins)
#   route    global_route for new guides, then detailed_route
#   release  the special wiring is destroyed, the pins are connected again,
#            the net is made ordinary and its own wire attached again
#
# It reports whether any held net's shapes changed, whether every rerouted
# net has a wire, and whether each released wire has its shapes back.
#
#   HOLD_ODB=free.odb HOLD_OUT=hold.odb openroad -no_init -exit -threads 8 \
#       trunk_hold_trial.tcl
# =============================================================================

read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal5-TopMetal1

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

# Hold every second routed clock net, reroute the rest
set held {}
set rerouted {}
set index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
        continue
    }
    incr index
    set wire [$net getWire]
    if {$index % 2 == 0} {
        odb::dbWire_destroy $wire
        lappend rerouted $net
        continue
    }
    set shapes [wire_shapes $wire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
    }
    $wire detach
    $net setSpecial
    set pins [$net getITerms]
    foreach iterm $pins {
        $iterm disconnect
    }
    lappend held [list $net $wire [llength $shapes] $pins]
}
if {[llength $held] == 0 || [llength $rerouted] == 0} {
    error "trunk_hold_trial: no routed clock net to hold or reroute"
}
puts "trunk_hold_trial: [llength $held] nets held, [llength $rerouted] rerouted"

foreach net [$block getNets] {
    $net clearGuides
}
global_route -allow_congestion
set start [clock seconds]
detailed_route -output_drc [file rootname $::env(HOLD_OUT)]_drc.rpt -verbose 1
puts "trunk_hold_trial: detailed routing took [expr {[clock seconds] - $start}] s"

# Release
set changed 0
foreach entry $held {
    lassign $entry net wire count pins
    set now 0
    foreach swire [$net getSWires] {
        incr now [llength [$swire getWires]]
        odb::dbSWire_destroy $swire
    }
    if {$now != $count} {
        incr changed
    }
    foreach iterm $pins {
        $iterm connect $net
    }
    $net clearSpecial
    $wire attach $net
}
set unrouted 0
foreach net $rerouted {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set differing 0
foreach entry $held {
    lassign $entry net wire count
    if {[$net getWire] eq "NULL" || [llength [wire_shapes [$net getWire]]] != $count} {
        incr differing
    }
}
puts "trunk_hold_trial: held nets with changed shapes $changed, rerouted nets without a wire $unrouted, released wires differing $differing"
write_db $::env(HOLD_OUT)
if {$changed || $unrouted || $differing} {
    error "trunk_hold_trial: FAIL"
}
puts "trunk_hold_trial: PASS"
