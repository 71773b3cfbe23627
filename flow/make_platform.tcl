# =============================================================================
# make_platform.tcl : run-time platform copy with the product's layout rules
# =============================================================================
#
# Usage: tclsh flow/make_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM

lassign $argv source target
if {$source eq "" || $target eq "" || ![file isdirectory $source]} {
    puts stderr "usage: tclsh make_platform.tcl SOURCE_PLATFORM TARGET_PLATFORM"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# A rule that no longer matches the kit's text must stop the build, never
# leave the stock setting in place.
proc replace_line {path pattern replacement} {
    set text [read_text $path]
    set count [regsub -all -line -- $pattern $text $replacement text]
    if {$count == 0} {
        puts stderr "make_platform: no line of [file tail $path] matches $pattern"
        exit 1
    }
    write_text $path $text
}

# -----------------------------------------------------------------------------
# Copy
# -----------------------------------------------------------------------------
file delete -force $target
file mkdir [file dirname $target]
file copy $source $target

# -----------------------------------------------------------------------------
# Track grid
# -----------------------------------------------------------------------------
# The stock tracks miss the cells' pin grid. Metal1 to Metal5 take the site
# pitch in x and the row pitch over nine in y; TopMetal2 gets no tracks,
# since it belongs to the chip.
set tracks {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    append tracks "make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42\n"
}
append tracks "make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28\n"
write_text $target/make_tracks.tcl $tracks

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# Signals and clock leaves stay on Metal2 to Metal5. TopMetal1 is left to the
# grid and to the clock trunks, which the clock stage routes itself.
set routing ""
append routing "set_routing_layers -signal Metal2-Metal5\n"
append routing "set_global_routing_layer_adjustment Metal2-Metal5 0.3\n"
write_text $target/fastroute.tcl $routing

replace_line $target/config.mk {^export MIN_ROUTING_LAYER .*$} {export MIN_ROUTING_LAYER    ?= Metal2}
replace_line $target/config.mk {^export MAX_ROUTING_LAYER .*$} {export MAX_ROUTING_LAYER    ?= Metal5}

# -----------------------------------------------------------------------------
# Wire capacitance
# -----------------------------------------------------------------------------
# The platform's wire model is a typical-corner correlation. On the first
# routed database, sign-off's slow-corner extraction gave 12.0% more
# capacitance than the flow's extraction on each of the 5,220 nets above
# 50 fF, and the same resistance, so the estimates carry the same factor.
set capacitance_factor 1.12
set text [read_text $target/setRC.tcl]
set scaled ""
set count 0
foreach line [split $text \n] {
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )([0-9.eE+-]+)(.*)$} $line -> head value tail]} {
        set line "$head[format %.5E [expr {$value * $capacitance_factor}]]$tail"
        incr count
    }
    append scaled $line\n
}
if {$count < 7} {
    puts stderr "make_platform: $count capacitance values found in setRC.tcl, 7 expected"
    exit 1
}
write_text $target/setRC.tcl [string trimright $scaled \n]\n

# -----------------------------------------------------------------------------
# Supply grid
# -----------------------------------------------------------------------------
# The stock grid rings and straps on TopMetal2, which belongs to the chip.
# It is removed so that a design without its own PDN_TCL stops.
file delete $target/pdn.tcl

# -----------------------------------------------------------------------------
# Fill cells
# -----------------------------------------------------------------------------
# Decap cells break Metal1 spacing next to some cells, so fill is filler only.
replace_line $target/config.mk {^export FILL_CELLS .*$} \
    {export FILL_CELLS ?= sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

puts "make_platform: $target"
