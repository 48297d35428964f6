# ----------------------------------------------------------------------
# layout_png.py
# Small picture of the placed layout
# ----------------------------------------------------------------------

import os
import struct
import sys
import zlib

import odb

MAX_BYTES = 300_000
WIDTHS    = (1000, 800, 640)
LEVELS    = 16   # colour steps, which keep the file small

BACKGROUND = (16, 16, 24)
CORE       = (90, 90, 100)
MACRO      = (150, 200, 120)
HALO       = (70, 100, 60)
PIN        = (230, 60, 60)

# Cell colours by kind
SEQUENTIAL = (80, 130, 255)
BUFFER     = (255, 170, 60)
TAP        = (110, 110, 110)
LOGIC      = (200, 200, 200)

if len(sys.argv) != 3:
    sys.exit("usage: layout_png.py DATABASE PNG")
database, picture = sys.argv[1:]
if not os.path.isfile(database):
    sys.exit(f"layout_png: missing {database}")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()


def kind(master):
    name = master.getName()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP") or name.startswith("TAPCELL"):
        return TAP
    if name.startswith(("DFF", "SDF", "DHL", "DLL", "ICG")):
        return SEQUENTIAL
    if name.startswith(("BUF", "INV", "HB")):
        return BUFFER
    return LOGIC


def render(width):
    scale = width / die.dx()
    height = int(die.dy() * scale) + 1
    red = [0.0] * (width * height)
    green = [0.0] * (width * height)
    blue = [0.0] * (width * height)
    cover = [0.0] * (width * height)

    def paint(box, colour, weight=1.0):
        """Adds a rectangle, weighted by the share of each pixel it covers."""
        x0 = (box[0] - die.xMin()) * scale
        x1 = (box[2] - die.xMin()) * scale
        y0 = (die.yMax() - box[3]) * scale
        y1 = (die.yMax() - box[1]) * scale
        for row in range(max(int(y0), 0), min(int(y1) + 1, height)):
            dy = min(y1, row + 1) - max(y0, row)
            if dy <= 0:
                continue
            for column in range(max(int(x0), 0), min(int(x1) + 1, width)):
                share = (min(x1, column + 1) - max(x0, column)) * dy * weight
                if share <= 0:
                    continue
                index = row * width + column
                red[index] += colour[0] * share
                green[index] += colour[1] * share
                blue[index] += colour[2] * share
                cover[index] += share

    def outline(box, colour):
        thin = 1 / scale
        paint((box[0], box[1], box[2], box[1] + thin), colour)
        paint((box[0], box[3] - thin, box[2], box[3]), colour)
        paint((box[0], box[1], box[0] + thin, box[3]), colour)
        paint((box[2] - thin, box[1], box[2], box[3]), colour)

    def rect(box):
        return (box.xMin(), box.yMin(), box.xMax(), box.yMax())

    # Cells, then macros with their halos
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        paint(rect(inst.getBBox()), kind(master))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = rect(inst.getBBox())
        halo = inst.getHalo()
        if halo is not None:
            outline((box[0] - halo.xMin(), box[1] - halo.yMin(), box[2] + halo.xMax(), box[3] + halo.yMax()), HALO)
        paint(box, MACRO)
        outline(box, HALO)
    outline(rect(block.getCoreArea()), CORE)

    # Pins, drawn larger than they are
    mark = 2 / scale
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x = (box.xMin() + box.xMax()) / 2
                y = (box.yMin() + box.yMax()) / 2
                paint((x - mark, y - mark, x + mark, y + mark), PIN)

    # Coverage blends each pixel from the background
    step = 256 // LEVELS
    rows = []
    for row in range(height):
        line = bytearray([0])
        for column in range(width):
            index = row * width + column
            share = min(cover[index], 1.0)
            pixel = BACKGROUND
            if cover[index] > 0:
                mean = (red[index] / cover[index], green[index] / cover[index], blue[index] / cover[index])
                pixel = tuple(b + (m - b) * share for b, m in zip(BACKGROUND, mean))
            line += bytes(min(int(value) // step * step, 255) for value in pixel)
        rows.append(bytes(line))
    return width, height, b"".join(rows)


def write_png(path, width, height, data):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(data, 9))
                  + chunk(b"IEND", b""))


# Largest picture under the size limit
for width in WIDTHS:
    write_png(picture, *render(width))
    size = os.path.getsize(picture)
    if size <= MAX_BYTES:
        print(f"layout_png: {picture}, {width} pixels wide, {size} bytes")
        break
else:
    os.remove(picture)
    sys.exit(f"layout_png: no picture under {MAX_BYTES} bytes")
