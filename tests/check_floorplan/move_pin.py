# ----------------------------------------------------------------------
# move_pin.py
# Bad floorplan for the check: a west pin on the east
# ----------------------------------------------------------------------

import sys

import openroad

PORT = "blk_data[0]"

if len(sys.argv) != 3:
    sys.exit("usage: move_pin.py DATABASE BAD_DATABASE")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])

die = design.getBlock().getDieArea()
x = die.xMax() / design.getBlock().getDbUnitsPerMicron()
y = die.yMax() / design.getBlock().getDbUnitsPerMicron() / 2
design.evalTclString(f"place_pin -pin_name {{{PORT}}} -layer M4 -location {{{x:.3f} {y:.3f}}}"
                     f" -pin_size {{0.48 0.024}} -force_to_die_boundary -placed_status")
design.writeDb(sys.argv[2])
