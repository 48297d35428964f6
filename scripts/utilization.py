# ----------------------------------------------------------------------
# utilization.py
# Cell and macro area over core area
# ----------------------------------------------------------------------

import argparse
import os
import sys

import odb

# Fillers and taps are not design cells, as in the floorplan check
EXCLUDED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

parser = argparse.ArgumentParser()
parser.add_argument("--database", action="append", nargs=2, metavar=("NAME", "ODB"), required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

rows = []
for name, path in args.database:
    if not os.path.isfile(path):
        sys.exit(f"utilization: missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    cells = 0.0
    macros = 0.0
    count = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
            continue
        if inst.isPhysicalOnly() or master.getType() in EXCLUDED_TYPES:
            continue
        cells += area
        count += 1
        if not inst.isPlaced():
            unplaced += 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    rows.append((name, count, unplaced, cells, macros, core_area, 100.0 * (cells + macros) / core_area, path))
    database.destroy(database)

with open(args.report, "w") as stream:
    stream.write("# Standard cells without fillers and taps, and macros, over the core\n")
    stream.write(f"{'#':11s} {'stage':6s} {'cells':>7s} {'unplaced':>8s} {'cells_um2':>10s} {'macros_um2':>10s} "
                 f"{'core_um2':>10s} {'util_pct':>8s}  database\n")
    for name, count, unplaced, cells, macros, core_area, percent, path in rows:
        stream.write(f"{'area':11s} {name:6s} {count:7d} {unplaced:8d} {cells:10.1f} {macros:10.1f} "
                     f"{core_area:10.1f} {percent:8.2f}  {path}\n")
print(open(args.report).read())
