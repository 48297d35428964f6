# ----------------------------------------------------------------------
# drc_png.py
# Detailed-route violations by type and location
# ----------------------------------------------------------------------
"""usage: drc_png.py REPORT DATABASE PNG"""

import collections
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import picture  # noqa: E402

MAX_BYTES  = 300_000
PANEL      = 480
COLUMNS    = 2
PANELS     = 6
BIN        = 8            # pixels a side of one density bin
TITLE      = 30
BACKGROUND = (16, 16, 24)
EMPTY      = (34, 34, 44)
TEXT       = (230, 230, 230)
MACRO_EDGE = (150, 150, 160)

# Violations a bin, one band each
LIMITS = [1, 2, 4, 8, 16, 32, 64]
BANDS  = [(40, 60, 160), (40, 130, 200), (40, 180, 120), (190, 200, 40), (240, 150, 30), (230, 60, 30),
          (255, 0, 255)]

if len(sys.argv) != 4:
    sys.exit(__doc__)
report, database, output = sys.argv[1:]
for path in (report, database):
    if not os.path.isfile(path):
        sys.exit(f"drc_png: missing {path}")

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

# The router writes one record a violation: its type, the sources, an
# optional comment and the box in microns with its layer. The types are the
# rule names (Lef58SpacingEndOfLine, Lef58EolKeepOut), not the short names
# of the router's log table (EOL, eolKeepOut).
TYPE     = re.compile(r"^violation type: (.+)$")
SOURCES  = re.compile(r"^\s+srcs:")
COMMENT  = re.compile(r"^\s+comment:")
BOX      = re.compile(r"^\s+bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\) on Layer (\S+)$")

violations = []
kind = None
with open(report) as lines:
    for number, line in enumerate(lines, 1):
        line = line.rstrip("\n")
        found = TYPE.match(line)
        if found:
            kind = found.group(1).strip()
            continue
        found = BOX.match(line)
        if found and kind is not None:
            x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
            violations.append((kind, found.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
            continue
        if (SOURCES.match(line) or COMMENT.match(line)) and kind is not None:
            continue
        if line.strip():
            sys.exit(f"drc_png: {report} line {number} not understood: {line[:80]}")
if kind is not None:
    sys.exit(f"drc_png: {report} ends inside the record of a {kind} violation")


def group_of(kind, layer):
    """End-of-line rules pair up on a layer, and shorts on every layer make one group."""
    if "EndOfLine" in kind or "eol" in kind.lower():
        return f"{layer} end of line"
    if kind == "Short":
        return "Short, all layers"
    return f"{layer} {kind}"


groups = collections.defaultdict(list)
table = collections.Counter()
for kind, layer, x, y in violations:
    groups[group_of(kind, layer)].append((x, y))
    table[(kind, layer)] += 1
shown = sorted(groups, key=lambda name: -len(groups[name]))[:PANELS]

# ----------------------------------------------------------------------
# Panels
# ----------------------------------------------------------------------

db = odb.dbDatabase.create()
odb.read_db(db, database)
if db.getChip() is None:
    sys.exit(f"drc_png: {database} holds no block")
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.dx(), die.dy())
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

panel_count = max(len(shown), 1)
rows = (panel_count + COLUMNS - 1) // COLUMNS
frames = [picture.Frame(die_box, 4 + (index % COLUMNS) * (PANEL + 10),
                        TITLE + 16 + (index // COLUMNS) * (int(PANEL * die.dy() / die.dx()) + 30), PANEL)
          for index in range(panel_count)]
def layer_order(name):
    found = re.match(r"([A-Za-z]+)(\d+)$", name)
    return (int(found.group(2)), found.group(1) != "M") if found else (99, name)


layers = sorted({layer for _, layer in table}, key=layer_order)
kinds = sorted({kind for kind, _ in table})
table_top = frames[-1].top + frames[-1].height + 16
height = table_top + 16 * (len(kinds) + 3) + 20
canvas = picture.Canvas(COLUMNS * (PANEL + 10) + 130, height, BACKGROUND)
colours = numpy.array([EMPTY] + BANDS, dtype=numpy.uint8)
bin_microns = BIN / frames[0].scale / microns


def draw(frame, points, title):
    bins_x = (frame.width + BIN - 1) // BIN
    bins_y = (frame.height + BIN - 1) // BIN
    counts = numpy.zeros((bins_y, bins_x), dtype=int)
    for x, y in points:
        column = int((frame.x(x * microns) - frame.left) // BIN)
        row = int((frame.y(y * microns) - frame.top) // BIN)
        counts[min(max(row, 0), bins_y - 1), min(max(column, 0), bins_x - 1)] += 1
    band = numpy.searchsorted(LIMITS, counts, side="right")
    image = numpy.kron(colours[band], numpy.ones((BIN, BIN, 1), dtype=numpy.uint8))
    canvas.paste(frame.left, frame.top, image[:frame.height, :frame.width])
    for box in macros:
        canvas.outline(*frame.box(box.xMin(), box.yMin(), box.xMax(), box.yMax()), MACRO_EDGE)
    canvas.text(frame.left, frame.top - 12, title, TEXT)


if shown:
    for frame, name in zip(frames, shown):
        draw(frame, groups[name], f"{name}: {len(groups[name])}")
else:
    draw(frames[0], [], "no violations in the report")

# ----------------------------------------------------------------------
# Title, scale and table
# ----------------------------------------------------------------------

canvas.text(4, 4, f"{block.getName()} detailed-route violations   {os.path.basename(report)}", TEXT, scale=2)
scale_left = COLUMNS * (PANEL + 10) + 8
canvas.text(scale_left, TITLE + 16, "per bin", TEXT)
canvas.text(scale_left, TITLE + 28, f"{bin_microns:.1f} um", TEXT)
labels = [f"{low}" if high - low == 1 else f"{low}-{high - 1}" for low, high in zip(LIMITS, LIMITS[1:])]
labels.append(f"{LIMITS[-1]}+")
for index, (colour, label) in enumerate(zip(BANDS, labels)):
    top = TITLE + 46 + 16 * index
    canvas.fill(scale_left, top, scale_left + 12, top + 10, colour)
    canvas.text(scale_left + 18, top + 1, label, TEXT)

header = f"{'type':24s}" + "".join(f"{layer:>7s}" for layer in layers) + f"{'total':>8s}"
canvas.text(4, table_top, header, TEXT)
for index, kind in enumerate(kinds):
    cells = "".join(f"{table[(kind, layer)] or '':>7}" for layer in layers)
    total = sum(table[(kind, layer)] for layer in layers)
    canvas.text(4, table_top + 16 * (index + 1), f"{kind:24s}{cells}{total:>8d}", TEXT)
canvas.text(4, table_top + 16 * (len(kinds) + 1), f"{len(violations)} violations", TEXT)

size = canvas.write(output, MAX_BYTES)
print(f"drc_png: {output}, {canvas.width} x {canvas.height}, {size} bytes, {len(violations)} violations")
for name in sorted(groups, key=lambda name: -len(groups[name])):
    print(f"drc_png: {len(groups[name]):7d}  {name}")
