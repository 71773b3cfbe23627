#!/usr/bin/env bash
# =============================================================================
# rtl_equiv.sh : formal equivalence of RTL modules between two versions
# =============================================================================
#
# Usage: scripts/rtl_equiv.sh REVISION MODULE... [-- NEW_RTL_FOLDER]
#
# Proves that each named module of the working tree (or of NEW_RTL_FOLDER)
# behaves as the same module at the git REVISION, register by register, with
# Yosys's equivalence cells: registers are matched by name, the combinational
# logic between them by SAT, and the rest by induction. It serves rewrites
# that change the form of the RTL but must keep its function, so that a
# layout made from one version stands for the other. Every module must end
# with all of its equivalence cells proven; anything else fails.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "rtl_equiv: FAIL $*" >&2
    exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/rtl_equiv.sh REVISION MODULE... [-- NEW_RTL_FOLDER]"
rev=$1
shift
modules=()
new=rtl
while [ $# -gt 0 ]; do
    if [ "$1" = "--" ]; then
        [ $# -eq 2 ] || fail "-- takes one folder"
        new=$2
        break
    fi
    modules+=("$1")
    shift
done
[ ${#modules[@]} -gt 0 ] || fail "no module named"
command -v yosys >/dev/null || fail "yosys not found"
git rev-parse --verify -q "$rev^{commit}" >/dev/null || fail "no revision $rev"

out=build/own/rtl_equiv
rm -rf "$out"
mkdir -p "$out/gold"
git archive "$rev" rtl | tar -x -C "$out/gold"
gold=$out/gold/rtl

prepare() {
    # folder, module, name in the miter
    cat <<EOF
read_slang $1/gemfish_pkg.sv $1/$2.sv --top $2
prep -top $2
memory_map
async2sync
opt_clean
rename $2 $3
design -stash $3
EOF
}

status=0
for module in "${modules[@]}"; do
    [ -f "$gold/$module.sv" ] || fail "$module.sv missing at $rev"
    [ -f "$new/$module.sv" ] || fail "$new/$module.sv missing"
    script=$out/$module.ys
    {
        prepare "$gold" "$module" gold
        prepare "$new" "$module" gate
        cat <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
EOF
    } > "$script"
    if timeout 1800 yosys -q -l "$out/$module.log" "$script" > /dev/null 2>&1 \
       && grep -q "Equivalence successfully proven" "$out/$module.log"; then
        cells=$(grep -o "Of those cells [0-9]* are proven and 0 are unproven" "$out/$module.log" | awk '{print $4}')
        [ -n "$cells" ] || { echo "rtl_equiv: $module: no proven count in the log"; status=1; continue; }
        echo "rtl_equiv: $module: $cells equivalence cells proven against $rev"
    else
        echo "rtl_equiv: $module: not proven against $rev ($out/$module.log)"
        grep -E "unproven|ERROR" "$out/$module.log" | head -5 || true
        status=1
    fi
done
[ "$status" -eq 0 ] || fail "see above"
echo "rtl_equiv: PASS"
