#!/usr/bin/env bash
# Icarus models of the ASAP7 cells in all three flavours, written to the folder given
set -euo pipefail

out=${1:?usage: asap7_cell_models.sh FOLDER}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
if [ ! -d "$cells" ]; then
    echo "asap7_cell_models: no ASAP7 cell models in $cells" >&2
    exit 1
fi
mkdir -p "$out"

# Function only
# Each kit model ends in a timing section, whose gates only qualify timing checks that Icarus never
# runs. We cut it and wire the checks' delayed pins straight to the pins, because those gates
# otherwise take about half of a gate-level run. The UDPs are kept once.
#
# Every edge-triggered flop gets 10 ps from clock to output. A netlist's clock tree is a string of
# zero-delay buffers, so without it a flop a few buffers deeper in the tree would take the new value of
# the flop before it in a scan chain.
awk '
    /^primitive/ { name = $2; if (seen[name]++) skip_primitive = 1 }
    /^module/ { flop = 0 }
    /^\t(altos_dff|altos_dff_sr_0) \(/ { flop = 1 }
    /^\t\/\/ Timing/ { skip_timing = 1 }
    /^\twire delayed_[A-Z]+(, delayed_[A-Z]+)*;/ { next }
    flop && /^\tbuf \(Q/ { sub(/buf \(/, "buf #0.01 (") }
    !skip_primitive && !skip_timing { gsub(/delayed_/, ""); print }
    /^endprimitive/ { skip_primitive = 0 }
    /^\tendspecify/ { skip_timing = 0 }
' "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v "$cells/empty.v" > "$out/cells_R.v"

# The kit models only RVT cells. The LVT and SLVT copies are the same models under their own names,
# without the UDPs, which may be defined only once.
for flavour in L SL; do
    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$out/cells_R.v" \
        | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/cells_$flavour.v"
done
