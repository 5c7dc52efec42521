#!/usr/bin/env python3
# Flat timing across goral_chip and goral_qe

import argparse
import re
from pathlib import Path

import inputs

parser = argparse.ArgumentParser(description="Time goral_chip flat, with goral_qe's netlist and parasitics inside u_qe.")
inputs.add_level_arguments(parser, spef=True)
parser.add_argument("--mode", action="append", choices=sorted(inputs.MODES), help="default: every mode")
parser.add_argument("--corner", action="append", choices=sorted(inputs.CORNERS), help="default: every corner")
parser.add_argument("--extra-sdc", type=Path, action="append", default=[],
                    help="constraints read after the mode's own")
parser.add_argument("--cell-liberty", choices=sorted(inputs.CELL_LIBS), default="platform",
                    help="the standard cells' Liberty: the platform's, as flow and sign-off (default), "
                         "or the kit's newer revision, for a probe")
args = parser.parse_args()


verdict = inputs.Verdict("flat_timing")
out = inputs.scratch("flat_timing")
script = Path(__file__).resolve().parent / "flat_timing.tcl"

# Name the run
run = inputs.name_run(verdict, {"goral_chip": args.chip_odb, "goral_qe": args.qe_odb})
print(f"Flat timing of {run}, cell Liberty {args.cell_liberty} ({inputs.CELL_LIBS[args.cell_liberty]})", flush=True)

# Write each level's netlist, with its antenna diodes, and its unwired nets
netlists, unwired = inputs.export_flat_netlists(verdict, out, args.chip_odb, args.qe_odb)

for corner in args.corner or sorted(inputs.CORNERS, reverse=True):
    print(f"Flat timing, corner {corner}", flush=True)
    if len(netlists) < 2:
        verdict.check(f"inputs {corner}", False, "a level has no netlist")
        continue

    # Rename both levels' parasitics to the netlists' names, once for every mode
    chip_spef = args.chip_spef_dir / f"{corner}.spef"
    qe_spef = args.qe_spef_dir / f"{corner}.spef"
    if not verdict.need_files(f"inputs {corner}", chip_spef, qe_spef):
        continue
    renamed = [inputs.spef_for_netlist(spef, out / f"{level}_{corner}.spef")
               for level, spef in (("goral_chip", chip_spef), ("goral_qe", qe_spef))]
    if None in renamed:
        verdict.check(f"inputs {corner}", False, "a SPEF without a *DIVIDER line in its header")
        continue

    for mode in args.mode or sorted(inputs.MODES):
        name = f"{mode}/{corner}"
        print(f"Flat timing, mode {mode}, corner {corner}", flush=True)
        sdc = inputs.MODES[mode] + args.extra_sdc
        if not verdict.need_files(f"inputs {name}", *sdc):
            continue

        # Time one mode and corner in a session of its own
        paths = out / f"{mode}_{corner}_paths.rpt"
        log = inputs.run_tool(["sta", "-no_init", "-no_splash", "-exit", script], out / f"{mode}_{corner}.log", {
            "FLAT_LIBS": inputs.tcl_list(inputs.liberty(corner, cells=args.cell_liberty)),
            "FLAT_CHIP_NETLIST": netlists["goral_chip"], "FLAT_QE_NETLIST": netlists["goral_qe"],
            "FLAT_CHIP_SPEF": renamed[0], "FLAT_QE_SPEF": renamed[1],
            "FLAT_CHIP_UNWIRED": unwired["goral_chip"], "FLAT_QE_UNWIRED": unwired["goral_qe"],
            "FLAT_SDC": inputs.tcl_list(sdc), "FLAT_MODE": mode, "FLAT_PATHS": paths})
        if log is None:
            verdict.check(f"session {name}", False, "the sta session failed, see its log")
            continue

        # Require every leaf to have a model
        link = re.search(r"^LINK (\d+) (\d+) ?(.*)$", log, re.M)
        if not link:
            verdict.check(f"link {name}", False, "no link summary in the log")
            continue
        leaves, unmodelled, examples = int(link[1]), int(link[2]), link[3]
        boxes = re.findall(r"module (\S+) not found\. Creating black box for (\S+)\.", log)
        verdict.check(f"link {name}", leaves > 0 and unmodelled == 0 and not boxes,
                      f"{leaves} leaf instances, {unmodelled} without Liberty {examples}, "
                      f"{len(boxes)} black boxes {boxes[:3]}")

        # Require every loaded net to carry parasitics
        inputs.judge_parasitics(verdict, f"parasitics {name}", log)

        # Judge setup and hold
        for check in ("setup", "hold"):
            found = re.search(rf"^SLACK {check} (\S+) (\S+) (\d+)$", log, re.M)
            if not found:
                verdict.check(f"{check} {name}", False, "no slack line in the log")
                continue
            worst, total, failing = float(found[1]), float(found[2]), int(found[3])
            if abs(worst) > 1e6:
                verdict.check(f"{check} {name}", False, "no constrained path was found")
                continue
            verdict.check(f"{check} {name}", worst >= 0.0,
                          f"WNS {worst:.3f} ns, TNS {total:.3f} ns, {failing} failing endpoints (paths in {paths})")

verdict.finish()
