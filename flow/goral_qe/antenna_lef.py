# goral_qe abstract antenna values

import argparse
import re
import sys
from pathlib import Path

import odb

# The kit's cumulative metal ratio for a gate without a diode (Ant.b)
CUMULATIVE_LIMIT = 200.0

# The smallest share of a gate's area that the abstract gives
LEAST_SHARE = 0.1

parser = argparse.ArgumentParser(description="Give goral_qe's abstract the antenna values of its input pins.")
parser.add_argument("--odb", type=Path, required=True, help="goral_qe's database")
parser.add_argument("--lef", type=Path, required=True, help="the abstract, rewritten in place")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, str(args.odb))
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()


# Sum a net's wire area on each routing layer, in um2
def wire_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(segment):
            if segment.shape.isVia() or segment.layer is None:
                continue
            box = segment.shape.getBox()
            name = segment.layer.getName()
            areas[name] = areas.get(name, 0.0) + box.dx() * box.dy() / (micron * micron)
    return areas


def gate_area(iterm):
    mterm = iterm.getMTerm()
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((value[0] for value in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


# Collect every signal input pin's gates and wire
# The chip's antenna checker reads a macro pin's gate area but no partial
# metal, so the gate area given is cut by the share of the limit that the
# block's own wire to its gates already takes. The block's input diode is
# left out, because the chip's wire may join it only on a higher layer.
values = {}
unloaded = []
for bterm in block.getBTerms():
    if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    net = bterm.getNet()
    gates = sum(gate_area(iterm) for iterm in net.getITerms() if iterm.isInputSignal()) if net else 0.0
    if gates <= 0.0:
        unloaded.append(bterm.getName())
        continue
    areas = wire_areas(net)
    ratio = sum(areas.values()) / gates
    share = max(LEAST_SHARE, 1.0 - ratio / CUMULATIVE_LIMIT)
    values[bterm.getName()] = (gates, share, areas, ratio)

if not values:
    print("Antenna values: FAIL, no signal input pin reaches a gate")
    sys.exit(1)

# Write the values into each input pin of the abstract
text = args.lef.read_text()
written = 0


def annotate(match):
    global written
    name = match.group(1)
    if name not in values or "ANTENNAGATEAREA" in match.group(0):
        return match.group(0)
    gates, share, areas, ratio = values[name]
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in sorted(areas.items())]
    lines += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gates * share:.4f} ;"]
    written += 1
    return match.group(0).replace("    PORT", "\n".join(lines) + "\n    PORT", 1)


text = re.sub(r"  PIN (\S+)\n.*?  END \1\n", annotate, text, flags=re.S)
if written != len(values):
    print(f"Antenna values: FAIL, {written} of {len(values)} input pins found in {args.lef}")
    sys.exit(1)
args.lef.write_text(text)

if unloaded:
    print(f"Antenna values: {len(unloaded)} input pins reach no gate and get none: {' '.join(sorted(unloaded))}")
worst = max(values.items(), key=lambda item: item[1][3])
print(f"Antenna values: {written} input pins of {args.lef.name}, gate area "
      f"{min(value[0] for value in values.values()):.3f} to {max(value[0] for value in values.values()):.3f} um2, "
      f"own wire ratio up to {worst[1][3]:.1f} ({worst[0]})")
