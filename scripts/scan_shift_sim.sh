#!/usr/bin/env bash
# =============================================================================
# scan_shift_sim.sh : shift simulation through every scan chain
# =============================================================================
#
# Usage: scripts/scan_shift_sim.sh [DATABASE]   (default the flow's 6_final.odb)

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $*" >&2
    exit 1
}

database=${1:-build/flow/results/ihp-sg13g2/gemfish_roi/base/6_final.odb}
out=build/own/scan
rm -rf "$out"
mkdir -p "$out"

for tool in openroad yosys verilator; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
for file in "$database" "$liberty" tb/scan_shift_tb.sv; do
    [ -f "$file" ] || fail "$file missing"
done

# The flow may rewrite its database while this runs
cp "$database" "$out/design.odb"

# -----------------------------------------------------------------------------
# Netlist and chain order
# -----------------------------------------------------------------------------
cat > "$out/trace.tcl" <<'TCL'
read_db $::env(SCAN_DIR)/design.odb
write_verilog $::env(SCAN_DIR)/netlist.v
set block [ord::get_db_block]

proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        switch [$mterm getSigType]/[$mterm getIoType] {
            POWER/INOUT - GROUND/INOUT - POWER/INPUT - GROUND/INPUT {}
            SIGNAL/INPUT {incr inputs}
            SIGNAL/OUTPUT {incr outputs}
            default {return 0}
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}

# Flop or input port behind a scan input, past buffers and inverters. Any
# other source is returned with a leading "!", as a break in the chain.
proc scan_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return "!unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "!undriven net [$net getName]"
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            return [$inst getName]
        }
        if {![is_repeater [$inst getMaster]]} {
            return "![[$inst getMaster] getName] [$inst getName]"
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return "!more than 32 repeaters"
}

set problems {}

# Flops and what drives their scan inputs
set flops {}
set followers {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops [$inst getName]
    if {[$inst findITerm SCD] eq "NULL"} {
        lappend problems "[$inst getName] is not a scan flop"
        continue
    }
    set source [scan_source [[$inst findITerm SCD] getNet]]
    if {[string index $source 0] eq "!"} {
        lappend problems "[$inst getName] takes its scan input from [string range $source 1 end]"
        continue
    }
    dict lappend followers $source [$inst getName]
}

# Chains from each scan input
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    $bterm getName
}]]
if {[llength $ports] != 9} {
    lappend problems "[llength $ports] scan inputs, not 9"
}
set on_chain {}
set lengths {}
for {set index 0} {$index < [llength $ports]} {incr index} {
    set current "scan_in\[$index\]"
    set length 0
    while {[dict exists $followers $current]} {
        set next [dict get $followers $current]
        if {[llength $next] > 1} {
            lappend problems "chain $index forks after $current into [llength $next] flops"
            break
        }
        set current [lindex $next 0]
        if {[dict exists $on_chain $current]} {
            lappend problems "chain $index meets $current a second time"
            break
        }
        dict set on_chain $current $index
        incr length
    }
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        lappend problems "chain $index has no port scan_out\[$index\]"
    } else {
        set source [scan_source [$scan_out getNet]]
        if {$source ne $current} {
            lappend problems "chain $index ends at $current, but scan_out\[$index\] is driven from [string trimleft $source !]"
        }
    }
    if {$length == 0} {
        lappend problems "chain $index holds no flop"
    }
    puts "scan_shift: chain $index traced, $length flops"
    lappend lengths $length
}

# Flops left out
set missing [lmap flop $flops {
    if {[dict exists $on_chain $flop]} continue
    set flop
}]
if {[llength $missing] > 0} {
    lappend problems "[llength $missing] of [llength $flops] flops on no chain, first [lindex $missing 0]"
}
puts "scan_shift: [llength $flops] flops, [dict size $on_chain] on chains"

foreach problem [lrange $problems 0 19] {
    puts "scan_shift: $problem"
}
if {[llength $problems] > 0} {
    puts "scan_shift: FAIL [llength $problems] chain faults"
    exit 1
}

set header [open $::env(SCAN_DIR)/scan_chains.svh w]
puts $header "localparam int CHAINS = [llength $lengths];"
puts $header "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $header
TCL

status=0
SCAN_DIR=$out timeout 1200 openroad -exit -no_init -no_splash -threads 3 "$out/trace.tcl" \
    > "$out/trace.log" 2>&1 || status=$?
grep "^scan_shift:" "$out/trace.log" || tail -5 "$out/trace.log"
[ "$status" -eq 0 ] || fail "chain trace, exit status $status (124 is the time-out)"
[ -s "$out/scan_chains.svh" ] || fail "no chain lengths written"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
# Verilator runs the netlist with cell models that Yosys writes from the
# kit's Liberty functions. Its scheduler settles every derived clock (tree
# buffers, clock gates) before any flop takes data, so a zero-delay clock
# tree cannot pass a bit through two flops in one edge. The clock gate's
# model is in the testbench, because Yosys does not read its state table.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"

timeout 1800 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    +define+FUNCTIONAL --top-module scan_shift_tb -I"$out" -Mdir "$out/obj" \
    tb/scan_shift_tb.sv "$out/netlist.v" "$out/cells.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "verilator build"; }

status=0
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/run.log" 2>&1 || status=$?
grep "^scan_shift:" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "simulation exit status $status (124 is the time-out)"
grep -q "^scan_shift: PASS" "$out/run.log" || fail "no PASS line in $out/run.log"
echo "scan_shift_sim: PASS"
