#!/usr/bin/env python3
# TopMetal2 space beside a wide line (the kit's rule TM2.bR) on a GDS

import argparse
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import inputs

# The kit's deck flags no pair of wide lines side by side (see
# tm2_wide_space.drc). goral_chip's sign-off runs the project's runset as
# an own deck; this script runs the same runset on any GDS, by default the
# chip's, which holds goral_qe's and the pads', and is what the tests in
# tests/signoff judge. A marker is listed with the centre of its pair, in
# microns of the top cell.
RUNSET = Path(__file__).resolve().parent / "tm2_wide_space.drc"

parser = argparse.ArgumentParser(description="Check TopMetal2 space beside wide lines (TM2.bR) on a GDS.")
parser.add_argument("--gds", type=Path, help="default: goral_chip's final GDS, with seal ring and fill")
parser.add_argument("--top", default="goral_chip", help="top cell")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600, help="seconds")
parser.add_argument("--out", type=Path, help="default: OWN_CHECKS_OUT/tm2_wide_space")
args = parser.parse_args()

verdict = inputs.Verdict("tm2_wide_space")
out = (args.out or inputs.scratch("tm2_wide_space")).resolve()
out.mkdir(parents=True, exist_ok=True)
gds = (args.gds or inputs.results("goral_chip") / "goral_chip.gds").resolve()


# The centre of each marker's edge pair, in microns
def centres(report):
    root = ElementTree.parse(report).getroot()
    rules = {element.findtext("name", "").strip("'") for element in root.iter("category")}
    if "TM2.bR" not in rules:
        verdict.check("report", False, f"{report} lacks the rule TM2.bR")
        return None
    # A pair of two wide lines is reported once from each side
    found = {}
    for item in root.iter("item"):
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if not (value.text or "").startswith("edge-pair:") or len(numbers) != 8:
                verdict.check("report", False, f"{report}: cannot read the marker '{value.text}'")
                return None
            edges = frozenset(tuple(sorted(((numbers[i], numbers[i + 1]), (numbers[i + 2], numbers[i + 3]))))
                              for i in (0, 4))
            xs, ys = numbers[0::2], numbers[1::2]
            found[edges] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, max(xs) - min(xs), max(ys) - min(ys))
    verdict.check("report", True, f"{report}, {len(found)} pairs")
    return sorted(found.values())


if verdict.need_files("inputs", RUNSET, gds):
    report = out / f"{args.top}.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", RUNSET, "-rd", f"input={gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    log = inputs.run_tool(command, out / f"{args.top}.log", timeout=args.timeout)
    if log is None:
        verdict.check("run", False, f"the runset did not finish, see {out / (args.top + '.log')}")
    elif not re.search(r"^TM2\.bR: \d+ pairs", log, re.M) or not report.is_file():
        verdict.check("run", False, f"the runset stopped before its rule or wrote no report, see {out}")
    else:
        shapes = re.search(r"^TM2\.bR: \d+ pairs, (\d+) TopMetal2 shapes, (\d+) wide", log, re.M)
        verdict.check("run", True, f"{inputs.shown(gds)}, top cell {args.top}, {shapes[1]} TopMetal2 shapes, "
                      f"{shapes[2]} wide, {args.threads} threads")
        markers = centres(report)
        if markers is not None:
            for x, y, dx, dy in markers[:30]:
                print(f"  TM2.bR at ({x:.2f}, {y:.2f}), pair box {dx:.2f} x {dy:.2f} um", flush=True)
            verdict.check(args.top, not markers, f"{len(markers)} pairs closer than 5.0 um beside a wide "
                          "TopMetal2 line over more than 50.0 um")

verdict.finish()
