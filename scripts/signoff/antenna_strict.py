#!/usr/bin/env python3
# Antenna ratios with a diode counted only on the layers that join it

import argparse
import os
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import inputs

# The kit's antenna deck counts a net's diffusion (a driver's drain or a
# diode) on every layer once any layer joins it. A wire that reaches a gate
# ahead of its driver, as a chip wire does at a partition's or an SRAM's
# input pin, then passes although it charges the gate alone while its layer
# is etched. This check runs the kit's deck with three edits made at run
# time, in the output folder and never committed: a diode counts on a layer
# only if the layers up to it join it to the gate, and no net is credited
# with a diode as a whole. Sign-off's antenna check and the kit's deck, run
# by sign-off's DRC, are unchanged and still judge the layout.
DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc" / "rule_decks"
EDITS = (
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
)
# Cumulative ratios of metal area to gate area, Metal1 to TopMetal2
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")

parser = argparse.ArgumentParser(description="Run the kit's antenna deck with diodes counted per layer on a GDS.")
parser.add_argument("--level", choices=("goral_chip", "goral_qe"), default="goral_chip",
                    help="the chip's GDS holds goral_qe's, so the chip's run judges both")
parser.add_argument("--gds", type=Path, help="default: the level's final GDS (the chip's with seal ring and fill)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=5400, help="seconds")
parser.add_argument("--out", type=Path, help="default: OWN_CHECKS_OUT/antenna_strict/LEVEL")
args = parser.parse_args()

verdict = inputs.Verdict("antenna_strict")
out = args.out or inputs.scratch("antenna_strict") / args.level
out.mkdir(parents=True, exist_ok=True)
gds = args.gds or inputs.results(args.level) / ("goral_chip.gds" if args.level == "goral_chip" else "6_final.gds")


# Write the edited deck, failing if the kit's deck no longer holds each text
# to be edited exactly once
def edited_deck():
    source = DECK / "antenna.drc"
    if not verdict.need_files("deck", source):
        return None
    text = source.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            verdict.check("deck", False, f"{source} holds '{old}' {text.count(old)} times, not once")
            return None
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{DECK}'", text, flags=re.M)
    if count != 1:
        verdict.check("deck", False, f"{source} sets script_dir {count} times, not once")
        return None
    deck = out / "antenna_per_layer.drc"
    deck.write_text(text)
    verdict.check("deck", True, f"{deck}, the kit's deck with diodes counted per layer")
    return deck


# Read the report: each marker is a gate with its ratios as values
def markers(report):
    root = ElementTree.parse(report).getroot()
    categories = {element.findtext("name").strip("'") for element in root.iter("category")
                  if element.findtext("name")}
    missing = [f"Ant.b_{metal}" for metal in METALS if f"Ant.b_{metal}" not in categories]
    if missing:
        verdict.check("report", False, f"{report} lacks the rules {', '.join(missing)}")
        return None
    verdict.check("report", True, f"{report}, {len(categories)} rules")
    gates = {}
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((value for value in values if value.startswith(("polygon:", "box:"))), None)
        ratios = {}
        for value in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                ratios[found[1]] = float(found[2])
        worst = max((ratio for name, ratio in ratios.items() if name.startswith("sum_") or name == "m1_ratio"),
                    default=None)
        gate = gates.setdefault(shape, {"rules": [], "ratio": worst})
        gate["rules"].append(rule)
    return gates


deck = edited_deck()
if deck and verdict.need_files("GDS", gds):
    report = out / f"{args.level}.lyrdb"
    report.unlink(missing_ok=True)
    top = args.level
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    log = inputs.run_tool(command, out / f"{args.level}.log", timeout=args.timeout)
    if log is None:
        verdict.check("run", False, f"the deck did not finish, see {out / (args.level + '.log')}")
    elif not re.search(r"Executing rule Ant\.i", log) or not report.is_file():
        verdict.check("run", False, f"the deck stopped before its last rule or wrote no report, see {out}")
    else:
        verdict.check("run", True, f"{inputs.shown(gds)}, top cell {top}, {args.threads} threads")
        gates = markers(report)
        if gates is not None:
            for shape, gate in sorted(gates.items(), key=lambda entry: -(entry[1]["ratio"] or 0))[:30]:
                ratio = "unknown" if gate["ratio"] is None else f"{gate['ratio']:.1f}"
                print(f"  gate {shape}: ratio {ratio}, rules {', '.join(gate['rules'])}", flush=True)
            worst = max((gate["ratio"] or 0 for gate in gates.values()), default=0)
            verdict.check(args.level, not gates,
                          f"{len(gates)} gate shapes over a rule (a gate's n and p halves count apart)"
                          + (f", worst cumulative ratio {worst:.1f}" if gates else ""))

verdict.finish()
