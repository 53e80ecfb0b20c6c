#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched gate netlist
#
#   scripts/scan_shift.sh NETLIST.v [BLOCK_NETLIST.v ...]
#
# The top is sce_top when the netlists define it, else sce_tile. A top needs the stitched netlist of
# the tile as well, because the tile's chains are part of the top's.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
    echo "scan_shift: $*" >&2
    exit 1
}

[ $# -ge 1 ] || fail "usage: scan_shift.sh NETLIST.v [BLOCK_NETLIST.v ...]"
netlists=()
for file in "$@"; do
    [ -f "$file" ] || fail "no netlist $file"
    netlists+=("$(realpath "$file")")
done
for tool in python3 iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done

top=sce_tile
defines=()
if grep -qE '^\s*module\s+sce_top\b' "${netlists[@]}"; then
    top=sce_top
    defines+=(-DSCAN_TOP)
fi

work=$root/build/scan_shift/$top-$(basename "${netlists[0]}" .v)
"$root/scripts/asap7_cell_models.sh" "$work" || fail "no cell models"
cells=("$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v")

# vvp waits on memory for most of a full-top run, and huge pages for its heap take about a quarter
# off the time.
export GLIBC_TUNABLES=glibc.malloc.hugetlb=1

# Chains from the netlist
python3 "$root/scripts/scan_chains.py" "${netlists[@]}" --top $top \
    --cells "${cells[@]}" "$root"/tb/models/*.v --out "$work/chains.hex" \
    || fail "chains of $top could not be traced"

# Shift
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s sce_scan_shift_tb "${defines[@]}" \
        "${netlists[@]}" "${cells[@]}" "$root"/tb/models/*.v "$root/tb/sce_scan_shift_tb.v" \
        > "$work/compile.log" 2>&1; then
    head -20 "$work/compile.log" >&2
    fail "compile failed, see $work/compile.log"
fi
vvp -n "$work/scan_shift.vvp" +chains="$work/chains.hex" > "$work/shift.log" 2>&1 \
    || fail "simulation failed, see $work/shift.log"
grep -E '^(PASS|FAIL) ' "$work/shift.log" || true

if ! grep -q '^SCAN SHIFT PASS' "$work/shift.log"; then
    echo "scan_shift: FAIL ($top, ${netlists[0]})"
    exit 1
fi
echo "scan_shift: PASS ($top, ${netlists[0]})"
