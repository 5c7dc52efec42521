#!/usr/bin/env python3
# Chip utilization of both levels

import argparse
import re

import inputs

parser = argparse.ArgumentParser(description="Hold the chip's placed utilization, counted from both levels, "
                                 "to its target, and report the routed figure beside it.")
inputs.add_level_arguments(parser)
for level, flag in (("goral_chip", "chip"), ("goral_qe", "qe")):
    parser.add_argument(f"--{flag}-placed-odb", type=inputs.Path,
                        default=inputs.results(level) / "3_3_place_gp.odb",
                        help=f"globally placed database of {level}")
args = parser.parse_args()

verdict = inputs.Verdict("utilization")
out = inputs.scratch("utilization")


# Run the floorplan check of goral_chip on one pair of databases
# It counts goral_qe's cells and SRAMs in place of its outline. Its other
# items (routing layers, scan flops) are printed but not judged here. A
# failed item ends the check with code 1, so its log is read either way.
def floorplan_check(stage, chip_odb, qe_odb):
    log = out / f"check_floorplan_{stage}.log"
    command = ["openroad", "-python", "-no_init", "-no_splash", inputs.ROOT / "scripts" / "check_floorplan.py",
               "--level", "goral_chip", "--odb", chip_odb, "--qe-odb", qe_odb,
               "--config", inputs.ROOT / "flow" / "goral_chip" / "config.mk"]
    inputs.run_tool(command, log)
    text = log.read_text(errors="replace")
    if not re.search(r"^Floorplan check: ", text, re.M):
        verdict.check(f"{stage} floorplan check", False, f"the floorplan check did not finish, see {log}")
        return {}
    for line in re.findall(r"^CHECK .*$", text, re.M):
        print(f"  {line}", flush=True)
    return {item: re.search(rf"^CHECK {item}: (pass|FAIL), (.*)$", text, re.M)
            for item in ("SRAM count", "utilization")}


# Judge the placed chip
# The specification sets the core outline by the utilization of the placed
# design. The tree, repair and hold buffers come later and raise it.
if verdict.need_files("placed databases", args.chip_placed_odb, args.qe_placed_odb):
    for item, found in floorplan_check("placed", args.chip_placed_odb, args.qe_placed_odb).items():
        if found:
            verdict.check(item, found[1] == "pass", found[2])
        else:
            verdict.check(item, False, "not reported by the floorplan check")

# Report the routed chip
if verdict.need_files("routed databases", args.chip_odb, args.qe_odb):
    found = floorplan_check("routed", args.chip_odb, args.qe_odb).get("utilization")
    if verdict.check("routed figure", bool(found), found[2] if found else "not reported by the floorplan check"):
        print(f"Routed utilization (reported, not judged against the placed target): {found[2]}", flush=True)

verdict.finish()
