#!/usr/bin/env python3
# Clock insertion and skew per sink group

import argparse
import re
import statistics
from pathlib import Path

import inputs

INSERTION_LIMIT_NS = 3.5
SKEW_LIMIT_NS = 0.6

# Chip registers by module, first match wins
FLOP_GROUPS = [
    ("ingress", r"u_ingress_(assembly|fifo)/"),
    ("line slice {0}", r"g_slice\[(\d+)\]\.u_slice/"),
    ("egress", r"u_egress/"),
    ("control ring", r"u_control_ring/"),
    ("buffer control", r"u_buffer_control/"),
    ("clock and reset", r"u_clock_reset/"),
    ("scan lockup latches", r"scan_lockup_"),
]

parser = argparse.ArgumentParser(description="Report clk_core insertion and skew per sink group of goral_chip.")
inputs.add_level_arguments(parser, spef=True)
parser.add_argument("--qe-views", type=Path, default=inputs.ROOT / "build" / "flow" / "goral_qe" / "views",
                    help="goral_qe's timing views, one per corner")
parser.add_argument("--parasitics", choices=["extracted", "placement"], default="extracted",
                    help="placement estimates parasitics, for a database that is not routed yet")
parser.add_argument("--corner", action="append", choices=sorted(inputs.CORNERS), help="default: both")
args = parser.parse_args()

verdict = inputs.Verdict("clock_report")
out = inputs.scratch("clock_report")
script = Path(__file__).resolve().parent / "clock_sinks.tcl"
flat_script = Path(__file__).resolve().parent / "flat_timing.tcl"


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    return None


def groups_named(text, pattern):
    for found in re.finditer(pattern, text):
        end = matching_brace(text, found.end() - 1)
        if end is not None:
            yield text[found.end():end]


def internal_delay(path):
    """An SRAM's internal clock delay: its address hold constraint at the smallest slews (ns)."""
    text = Path(path).read_text(errors="replace")
    for address in groups_named(text, r'\bbus\s*\(\s*"?A_ADDR"?\s*\)\s*\{'):
        for timing in groups_named(address, r"\btiming\s*\(\s*\)\s*\{"):
            if not re.search(r"timing_type\s*:\s*hold_rising\s*;", timing):
                continue
            if not re.search(r'related_pin\s*:\s*"A_CLK"', timing):
                continue
            values = []
            for table in groups_named(timing, r"\b(?:rise|fall)_constraint\s*\([^)]*\)\s*\{"):
                index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]+)"', table)[1].split(",")]
                index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]+)"', table)[1].split(",")]
                if index_1[0] != min(index_1) or index_2[0] != min(index_2):
                    return None
                values.append(float(re.search(r'values\s*\(\s*"\s*([-+\d.eE]+)', table)[1]))
            return max(values) if len(values) == 2 else None
    return None


def partition_insertion(path):
    """goral_qe's rising clock tree delay from its clk_core pin, (min, max) in ns, from its Liberty view."""
    if not Path(path).is_file():
        return None
    text = Path(path).read_text(errors="replace")
    delays = {}
    for pin in groups_named(text, r'\bpin\s*\(\s*"?clk_core"?\s*\)\s*\{'):
        for timing in groups_named(pin, r"\btiming\s*\(\s*\)\s*\{"):
            kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", timing)
            rise = re.search(r'cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"\s*([-+\d.eE]+)\s*"', timing)
            if kind and rise:
                delays[kind[1]] = float(rise[1])
    if set(delays) != {"min", "max"}:
        return None
    return delays["min"], delays["max"]


def read_sinks(text):
    sinks = []
    pads = []
    dividers = []
    port = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "SINK" and len(fields) == 7:
            sinks.append({"pin": fields[1], "master": fields[2], "arrival": float(fields[3]),
                          "x": float(fields[5]), "y": float(fields[6])})
        elif fields[0] == "PAD" and len(fields) == 4:
            pads.append({"pin": fields[1], "arrival": float(fields[2])})
        elif fields[0] == "PORT" and len(fields) == 3:
            port = float(fields[2])
        elif fields[0] == "DIVIDER" and len(fields) == 2:
            dividers.append(fields[1])
        else:
            raise ValueError(f"unparsed line: {line}")
    return sinks, pads, port, dividers


def read_flat_sinks(text):
    """Arrivals of a flat session's clk_core sinks by pin, and its port arrival."""
    arrivals = {}
    port = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "FLAT" and len(fields) == 5:
            arrivals[fields[1]] = float(fields[3])
        elif fields[0] == "PORT" and len(fields) == 3:
            port = float(fields[2])
        else:
            raise ValueError(f"unparsed line: {line}")
    return arrivals, port


def sink_session(level, odb, spef_dir, corner, libs, sdc, views_frame=False):
    """Run one level's sink session. Returns (sinks, pads, port arrival, dividers) or None."""
    spef = ""
    if args.parasitics == "extracted":
        spef = spef_dir / f"{corner}.spef"
        if not verdict.need_files(f"inputs {level} {corner}", spef):
            return None
    if not verdict.need_files(f"inputs {level} {corner}", odb, *libs):
        return None
    listing = out / f"{level}_{corner}_sinks.txt"
    listing.unlink(missing_ok=True)
    log = inputs.run_tool(["openroad", "-no_init", "-no_splash", "-exit", script], out / f"{level}_{corner}.log", {
        "CLOCK_LIBS": inputs.tcl_list(libs), "CLOCK_ODB": odb, "CLOCK_SPEF": spef,
        "CLOCK_SDC": inputs.tcl_list(sdc), "CLOCK_SINKS": listing, "CLOCK_VIEWS_FRAME": int(views_frame)})
    if log is None or not listing.is_file():
        verdict.check(f"session {level} {corner}", False, "the openroad session failed, see its log")
        return None
    if spef:
        inputs.judge_parasitics(verdict, f"parasitics {level} {corner}", log)
    try:
        found = read_sinks(listing.read_text())
    except ValueError as error:
        verdict.check(f"session {level} {corner}", False, str(error))
        return None
    if not found[0] or found[2] is None:
        verdict.check(f"session {level} {corner}", False, "no clk_core sink or port arrival was written")
        return None
    return found


def flat_session(corner, netlists, unwired):
    """Run a flat session of both levels at one corner. Returns (arrivals by pin, port arrival) or None."""
    chip_spef = args.chip_spef_dir / f"{corner}.spef"
    qe_spef = args.qe_spef_dir / f"{corner}.spef"
    if not verdict.need_files(f"inputs flat {corner}", chip_spef, qe_spef):
        return None
    renamed = [inputs.spef_for_netlist(spef, out / f"{level}_{corner}.spef")
               for level, spef in (("goral_chip", chip_spef), ("goral_qe", qe_spef))]
    if None in renamed:
        verdict.check(f"inputs flat {corner}", False, "a SPEF without a *DIVIDER line in its header")
        return None
    listing = out / f"flat_{corner}_sinks.txt"
    listing.unlink(missing_ok=True)
    log = inputs.run_tool(["sta", "-no_init", "-no_splash", "-exit", flat_script], out / f"flat_{corner}.log", {
        "FLAT_LIBS": inputs.tcl_list(inputs.liberty(corner)),
        "FLAT_CHIP_NETLIST": netlists["goral_chip"], "FLAT_QE_NETLIST": netlists["goral_qe"],
        "FLAT_CHIP_SPEF": renamed[0], "FLAT_QE_SPEF": renamed[1],
        "FLAT_CHIP_UNWIRED": unwired["goral_chip"], "FLAT_QE_UNWIRED": unwired["goral_qe"],
        "FLAT_SDC": inputs.tcl_list(inputs.MODES["func"]), "FLAT_MODE": "func",
        "FLAT_PATHS": out / f"flat_{corner}", "FLAT_SINKS": listing})
    if log is None or not listing.is_file():
        verdict.check(f"session flat {corner}", False, "the sta session failed, see its log")
        return None
    inputs.judge_parasitics(verdict, f"parasitics flat {corner}", log)
    try:
        found = read_flat_sinks(listing.read_text())
    except ValueError as error:
        verdict.check(f"session flat {corner}", False, str(error))
        return None
    if not found[0] or found[1] is None:
        verdict.check(f"session flat {corner}", False, "no clk_core sink or port arrival was written")
        return None
    return found


def flop_group(pin):
    for name, pattern in FLOP_GROUPS:
        found = re.match(pattern, pin)
        if found:
            return name.format(*found.groups())
    return "other registers"


class Group:
    """Sinks of one group: insertion and effective arrival of each, in ns."""

    def __init__(self, name, in_window=True):
        self.name = name
        self.in_window = in_window
        self.count = 0
        self.points = []

    def add(self, insertion, effective, pin, count=1):
        self.count += count
        self.points.append((insertion, effective, pin))

    def insertion(self):
        return [point[0] for point in self.points]

    def effective(self):
        return [point[1] for point in self.points]

    def spread(self):
        return max(self.effective()) - min(self.effective())

    def passed(self):
        return max(self.insertion()) <= INSERTION_LIMIT_NS and (not self.in_window or self.spread() <= SKEW_LIMIT_NS)


# Name the run
label = "extracted parasitics" if args.parasitics == "extracted" else "parasitics estimated from placement"
run_name = f"{inputs.name_run(verdict, {'goral_chip': args.chip_odb, 'goral_qe': args.qe_odb})}, with {label}"
print(f"Clock report of {run_name}", flush=True)
rst = [".. Written by scripts/signoff/clock_report.py, do not edit.", "",
       f"These tables were written by ``clock_report.py`` from {run_name}. Insertion is counted from the clk_core "
       f"pad. The effective arrival of an SRAM adds its internal clock delay. "
       + ("goral_qe's registers and SRAMs take their arrivals from a flat session of both levels' netlists and "
          "extracted parasitics. " if args.parasitics == "extracted" else
          "goral_qe's registers and SRAMs are placed at its clock pin's arrival plus their own delay from an ideal "
          "edge at the pin. ")
       + f"The out_clk divider is tapped early by design and counts for insertion; the window holds the out_clk "
       f"pad input in its place. The limits are {INSERTION_LIMIT_NS} ns of insertion and a {SKEW_LIMIT_NS} ns "
       f"window.", ""]

# Export both levels' netlists once for the flat sessions
flat_netlists, flat_unwired = {}, {}
if args.parasitics == "extracted":
    flat_netlists, flat_unwired = inputs.export_flat_netlists(verdict, out, args.chip_odb, args.qe_odb)

for corner in args.corner or sorted(inputs.CORNERS, reverse=True):
    print(f"Clock report, corner {corner}, {label}", flush=True)

    # Take each SRAM's internal delay and goral_qe's tree from their Liberty
    internal = {}
    for sram in inputs.SRAMS:
        delay = internal_delay(inputs.sram_liberty(sram, corner))
        verdict.check(f"internal delay {sram} {corner}", delay is not None,
                      f"{delay:.3f} ns" if delay is not None else "no address hold table was read")
        internal[sram] = delay
    view = args.qe_views / f"goral_qe_{inputs.CORNERS[corner]['view']}.lib"
    tree = partition_insertion(view)
    verdict.check(f"goral_qe tree {corner}", tree is not None,
                  f"{tree[0]:.3f} to {tree[1]:.3f} ns from u_qe/clk_core, rising, in {view}" if tree
                  else f"no min and max clock tree path on clk_core in {view}")
    if None in internal.values() or tree is None:
        continue

    # Read the sinks of both levels
    # goral_qe alone is read without a driving cell on its clock port, as
    # its Liberty views are written. With extracted parasitics a flat
    # session of both levels then gives every sink of goral_qe its arrival
    # from the clk_core pad, with the chip tree's slew at the pin.
    chip = sink_session("goral_chip", args.chip_odb, args.chip_spef_dir, corner,
                        inputs.liberty(corner, args.qe_views), inputs.MODES["func"])
    partition = sink_session("goral_qe", args.qe_odb, args.qe_spef_dir, corner,
                             inputs.liberty(corner), [inputs.ROOT / "constraints" / "goral_qe_func.sdc"],
                             views_frame=True)
    flat = None
    if args.parasitics == "extracted":
        if len(flat_netlists) < 2:
            verdict.check(f"inputs flat {corner}", False, "a level has no netlist")
            continue
        flat = flat_session(corner, flat_netlists, flat_unwired)
        if flat is None:
            continue
    if chip is None or partition is None:
        continue
    chip_sinks, chip_pads, chip_port, dividers = chip
    qe_sinks, _, qe_port, _ = partition
    if not verdict.check(f"out_clk divider {corner}", len(dividers) == 1,
                         f"{len(dividers)} registers found driving the out_clk pad: {' '.join(dividers)}"):
        continue
    divider = dividers[0]

    # Sort the chip's sinks into groups
    # The out_clk divider is tapped early by its clock-to-output and pad
    # wire, as the specification's clocking section plans, and the window
    # counts the out_clk pad input in its place. Its own pin counts for
    # insertion.
    groups = {}
    qe_pins = []
    for sink in chip_sinks:
        arrival = sink["arrival"] - chip_port
        if sink["master"] == "goral_qe":
            qe_pins.append(dict(sink, arrival=arrival))
        elif sink["master"] in internal:
            name = f"SRAM {sink['pin'].rsplit('/', 1)[0]}"
            groups.setdefault(name, Group(name)).add(arrival, arrival + internal[sink["master"]], sink["pin"])
        elif sink["pin"] == divider:
            groups["out_clk divider"] = Group("out_clk divider", in_window=False)
            groups["out_clk divider"].add(arrival, arrival, sink["pin"])
        else:
            name = flop_group(sink["pin"])
            groups.setdefault(name, Group(name)).add(arrival, arrival, sink["pin"])
    if not verdict.check(f"goral_qe clock pin {corner}", len(qe_pins) == 1,
                         f"{len(qe_pins)} goral_qe clock pins on clk_core"):
        continue
    if not verdict.check(f"out_clk divider group {corner}", "out_clk divider" in groups,
                         f"{divider} among the chip's clk_core sinks"):
        continue
    qe_pin = qe_pins[0]
    groups["goral_qe clock pin"] = Group("goral_qe clock pin", in_window=False)
    groups["goral_qe clock pin"].add(qe_pin["arrival"], qe_pin["arrival"], qe_pin["pin"])

    # Place goral_qe's sinks
    # With extracted parasitics each takes its flat arrival. From placement
    # each takes the pin's arrival in the chip plus its own delay from an
    # ideal edge at the pin, which leaves out the chip tree's slew there.
    qe_flops = []
    placed = []
    inside_frame = []
    missing = []
    for sink in qe_sinks:
        inside = sink["arrival"] - qe_port
        pin = f"u_qe/{sink['pin']}"
        if flat is not None:
            if pin not in flat[0]:
                missing.append(pin)
                continue
            arrival = flat[0][pin] - flat[1]
        else:
            arrival = qe_pin["arrival"] + inside
        inside_frame.append(inside)
        placed.append(dict(sink, pin=pin, arrival=arrival, x=qe_pin["x"] + sink["x"], y=qe_pin["y"] + sink["y"]))
        if sink["master"] in internal:
            name = f"SRAM {pin.rsplit('/', 1)[0]}"
            groups.setdefault(name, Group(name)).add(arrival, arrival + internal[sink["master"]], pin)
        else:
            qe_flops.append((arrival, pin))
    if flat is not None and not verdict.check(f"goral_qe sinks in the flat session {corner}", not missing,
                                              f"{len(missing)} of {len(qe_sinks)} missing {missing[:3]}"):
        continue
    if not verdict.check(f"goral_qe registers {corner}", len(qe_flops) > 0, f"{len(qe_flops)} found in its session"):
        continue
    registers = Group("goral_qe registers")
    for arrival, pin in qe_flops:
        registers.add(arrival, arrival, pin)
    groups[registers.name] = registers

    # Take the out_clk pad input
    if not verdict.check(f"out_clk pad input {corner}", len(chip_pads) == 1, f"{len(chip_pads)} pad inputs found"):
        continue
    pad = chip_pads[0]
    groups["out_clk pad"] = Group("out_clk pad")
    groups["out_clk pad"].add(pad["arrival"] - chip_port, pad["arrival"] - chip_port, pad["pin"])

    # Find the window over every group that it holds
    window = [point for group in groups.values() if group.in_window for point in group.points]
    early = min(window, key=lambda point: point[1])
    late = max(window, key=lambda point: point[1])
    width = late[1] - early[1]

    # Write the table
    ordered = sorted(groups.values(), key=lambda group: (group.name.startswith("SRAM"), group.name.startswith("goral_qe"),
                                                         group.name))
    lines = [f"clk_core sinks at {corner} (ns), from {run_name}",
             f"{'group':40} {'sinks':>5}  {'insertion min max':>17}  {'effective min max':>17}  {'spread':>6}  result"]
    for group in ordered:
        spread = f"{group.spread():6.3f}" if group.in_window else f"{'-':>6}"
        lines.append(f"{group.name:40} {group.count:5d}  {min(group.insertion()):8.3f} {max(group.insertion()):8.3f}  "
                     f"{min(group.effective()):8.3f} {max(group.effective()):8.3f}  {spread}  "
                     f"{'pass' if group.passed() else 'FAIL'}")
    divider_arrival = groups["out_clk divider"].points[0][1]
    with_divider = max(late[1], divider_arrival) - min(early[1], divider_arrival)
    lines.append(f"Window over every group but the goral_qe clock pin and the out_clk divider: {early[1]:.3f} to "
                 f"{late[1]:.3f} ns, {width:.3f} ns wide; {with_divider:.3f} ns with the divider's own clock pin")
    lines.append(f"goral_qe alone, from an ideal edge at its clock pin, puts its sinks {min(inside_frame):.3f} to "
                 f"{max(inside_frame):.3f} ns after the pin, and its Liberty view's clock tree paths are {tree[0]:.3f} "
                 f"to {tree[1]:.3f} ns")
    table = out / f"{corner}.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

    rst += [f".. list-table:: clk_core sinks at {corner} (ns)", "   :header-rows: 1", "",
            "   * - Group", "     - Sinks", "     - Insertion min", "     - Insertion max", "     - Effective min",
            "     - Effective max", "     - Spread", "     - Result"]
    for group in ordered:
        rst += [f"   * - {group.name}", f"     - {group.count}", f"     - {min(group.insertion()):.3f}",
                f"     - {max(group.insertion()):.3f}", f"     - {min(group.effective()):.3f}",
                f"     - {max(group.effective()):.3f}", f"     - {group.spread():.3f}" if group.in_window else "     -",
                f"     - {'pass' if group.passed() else 'fail'}"]
    rst += ["", f"At {corner} the effective arrivals span {early[1]:.3f} to {late[1]:.3f} ns, a window of "
                f"{width:.3f} ns ({'within' if width <= SKEW_LIMIT_NS else 'over'} the {SKEW_LIMIT_NS} ns limit), "
                f"from {early[2]} to {late[2]}. goral_qe's clock pin is reached at {qe_pin['arrival']:.3f} ns. "
                f"The out_clk divider's own clock pin, tapped early, is reached at {divider_arrival:.3f} ns; counted "
                f"as a flop it would make the window {with_divider:.3f} ns.", ""]

    # Write every sink in chip coordinates, for a picture of the tree
    with open(out / f"{corner}_sinks.txt", "w") as listing:
        for sink, offset in [(sink, chip_port) for sink in chip_sinks] + [(sink, 0.0) for sink in placed]:
            if sink["master"] == "goral_qe":
                continue
            arrival = sink["arrival"] - offset
            effective = arrival + internal.get(sink["master"], 0.0)
            listing.write(f"{sink['pin']} {sink['master']} {sink['x']:.1f} {sink['y']:.1f} "
                          f"{arrival:.4f} {effective:.4f}\n")

    # Judge each group, then the window
    for group in ordered:
        worst = max(group.points)
        detail = f"{group.count} sinks, insertion up to {worst[0]:.3f} ns at {worst[2]} (limit {INSERTION_LIMIT_NS} ns)"
        if group.in_window:
            detail += f", spread {group.spread():.3f} ns (limit {SKEW_LIMIT_NS} ns)"
        verdict.check(f"group {group.name} {corner}", group.passed(), detail)
    verdict.check(f"window {corner}", width <= SKEW_LIMIT_NS,
                  f"{width:.3f} ns from {early[2]} ({early[1]:.3f}) to {late[2]} ({late[1]:.3f}), "
                  f"limit {SKEW_LIMIT_NS} ns (table {table})")

(out / "clock_report.rst").write_text("\n".join(rst) + "\n")
print(f"Table for the integration notes in {out / 'clock_report.rst'}", flush=True)
verdict.finish()
