#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py
# SLVT share of a netlist or database
# ----------------------------------------------------------------------
"""usage: vt_share.py KINDS DESIGN [LIMIT]

DESIGN is a flat Verilog netlist (.v) or an OpenROAD database (.odb).
Counts the standard-cell instances that have Liberty (KINDS, the set-up's
cell_kinds.txt), by threshold flavour, and fails when the SLVT share is
above LIMIT (default 0.25). Macros, taps, fillers and decaps do not count.
"""

import collections
import pathlib
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cell_count import flavour, read_kinds, read_netlist  # noqa: E402

DATABASE_MASTERS = """
read_db {database}
set counts [dict create]
foreach instance [[ord::get_db_block] getInsts] {{
    dict incr counts [[$instance getMaster] getName]
}}
dict for {{master number}} $counts {{
    puts "MASTER $master $number"
}}
"""


def database_masters(path):
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "masters.tcl"
        script.write_text(DATABASE_MASTERS.format(database=path.resolve()))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"vt_share: openroad failed on {path}\n{result.stderr[-2000:]}")
    masters = collections.Counter()
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "MASTER":
            masters[words[1]] += int(words[2])
    return masters


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    kinds = read_kinds(sys.argv[1])
    design = pathlib.Path(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 0.25
    if not design.is_file():
        sys.exit(f"vt_share: missing {design}")
    masters = database_masters(design) if design.suffix == ".odb" else read_netlist(design)

    flavours = collections.Counter()
    for master, number in masters.items():
        if master in kinds and kinds[master][0] != "macro":
            flavours[flavour(master)] += number
    total = sum(flavours.values())
    if total == 0:
        sys.exit(f"vt_share: no standard cell with Liberty in {design}")

    share = flavours["SL"] / total
    for tag in ("R", "L", "SL"):
        print(f"{tag:3} {flavours[tag]:8} {100.0 * flavours[tag] / total:6.1f}%")
    print(f"FIGURE slvt_share {share:.4f}")
    if share > limit:
        print(f"vt_share: FAIL, SLVT is {100.0 * share:.1f}% of {total} cells, above {100.0 * limit:.0f}%")
        sys.exit(1)
    print(f"vt_share: PASS, SLVT is {100.0 * share:.1f}% of {total} cells, limit {100.0 * limit:.0f}%")


if __name__ == "__main__":
    main()
