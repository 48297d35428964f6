# ----------------------------------------------------------------------
# pin_table.py
# Placed pins by interface, edge and layer
# ----------------------------------------------------------------------
"""Print the block's pins from a database as a reStructuredText table:
for each port group, its edge, layer, count and span along the edge in um
(x on the north and south edges, y on the west and east). A supply pin is
given by its stripes on the top layer, with the span of their centres in x.

usage: openroad -python -exit -no_init scripts/pin_table.py ODB
"""

import re
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("usage: pin_table.py ODB")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def edge_of(box):
    distances = {
        "West": box.xMin() - die.xMin(),
        "East": die.xMax() - box.xMax(),
        "South": box.yMin() - die.yMin(),
        "North": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


groups = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    group = re.sub(r"\[\d+\]$", "", name)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() in ("POWER", "GROUND"):
                edge = "Top"
                position = (box.xMin() + box.xMax()) / 2
            else:
                edge = edge_of(box)
                center = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
                position = center[1] if edge in ("West", "East") else center[0]
            key = (group, edge, layer)
            entry = groups.setdefault(key, {"bits": set(), "positions": []})
            # A supply pin counts its stripes
            entry["bits"].add(name if edge != "Top" else len(entry["positions"]))
            entry["positions"].append(position / dbu)

rows = []
for (group, edge, layer), entry in groups.items():
    low, high = min(entry["positions"]), max(entry["positions"])
    span = f"{low:.1f}" if high == low else f"{low:.1f} to {high:.1f}"
    rows.append((group, edge, layer, len(entry["bits"]), span))
order = {"West": 0, "North": 1, "East": 2, "South": 3, "Top": 4}
rows.sort(key=lambda row: (order[row[1]], row[0]))

header = ("Port", "Edge", "Layer", "Pins", "Position (um)")
widths = [max(len(str(row[index])) for row in rows + [header]) + 2 for index in range(5)]
widths[0] += 4
rule = "  ".join("=" * (width) for width in widths)
print(rule)
print("  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for group, edge, layer, count, span in rows:
    cells = (f"``{group}``", edge, layer, count, span)
    print("  ".join(str(text).ljust(width) for text, width in zip(cells, widths)).rstrip())
print(rule)
