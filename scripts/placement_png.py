# ----------------------------------------------------------------------
# placement_png.py
# Placed cells coloured by RTL unit
# ----------------------------------------------------------------------
"""usage: placement_png.py DATABASE PNG [WIDTH]"""

import collections
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

MAX_BYTES   = 300_000
LEGEND      = 250
TITLE       = 30
MAX_FANOUT  = 50
ROUNDS      = 40
SMALL_UNIT  = 10

BACKGROUND  = (16, 16, 24)
CORE        = (90, 90, 100)
TEXT        = (230, 230, 230)
MACRO       = (46, 50, 58)
MACRO_EDGE  = (235, 235, 235)
PIN         = (255, 40, 40)

# Unit colours, the most distinct to the largest units
PALETTE = [
    (31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
    (23, 190, 207), (227, 119, 194), (188, 189, 34), (140, 86, 75), (174, 199, 232),
    (152, 223, 138), (255, 152, 150), (197, 176, 213), (255, 187, 120), (158, 218, 229),
    (247, 182, 210), (196, 156, 148),
]
TOP_COLOUR = (240, 230, 140)

# Cells that no unit owns, in neutral shades
NEUTRAL = collections.OrderedDict([
    ("clock tree",       ((255, 255, 255), re.compile(r"^(clkbuf_|clkload|delaybuf_|cts)"))),
    ("hold buffers",     ((150, 150, 150), re.compile(r"^hold\d+$"))),
    ("resizer buffers",  ((100, 100, 100), re.compile(
        r"^(place|input|output|wire|load_slew|rebuffer|split|max_cap|max_length|fanout|gate)\d+$"))),
    ("scan",             ((200, 170, 120), re.compile(r"^scan_"))),
    ("taps",             ((58, 58, 64), re.compile(r"^(PHY_EDGE_ROW|TAP_)"))),
])
UNASSIGNED = (70, 70, 200)
TOP_LEVEL  = "top level"

if len(sys.argv) not in (3, 4):
    sys.exit(__doc__)
database, output = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) == 4 else 1000
if not os.path.isfile(database):
    sys.exit(f"placement_png: missing {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    sys.exit(f"placement_png: {database} holds no block")
block = db.getChip().getBlock()

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------


def unit_of(name):
    """Leading hierarchy of a flattened name, with the generate scope kept."""
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return TOP_LEVEL
    if parts[0].startswith("g_") and len(parts) > 2:
        return parts[0] + "." + parts[1]
    return parts[0]


generated = re.compile(r"^_\d+_$")
cells = []
kinds = []
labels = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced() or master.isFiller():
        continue
    name = inst.getName()
    kind = None
    for neutral, (colour, pattern) in NEUTRAL.items():
        if pattern.search(name):
            kind = neutral
            break
    if kind is None and master.getType() in ("CORE_WELLTAP", "ENDCAP"):
        kind = "taps"
    cells.append(inst)
    kinds.append(kind)
    labels.append(None if kind or generated.match(name) else unit_of(name))

# Synthesis names its own cells by number only. Such a cell takes the unit
# of the named net it drives, or else the unit most of its neighbours on
# small nets belong to.
position = {inst.getId(): index for index, inst in enumerate(cells)}
neighbours = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    members = [position[iterm.getInst().getId()] for iterm in net.getITerms()
               if iterm.getInst().getId() in position]
    if len(members) < 2 or len(members) > MAX_FANOUT:
        continue
    name = net.getName()
    if not generated.match(name) and "." in name:
        for iterm in net.getITerms():
            index = position.get(iterm.getInst().getId())
            if index is not None and iterm.isOutputSignal() and labels[index] is None and kinds[index] is None:
                labels[index] = unit_of(name)
    for index in members:
        neighbours[index].append(members)

for _ in range(ROUNDS):
    changes = {}
    for index, label in enumerate(labels):
        if label is not None or kinds[index] is not None:
            continue
        votes = collections.Counter()
        for members in neighbours[index]:
            for other in members:
                if other != index and labels[other] is not None:
                    votes[labels[other]] += 1 / (len(members) - 1)
        if votes:
            changes[index] = votes.most_common(1)[0][0]
    if not changes:
        break
    for index, label in changes.items():
        labels[index] = label

counts = collections.Counter(label for label, kind in zip(labels, kinds) if kind is None)
for index, label in enumerate(labels):
    if label is not None and label != TOP_LEVEL and counts[label] < SMALL_UNIT:
        labels[index] = TOP_LEVEL
counts = collections.Counter(label for label, kind in zip(labels, kinds) if kind is None)
ranked = sorted((unit for unit in counts if unit not in (None, TOP_LEVEL)), key=lambda unit: -counts[unit])
colours = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(ranked)}
colours[TOP_LEVEL] = TOP_COLOUR
units = sorted(ranked) + [TOP_LEVEL]

# ----------------------------------------------------------------------
# Raster
# ----------------------------------------------------------------------

# Each cell lays its area on the pixel under its centre. A pixel is narrower
# than most cells and about one row high, so the areas are summed over three
# by three pixels before every pixel takes its largest class.
die = block.getDieArea()
frame = picture.Frame((die.xMin(), die.yMin(), die.dx(), die.dy()), 4, TITLE, width)
classes = units + list(NEUTRAL) + [None]
class_colours = [colours[unit] for unit in units] + [colour for colour, _ in NEUTRAL.values()] + [UNASSIGNED]
class_index = {name: index for index, name in enumerate(classes)}
area = numpy.zeros((len(classes), frame.height, frame.width), dtype=numpy.float32)
pixel_area = (1 / frame.scale) ** 2

columns = []
rows = []
members = []
weights = []
for inst, kind, label in zip(cells, kinds, labels):
    box = inst.getBBox()
    columns.append(int(frame.x((box.xMin() + box.xMax()) / 2) - frame.left))
    rows.append(int(frame.y((box.yMin() + box.yMax()) / 2) - frame.top))
    members.append(class_index[kind if kind else label])
    weights.append(box.getDX() * box.getDY() / pixel_area)
columns = numpy.clip(numpy.array(columns), 0, frame.width - 1)
rows = numpy.clip(numpy.array(rows), 0, frame.height - 1)
numpy.add.at(area, (numpy.array(members), rows, columns), numpy.array(weights, dtype=numpy.float32))

padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
smooth = sum(padded[:, row:row + frame.height, column:column + frame.width]
             for row in range(3) for column in range(3)) / 9
dominant = smooth.argmax(axis=0)
cover = numpy.clip(smooth.sum(axis=0), 0, 1)
palette = numpy.array(class_colours, dtype=numpy.float32)
shade = numpy.where(cover > 0.2, 1.0, cover / 0.2)[..., None]
image = numpy.array(BACKGROUND, dtype=numpy.float32) * (1 - shade) + palette[dominant] * shade

canvas = picture.Canvas(frame.width + LEGEND + 8, max(frame.height + TITLE + 8, 26 + 16 * (len(classes) + 8)),
                        BACKGROUND)
canvas.paste(frame.left, frame.top, (image // 16 * 16).astype(numpy.uint8))
core = block.getCoreArea()
canvas.outline(*frame.box(core.xMin(), core.yMin(), core.xMax(), core.yMax()), CORE)

# Macros, outlined and named by their generate scope
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = frame.box(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    canvas.fill(x0, y0, x1, y1, MACRO)
    canvas.outline(x0, y0, x1, y1, MACRO_EDGE)
    scopes = [part for part in inst.getName().replace("\\", "").split(".") if part.startswith("g_")]
    name = scopes[-1][2:] if scopes else inst.getName().split(".")[0]
    text_width, text_height = picture.text_size(name)
    if text_width + 4 <= x1 - x0:
        canvas.text((x0 + x1 - text_width) / 2, (y0 + y1 - text_height) / 2, name, TEXT)
    else:
        canvas.text((x0 + x1 - text_height) / 2, (y0 + y1 - text_width) / 2, name, TEXT, vertical=True)

# Signal pins, drawn larger than they are
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = frame.x((box.xMin() + box.xMax()) / 2)
            y = frame.y((box.yMin() + box.yMax()) / 2)
            canvas.fill(x - 1, y - 1, x + 2, y + 2, PIN)

# ----------------------------------------------------------------------
# Title and legend
# ----------------------------------------------------------------------

canvas.text(4, 4, f"{block.getName()} placement by RTL unit   {os.path.basename(database)}", TEXT, scale=2)
x = frame.left + frame.width + 12
y = TITLE
total = len(cells)
canvas.text(x, y, "unit                 cells", TEXT)
y += 16
neutral_counts = collections.Counter(kinds)
for name, colour in zip(classes, class_colours):
    count = counts[name] if name in units else neutral_counts[name] if name in NEUTRAL else counts[None]
    if name is None and count == 0:
        continue
    canvas.fill(x, y, x + 12, y + 10, colour)
    canvas.text(x + 18, y + 1, f"{name or 'unassigned':20s}{count:6d}", TEXT)
    y += 16
y += 8
canvas.fill(x, y, x + 12, y + 10, MACRO)
canvas.outline(x, y, x + 12, y + 10, MACRO_EDGE)
canvas.text(x + 18, y + 1, "SRAM macro", TEXT)
y += 16
canvas.fill(x + 4, y + 3, x + 8, y + 7, PIN)
canvas.text(x + 18, y + 1, "signal pin", TEXT)
y += 24
canvas.text(x, y, f"{total} cells, 1 pixel", TEXT)
canvas.text(x, y + 12, f"= {1 / frame.scale / block.getDbUnitsPerMicron():.3f} um", TEXT)

size = canvas.write(output, MAX_BYTES)
print(f"placement_png: {output}, {canvas.width} x {canvas.height}, {size} bytes, "
      f"{counts[None]} cells unassigned")
