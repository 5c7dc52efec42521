# Gate areas of goral_qe's inputs with only the unprotected own wire taken off

import argparse
import json
from pathlib import Path

import odb

CUMULATIVE_LIMIT = 200.0
LEAST_SHARE = 0.1

parser = argparse.ArgumentParser(description="Write each goral_qe input's gate area, cut only by the own wire "
                                             "that unprotected.py found on layers without a diode.")
parser.add_argument("--odb", type=Path, required=True, help="goral_qe's final database")
parser.add_argument("--unprotected", type=Path, required=True, help="output of unprotected.py")
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

unprotected = json.loads(args.unprotected.read_text())
db = odb.dbDatabase.create()
odb.read_db(db, str(args.odb))


def gate_area(iterm):
    mterm = iterm.getMTerm()
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((value[0] for value in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


lines = []
for bterm in db.getChip().getBlock().getBTerms():
    if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
        continue
    gates = sum(gate_area(iterm) for iterm in bterm.getNet().getITerms() if iterm.isInputSignal())
    if gates > 0.0:
        share = max(LEAST_SHARE, 1.0 - unprotected.get(bterm.getName(), 0.0) / CUMULATIVE_LIMIT)
        lines.append(f"{bterm.getName()} {gates:.4f} {gates * share:.4f}")
args.out.write_text("\n".join(lines) + "\n")
print(f"refined values: {len(lines)} inputs")
