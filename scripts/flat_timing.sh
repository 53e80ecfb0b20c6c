#!/usr/bin/env bash
# Flat timing of sce_top and its 16 tiles in sta, each mode at SS and FF
#
#   scripts/flat_timing.sh [--top NETLIST] [--tile NETLIST] [--top-spef SPEF] [--tile-spef SPEF]
#                          [--out DIR] [--modes "func shift"] [--corners "SS FF"] [--jobs N]
#
# A level's SPEF is the signoff command's parasitics/CORNER.spef under build/signoff/LEVEL where that
# is newer than the level's netlist, and the flow's 6_final.spef beside the netlist otherwise. In a
# SPEF given here, the word CORNER stands for SS or FF.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top=$root/build/sce_top/results/asap7/sce_top/swap/6_final.v
tile=$root/build/sce_tile/results/asap7/sce_tile/base/6_final.v
top_spef=
tile_spef=
out=$root/build/flat_timing
modes="func shift"
corners="SS FF"
jobs=1

while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$(realpath -m "$2"); shift 2 ;;
        --tile) tile=$(realpath -m "$2"); shift 2 ;;
        --top-spef) top_spef=$(realpath -m "$2"); shift 2 ;;
        --tile-spef) tile_spef=$(realpath -m "$2"); shift 2 ;;
        --out) out=$(realpath -m "$2"); shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        *) echo "flat_timing: unknown argument $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "flat_timing: FAIL $*"
    exit 1
}

command -v sta >/dev/null || fail "sta not found"

# parasitics LEVEL NETLIST CORNER
parasitics() {
    local signoff=$root/build/signoff/$1/parasitics/$3.spef
    if [ -f "$signoff" ] && [ "$signoff" -nt "$2" ]; then
        echo "$signoff"
    else
        echo "$(dirname "$2")/$(basename "$2" .v).spef"
    fi
}

mkdir -p "$out"
rm -f "$out"/flat_*.txt "$out"/flat_*.untimed "$out"/flat_*.log "$out"/summary.txt

# Sessions
# Each session holds one mode at one corner. About 7 GB and 4 threads each, so --jobs 2 fits beside
# other runs on this machine.
sessions=()
for corner in $corners; do
    for mode in $modes; do
        sessions+=("$mode $corner")
    done
done
running=0
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    top_parasitics=${top_spef:-$(parasitics sce_top "$top" "$corner")}
    tile_parasitics=${tile_spef:-$(parasitics sce_tile "$tile" "$corner")}
    top_parasitics=${top_parasitics//CORNER/$corner}
    tile_parasitics=${tile_parasitics//CORNER/$corner}
    echo "flat_timing: $mode $corner with $top_parasitics and $tile_parasitics"
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_TOP=$top FLAT_TILE=$tile \
        FLAT_TOP_SPEF=$top_parasitics FLAT_TILE_SPEF=$tile_parasitics FLAT_OUT=$out \
        sta -no_splash -exit "$root/scripts/flat_timing.tcl" > "$out/flat_${mode}_$corner.log" 2>&1 &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
        wait -n || true
        running=$((running - 1))
    fi
done
wait || true

# Verdict
status=0
{
    echo "mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing unannotated untimed"
    for session in "${sessions[@]}"; do
        read -r mode corner <<< "$session"
        cat "$out/flat_${mode}_$corner.txt" 2>/dev/null || echo "$mode $corner: no result"
    done
} > "$out/summary.txt"
cat "$out/summary.txt"
for session in "${sessions[@]}"; do
    read -r mode corner <<< "$session"
    log=$out/flat_${mode}_$corner.log
    if ! grep -q "^flat_timing: PASS" "$log"; then
        grep "^flat_timing: FAIL" "$log" || echo "flat_timing: FAIL $mode $corner: no verdict, see $log"
        status=1
    fi
done

# A scan input is untimed in func mode and a register may be stopped in one mode, so only what no
# mode times at a corner fails.
for corner in $corners; do
    lists=()
    for mode in $modes; do
        lists+=("$out/flat_${mode}_$corner.untimed")
    done
    [ -f "${lists[0]}" ] || continue
    sort -u "${lists[0]}" > "$out/untimed_$corner.txt"
    for list in "${lists[@]:1}"; do
        [ -f "$list" ] || continue
        sort -u "$list" | comm -12 "$out/untimed_$corner.txt" - > "$out/untimed_$corner.tmp"
        mv "$out/untimed_$corner.tmp" "$out/untimed_$corner.txt"
    done
    if [ -s "$out/untimed_$corner.txt" ]; then
        echo "flat_timing: FAIL $corner: $(wc -l < "$out/untimed_$corner.txt") endpoints or registers untimed in every mode," \
            "such as $(head -1 "$out/untimed_$corner.txt"), see $out/untimed_$corner.txt"
        status=1
    fi
done

if [ $status -ne 0 ]; then
    echo "flat_timing: FAIL"
    exit 1
fi
echo "flat_timing: PASS, $(echo $modes | wc -w) modes at $(echo $corners | wc -w) corners"
