# goral_qe's GDS with every antenna diode taken out
# Expected failure: goral_qe

import os

import klayout.db as db

# Read the good GDS and delete each placement of the diode cell
layout = db.Layout()
layout.read(os.environ["CASE_GOOD"])
diode = layout.cell("sg13g2_antennanp")
removed = 0
if diode is not None:
    for cell in layout.each_cell():
        for instance in list(cell.each_inst()):
            if instance.cell_index == diode.cell_index():
                instance.delete()
                removed += 1
print(f"Case: {removed} diode placements removed", flush=True)
if removed:
    layout.write(os.environ["CASE_BAD"])
