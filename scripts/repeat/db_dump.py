# Dump an OpenROAD database's instances and nets in database order
#
# Usage: openroad -no_init -no_splash -exit -python scripts/repeat/db_dump.py DB.odb OUT.txt
#
# One line per instance (name, master, location, placement status,
# dont_touch) and per net (name, signal type, dont_touch, non-default rule,
# pin count), each net followed by its pins and route guides. Two dumps of
# databases that hold the same design differ only where the order of
# instances or nets differs; compare them with and without sorting.
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
with open(sys.argv[2], "w") as out:
    for inst in block.getInsts():
        out.write(f"I {inst.getName()} {inst.getMaster().getName()} {inst.getLocation()} "
                  f"{inst.getPlacementStatus()} {inst.isDoNotTouch()}\n")
    for net in block.getNets():
        rule = net.getNonDefaultRule()
        iterms = list(net.getITerms())
        out.write(f"N {net.getName()} {net.getSigType()} {net.isDoNotTouch()} "
                  f"{rule.getName() if rule else ''} {len(iterms)}\n")
        for iterm in iterms:
            out.write(f"  T {iterm.getInst().getName()}/{iterm.getMTerm().getName()}\n")
        for guide in net.getGuides():
            box = guide.getBox()
            out.write(f"  G {guide.getLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")
