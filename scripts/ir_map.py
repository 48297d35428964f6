# ----------------------------------------------------------------------
# ir_map.py
# Static drop map of each supply rail
# ----------------------------------------------------------------------
"""usage: python3 scripts/ir_map.py IR_DIR OUT_DIR [--sources POWER_TOML] [--supply VOLTS] [--limit PCT]

Reads NET.voltage.csv of every rail in IR_DIR, the ir folder that
'signoff run signoff/frevo_tnr.toml --only ir --out DIR' writes as DIR/ir,
and writes OUT_DIR/NET_drop.png. The colour scale runs from no drop to the
limit, so that maps of different runs compare. Bumps of the rail, read from
the [power] sources, are drawn as white rings.
"""

import argparse
import csv
import os
import struct
import sys
import tomllib
import zlib

SCALE     = 3      # pixels a micron
BIN       = 1.0    # um, worst pin of each bin
STEPS     = 48     # colour steps
MAX_BYTES = 200_000

# Colour scale, from no drop to the limit
STOPS = [
    (0.00, (20, 30, 90)),
    (0.35, (30, 150, 200)),
    (0.70, (240, 220, 60)),
    (1.00, (220, 40, 30)),
]
OVER       = (255, 255, 255)
EMPTY      = (60, 60, 66)
BACKGROUND = (16, 16, 24)
INK        = (235, 235, 235)

# 3x5 glyphs, one string a row
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    ".": ["000", "000", "000", "000", "010"], "%": ["101", "001", "010", "100", "101"],
    "-": ["000", "000", "111", "000", "000"], " ": ["000", "000", "000", "000", "000"],
    "(": ["010", "100", "100", "100", "010"], "C": ["111", "100", "100", "100", "111"], ")": ["010", "001", "001", "001", "010"],
    ",": ["000", "000", "000", "010", "100"], "A": ["010", "101", "111", "101", "101"],
    "D": ["110", "101", "101", "101", "110"], "E": ["111", "100", "110", "100", "111"],
    "I": ["111", "010", "010", "010", "111"], "L": ["100", "100", "100", "100", "111"],
    "M": ["101", "111", "111", "101", "101"], "O": ["111", "101", "101", "101", "111"],
    "R": ["110", "101", "110", "101", "101"], "S": ["111", "100", "111", "001", "111"],
    "T": ["111", "010", "010", "010", "010"], "U": ["101", "101", "101", "101", "111"],
    "V": ["101", "101", "101", "101", "010"], "W": ["101", "101", "111", "111", "101"],
    "X": ["101", "101", "010", "101", "101"], "m": ["000", "110", "111", "101", "101"],
}
TEXT_SIZE = 3      # pixels a glyph dot


def fail(text):
    sys.exit(f"ir_map: {text}")


def blend(share):
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


# Palette: colour steps, then the fixed colours
PALETTE = [blend(step / (STEPS - 1)) for step in range(STEPS)] + [OVER, EMPTY, BACKGROUND, INK]
INDEX_OVER, INDEX_EMPTY, INDEX_BACKGROUND, INDEX_INK = range(STEPS, STEPS + 4)


def read_drops(path, supply):
    """Pin drops in mV with their places; the rail's kind follows from its level."""
    points = []
    with open(path, newline="") as report:
        for row in csv.DictReader(report):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, TypeError, ValueError):
                fail(f"unparsed line {len(points) + 2} of {path}")
    if not points:
        fail(f"no pin in {path}")
    mean = sum(volts for _, _, volts in points) / len(points)
    power = mean > supply / 2
    return [(x, y, 1000 * ((supply - volts) if power else volts)) for x, y, volts in points]


def draw_text(canvas, width, left, top, text):
    for glyph_index, character in enumerate(text):
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for {character!r}")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit != "1":
                    continue
                x0 = left + (glyph_index * 4 + column) * TEXT_SIZE
                y0 = top + row * TEXT_SIZE
                for y in range(y0, y0 + TEXT_SIZE):
                    for x in range(x0, x0 + TEXT_SIZE):
                        if 0 <= x < width:
                            canvas[y][x] = INDEX_INK


def render(points, limit_mv, bumps, title):
    columns = int(max(x for x, _, _ in points) / BIN) + 2
    rows = int(max(y for _, y, _ in points) / BIN) + 2
    worst = [[None] * columns for _ in range(rows)]
    for x, y, drop in points:
        column, row = int(x / BIN), int(y / BIN)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # Map, north up
    width = columns * SCALE
    text_rows = 7 * TEXT_SIZE
    bar_rows = 4 * SCALE
    height = text_rows + rows * SCALE + bar_rows + 2 * text_rows
    canvas = [[INDEX_BACKGROUND] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            drop = worst[row][column]
            if drop is None:
                index = INDEX_EMPTY
            elif drop > limit_mv:
                index = INDEX_OVER
            else:
                index = min(int(drop / limit_mv * (STEPS - 1) + 0.5), STEPS - 1)
            top = text_rows + (rows - 1 - row) * SCALE
            for y in range(top, top + SCALE):
                canvas[y][column * SCALE:(column + 1) * SCALE] = [index] * SCALE

    # Bumps as rings of about 6 um
    radius = 3.0 / BIN * SCALE
    for bump_x, bump_y in bumps:
        centre_x = bump_x / BIN * SCALE
        centre_y = text_rows + (rows - bump_y / BIN) * SCALE
        for y in range(int(centre_y - radius) - 1, int(centre_y + radius) + 2):
            for x in range(int(centre_x - radius) - 1, int(centre_x + radius) + 2):
                distance = ((x - centre_x) ** 2 + (y - centre_y) ** 2) ** 0.5
                if abs(distance - radius) < 1.0 and 0 <= x < width and text_rows <= y < text_rows + rows * SCALE:
                    canvas[y][x] = INDEX_INK

    # Colour bar and its ends
    bar_top = text_rows + rows * SCALE + TEXT_SIZE
    for x in range(width):
        index = min(int(x / (width - 1) * (STEPS - 1)), STEPS - 1)
        for y in range(bar_top, bar_top + bar_rows - TEXT_SIZE):
            canvas[y][x] = index
    draw_text(canvas, width, TEXT_SIZE, TEXT_SIZE, title)
    draw_text(canvas, width, 0, bar_top + bar_rows, "0")
    scale_text = f"{limit_mv:.1f} mV"
    draw_text(canvas, width, width - len(scale_text) * 4 * TEXT_SIZE, bar_top + bar_rows, scale_text)
    return width, height, canvas


def write_png(path, width, height, canvas):
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    palette = b"".join(bytes(colour) for colour in PALETTE)
    data = b"".join(b"\x00" + bytes(line) for line in canvas)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                  + chunk(b"IDAT", zlib.compress(data, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser(usage=__doc__)
parser.add_argument("ir_dir", help="ir folder of a sign-off run")
parser.add_argument("out_dir", help="folder for the pictures")
parser.add_argument("--sources", help="configuration with the [power] sources")
parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply")
args = parser.parse_args()

if not os.path.isdir(args.ir_dir):
    fail(f"missing {args.ir_dir}")
rails = sorted(name[:-len(".voltage.csv")] for name in os.listdir(args.ir_dir) if name.endswith(".voltage.csv"))
if not rails:
    fail(f"no NET.voltage.csv in {args.ir_dir}")
sources = {}
if args.sources:
    if not os.path.isfile(args.sources):
        fail(f"missing {args.sources}")
    with open(args.sources, "rb") as toml:
        sources = tomllib.load(toml).get("power", {}).get("sources", {})
    if not sources:
        fail(f"no [power] sources in {args.sources}")

# ----------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------

os.makedirs(args.out_dir, exist_ok=True)
limit_mv = args.limit / 100 * args.supply * 1000
for rail in rails:
    points = read_drops(os.path.join(args.ir_dir, f"{rail}.voltage.csv"), args.supply)
    worst = max(drop for _, _, drop in points)
    bumps = [(x, y) for _, x, y in sources.get(rail, [])]
    title = f"{rail}  WORST {worst:.1f} mV ({100 * worst / (args.supply * 1000):.2f} %)  SCALE 0 - {args.limit:g} %"
    picture = os.path.join(args.out_dir, f"{rail}_drop.png")
    write_png(picture, *render(points, limit_mv, bumps, title))
    size = os.path.getsize(picture)
    if size > MAX_BYTES:
        os.remove(picture)
        fail(f"{picture} has {size} bytes, over {MAX_BYTES}")
    print(f"ir_map: {picture}, worst {worst:.2f} mV, {len(bumps)} bumps, {size} bytes")
