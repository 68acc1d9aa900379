# Read-back of a level's hand-off GDS
# Run as: $PYTHON_EXE flow/readback_gds.py LEVEL VIEW_DIR [PARTITION]
import os
import re
import sys

import klayout.db as db

level = sys.argv[1]
view = f"{level}.gds"
path = os.path.join(sys.argv[2], view)
partition = sys.argv[3] if len(sys.argv) > 3 else None

# ASAP7 stream layers of the metals, as in the kit's KLayout layer map
metals = {f"M{index}": (number, 0) for index, number in
          enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90), start=1)}


def fail(reason):
    print(f"readback: FAIL {view}: {reason}")
    sys.exit(1)


# Every metal from M1 to the level's last signal layer must carry shapes, and
# the top cell its own routing on each signal layer
with open(os.path.join("flow", f"settings_{level}.tcl")) as settings:
    found = re.search(r"^set route_signal_layers M(\d+)-M(\d+)", settings.read(), re.MULTILINE)
if not found:
    fail(f"no route_signal_layers in flow/settings_{level}.tcl")
low_metal, top_metal = int(found.group(1)), int(found.group(2))

layout = db.Layout()
try:
    layout.read(path)
except RuntimeError as error:
    fail(str(error).splitlines()[0])

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    fail(f"top cells {tops}, expected only {level}")
top = layout.cell(level)

facts = [f"top cell {level}", f"{layout.cells()} cells"]
if partition:
    cell = layout.cell(partition)
    if cell is None or cell.is_empty():
        fail(f"no layout of the partition {partition}")
    placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
    if placed == 0:
        fail(f"the top places no instance of {partition}")
    facts.append(f"{placed} instances of {partition}")

# Shapes below the top cell on each metal, and the top cell's own routing
counts = []
for name, (number, datatype) in metals.items():
    index = layout.find_layer(number, datatype)
    reached = index is not None and not db.RecursiveShapeIterator(layout, top, index).at_end()
    if int(name[1:]) <= top_metal and not reached:
        fail(f"no shapes on {name} ({number}/{datatype})")
    own = top.shapes(index).size() if index is not None else 0
    if low_metal <= int(name[1:]) <= top_metal and own == 0:
        fail(f"no routing of the top cell on {name} ({number}/{datatype})")
    counts.append(f"{name} {own}")
facts.append(f"shapes on M1 to M{top_metal}, top cell's own shapes: {', '.join(counts)}")

print(f"readback: ok {view}: {'; '.join(facts)}")
