#!/usr/bin/env python3
"""Runs ORFS for one level so that a stage is redone only when the content of its inputs changes.

    scripts/orfs_stamped.py LEVEL make -f .../Makefile VAR=value ... TARGET

ORFS decides what to rerun by file dates, and a fresh checkout dates every input after the results
that a kept build folder holds. Before the run, each stage whose inputs hash as they did when its
results were written gets those results dated after every input, in stage order, so that make keeps
them. After a successful run, the stages with results are stamped again.
"""
import fnmatch
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]

# The result that tells a stage ended
KEY = {"synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb", "cts": "4_cts.odb",
       "grt": "5_1_grt.odb", "route": "5_route.odb", "finish": "6_final.gds"}

# Settings of config.mk that ORFS first reads after synthesis. Every other setting goes with
# synthesis, so that a setting missing here redoes the whole level.
SETTING_STAGE = {
    "floorplan": ["CORE_*", "IO_CONSTRAINTS", "MACRO_*", "PDN_TCL", "POST_FLOORPLAN_TCL", "POST_MACRO_PLACE_TCL",
                  "PRE_FLOORPLAN_TCL", "PRE_PDN_TCL", "TOP_CHANNEL_WIDTH", "TOP_CORE_MARGIN_ROWS",
                  "TOP_MACRO_GAP", "TOP_OUTPUT_LIST_PATTERN", "TOP_OWN_CHAINS", "TOP_TILE_CHAIN_LENGTH",
                  "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"],
    "place": ["PLACE_*", "GPL_*", "POST_GLOBAL_PLACE_TCL", "PRE_DETAIL_PLACE_TCL"],
    "cts": ["CTS_*", "PRE_CTS_TCL", "POST_CTS_TCL", "SKIP_CTS_REPAIR_TIMING", "TOP_CLOCK_BRANCH_*",
            "TOP_CLOCK_TAP_STUBS", "TOP_*_CLOCK_LEAD", "TOP_GATE_*", "TOP_REGISTER_TREE_DELAY", "TOP_TREE_SLEW_MARGIN",
            "TOP_SDC", "TILE_SDC", "TOP_TILE_SS_LIB", "SETUP_SLACK_MARGIN", "HOLD_SLACK_MARGIN",
            "TOP_CLOCK_PIN_SLEW"],
    "grt": ["SKIP_INCREMENTAL_REPAIR", "POST_GLOBAL_ROUTE_TCL", "PRE_GLOBAL_ROUTE_TCL"],
    "route": [],
    "finish": ["PRE_FINAL_REPORT_TCL", "LEAKAGE_*", "ADDITIONAL_GDS", "TILE_GDS"],
    "none": ["TOP_ECO_*"],
}

# Inputs of each stage besides the previous stage's results and the settings above
INPUTS = {
    "sce_tile": {
        "synth": ["rtl/sce_tile.v", "rtl/sce_kernel_table.v", "rtl/sce_accumulator_group.v",
                  "rtl/sce_membrane_port.v", "rtl/sce_fire_leak.v", "rtl/sce_clock_gate.v",
                  "constraints/sce_tile_*.sdc"],
        "floorplan": ["flow/sce_tile/scan_swap.tcl", "flow/sce_tile/pins.tcl", "flow/sce_tile/pdn.tcl"],
        "place": ["flow/sce_tile/scan_stitch.tcl", "flow/connect_supplies.tcl"],
        "cts": ["flow/sce_tile/clock_wires.tcl", "flow/sce_tile/cts_repair.tcl"],
        "grt": [],
        "route": [],
        "finish": ["flow/leakage_recovery.tcl"],
    },
    "sce_top": {
        "synth": ["rtl/*.v", "constraints/sce_top_*.sdc",
                  "{views}/sce_tile.lef", "{views}/sce_tile_ss.lib", "{views}/sce_tile_ff.lib"],
        "floorplan": ["flow/sce_top/outline.tcl", "flow/sce_top/floorplan.tcl", "flow/sce_top/pins.tcl",
                      "flow/sce_top/scan_swap.tcl", "flow/sce_top/scan_tiles.tcl",
                      "flow/sce_top/remove_driver.tcl", "flow/sce_top/pdn.tcl"],
        "place": ["flow/sce_top/scan_stitch.tcl", "flow/connect_supplies.tcl"],
        "cts": ["flow/sce_top/clock_prep.tcl", "flow/sce_top/cts_repair.tcl", "flow/sce_top/clock_split.tcl",
                "flow/sce_top/clock_gates.tcl"],
        "grt": ["flow/sce_top/grt_balance.tcl"],
        "route": [],
        "finish": ["flow/sce_top/final_report.tcl", "flow/leakage_recovery.tcl", "{tile_gds}"],
    },
}

# Files of each flow folder that ORFS never reads
NOT_FLOW = {
    "sce_tile": {"picture.py", "picture.tcl", "picture_routed.py", "write_lef.tcl", "write_lib.tcl"},
    "sce_top": {"picture.py", "picture.tcl", "write_lef.tcl", "write_lib.tcl", "eco.tcl", "fix.tcl", "route_prep.tcl", "clock_leaves.tcl", "port_clock.tcl",
                "rules.mk", "close.mk", "close.sdc", "swap.mk", "swap.tcl"},
}


def stage_of(name):
    if name == "route.guide":
        return "grt"
    if name == "updated_clks.sdc":
        return "cts"
    if name.startswith("5_1"):
        return "grt"
    if name[:1].isdigit():
        return {"1": "synth", "2": "floorplan", "3": "place", "4": "cts", "5": "route"}.get(name[0], "finish")
    return "synth"


def fail(message):
    print(f"orfs_stamped: {message}", file=sys.stderr)
    sys.exit(2)


def settings(args):
    # make variables of the command line, less the thread count and the folders, whose contents are
    # hashed as inputs where a stage reads them
    places = ("NUM_CORES=", "WORK_HOME=", "DESIGN_CONFIG=", "TILE_VIEWS=")
    return sorted(a for a in args if "=" in a and not a.startswith(places))


def expand(level, pattern, variables):
    pattern = pattern.format(**variables)
    if not pattern:
        return []
    path = Path(pattern)
    if path.is_absolute():
        return [path] if path.exists() else []
    return sorted(ROOT.glob(pattern))


def split_config(path):
    """Assignments of a config.mk by the stage that first reads them, comments left out."""
    split = {stage: [] for stage in STAGES + ["none"]}
    for line in path.read_text().replace("\\\n", " ").splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name = line.replace("export ", "", 1).split("=", 1)[0].strip(" ?:+")
        stage = next((s for s, patterns in SETTING_STAGE.items()
                      if any(fnmatch.fnmatchcase(name, p) for p in patterns)), "synth")
        split[stage].append(line)
    return split


# The latest date of the inputs that stamps() read
LATEST = [0.0]


def content(path):
    """A file's bytes, for a GDS with the dates of its library and structure records zeroed: the
    flow writes the GDS again on every run, with that run's date in it."""
    data = path.read_bytes()
    if path.suffix != ".gds":
        return data
    out = bytearray(data)
    offset = 0
    while offset + 4 <= len(out):
        length = int.from_bytes(out[offset:offset + 2], "big")
        kind = int.from_bytes(out[offset + 2:offset + 4], "big")
        if length < 4:
            break
        if kind in (0x0102, 0x0502):
            out[offset + 4:offset + length] = bytes(length - 4)
        offset += length
    return bytes(out)


def stamps(level, args):
    variables = dict(a.split("=", 1) for a in settings(args))
    views = variables.get("TILE_VIEWS", str(ROOT / "build/views"))
    tile_gds = os.environ.get("TILE_GDS", str(ROOT / "build/sce_tile/results/asap7/sce_tile/base/6_final.gds"))
    listed = {Path(p).name for stage in INPUTS[level].values() for p in stage} | {"config.mk"}
    for path in (ROOT / "flow" / level).iterdir():
        if path.name not in listed and path.name not in NOT_FLOW[level]:
            fail(f"flow/{level}/{path.name} is in no stage's inputs")
    digest = hashlib.sha256("\n".join(settings(args)).encode())
    config = split_config(ROOT / "flow" / level / "config.mk")
    result = {}
    for stage in STAGES:
        digest.update("\n".join(config[stage]).encode())
        for pattern in INPUTS[level][stage]:
            for path in expand(level, pattern, {"views": views, "tile_gds": tile_gds}):
                digest.update(str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path).encode())
                digest.update(content(path))
                LATEST[0] = max(LATEST[0], path.stat().st_mtime)
        result[stage] = digest.hexdigest()
        digest = hashlib.sha256(result[stage].encode())
    return result


def work_home(args):
    variables = dict(a.split("=", 1) for a in args if "=" in a)
    if "WORK_HOME" not in variables:
        fail("the command sets no WORK_HOME")
    return Path(variables["WORK_HOME"]), variables.get("FLOW_VARIANT", "base")


def files_by_stage(work, level, variant):
    found = {stage: [] for stage in STAGES}
    for kind in ("objects", "results", "logs", "reports"):
        folder = work / kind / "asap7" / level / variant
        if folder.is_dir():
            for path in folder.rglob("*"):
                if path.is_file():
                    found[stage_of(path.name)].append(path)
    return found


def main():
    args = sys.argv[1:]
    record_only = "--record" in args
    args = [a for a in args if a != "--record"]
    if len(args) < 2:
        fail("usage: orfs_stamped.py LEVEL [--record] COMMAND ...")
    level, command = args[0], args[1:]
    if level not in INPUTS:
        fail(f"unknown level {level}")
    work, variant = work_home(command)
    stamp_file = work / f"stamps_{variant}.json"
    current = stamps(level, command)

    if not record_only:
        stored = json.loads(stamp_file.read_text()) if stamp_file.exists() else {}

        # Results whose inputs are unchanged are dated after them, stage by stage, and the results of
        # the first changed stage and all after it are removed, since ORFS does not see every input.
        found = files_by_stage(work, level, variant)
        # Results are dated after the latest input, which make may have touched a moment ago.
        base = max(time.time() - 30, LATEST[0] + 1)
        if base + len(STAGES) > time.time():
            time.sleep(base + len(STAGES) - time.time())
        kept = []
        for index, stage in enumerate(STAGES):
            if stored.get(stage) != current[stage] or not found[stage]:
                break
            for path in found[stage]:
                os.utime(path, (base + index, base + index))
            kept.append(stage)
        for stage in STAGES[len(kept):]:
            for path in found[stage]:
                path.unlink()
        print(f"orfs_stamped: {level} {variant}: kept {', '.join(kept) or 'no stage'}", file=sys.stderr)

        # The kept stages stay stamped if the run is stopped.
        stamp_file.parent.mkdir(parents=True, exist_ok=True)
        stamp_file.write_text(json.dumps({stage: current[stage] for stage in kept}, indent=1) + "\n")

        start = time.time()
        status = subprocess.call(command)
    else:
        kept, start, status = STAGES, 0, 0

    # A stage is stamped when it was kept or ended in this run, and every stage before it was too.
    results = work / "results" / "asap7" / level / variant
    stamped = {}
    for stage in STAGES:
        key = results / KEY[stage]
        if not key.exists() or (stage not in kept and key.stat().st_mtime < start):
            break
        stamped[stage] = current[stage]
    stamp_file.parent.mkdir(parents=True, exist_ok=True)
    stamp_file.write_text(json.dumps(stamped, indent=1) + "\n")
    sys.exit(status)


if __name__ == "__main__":
    main()
