# ----------------------------------------------------------------------
# eco_clear.py
# Takes up the wires that cross the cells that an ECO placed
# ----------------------------------------------------------------------
"""usage: openroad -python -exit -no_init flow/eco_clear.py ODB CELLS REPORT

The detailed router keeps the wires of a routed database through its
first passes, so a cell placed under other nets' wires starts with
spacing and short violations that only the late passes clear, each over
the whole block. This removes, in ODB itself, the wire of every net that
has a shape on M1 or M2, or a via landing on them, within one M2 pitch
of a cell named in CELLS (one instance name a line), so that the first
pass routes those nets again around the new cells. The nets keep their
global-route guides. REPORT gets the counts and the nets taken up.
"""

import os
import sys

import odb

LAYERS = ("M1", "M2")
BIN_UM = 2.0


def fail(text):
    sys.exit(f"eco_clear: {text}")


if len(sys.argv) != 4:
    sys.exit(__doc__)
odb_path, cells_path, report_path = sys.argv[1:]

database = odb.dbDatabase.create()
if odb.read_db(database, odb_path) is None:
    fail(f"cannot read {odb_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = database.getTech()
m2 = tech.findLayer("M2")
if m2 is None:
    fail("no layer M2")
bloat = m2.getPitch()
bin_size = int(BIN_UM * dbu)

# Bloated outlines of the listed cells, binned for the search
boxes = []
bins = {}
with open(cells_path) as handle:
    names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
for name in names:
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    box = inst.getBBox()
    outline = (box.xMin() - bloat, box.yMin() - bloat, box.xMax() + bloat, box.yMax() + bloat)
    index = len(boxes)
    boxes.append(outline)
    for bx in range(outline[0] // bin_size, outline[2] // bin_size + 1):
        for by in range(outline[1] // bin_size, outline[3] // bin_size + 1):
            bins.setdefault((bx, by), []).append(index)


def touches(rect):
    x0, y0, x1, y1 = rect
    for bx in range(x0 // bin_size, x1 // bin_size + 1):
        for by in range(y0 // bin_size, y1 // bin_size + 1):
            for index in bins.get((bx, by), ()):
                b = boxes[index]
                if x0 < b[2] and b[0] < x1 and y0 < b[3] and b[1] < y1:
                    return True
    return False


def shape_layer(shape):
    if shape.isVia():
        via = shape.getTechVia()
        if via is None:
            via = shape.getVia()
        if via is None:
            fail("a via shape without a via")
        return via.getBottomLayer().getName()
    return shape.getTechLayer().getName()


cleared = []
checked = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    checked += 1
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    hit = False
    while not hit and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape_layer(shape) not in LAYERS:
                continue
            box = shape.getBox()
            if touches((box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                hit = True
                break
    if hit:
        cleared.append(net.getName())
        odb.dbWire_destroy(wire)

written = os.stat(odb_path).st_mtime_ns
odb.write_db(database, odb_path)
if os.stat(odb_path).st_mtime_ns == written:
    fail(f"cannot write {odb_path}")
with open(report_path, "w") as handle:
    handle.write(f"# written by flow/eco_clear.py: {len(names)} cells, {checked} routed nets read, "
                 f"{len(cleared)} taken up\n")
    for name in cleared:
        handle.write(name + "\n")
print(f"eco_clear: {len(names)} cells, {checked} routed nets read, {len(cleared)} wires taken up")
