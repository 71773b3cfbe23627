#!/usr/bin/env bash
# =============================================================================
# unit_timing.sh : placed timing estimate of one unit alone
# =============================================================================
#
# Usage: [LANES=N] scripts/unit_timing.sh MODULE [PATHS]
#
# Synthesises one module with the slow library and the flow's ABC script,
# places it alone at 50%, repairs it with placement parasitics and reports
# its worst paths at 7.14 ns with 5% late derate and 0.21 ns uncertainty.
# Inputs arrive 1.0 ns after the clock. Clock gates are not inferred, so a
# register enable is timed as a mux. A unit alone is more compact than in
# the block, so the figures are estimates for comparing RTL versions only.
# Needs the flow's platform copy (make platform).

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "unit_timing: FAIL $*" >&2
    exit 1
}

unit=${1:-}
paths=${2:-15}
[ -n "$unit" ] || fail "no module given"
[ -f "rtl/$unit.sv" ] || fail "rtl/$unit.sv not found"
platform=build/flow/platform/ihp-sg13g2
[ -f "$platform/lef/sg13g2_tech.lef" ] || fail "$platform missing (make platform)"
[ -n "${PDK_ROOT:-}" ] && [ -n "${FLOW_HOME:-}" ] || fail "PDK_ROOT and FLOW_HOME must be set"
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for tool in yosys openroad; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done

out=build/unit_timing/$unit
rm -rf "$out"
mkdir -p "$out"
files="rtl/gemfish_pkg.sv $(ls rtl/*.sv | grep -v gemfish_pkg.sv | tr '\n' ' ')"
parameters=""
[ -n "${LANES:-}" ] && parameters="-G LANES=$LANES"

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
yosys -q -l "$out/yosys.log" -p "
read_liberty -lib $library
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $unit $parameters $files
hierarchy -top $unit
synth -flatten -top $unit
rename -wire
opt_clean -purge
dfflibmap -liberty $library
opt
abc -script $FLOW_HOME/scripts/abc_area.script -liberty $library -D 7140
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge
write_verilog -noattr $out/netlist.v
tee -o $out/stat.txt stat -liberty $library
" || fail "synthesis of $unit"

clock=$(grep -oE "input +logic +clk[a-z_]*" "rtl/$unit.sv" | head -1 | awk '{print $3}')
[ -n "$clock" ] || fail "no clock input found in rtl/$unit.sv"

# -----------------------------------------------------------------------------
# Placement, repair and timing
# -----------------------------------------------------------------------------
cat > "$out/timing.tcl" <<TCL
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $library
read_verilog $out/netlist.v
link_design $unit
initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 5 -site CoreSite
source $platform/make_tracks.tcl
place_pins -hor_layers Metal3 -ver_layers Metal2

create_clock -name core -period 7.14 [get_ports $clock]
set_input_delay 1.0 -clock core [delete_from_list [all_inputs] [get_ports $clock]]
set_output_delay 1.0 -clock core [all_outputs]
set_load 0.01 [all_outputs]
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0.21 [get_clocks core]
source $platform/setRC.tcl

global_placement -density 0.6 -skip_io
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.3 -skip_last_gasp
estimate_parasitics -placement

puts "=== register to register"
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count $paths -endpoint_path_count 1 -digits 3 -format end
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -fields {fanout cap slew} -digits 3
puts "=== all paths"
report_checks -group_path_count $paths -endpoint_path_count 1 -digits 3 -format end
report_worst_slack
report_tns
TCL
openroad -no_splash -threads 4 -exit "$out/timing.tcl" > "$out/openroad.log" 2>&1 \
    || fail "openroad, see $out/openroad.log"
grep -q "=== all paths" "$out/openroad.log" || fail "no timing report in $out/openroad.log"
sed -n '/=== register to register/,$p' "$out/openroad.log"
grep -E "Chip area" "$out/stat.txt" | tail -1
