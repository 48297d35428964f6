# ----------------------------------------------------------------------
# stream_gds.py
# GDS of the routed block with the kit's cells
# ----------------------------------------------------------------------
"""usage: stream_gds.py PLATFORM_TCL DEF TOP GDS

Reads the DEF with the platform's layer map, replaces each cell's LEF view by
its layout from the platform's GDS, and keeps the cells as instances. The
SRAM macros have no layout in the platform and stay empty.
"""

import pathlib
import subprocess
import sys

import klayout.db as kdb


def fail(text):
    sys.exit(f"stream_gds: {text}")


def tcl_value(platform, name):
    script = f"source {platform}; puts [join ${name} \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {name} from {platform}: {result.stderr.strip()}")
    return result.stdout.split()


if len(sys.argv) != 5:
    sys.exit(__doc__)
platform, def_file, top_name, gds_file = sys.argv[1:]

lefs = [str(pathlib.Path(lef).resolve()) for lef in tcl_value(platform, "lefs")]
gds_files = tcl_value(platform, "gds_files")
macros = set(tcl_value(platform, "macros"))
for path in [def_file, *lefs, *gds_files]:
    if not pathlib.Path(path).is_file():
        fail(f"missing {path}")

# ----------------------------------------------------------------------
# DEF with the platform's layer map
# ----------------------------------------------------------------------

# The technology names its LEF relative to the DEF's folder, which would drop
# every via without an error, so the LEFs are given in full
technology = kdb.Technology()
technology.load(tcl_value(platform, "klayout_tech")[0])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    fail(f"no cell {top_name} in {def_file}")

# ----------------------------------------------------------------------
# Cells from the kit's GDS
# ----------------------------------------------------------------------

# LEF views are emptied and filled from the GDS; vias and DEF fill stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = kdb.Layout()
final.dbu = layout.dbu
final.create_cell(top_name).copy_tree(top)

empty = []
for cell in final.each_cell():
    if cell.is_empty() and cell.name not in macros:
        empty.append(cell.name)
    if cell.name != top_name and cell.parent_cells() == 0:
        fail(f"orphan cell {cell.name}")
if empty:
    fail(f"no layout for {' '.join(sorted(empty)[:10])}")

final.write(gds_file)
print(f"stream_gds: {gds_file}, {sum(1 for _ in final.each_cell())} cells,"
      f" macros without layout: {' '.join(sorted(macros))}")
