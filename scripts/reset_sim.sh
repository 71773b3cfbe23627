#!/usr/bin/env bash
# =============================================================================
# reset_sim.sh : four-state reset simulation of the RTL top
# =============================================================================
#
# Usage: scripts/reset_sim.sh [RTL_FOLDER]   (default rtl)

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "reset_sim: FAIL $*" >&2
    exit 1
}

rtl=${1:-rtl}
out=build/own/reset_sim
mkdir -p "$out"

# Sources
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
[ -f "$rtl/gemfish_pkg.sv" ] || fail "$rtl/gemfish_pkg.sv missing"
sources=(tb/reset_x_tb.sv "$rtl/gemfish_pkg.sv")
for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/gemfish_pkg.sv" ] || sources+=("$file")
done
sources+=("$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
          "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
          "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
          "$cells/sg13g2_udp.v"
          "$cells/sg13g2_stdcell.v")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file missing"
done

# Compile and run
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" "${sources[@]}" \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile"; }
status=0
timeout 900 vvp -n "$out/reset_x.vvp" > "$out/run.log" 2>&1 || status=$?
grep "^reset_x:" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "vvp exit status $status (124 is the time-out)"

# Verdict
grep -q "^reset_x: PASS" "$out/run.log" || fail "no PASS line in $out/run.log"
echo "reset_sim: PASS"
