# ----------------------------------------------------------------------
# check_floorplan.py
# Placed design and flow settings against the floorplan
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb
import openroad

UTILIZATION      = 52.0
UTILIZATION_TOL  = 1.0
ASPECT           = 1.6
ASPECT_TOL       = 0.01
BANK_MASTER      = "fakeram_256x128"
VECTOR_MASTER    = "fakeram7_256x32"
BANK_COUNT       = 8
VECTOR_COUNT     = 2
CHANNEL_RANGE    = (16.0, 20.0)
EDGE_TOLERANCE   = 0.1
SIDE_LAYER       = "M4"
TOP_LAYER        = "M5"

# Pin edge by port prefix, first match wins
PIN_SIDES = [
    (r"^blk_", "west"),
    (r"^side_", "west"),
    (r"^out_", "east"),
    (r"^ref_", "north"),
    (r"^h", "north"),
    (r"^clk$", "south"),
    (r"^rst_n$", "south"),
    (r"^scan_", "south"),
]

results = []


def item(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:28s} {detail}")


def load(path):
    if not os.path.isfile(path):
        item(f"input {os.path.basename(path)}", False, "missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="database before placement")
parser.add_argument("--placed", required=True, help="placed database")
parser.add_argument("--platform", required=True, help="platform.tcl of the technology set-up")
parser.add_argument("--settings", action="append", default=[], help="flow script with routing settings")
args = parser.parse_args()

start = load(args.start)
placed = load(args.placed)
settings = {}
platform = {}
if not os.path.isfile(args.platform):
    item("input platform", False, f"missing {args.platform}")
else:
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"source {args.platform}")
    for name in ("max_signal_layer", "min_signal_layer", "min_clock_layer", "grid_layers"):
        platform[name] = design.evalTclString(f"if {{[info exists {name}]}} {{set {name}}}")
for path in args.settings:
    if not os.path.isfile(path):
        item(f"input {os.path.basename(path)}", False, "missing")
        continue
    settings[path] = open(path).read()
if not args.settings:
    item("input settings", False, "no flow script given")
if start is None or placed is None or not platform:
    sys.exit(1)

dbu = placed.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


# ----------------------------------------------------------------------
# Utilization and aspect
# ----------------------------------------------------------------------

core = start.getCoreArea()
core_area = um(core.dx()) * um(core.dy())
cell_area = sum(master_area(inst.getMaster()) for inst in start.getInsts()
                if not inst.getMaster().isBlock() and not inst.isPhysicalOnly()
                and inst.getMaster().getType() != "CORE_WELLTAP")
macro_area = sum(master_area(inst.getMaster()) for inst in start.getInsts() if inst.getMaster().isBlock())
utilization = 100 * (cell_area + macro_area) / core_area
item("utilization_start", abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
     f"{utilization:.2f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 over {core_area:.0f} um2)")

core = placed.getCoreArea()
aspect = core.dx() / core.dy()
item("core_aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOL, f"{aspect:.4f} ({um(core.dx()):.3f} x {um(core.dy()):.3f} um)")

# ----------------------------------------------------------------------
# Macros: keep-outs, edges and orientation
# ----------------------------------------------------------------------

macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
banks = sorted((m for m in macros if m.getMaster().getName() == BANK_MASTER), key=lambda m: m.getBBox().xMin())
vectors = sorted((m for m in macros if m.getMaster().getName() == VECTOR_MASTER), key=lambda m: m.getBBox().xMin())
item("macro_count", len(banks) == BANK_COUNT and len(vectors) == VECTOR_COUNT and len(macros) == len(banks) + len(vectors),
     f"{len(banks)} banks, {len(vectors)} vector macros, {len(macros)} in all")

keep_outs = []
for macro in macros:
    halo = macro.getHalo()
    box = macro.getBBox()
    if halo is None:
        item(f"halo {macro.getName()}", False, "none")
        continue
    keep_outs.append((macro, odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                      box.xMax() + halo.xMax(), box.yMax() + halo.yMax())))

intruders = []
for inst in placed.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for macro, region in keep_outs:
        if box.xMin() < region.xMax() and box.xMax() > region.xMin() and box.yMin() < region.yMax() and box.yMax() > region.yMin():
            intruders.append(f"{inst.getName()} in {macro.getName()}")
item("macro_keepouts", len(keep_outs) == len(macros) and not intruders,
     f"{len(keep_outs)} halos, {len(intruders)} cells inside" + (f": {', '.join(intruders[:3])}" if intruders else ""))


def pin_centre(macro, pin_name):
    """Placed centre of a macro pin."""
    mterm = macro.getMaster().findMTerm(pin_name)
    box = mterm.getBBox()
    point = odb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    macro.getTransform().apply(point)
    return point


def facing(macro):
    """The edge that holds the macro's signal pins, and the end that holds its address."""
    box = macro.getBBox()
    data = pin_centre(macro, "rd_out[0]")
    address = pin_centre(macro, "addr_in[0]")
    side = "west" if data.getX() < (box.xMin() + box.xMax()) // 2 else "east"
    end = "south" if address.getY() < (box.yMin() + box.yMax()) // 2 else "north"
    return side, end


def on_grid(macro):
    grid = placed.getTech().getManufacturingGrid()
    x, y = macro.getLocation()
    return x % grid == 0 and y % grid == 0


# Banks: one row on the north edge, pairs facing across a channel, address south
faults = []
for index, bank in enumerate(banks):
    side, end = facing(bank)
    wanted = "east" if index % 2 == 0 else "west"
    if side != wanted or end != "south":
        faults.append(f"{bank.getName()} {bank.getOrient()} pins {side}, address {end}")
    if um(core.yMax() - bank.getBBox().yMax()) > EDGE_TOLERANCE:
        faults.append(f"{bank.getName()} {um(core.yMax() - bank.getBBox().yMax()):.3f} um below the north edge")
    if not on_grid(bank) or bank.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        faults.append(f"{bank.getName()} off grid or not fixed")
channels = [um(banks[i + 1].getBBox().xMin() - banks[i].getBBox().xMax()) for i in range(0, len(banks) - 1, 2)]
joints = [um(banks[i + 1].getBBox().xMin() - banks[i].getBBox().xMax()) for i in range(1, len(banks) - 1, 2)]
faults += [f"channel {width:.2f} um" for width in channels if not CHANNEL_RANGE[0] <= width <= CHANNEL_RANGE[1]]
faults += [f"pairs {width:.2f} um apart" for width in joints if abs(width) > EDGE_TOLERANCE]
if banks and um(banks[0].getBBox().xMin() - core.xMin()) > EDGE_TOLERANCE:
    faults.append("bank row not flush with the west edge")
item("bank_orientation", len(banks) == BANK_COUNT and not faults,
     "; ".join(faults[:4]) if faults else
     f"{' '.join(b.getOrient() for b in banks)}, channels {' '.join(f'{c:.2f}' for c in channels)} um")

# Vector macros: south edge below the centre, pins outwards, address north
faults = []
for index, vector in enumerate(vectors):
    side, end = facing(vector)
    wanted = "west" if index == 0 else "east"
    if side != wanted or end != "north":
        faults.append(f"{vector.getName()} {vector.getOrient()} pins {side}, address {end}")
    if um(vector.getBBox().yMin() - core.yMin()) > EDGE_TOLERANCE:
        faults.append(f"{vector.getName()} not on the south edge")
    if not on_grid(vector) or vector.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        faults.append(f"{vector.getName()} off grid or not fixed")
if vectors:
    centre = (vectors[0].getBBox().xMin() + vectors[-1].getBBox().xMax()) / 2
    offset = um(centre - (core.xMin() + core.xMax()) / 2)
    if abs(offset) > 0.1 * um(core.dx()):
        faults.append(f"vector macros {offset:.1f} um off the centre")
item("vector_orientation", len(vectors) == VECTOR_COUNT and not faults,
     "; ".join(faults[:4]) if faults else " ".join(v.getOrient() for v in vectors))

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

die = placed.getDieArea()
wrong = []
unmatched = []
layers = []
count = 0
for bterm in placed.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    wanted = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
    if wanted is None:
        unmatched.append(name)
        continue
    pins = bterm.getBPins()
    boxes = [box for pin in pins for box in pin.getBoxes()]
    if not boxes:
        wrong.append(f"{name} unplaced")
        continue
    box = boxes[0]
    edges = []
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.xMax() == die.xMax():
        edges.append("east")
    if box.yMax() == die.yMax():
        edges.append("north")
    if box.yMin() == die.yMin():
        edges.append("south")
    if edges != [wanted]:
        wrong.append(f"{name} on {'/'.join(edges) or 'no edge'}, wants {wanted}")
    layer = box.getTechLayer().getName()
    if layer != (SIDE_LAYER if wanted in ("west", "east") else TOP_LAYER):
        layers.append(f"{name} on {layer}")
    count += 1
item("pin_sides", count > 0 and not wrong, f"{count} pins" + (f", {len(wrong)} wrong: {'; '.join(wrong[:3])}" if wrong else ""))
item("pin_prefixes", not unmatched, "every port has an edge" if not unmatched else f"no edge for {' '.join(unmatched[:5])}")
item("pin_layers", not layers, f"{SIDE_LAYER} west and east, {TOP_LAYER} north and south" if not layers else "; ".join(layers[:3]))

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

tech_layers = [layer.getName() for layer in placed.getTech().getLayers() if layer.getType() == "ROUTING"]
level = {name: index for index, name in enumerate(tech_layers)}
top_signal = platform["max_signal_layer"]
grid_layers = platform["grid_layers"].split()
item("platform_layers", top_signal == "M7" and grid_layers == ["M8", "M9"],
     f"signals up to {top_signal or 'unset'}, grid only on {' '.join(grid_layers) or 'unset'}")

# Each set_routing_layers in the flow scripts, with the platform's variables
found = 0
faults = []
for path, text in settings.items():
    for line in text.splitlines():
        if not re.match(r"^\s*set_routing_layers\b", line):
            continue
        found += 1
        expanded = re.sub(r"\$\{?(\w+)\}?", lambda m: platform.get(m.group(1), m.group(0)), line)
        ranges = re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", expanded)
        if not ranges or "$" in expanded:
            faults.append(f"unparsed in {os.path.basename(path)}: {line.strip()}")
            continue
        for kind, low, high in ranges:
            if high not in level or level[high] > level.get(top_signal, -1):
                faults.append(f"{kind} up to {high} in {os.path.basename(path)}")
item("flow_routing_layers", found > 0 and not faults,
     "; ".join(faults[:3]) if faults else f"{found} settings, none above {top_signal}")

# Nothing but supply on the grid layers
faults = []
supply_layers = set()
for net in placed.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for shape in swire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if supply:
                supply_layers.add((net.getName(), layer))
            elif layer in grid_layers or level.get(layer, 0) > level.get(top_signal, -1):
                faults.append(f"{net.getName()} special wire on {layer}")
    wire = net.getWire()
    if wire is not None and not supply:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and level.get(layer.getName(), 0) > level.get(top_signal, -1):
                faults.append(f"{net.getName()} routed on {layer.getName()}")
                break
for bterm in placed.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() not in ("POWER", "GROUND") and level.get(layer, 0) > level.get(top_signal, -1):
                faults.append(f"pin {bterm.getName()} on {layer}")
for net_name in ("VDD", "VSS"):
    for layer in grid_layers:
        if (net_name, layer) not in supply_layers:
            faults.append(f"no {net_name} mesh on {layer}")
item("grid_layers", not faults, "; ".join(faults[:3]) if faults else f"only supply on {' '.join(grid_layers)}, mesh for VDD and VSS")

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
