# ----------------------------------------------------------------------
# congestion_png.py
# Global-route usage over capacity per gcell
# ----------------------------------------------------------------------
"""usage: congestion_png.py DATABASE PNG [DETAIL_LAYER ...]"""

import os
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

MAX_BYTES  = 300_000
WIDTH      = 968
TITLE      = 46
TILE       = 4            # gcells a side of one picture tile
BACKGROUND = (16, 16, 24)
TEXT       = (230, 230, 230)
MACRO_EDGE = (235, 235, 235)

# Bands of 10% up to full, then overflow
BANDS = [
    (20, 30, 90), (30, 60, 150), (30, 100, 190), (30, 150, 180), (40, 170, 120),
    (110, 190, 60), (200, 200, 40), (240, 160, 30), (235, 90, 30), (200, 30, 30),
]
OVERFLOW = (255, 0, 255)

if len(sys.argv) < 3:
    sys.exit(__doc__)
database, output = sys.argv[1:3]
detail_layers = sys.argv[3:] or ["M2", "M3"]
if not os.path.isfile(database):
    sys.exit(f"congestion_png: missing {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    sys.exit(f"congestion_png: {database} holds no block")
block = db.getChip().getBlock()
tech = db.getTech()

# ----------------------------------------------------------------------
# Gcell data
# ----------------------------------------------------------------------

# The global router stores its grid in the database with every global
# route. Per routing layer and gcell it keeps the track capacity and the
# usage, which counts wires together with blockages and the layer adjustment
# (both are taken off the capacity the router may use), so 100% is full.
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"congestion_png: {database} holds no global-route gcell grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if not grid_x or not grid_y:
    sys.exit(f"congestion_png: the gcell grid of {database} is empty")

layers = [layer for layer in tech.getLayers() if layer.getType() == "ROUTING"]
capacity = {}
usage = {}
for layer in layers:
    capacity_map = numpy.array([[grid.getCapacity(layer, x, y) for x in range(len(grid_x))]
                                for y in range(len(grid_y))], dtype=numpy.float64)
    if capacity_map.sum() == 0:
        continue
    capacity[layer.getName()] = capacity_map
    usage[layer.getName()] = numpy.array([[grid.getUsage(layer, x, y) for x in range(len(grid_x))]
                                          for y in range(len(grid_y))], dtype=numpy.float64)
if not capacity:
    sys.exit(f"congestion_png: the gcell grid of {database} holds no capacity")
for name in detail_layers:
    if name not in capacity:
        sys.exit(f"congestion_png: no global-route capacity on {name}")
signal_layers = list(capacity)


def ratio(names):
    total_capacity = sum(capacity[name] for name in names)
    total_usage = sum(usage[name] for name in names)
    return numpy.divide(total_usage, total_capacity, out=numpy.zeros_like(total_usage),
                        where=total_capacity > 0)


def tiles(names):
    """Usage over capacity of tiles of TILE by TILE gcells, above 1 where one gcell overflows."""
    rows = -(-len(grid_y) // TILE) * TILE
    columns = -(-len(grid_x) // TILE) * TILE

    def blocks(values):
        padded = numpy.zeros((rows, columns))
        padded[:values.shape[0], :values.shape[1]] = values
        return padded.reshape(rows // TILE, TILE, columns // TILE, TILE)

    total_capacity = blocks(sum(capacity[name] for name in names)).sum(axis=(1, 3))
    total_usage = blocks(sum(usage[name] for name in names)).sum(axis=(1, 3))
    values = numpy.divide(total_usage, total_capacity, out=numpy.zeros_like(total_usage),
                          where=total_capacity > 0)
    overflow = blocks(ratio(names)).max(axis=(1, 3)) > 1.0
    return numpy.where(overflow, 2.0, numpy.minimum(values, 1.0))


# ----------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------

die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.dx(), die.dy())
main = picture.Frame(die_box, 4, TITLE, WIDTH)
detail_width = (WIDTH - 8 * (len(detail_layers) - 1)) // max(len(detail_layers), 1)
details = [picture.Frame(die_box, 4 + index * (detail_width + 8), TITLE + main.height + 30, detail_width)
           for index in range(len(detail_layers))]
height = TITLE + main.height + 30 + (details[0].height + 20 if details else 0) + 60
canvas = picture.Canvas(WIDTH + 150, height, BACKGROUND)
colours = numpy.array(BANDS + [OVERFLOW], dtype=numpy.uint8)
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def draw(frame, values, title):
    columns = numpy.arange(frame.width)
    rows = numpy.arange(frame.height)
    x = die.xMin() + (columns + 0.5) / frame.scale
    y = die.yMax() - (rows + 0.5) / frame.scale
    column_cells = numpy.clip(numpy.searchsorted(grid_x, x, side="right") - 1, 0, len(grid_x) - 1)
    row_cells = numpy.clip(numpy.searchsorted(grid_y, y, side="right") - 1, 0, len(grid_y) - 1)
    sampled = values[row_cells[:, None] // TILE, column_cells[None, :] // TILE]
    band = numpy.where(sampled > 1.0, len(BANDS), numpy.clip((sampled * 10).astype(int), 0, len(BANDS) - 1))
    canvas.paste(frame.left, frame.top, colours[band])
    for box in macros:
        canvas.outline(*frame.box(box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO_EDGE)
    canvas.text(frame.left, frame.top - 12, title, TEXT)


def summary(names):
    values = ratio(names)
    return (f"mean {100 * values.mean():.0f}%, max {100 * values.max():.0f}%, "
            f"{int((values > 0.9).sum())} gcells over 90%, {int((values > 1.0).sum())} over 100%")


combined = f"{signal_layers[0]}-{signal_layers[-1]}"
draw(main, tiles(signal_layers), f"{combined} combined: {summary(signal_layers)}")
for frame, name in zip(details, detail_layers):
    draw(frame, tiles([name]), f"{name}: {summary([name])}")

# ----------------------------------------------------------------------
# Title, scale and notes
# ----------------------------------------------------------------------

canvas.text(4, 4, f"{block.getName()} global-route usage / capacity   {os.path.basename(database)}",
            TEXT, scale=2)
labels = [f"{10 * index}%" for index in range(len(BANDS) + 1)]
bar_height = 11 * 22
canvas.colour_bar(WIDTH + 20, TITLE + 20, 16, bar_height, BANDS + [OVERFLOW], labels, TEXT)
canvas.text(WIDTH + 20, TITLE + 4, "usage / capacity", TEXT)
canvas.text(WIDTH + 20, TITLE + 28 + bar_height, "magenta:", TEXT)
canvas.text(WIDTH + 20, TITLE + 40 + bar_height, "overflow", TEXT)
notes = [
    f"Gcells of {grid_x[1] - grid_x[0]} by {grid_y[1] - grid_y[0]} dbu, {len(grid_x)} by {len(grid_y)}, "
    f"shown in tiles of {TILE} by {TILE}. A tile is magenta when one of its gcells overflows.",
    "Usage counts wires and the tracks taken by blockages and the layer adjustment. "
    "Read from the gcell grid that the global router stores in the database.",
]
for index, note in enumerate(notes):
    canvas.text(4, height - 40 + 14 * index, note, TEXT)

size = canvas.write(output, MAX_BYTES)
print(f"congestion_png: {output}, {canvas.width} x {canvas.height}, {size} bytes")
for name in signal_layers:
    print(f"congestion_png: {name:4s} capacity {int(capacity[name].sum()):9d} usage {int(usage[name].sum()):9d}  "
          f"{summary([name])}")
print(f"congestion_png: {combined} {summary(signal_layers)}")
