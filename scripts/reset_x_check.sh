#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL or on a gate netlist
#
#   scripts/reset_x_check.sh [--tile] [--rtl DIR] [NETLIST.v [MORE.v ...]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=top
rtl_dir=$root/rtl
netlists=()

while [ $# -gt 0 ]; do
    case $1 in
        --tile) level=tile; shift ;;
        --rtl) rtl_dir=$(realpath "$2"); shift 2 ;;
        -*) echo "reset_x_check: unknown option $1" >&2; exit 2 ;;
        *) netlists+=("$(realpath "$1")"); shift ;;
    esac
done

fail() {
    echo "reset_x_check: $*" >&2
    exit 1
}

for tool in iverilog vvp; do
    command -v $tool >/dev/null || fail "$tool not found"
done

name=$level-$(basename "$rtl_dir")
[ ${#netlists[@]} -gt 0 ] && name=$level-$(basename "${netlists[0]}" .v)
work=$root/build/reset_x/$name
"$root/scripts/asap7_cell_models.sh" "$work" || fail "no cell models"

# Design sources
tile_rtl=(sce_tile.v sce_kernel_table.v sce_accumulator_group.v sce_membrane_port.v sce_fire_leak.v
          sce_clock_gate.v)
sources=()
if [ ${#netlists[@]} -eq 0 ]; then
    for file in "$rtl_dir"/*.v; do
        sources+=("$file")
    done
    sources+=("$work/cells_R.v")
else
    for file in "${netlists[@]}"; do
        [ -f "$file" ] || fail "no netlist $file"
        sources+=("$file")
    done
    # A top netlist holds the tile as a hardened block. Its RTL stands in unless a netlist of it is given.
    if [ $level = top ] && ! grep -qE '^\s*module\s+sce_tile\b' "${netlists[@]}"; then
        for file in "${tile_rtl[@]}"; do
            sources+=("$rtl_dir/$file")
        done
    fi
    sources+=("$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v")
fi
sources+=("$root"/tb/models/*.v "$root/tb/sce_reset_x_tb.v")

defines=()
[ $level = tile ] && defines+=(-DRESET_X_TILE)

# vvp waits on memory for most of a full-top run, and huge pages for its heap take about a quarter
# off the time.
export GLIBC_TUNABLES=glibc.malloc.hugetlb=1

if ! iverilog -g2012 -o "$work/reset_x.vvp" -s sce_reset_x_tb "${defines[@]}" "${sources[@]}" \
        > "$work/compile.log" 2>&1; then
    head -20 "$work/compile.log" >&2
    fail "compile failed, see $work/compile.log"
fi

status=0
for run in "inputs=x" "inputs=random +seed=1"; do
    log=$work/${run%% *}.log
    if ! vvp -n "$work/reset_x.vvp" +$run > "$log" 2>&1; then
        fail "simulation with $run failed, see $log"
    fi
    grep -q '^RESET X CHECK DONE' "$log" || fail "simulation with $run did not finish, see $log"
    # Assertions may fire while the inputs are still unknown, before reset. Only later ones count.
    sed -n '/^RESET RELEASED/,$p' "$log" | grep -vE '^(PASS|FAIL) ' | grep -iE 'error|fatal' \
        > "$work/errors.txt" || true
    if [ -s "$work/errors.txt" ]; then
        head -5 "$work/errors.txt" >&2
        status=1
    fi
    grep -E '^(PASS|FAIL|NOTE) ' "$log" | sed "s/^/$level ${run%% *}: /"
    grep -q '^FAIL ' "$log" && status=1
done

if [ $status -eq 0 ]; then
    echo "reset_x_check: PASS ($level, ${netlists[0]:-RTL in $rtl_dir})"
else
    echo "reset_x_check: FAIL ($level, ${netlists[0]:-RTL in $rtl_dir})"
fi
exit $status
