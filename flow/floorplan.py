# ----------------------------------------------------------------------
# floorplan.py
# Outline, macros, pins, rows and taps of a block
# ----------------------------------------------------------------------

import importlib.util
import math
import os
import re
import sys
import types

import odb
import openroad

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

WIDTH_STEP       = 0.432   # sites and M1 to M5 tracks
HEIGHT_STEP      = 0.54    # two rows
ROW_MIN_WIDTH    = 14.0
TAP_DISTANCE     = 25.0
PIN_LAYER_SIDE   = "M4"
PIN_LAYER_TOP    = "M5"
PIN_LENGTH       = 0.48
PIN_MIN_PITCH    = 0.096   # two tracks
GROUP_GAP        = 4       # pin pitches between groups
EDGES            = ("west", "east", "north", "south")

# The block's own, from its settings file
TOP              = os.environ["TOP"]
MARGIN           = float(os.environ["CORE_MARGIN"])
HALO             = float(os.environ["MACRO_HALO"])
HOOK             = os.environ.get("FLOORPLAN_HOOK", "")

platform_tcl = os.environ["PLATFORM_TCL"]
netlist = os.environ["NETLIST"]
pnr_dir = os.environ["PNR_DIR"]
output = os.path.join(pnr_dir, "1_floorplan.odb")
report_path = os.path.join(pnr_dir, "reports", "floorplan.txt")

tech = openroad.Tech()
design = openroad.Design(tech)
report_lines = []


def tcl(command):
    return design.evalTclString(command)


def tcl_list(name):
    return tcl(f"join ${name} \\n").split()


def note(text):
    print(text)
    report_lines.append(text)


def snap(value, step):
    return round(value / step) * step


# ----------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------

tcl(f"set_thread_count {os.environ.get('THREADS', '4')}")
tcl(f"source {platform_tcl}")

tech.readLef(tcl("set tech_lef"))
for lef in tcl_list("cell_lefs") + tcl_list("macro_lefs"):
    tech.readLef(lef)

design.readVerilog(netlist)
design.link(TOP)

db = design.getDb()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
site_name = tcl("set site")


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


# ----------------------------------------------------------------------
# Cell area with scan flops counted
# ----------------------------------------------------------------------

masters = {}
for lib in db.getLibs():
    for master in lib.getMasters():
        masters[master.getName()] = master

twin_list = tcl_list("scan_twins")
scan_twins = dict(zip(twin_list[0::2], twin_list[1::2]))
scan = int(os.environ.get("SCAN_CHAINS", "0")) > 0


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


# A block with scan is sized with every flop as its scan twin
cell_area = 0.0
scan_area = 0.0
macro_area = 0.0
flop_count = 0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        macro_area += master_area(master)
        continue
    area = master_area(master)
    twin = scan_twins.get(master.getName())
    if twin is not None and scan:
        if twin not in masters:
            sys.exit(f"floorplan: no scan twin {twin} for {master.getName()}")
        flop_count += 1
        area = master_area(masters[twin])
    cell_area += area
    scan_area += area - master_area(master)

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# A fixed outline cannot move with synthesis, so its utilization is only
# reported. Otherwise the core takes the utilization and aspect asked for.
if os.environ.get("CORE_WIDTH") and os.environ.get("CORE_HEIGHT"):
    core_width = float(os.environ["CORE_WIDTH"])
    core_height = float(os.environ["CORE_HEIGHT"])
else:
    utilization = float(os.environ["CORE_UTILIZATION"]) / 100
    aspect = float(os.environ["CORE_ASPECT"])
    area = (cell_area + macro_area) / utilization
    core_width = math.ceil(math.sqrt(area * aspect) / WIDTH_STEP) * WIDTH_STEP
    core_height = math.ceil(area / core_width / HEIGHT_STEP) * HEIGHT_STEP
    core_width = round(core_width, 3)
    core_height = round(core_height, 3)
for size, step in ((core_width, WIDTH_STEP), (core_height, HEIGHT_STEP)):
    if abs(size / step - round(size / step)) > 1e-6:
        sys.exit(f"floorplan: core size {size} um is not a multiple of {step} um")
die_width = core_width + 2 * MARGIN
die_height = core_height + 2 * MARGIN

note(f"cell_area_um2        {cell_area:10.1f}   (scan flops {flop_count}, +{scan_area:.1f})")
note(f"macro_area_um2       {macro_area:10.1f}")
note(f"core_um              {core_width:10.3f} x {core_height:.3f}")
note(f"aspect               {core_width / core_height:10.4f}")
note(f"utilization_pct      {100 * (cell_area + macro_area) / (core_width * core_height):10.2f}")

tcl(f"initialize_floorplan -site {site_name}"
    f" -die_area {{0 0 {die_width:.3f} {die_height:.3f}}}"
    f" -core_area {{{MARGIN:.3f} {MARGIN:.3f} {MARGIN + core_width:.3f} {MARGIN + core_height:.3f}}}")
tcl("source $make_tracks")

core = block.getCoreArea()
core_x0 = um(core.xMin())
core_y0 = um(core.yMin())
core_x1 = um(core.xMax())
core_y1 = um(core.yMax())

# ----------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------

m4_grid = block.findTrackGrid(tech.getDB().getTech().findLayer("M4"))
m4_origin = um(m4_grid.getGridY()[0])
m4_pitch = um(m4_grid.getGridY()[1] - m4_grid.getGridY()[0])


def pin_offset(inst):
    """Height of the clock pin above the placed macro's bottom edge; the other M4 pins share its track phase."""
    master = inst.getMaster()
    pin = master.findMTerm("clk")
    box = pin.getMPins()[0].getGeometry()[0]
    centre = um(box.yMin() + box.yMax()) / 2
    if inst.getOrient() in ("MX", "R180"):
        centre = um(master.getHeight()) - centre
    return centre


def place_macro(inst, x, y, orient, from_top=False):
    """Fixed placement near (x, y) with the pins on M4 tracks, moved down or up by less than a pitch."""
    inst.setOrient(orient)
    centre = pin_offset(inst)
    phase = (y + centre - m4_origin) % m4_pitch
    y = y - phase if from_top else y + (m4_pitch - phase) % m4_pitch
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")
    inst.setHalo(to_dbu(HALO), to_dbu(HALO), to_dbu(HALO), to_dbu(HALO), False)


# ----------------------------------------------------------------------
# Pin placement
# ----------------------------------------------------------------------

def bit_key(bterm):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", bterm.getName())
    return match.group(1), int(match.group(2) or 0)


ports = {bterm.getName(): bterm for bterm in block.getBTerms()}


def group(*patterns):
    """Ports matching the patterns, in pattern order and bit order."""
    found = []
    for pattern in patterns:
        regex = re.compile("^" + pattern.replace("*", ".*") + "$")
        matches = sorted((p for p in ports.values() if regex.match(bit_key(p)[0])), key=bit_key)
        found.extend(p for p in matches if p not in found)
    return found


def spread(edge, start, end, groups):
    """Evenly spaced pins between start and end, groups apart."""
    count = sum(len(g) for g in groups) + GROUP_GAP * (len(groups) - 1)
    pitch = (end - start) / count
    if abs(pitch) < PIN_MIN_PITCH:
        sys.exit(f"floorplan: {count} pins do not fit on {abs(end - start):.1f} um of the {edge} edge")
    position = start + pitch / 2
    for pins in groups:
        for bterm in pins:
            place_pin(edge, bterm, position)
            position += pitch
        position += GROUP_GAP * pitch


placed_pins = set()


def place_pin(edge, bterm, position):
    if edge in ("west", "east"):
        layer = PIN_LAYER_SIDE
        x = 0 if edge == "west" else die_width
        location = f"{x:.3f} {position:.3f}"
        size = f"{PIN_LENGTH} 0.024"
    else:
        layer = PIN_LAYER_TOP
        y = 0 if edge == "south" else die_height
        location = f"{position:.3f} {y:.3f}"
        size = f"0.024 {PIN_LENGTH}"
    tcl(f"place_pin -pin_name {{{bterm.getName()}}} -layer {layer} -location {{{location}}}"
        f" -pin_size {{{size}}} -force_to_die_boundary -placed_status")
    placed_pins.add(bterm.getName())


def place_pins_by_settings():
    """Each PINS_ list along its whole edge, west and east from the north."""
    spans = {
        "west":  (core_y1 - HALO, core_y0 + HALO),
        "east":  (core_y1 - HALO, core_y0 + HALO),
        "north": (core_x0 + HALO, core_x1 - HALO),
        "south": (core_x0 + HALO, core_x1 - HALO),
    }
    for edge in EDGES:
        groups = []
        for words in os.environ.get(f"PINS_{edge.upper()}", "").split():
            groups.append(group(*words.split(",")))
            if not groups[-1]:
                sys.exit(f"floorplan: PINS_{edge.upper()} group {words} matches no port")
        if groups:
            spread(edge, *spans[edge], groups)


# ----------------------------------------------------------------------
# Block hook
# ----------------------------------------------------------------------

# A hook places the block's macros (place_macros) and may place its pins
# (place_pins). It gets this floorplan's values and helpers.
floorplan = types.SimpleNamespace(
    block=block, tech=tech, macros=macros, halo=HALO,
    core_x0=core_x0, core_y0=core_y0, core_x1=core_x1, core_y1=core_y1,
    core_width=core_width, core_height=core_height, die_width=die_width, die_height=die_height,
    um=um, to_dbu=to_dbu, snap=snap, note=note, tcl=tcl,
    place_macro=place_macro, group=group, spread=spread,
)
hook = None
if HOOK:
    specification = importlib.util.spec_from_file_location("floorplan_hook", HOOK)
    hook = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(hook)

if macros:
    if hook is None or not hasattr(hook, "place_macros"):
        sys.exit(f"floorplan: {len(macros)} macros and no hook to place them (FLOORPLAN_HOOK)")
    hook.place_macros(floorplan)

for inst in macros:
    box = inst.getBBox()
    note(f"macro {inst.getName():28s} {inst.getMaster().getName():18s} {inst.getOrient():5s}"
         f" {um(box.xMin()):8.3f} {um(box.yMin()):8.3f}")

# ----------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------

for inst in macros:
    box = inst.getBBox()
    odb.dbBlockage_create(block, box.xMin() - to_dbu(HALO), box.yMin() - to_dbu(HALO),
                          box.xMax() + to_dbu(HALO), box.yMax() + to_dbu(HALO))

tcl(f"cut_rows -halo_width_x {HALO} -halo_width_y {HALO} -row_min_width {ROW_MIN_WIDTH}")
tcl(f"tapcell -distance {TAP_DISTANCE} -tapcell_master $tap_cell -endcap_master $tap_cell")

short_rows = [row for row in block.getRows() if um(row.getBBox().dx()) < ROW_MIN_WIDTH - 1e-6]
if short_rows:
    sys.exit(f"floorplan: {len(short_rows)} rows shorter than {ROW_MIN_WIDTH} um")
note(f"rows                 {len(list(block.getRows())):10d}")

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

tcl("suppress_message PPL 70")

if hook is not None and hasattr(hook, "place_pins"):
    hook.place_pins(floorplan)
else:
    place_pins_by_settings()

missing = sorted(set(ports) - placed_pins)
if missing:
    sys.exit(f"floorplan: ports without an edge: {' '.join(missing[:10])}")
note(f"pins                 {len(placed_pins):10d}")

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as report:
    report.write("\n".join(report_lines) + "\n")
design.writeDb(output)
