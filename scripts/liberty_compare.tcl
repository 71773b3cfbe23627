# =============================================================================
# liberty_compare.tcl : Liberty view arcs against flat timing, one corner
# =============================================================================
#
# Usage: CORNER=slow|fast|typ ODB=database SDC=file SPEF=file OUT=folder
#        [LIBERTY=view.lib] [RUN_NAME=text] [ARCS="port kind ..."]
#        [PLATFORM_LIB=folder, default $FLOW_HOME/platforms/ihp-sg13g2/lib]
#        openroad -exit -no_init -threads 2 scripts/liberty_compare.tcl
#
# kind is setup or hold (input ports), output or output_min (clock to
# output, late and early).

proc fail {message} {
    puts "liberty_compare: FAIL $message"
    exit 1
}

foreach name {CORNER ODB SDC SPEF OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(CORNER)
set out    $::env(OUT)
set view   ""
if {[info exists ::env(LIBERTY)]} {
    set view $::env(LIBERTY)
}
set run $::env(ODB)
if {[info exists ::env(RUN_NAME)]} {
    set run $::env(RUN_NAME)
}
set arcs {
    hit_data[0] setup  hit_data[0] hold
    hit_valid   setup  hit_valid   hold
    res_ready   setup  res_ready   hold
    res_data[0] output res_data[0] output_min
    res_valid   output res_valid   output_min
    hit_ready   output hit_ready   output_min
    reg_addr[0] setup  reg_addr[0] hold
    reg_req     setup  reg_req     hold
    reg_rdata[0] output reg_rdata[0] output_min
    reg_ack     output reg_ack     output_min
}
if {[info exists ::env(ARCS)]} {
    set arcs $::env(ARCS)
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------
set corners {
    slow {slow_1p08V_125C slow_1p08V_125C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
}
if {![dict exists $corners $corner]} {
    fail "CORNER must be one of [dict keys $corners], not $corner"
}
lassign [dict get $corners $corner] cell_corner sram_corner
if {[info exists ::env(PLATFORM_LIB)]} {
    set platform $::env(PLATFORM_LIB)
} elseif {[info exists ::env(FLOW_HOME)]} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
} else {
    fail "neither PLATFORM_LIB nor FLOW_HOME is set"
}
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/sg13g2_stdcell_$cell_corner.lib \
                    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib \
                    $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner.lib]
foreach file [concat $libraries [list $::env(ODB) $::env(SDC) $::env(SPEF)]] {
    if {![file exists $file]} {
        fail "$file missing"
    }
}
if {$view ne "" && ![file exists $view]} {
    fail "$view missing"
}

# -----------------------------------------------------------------------------
# Design, as the views are written
# -----------------------------------------------------------------------------
# The SDC is read without its driving cells and with zero source latency,
# as flow/views.tcl writes the Liberty views.
file mkdir $out
set sdc $out/views_$corner.sdc
set source [open $::env(SDC) r]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target

suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
read_db $::env(ODB)
read_sdc $sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set_cmd_units -time ns -capacitance pF

proc ns {seconds} {
    expr {$seconds * 1e9}
}

# Output loads from the SDC
set loads {}
set channel [open $sdc r]
set constraints [read $channel]
close $channel
foreach line [split $constraints "\n"] {
    if {[regexp {^set_load -pin_load ([\d.]+) \[get_ports \{(.+)\}\]} $line -> load port]} {
        dict set loads $port $load
    }
}

# -----------------------------------------------------------------------------
# Liberty view
# -----------------------------------------------------------------------------
set liberty ""
if {$view ne ""} {
    set channel [open $view r]
    set liberty [read $channel]
    close $channel
}

# Text of the group that opens at index start, braces included
proc group_at {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        switch -- [string index $text $index] {
            "\{" {incr depth}
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text $open $index]
                }
            }
        }
    }
    fail "unbalanced group at $start"
}

proc pin_group {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        fail "pin $pin not in the Liberty view"
    }
    group_at $text $start
}

# Timing groups of one pin, each as its text
proc timing_groups {text pin} {
    set body [pin_group $text $pin]
    set groups {}
    set index 0
    while {[set next [string first "timing()" $body $index]] >= 0} {
        set group [group_at $body $next]
        lappend groups $group
        set index [expr {$next + [string length $group]}]
    }
    return $groups
}

proc attribute {group name} {
    if {![regexp "$name\\s*:\\s*\"?(\[^\";\]+)\"?\\s*;" $group -> value]} {
        return ""
    }
    return [string trim $value]
}

# Value of a table (scalar or by load) at a load in pF
proc table_value {group table load} {
    if {![regexp "$table\\(\[^)\]*\\)\\s*\\{(\[^\}\]*)\\}" $group -> body]} {
        return ""
    }
    regexp {values\("([^"]*)"\)} $body -> values
    set values [lmap value [split $values ,] {string trim $value}]
    if {![regexp {index_1\("([^"]*)"\)} $body -> index]} {
        return [lindex $values 0]
    }
    set index [lmap value [split $index ,] {string trim $value}]
    set last [expr {[llength $index] - 1}]
    for {set i 0} {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}
}

# Worst of rise and fall of an arc in the view; the earlier of the two for
# output_min, which reads the same table as output, the view's only one. An
# output's own capacitance in the view is its wire inside the block, which
# the timer adds to the external load.
proc liberty_arc {pin kind load} {
    upvar #0 liberty liberty
    if {[string match output* $kind]} {
        set body [pin_group $liberty $pin]
        set own [attribute [string range $body 0 [string first "timing()" $body]] capacitance]
        if {$own eq ""} {
            fail "no capacitance on output $pin in the Liberty view"
        }
        set load [expr {$load + $own}]
    }
    set type [dict get {setup setup_rising hold hold_rising output rising_edge output_min rising_edge} $kind]
    set tables [expr {[string match output* $kind] ? {cell_rise cell_fall} : {rise_constraint fall_constraint}}]
    set found {}
    foreach group [timing_groups $liberty $pin] {
        if {[attribute $group timing_type] ne $type} {
            continue
        }
        foreach table $tables {
            set value [table_value $group $table $load]
            if {$value ne ""} {
                lappend found $value
            }
        }
    }
    if {[llength $found] == 0} {
        return ""
    }
    if {$kind eq "output_min"} {
        return [tcl::mathfunc::min {*}$found]
    }
    tcl::mathfunc::max {*}$found
}

# Rising edge only, the active edge of every register
proc liberty_clock {clock type} {
    upvar #0 liberty liberty
    foreach group [timing_groups $liberty $clock] {
        if {[attribute $group timing_type] eq $type} {
            return [table_value $group cell_rise 0]
        }
    }
    fail "no $type arc on $clock in the Liberty view"
}

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Each figure is taken as the view's writer takes it: the data delay from
# the port, less the capture clock's delay, plus the check (setup), the
# reverse for hold, and the arrival at the port after the launch edge for
# outputs, the latest or the earliest. Clock uncertainty is left out, as in
# the view.
proc flat_arc {pin kind} {
    set port [get_ports -quiet $pin]
    if {$port eq ""} {
        fail "no port $pin"
    }
    if {[string match output* $kind]} {
        set side [expr {$kind eq "output" ? "max" : "min"}]
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
        set ends [lmap end $ends {if {![$end is_output_delay]} continue; set end}]
    } else {
        set side [expr {$kind eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
        set ends [lmap end $ends {if {![$end is_check] && ![$end is_gated_clock]} continue; set end}]
    }
    if {[llength $ends] == 0} {
        fail "no timed path for $pin $kind"
    }
    set worst ""
    foreach end $ends {
        set arrival [ns [$end data_arrival_time]]
        set launch  [ns [[[$end path] start_path] arrival]]
        switch $kind {
            setup {
                set value [expr {$arrival - $launch - [ns [$end target_clk_delay]] + [ns [$end margin]]}]
            }
            hold {
                set value [expr {[ns [$end target_clk_delay]] - ($arrival - $launch) + [ns [$end margin]]}]
            }
            output - output_min {
                set clock [sta::get_property $end startpoint_clock]
                set value [expr {$arrival - [ns [$clock time rise]]}]
            }
        }
        if {$kind eq "output_min"} {
            set value [expr {-$value}]
        }
        if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [$end pin]]]
        }
    }
    if {$kind eq "output_min"} {
        lset worst 0 [expr {-[lindex $worst 0]}]
    }
    return $worst
}

# -----------------------------------------------------------------------------
# Clock arrival at the registers
# -----------------------------------------------------------------------------
# The rising-edge latency at every register clock pin, macros left out, with
# derates off: that is the mean of early and late under the SDC's symmetric
# derates, as the port budgets take it.
proc clock_arrivals {} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} {
            continue
        }
        set latest {}
        set vertex [lindex [$pin vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                continue
            }
            set time [ns [$path arrival]]
            if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
                dict set latest $clock $time
            }
        }
        $paths finish
        dict for {clock time} $latest {
            dict lappend found $clock $time
        }
    }
    return $found
}

proc clock_figures {} {
    set figures {}
    dict for {clock times} [clock_arrivals] {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set figures $clock [list [llength $times] [tcl::mathfunc::min {*}$times] $mean \
                                      [tcl::mathfunc::max {*}$times]]
    }
    return $figures
}

foreach {pin kind} $arcs {
    if {$kind ni {setup hold output output_min}} {
        fail "arc kind $kind of $pin is not setup, hold, output or output_min"
    }
}

set results {}
foreach {pin kind} $arcs {
    dict set results $pin,$kind derated [flat_arc $pin $kind]
}
unset_timing_derate
foreach {pin kind} $arcs {
    dict set results $pin,$kind plain [flat_arc $pin $kind]
}
set clocks [clock_figures]
foreach clock {clk_core clk_reg} {
    if {![dict exists $clocks $clock]} {
        fail "no register clock pin reached by $clock"
    }
}

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------
proc rst_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] " "]] $rule]
    foreach row $rows {
        set cells {}
        set index 0
        foreach width $widths cell $row {
            lappend cells [format [expr {$index < 2 ? "%-*s" : "%*s"}] $width $cell]
            incr index
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines $rule
    join [lmap line $lines {string cat "   " $line}] "\n"
}

proc signed {value} {
    set text [format %+.3f $value]
    if {$text in {+0.000 -0.000}} {
        return 0.000
    }
    return $text
}

set names {setup "setup" hold "hold" output "clock to output" output_min "clock to output, early"}
set rows {}
set tsv [open $out/liberty_$corner.tsv w]
puts $tsv [join {corner port kind liberty_ns flat_ns flat_derated_ns endpoint} \t]
foreach {pin kind} $arcs {
    set load [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}]
    set value [expr {$liberty eq "" ? "" : [liberty_arc $pin $kind $load]}]
    lassign [dict get $results $pin,$kind plain] plain endpoint
    lassign [dict get $results $pin,$kind derated] derated
    set label [dict get $names $kind]
    if {[string match output* $kind]} {
        set label "$label, [format %.0f [expr {$load * 1000}]] fF"
    }
    if {$value eq ""} {
        if {$liberty ne ""} {
            fail "no $kind arc of $pin in $view"
        }
        lappend rows [list $pin $label - [format %.3f $plain] [format %.3f $derated] -]
    } else {
        lappend rows [list $pin $label [format %.3f $value] [format %.3f $plain] [format %.3f $derated] \
                          [signed [expr {$plain - $value}]]]
    }
    puts $tsv [join [list $corner $pin $kind $value $plain $derated $endpoint] \t]
}
close $tsv

set clock_rows {}
foreach clock {clk_core clk_reg} {
    lassign [dict get $clocks $clock] count low mean high
    set view_low  -
    set view_high -
    if {$liberty ne ""} {
        set view_low  [format %.3f [liberty_clock $clock min_clock_tree_path]]
        set view_high [format %.3f [liberty_clock $clock max_clock_tree_path]]
    }
    lappend clock_rows [list $clock $count [format %.3f $low] [format %.3f $mean] [format %.3f $high] \
                            $view_low $view_high]
}

set text {}
lappend text ".. Generated by scripts/liberty_compare.tcl, corner $corner."
lappend text ""
lappend text "Generated by scripts/liberty_compare.tcl from the $run, corner $corner ([file tail $::env(SPEF)][expr {$view eq "" ? "" : ", view [file tail $view]"}]). Times are in ns, and the difference is flat timing without derates less the view."
lappend text ""
lappend text ".. table:: Liberty view against flat timing, $corner corner"
lappend text ""
lappend text [rst_table {Port Arc "Liberty" "Flat" "Flat, derated" "Difference"} $rows]
lappend text ""
lappend text ".. table:: Clock arrival at the registers, $corner corner"
lappend text ""
lappend text [rst_table {Clock Registers Min Mean Max "View min" "View max"} $clock_rows]
set channel [open $out/liberty_$corner.rst w]
puts $channel [join $text "\n"]
close $channel
puts [join $text "\n"]
puts "liberty_compare: tables in $out/liberty_$corner.rst"
