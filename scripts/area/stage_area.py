#!/usr/bin/env python3
# Cell area by flow stage

import argparse
import collections
import os
import re
import statistics
import sys
from pathlib import Path

import odb

STAGES = ["1_synth", "2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "4_cts", "5_1_grt", "5_route", "6_final"]

# Names that the flow gives the cells it adds, tried in this order
# A tester input's delay chain drives its loads through one buffer
# (name_scan_drive), counted with the chain's delay cells.
# Synthesized cells and the tie cells of their pins are found by name in
# the synthesized database first, in classify().
NAME_RULES = [
    ("fill", r"^FILLER_\d+_\d+$"),
    ("antenna diodes", r"^(ANTENNA_\d+|qe_antenna_\d+|sram_antenna_\d+|\w+_antenna)$"),
    ("clock tree", r"^(clkbuf_.+|clkload\d+|clock_\w+)$|_(branch_delay|clock_delay|clock_repeater)\d*$|_clock_tap$"),
    ("scan stitch", r"^(scan_input_gate_\d+|scan_lockup_\d+_\d+(_tie)?|scan_(in|out)_\d+_buffer)$"),
    ("hold buffers", r"(^|/)hold\d+$"),
    ("delay cells", r"_scan_hold\d+$|_scan_drive\d+$|(^|/)scan_input_gate_\d+_delay\d+$|^\w+_hold\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("repair: fanout", r"(^|/)fanout\d+$"),
    ("repair: wire", r"(^|/)wire\d+$"),
    ("repair: load slew", r"(^|/)load_slew\d+$"),
    ("repair: max cap", r"(^|/)max_cap\d+$"),
    ("repair: max length", r"(^|/)max_length\d+$"),
    ("repair: split", r"(^|/)split\d+$"),
    ("repair: rebuffer", r"(^|/)rebuffer\d+$"),
    ("repair: placement", r"(^|/)place\d+$"),
    ("repair: macro inputs", r"(^|/)u_\w+_A_\w+_buffer\d+$"),
]
NAME_RULES = [(label, re.compile(pattern)) for label, pattern in NAME_RULES]

# Only these masters may carry a class, so that a name clash shows up
# Repair can resize a delay cell to a buffer and keep its name.
MASTER_RULES = {
    "fill": re.compile(r"^sg13g2_(fill|decap)_\d+$"),
    "antenna diodes": re.compile(r"^sg13g2_antenna"),
    "hold buffers": re.compile(r"^sg13g2_(dlygate|buf)"),
    "delay cells": re.compile(r"^sg13g2_(dlygate|buf)"),
}

# Parts of the clock tree, by the name that each step gives its cells
CLOCK_PARTS = [
    ("CTS buffers", r"^clkbuf_"),
    ("CTS dummy loads", r"^clkload\d+$"),
    ("trunk and root", r"^clock_trunk_\d+$|^clock_root_buffer$"),
    ("tap delays", r"^clock_tap_\d+_\d+_clock_delay\d*$"),
    ("taps", r"^clock_tap_\d+_\d+$|_clock_tap$"),
    ("branch and clock delays", r"_(branch_delay|clock_delay)\d*$"),
    ("gate drivers and copies", r"^clock_gate_"),
    ("fanout splits", r"^clock_fanout_\d+$"),
    ("rebalance", r"^clock_rebalance_"),
    ("repeaters", r"_clock_repeater\d*$"),
    ("leaf repeaters", r"^clock_leaf_\d+$"),
]
CLOCK_PARTS = [(label, re.compile(pattern)) for label, pattern in CLOCK_PARTS]

CLASSES = ["logic", "scan flops", "tie cells", "scan stitch", "clock tree", "port buffers",
           "repair: fanout", "repair: wire", "repair: load slew", "repair: max cap",
           "repair: max length", "repair: split", "repair: rebuffer", "repair: placement",
           "repair: macro inputs", "hold buffers", "delay cells", "antenna diodes", "taps", "fill"]
REPAIR = [label for label in CLASSES if label.startswith("repair: ")]
PASS_THROUGH = {"port buffers", "delay cells", "hold buffers"} | set(REPAIR)
TIE_MASTER = re.compile(r"^sg13g2_tie(hi|lo)$")


def classify(name, master, synthesized):
    """Return the class of a standard cell, or None for a name that no rule covers."""
    kind = master.getType()
    if kind == "CORE_WELLTAP":
        return "taps"
    if TIE_MASTER.match(master.getName()):
        stem = re.sub(r"_\d+$", "", name)
        if name in synthesized or stem in synthesized:
            return "tie cells"
    if name in synthesized and kind == "CORE":
        return "scan flops" if master.getName().startswith("sg13g2_sdf") else "logic"
    for label, pattern in NAME_RULES:
        if pattern.search(name):
            allowed = MASTER_RULES.get(label)
            if allowed and not allowed.match(master.getName()):
                return None
            if (label == "fill") != (kind == "CORE_SPACER"):
                return None
            return label
    return None


def fail(message):
    """Print a failure and end with code 1. SystemExit would leave a traceback inside openroad."""
    print(f"FAIL: {message}", flush=True)
    sys.stdout.flush()
    os._exit(1)


def is_standard_cell(master):
    return master.getType().startswith("CORE") and not master.isBlock()


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def union_area(boxes):
    """Area of a union of rectangles (x1, y1, x2, y2), by compressed coordinates."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(box, core):
    clipped = (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"no design in {path}")
    return db, chip.getBlock()


def floorplan_figures(block):
    """Core, SRAM and keep-out figures of a placed level, or None before the floorplan."""
    dbu = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if core_area <= 0.0:
        return None
    blocked = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = clip(box_um(inst.getBBox(), dbu), core)
            if box:
                blocked.append(box)
    for blockage in block.getBlockages():
        if not blockage.isSoft():
            box = clip(box_um(blockage.getBBox(), dbu), core)
            if box:
                blocked.append(box)
    rows = 0.0
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        rows += (box[2] - box[0]) * (box[3] - box[1])
    return {"core": core_area, "free": core_area - union_area(blocked), "rows": rows}


def sram_and_cell_area(block):
    """utilization.py's terms: cells of type CORE, and SRAMs by their outlines."""
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    srams = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith("RM_IHPSG13"):
            srams += area_um2(master, dbu)
        elif master.getType() == "CORE":
            cells += area_um2(master, dbu)
    return cells, srams


def read_stage(block, synthesized):
    """Class, master and area of every standard cell, keyed by instance name."""
    dbu = block.getDbUnitsPerMicron()
    cells = {}
    unclassified = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_standard_cell(master):
            continue
        name = inst.getName()
        label = classify(name, master, synthesized)
        if label is None:
            unclassified.append(f"{name} ({master.getName()}, {master.getType()})")
            continue
        cells[name] = (label, master.getName(), area_um2(master, dbu))
    return cells, unclassified


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def driver_kind(driver, cells):
    """Kind of a net's driver, looking through port buffers and delay cells to the source."""
    seen = 0
    while isinstance(driver, odb.dbInst) and cells.get(driver.getName(), ("",))[0] in PASS_THROUGH and seen < 50:
        inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        if not inputs:
            break
        driver = net_driver(inputs[0])
        seen += 1
    if driver is None:
        return "no driver", ""
    if isinstance(driver, odb.dbBTerm):
        return "port", driver.getName()
    master = driver.getMaster()
    if master.getType().startswith("PAD"):
        return "pad", driver.getName()
    if master.isBlock():
        return ("goral_qe" if master.getName() == "goral_qe" else "SRAM"), driver.getName()
    name = master.getName()
    if re.match(r"sg13g2_(s?dfr|dll)", name):
        return "flop or latch", driver.getName()
    if "gcp" in name:
        return "clock gate", driver.getName()
    return cells.get(driver.getName(), ("unknown",))[0], driver.getName()


def location_um(object_, dbu):
    if isinstance(object_, odb.dbBTerm):
        found, x, y = object_.getFirstPinLocation()
        return (x / dbu, y / dbu) if found else None
    box = object_.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)


def repair_trees(block, cells, added):
    """Group the repair buffers that a stage added by the net that they buffer."""
    dbu = block.getDbUnitsPerMicron()
    repair = {name for name, (label, _, _) in cells.items() if label in REPAIR}
    trees = {}
    for name in added:
        if cells[name][0] not in REPAIR:
            continue

        # Walk up through earlier repair buffers to the net's own driver
        inst = block.findInst(name)
        net = None
        walked = set()
        while inst.getName() not in walked:
            walked.add(inst.getName())
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            if not inputs:
                break
            net = inputs[0].getNet()
            driver = net_driver(net)
            if isinstance(driver, odb.dbInst) and driver.getName() in repair:
                inst = driver
                continue
            break
        root = net.getName() if net else f"(unconnected {name})"
        tree = trees.setdefault(root, {"net": net, "buffers": collections.Counter()})
        tree["buffers"][cells[name][0]] += 1

    # Count the loads behind each tree and the box round them
    for tree in trees.values():
        net = tree["net"]
        tree["sinks"] = 0
        tree["driver"], tree["source"] = driver_kind(net_driver(net), cells) if net else ("no driver", "")
        points = []
        driver = net_driver(net) if net else None
        if driver is not None:
            point = location_um(driver, dbu)
            if point:
                points.append(point)
        pending = [net] if net else []
        seen = set()
        while pending:
            current = pending.pop()
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                load_inst = iterm.getInst()
                if load_inst.getName() in repair:
                    for output in load_inst.getITerms():
                        if output.isOutputSignal() and output.getNet():
                            pending.append(output.getNet())
                else:
                    tree["sinks"] += 1
                    points.append(location_um(load_inst, dbu))
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    tree["sinks"] += 1
                    point = location_um(bterm, dbu)
                    if point:
                        points.append(point)
        if points:
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            tree["span"] = (max(xs) - min(xs)) + (max(ys) - min(ys))
        else:
            tree["span"] = 0.0
    return trees


def bucket(value, edges, labels):
    for edge, label in zip(edges, labels):
        if value <= edge:
            return label
    return labels[-1]


def print_trees(stage, trees, top):
    total = sum(sum(tree["buffers"].values()) for tree in trees.values())
    print(f"\nRepair buffers added at {stage}: {total} in {len(trees)} nets")

    # Group by the kind of driver, the loads and the span
    groups = [
        ("driver", lambda tree: tree["driver"], None),
        ("loads", lambda tree: bucket(tree["sinks"], (8, 32, 128), ("1-8", "9-32", "33-128", ">128")),
         ("1-8", "9-32", "33-128", ">128")),
        ("span (um)", lambda tree: bucket(tree["span"], (250, 1000, 2000), ("<=250", "250-1000", "1000-2000", ">2000")),
         ("<=250", "250-1000", "1000-2000", ">2000")),
    ]
    for title, key, order in groups:
        nets = collections.Counter()
        buffers = collections.Counter()
        for tree in trees.values():
            nets[key(tree)] += 1
            buffers[key(tree)] += sum(tree["buffers"].values())
        keys = order or [label for label, _ in buffers.most_common()]
        print(f"  {title:<12}" + "".join(f"{label:>14}" for label in keys))
        print(f"  {'nets':<12}" + "".join(f"{nets[label]:>14}" for label in keys))
        print(f"  {'buffers':<12}" + "".join(f"{buffers[label]:>14}" for label in keys))

    # List the nets with most buffers
    ranked = sorted(trees.items(), key=lambda item: -sum(item[1]["buffers"].values()))
    print(f"  {'buffers':>7} {'loads':>6} {'span um':>8} {'um/buffer':>9}  {'driver':<14} net (kinds)")
    for root, tree in ranked[:top]:
        count = sum(tree["buffers"].values())
        kinds = ", ".join(f"{n} {label.removeprefix('repair: ')}" for label, n in tree["buffers"].most_common())
        source = f" from {tree['source']}" if tree["driver"] in ("port", "pad") else ""
        print(f"  {count:>7} {tree['sinks']:>6} {tree['span']:>8.0f} {tree['span'] / count:>9.0f}  "
              f"{tree['driver']:<14} {root} ({kinds}){source}")
    spacing = [tree["span"] / sum(tree["buffers"].values()) for tree in trees.values() if tree["buffers"]["repair: wire"]]
    if spacing:
        print(f"  Nets with wire buffers: {len(spacing)}, median span per buffer {statistics.median(spacing):.0f} um")


def main():
    parser = argparse.ArgumentParser(description="Report standard-cell area by class at each flow stage of one level.")
    parser.add_argument("--level", choices=["goral_chip", "goral_qe"], required=True)
    parser.add_argument("--results", type=Path, required=True, help="flow results folder of one variant")
    parser.add_argument("--qe-results", type=Path,
                        help="goral_qe results folder, for the chip's utilization counted over both levels")
    parser.add_argument("--top", type=int, default=12, help="nets listed for each stage that adds repair buffers")
    args = parser.parse_args()

    # Require every database before reading any
    paths = {stage: args.results / f"{stage}.odb" for stage in STAGES}
    if args.qe_results:
        paths.update({f"goral_qe {stage}": args.qe_results / f"{stage}.odb" for stage in STAGES[1:]})
    elif args.level == "goral_chip":
        fail("goral_chip needs --qe-results for the utilization of both levels")
    missing = [str(path) for path in paths.values() if not path.is_file()]
    if missing:
        for path in missing:
            print(f"FAIL: missing database {path}")
        fail(f"{len(missing)} databases missing")
    print(f"Area by stage of {args.level} in {args.results}", flush=True)

    # Take the synthesized names from the first stage
    db, block = load(paths["1_synth"])
    synthesized = {inst.getName() for inst in block.getInsts()}
    odb.dbDatabase.destroy(db)

    rows = []
    previous = {}
    for stage in STAGES:
        print(f"Reading {stage}", flush=True)
        db, block = load(paths[stage])
        cells, unclassified = read_stage(block, synthesized)
        if unclassified:
            for line in sorted(unclassified)[:50]:
                print(f"FAIL: unclassified cell {line}")
            fail(f"{len(unclassified)} unclassified cells at {stage}")

        # Compare with the stage before
        added = [name for name in cells if name not in previous]
        removed = [name for name in previous if name not in cells]
        resized = [name for name in cells if name in previous and cells[name][1] != previous[name][1]]
        resize_area = sum(cells[name][2] - previous[name][2] for name in resized)

        counts = collections.Counter(label for label, _, _ in cells.values())
        areas = collections.Counter()
        for label, _, area in cells.values():
            areas[label] += area
        placed = sum(area for label, _, area in cells.values() if label != "fill")

        # Utilization of the level's own core, and utilization.py's figure
        figures = floorplan_figures(block)
        if figures is None and stage != "1_synth":
            fail(f"no core area in {paths[stage]}")
        combined = None
        if figures and args.level == "goral_chip":
            chip_cells, chip_srams = sram_and_cell_area(block)
            qe_db, qe_block = load(paths[f"goral_qe {stage}"])
            qe_cells, qe_srams = sram_and_cell_area(qe_block)
            odb.dbDatabase.destroy(qe_db)
            combined = (chip_cells + qe_cells, chip_srams + qe_srams)
        elif figures:
            combined = sram_and_cell_area(block)

        row = {"stage": stage, "counts": counts, "areas": areas, "placed": placed,
               "added": len(added), "removed": len(removed), "resized": len(resized),
               "resize_area": resize_area, "figures": figures, "combined": combined}
        rows.append(row)
        if stage != "1_synth" and any(cells[name][0] in REPAIR for name in added):
            print_trees(stage, repair_trees(block, cells, added), args.top)
        previous = cells
        odb.dbDatabase.destroy(db)

    print_tables(args.level, rows)
    print_clock_parts(args.level, STAGES[-1], previous)


def print_clock_parts(level, stage, cells):
    counts = collections.Counter()
    areas = collections.Counter()
    masters = collections.defaultdict(collections.Counter)
    for name, (label, master, area) in cells.items():
        if label != "clock tree":
            continue
        part = next((part for part, pattern in CLOCK_PARTS if pattern.search(name)), "other")
        counts[part] += 1
        areas[part] += area
        masters[part][master] += 1
    print(f"\nClock tree by part at {stage}, {level}")
    print(f"  {'part':<26}{'cells':>7}{'area um2':>10}  masters")
    for part, _ in areas.most_common():
        listed = ", ".join(f"{n} {master}" for master, n in masters[part].most_common(4))
        print(f"  {part:<26}{counts[part]:>7,}{areas[part]:>10,.0f}  {listed}")


def print_tables(level, rows):
    stages = [row["stage"].replace("place_", "").replace("floorplan", "fp") for row in rows]
    width = 12

    # Print count and area of each class at each stage
    for title, key, form in (("Cells", "counts", "{:>12,}"), ("Area (um2)", "areas", "{:>12,.0f}")):
        print(f"\n{title} by class, {level}")
        print(f"  {'class':<22}" + "".join(f"{stage:>{width}}" for stage in stages))
        for label in CLASSES:
            print(f"  {label:<22}" + "".join(form.format(row[key][label]) for row in rows))
        total = [sum(v for k, v in row[key].items() if k != "fill") for row in rows]
        print(f"  {'without fill':<22}" + "".join(form.format(value) for value in total))

    # Print what each stage changed
    print(f"\nChange at each stage, {level}")
    print(f"  {'stage':<20}{'new':>8}{'removed':>9}{'resized':>9}{'resize um2':>11}{'area um2':>11}  classes that grew (um2)")
    for before, row in zip(rows, rows[1:]):
        grown = []
        for label in CLASSES:
            change = row["areas"][label] - before["areas"][label]
            if label != "fill" and abs(change) >= 0.5:
                grown.append(f"{label} {change:+,.0f}")
        print(f"  {row['stage']:<20}{row['added']:>8,}{row['removed']:>9,}{row['resized']:>9,}"
              f"{row['resize_area']:>+11,.0f}{row['placed'] - before['placed']:>+11,.0f}  {', '.join(grown)}")

    # Print the utilization figures
    print(f"\nUtilization, {level}")
    print("  density = standard cells without fill / (core - union of macro outlines and hard blockages)")
    if level == "goral_chip":
        print("  both levels = (CORE cells of goral_chip and goral_qe + ten SRAMs) / chip core, "
              "as scripts/signoff/utilization.py counts it, with goral_qe at the same stage")
    else:
        print("  cells and SRAMs = (CORE cells + SRAMs) / core")
    print(f"  {'stage':<20}{'own cells':>11}{'free core':>11}{'density':>9}{'rows um2':>11}{'on rows':>9}"
          f"{'CORE cells':>12}{'SRAMs':>11}{'core':>11}{'util':>8}")
    base = None
    for row in rows:
        figures = row["figures"]
        if figures is None:
            print(f"  {row['stage']:<20}{row['placed']:>11,.0f}   no core before the floorplan")
            continue
        cells, srams = row["combined"]
        utilization = 100.0 * (cells + srams) / figures["core"]
        base = base if base is not None else utilization
        print(f"  {row['stage']:<20}{row['placed']:>11,.0f}{figures['free']:>11,.0f}"
              f"{100.0 * row['placed'] / figures['free']:>8.1f}%{figures['rows']:>11,.0f}"
              f"{100.0 * row['placed'] / figures['rows']:>8.1f}%{cells:>12,.0f}{srams:>11,.0f}"
              f"{figures['core']:>11,.0f}{utilization:>7.1f}%")
    if base is not None:
        print(f"  The floorplan stage reads {base:.2f}% and the last stage {utilization:.2f}%, "
              f"{utilization - base:+.2f} points.")


if __name__ == "__main__":
    main()
