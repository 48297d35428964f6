# ----------------------------------------------------------------------
# eco_route.py
# Incremental detailed route of the repaired block, untouched nets held
# ----------------------------------------------------------------------
"""usage: openroad -python -exit -no_init flow/eco_route.py

Reads ECO_REPAIR_ODB, routes the nets that the ECO left without a wire,
and writes PNR_DIR/9_eco.odb, with the thread count ECO_ROUTE_THREADS
and the layers of PLATFORM_TCL; ECO_REPORTS is the prefix of the ECO
pass's reports.

Every other signal net is held while the router runs: it becomes a
special net, each shape of its wire a special shape, and its wire is
detached and kept in the block. The router takes a special net's shapes
as fixed obstacles and needs no access point for its pins, so it routes
only the nets without a wire. After the route each held net becomes a
regular net again with its own wire, and the stage fails if the router
gave a held net a wire or changed its shapes.

Two earlier ways failed on this block (record of the ECO route trials on
run r5's block): with every net kept as routed, the router reloading the
block reported thousands of violations among untouched nets (7,334 in 100
minutes); with each held net's wire prefixed by a FIXED path, it stopped
on pins of held nets without an access point (DRT-1231), since it still
computes access for their pins.

Should the router still stop on DRT-1231 at a held net's pin, that net is
released and its wire taken up, so that the net is routed too, and the
route starts again, at most three times.

The router does not keep every rule against a held net's shapes: on run
r6's block a rerouted net ended within M3's corner spacing (20 nm) of a
held net's via, with no violation in its own report, and sign-off's
routing check found it. So after the route every held shape with a
corner of its net's metal diagonally within the layer's corner spacing
(LEF58_CORNERSPACING of the technology LEF) of a corner of a new net's
metal, or nearer than the minimum spacing along a side, marks a pair,
written to ECO_REPORTS_near.txt; the ECO stage's next pass routes both
nets of each pair again, as nets without a wire, so that the router
judges them against each other. A box corner that the net's other boxes
cover or continue is no corner: counted at every box corner, the pairs
were 64 where sign-off found three (run r6, second pass).

Two ways to route a pair again within this session failed: a held net
released with its guides copied back from the databases before, its wire
kept or taken up, stopped the router on DRT-0218 (guide not connected to
the design) for every such net; and the held shapes of a pair made
obstructions, grown by the corner spacing, left the same pairs after
three routes.

ECO_REPORTS_route.txt gets the violation count, the restarts, the nets
taken up and the pairs; ECO_REPORTS_drc.rpt and
ECO_REPORTS_antennas.rpt are the router's and the antenna checker's
reports.
"""

import os
import re
import sys

import odb
import openroad

ATTEMPTS = 3


def fail(text):
    sys.exit(f"eco_route: {text}")


def tcl(design, command):
    """Runs a Tcl command and returns its result; an error ends the stage."""
    code = design.evalTclString(f"set ::eco_code [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if code != "0":
        fail(f"{command.split()[0]} failed: {result}")
    return result


def entries(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


# Opcode of a patch rectangle in a wire's raw entries (odb's wire codec),
# whose data and three operands are its corners' offsets from the point
# before it
RAW_RECT = 14
RAW_OPCODE_MASK = 0x1F


def patches(wire):
    """The wire's patch rectangles as (layer, x1, y1, x2, y2). The decoder
    gives each one's layer and reference point, and the raw entries its
    offsets, in the same order."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    references = []
    x = y = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y = decoder.getPoint_ext()[:2]
        elif op == odb.dbWireDecoder.RECT:
            references.append((decoder.getLayer(), x, y))
    offsets = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & RAW_OPCODE_MASK == RAW_RECT:
            offsets.append([wire.getData(index + step) for step in range(4)])
    if len(offsets) != len(references):
        fail(f"{len(references)} patches decoded in a wire, {len(offsets)} in its entries")
    return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)
            for (layer, x, y), (dx1, dy1, dx2, dy2) in zip(references, offsets)]


def expected_shapes(wire):
    """Segments, vias and patches of a wire, counted from its decoded
    entries: each point after a path's first makes a segment."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
              odb.dbWireDecoder.VWIRE)
    count = 0
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return count
        if op in starts:
            count -= 1
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.VIA,
                    odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.RECT):
            count += 1


def hold(block, net):
    """Makes the net special, with each shape of its wire as a special
    shape, and returns its wire, detached and kept in the block, with the
    special wire."""
    original = net.getWire()
    swire = odb.dbSWire.create(net, "ROUTED")
    shapes = 0
    paths = odb.dbWirePathItr()
    paths.begin(original)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is None:
                    fail(f"a via of {net.getName()} has no master")
                x, y = shape.getViaXY()
                odb.dbSBox.create(swire, via, x, y, "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox.create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                  box.xMax(), box.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in patches(original):
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        shapes += 1
    if shapes != expected_shapes(original):
        fail(f"{shapes} shapes of {net.getName()} read, its wire has {expected_shapes(original)}")
    original.detach()
    # The router reads every net's guides, and stops on a special net's
    # (DRT-0218: guide not connected to the design)
    net.clearGuides()
    net.setSpecial()
    return original, swire


def release(net, original, swire):
    """Gives a held net its wire back and makes it a regular net again."""
    odb.dbSWire.destroy(swire)
    net.clearSpecial()
    original.attach(net)


def wire_boxes(wire):
    """The wire's metal as (layer name, x1, y1, x2, y2), vias as their
    metal enclosures."""
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "ROUTING":
                        boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(),
                                      x + box.xMax(), y + box.yMax()))
            else:
                box = shape.getBox()
                boxes.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax()))
    for layer, x1, y1, x2, y2 in patches(wire):
        boxes.append((layer.getName(), x1, y1, x2, y2))
    return boxes


def swire_boxes(swire):
    """A held net's special shapes, in the form of wire_boxes."""
    boxes = []
    for sbox in swire.getWires():
        if sbox.isVia():
            via = sbox.getTechVia() or sbox.getBlockVia()
            x, y = sbox.getViaXY()
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    boxes.append((layer.getName(), x + box.xMin(), y + box.yMin(),
                                  x + box.xMax(), y + box.yMax()))
        else:
            layer = sbox.getTechLayer()
            boxes.append((layer.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    return boxes


def corner_spacings(path, dbu):
    """Each layer's largest corner spacing (LEF58_CORNERSPACING) in the
    technology LEF, in database units."""
    found = {}
    with open(path) as handle:
        text = handle.read()
    for block_match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, body = block_match.groups()
        for rule in re.finditer(r'LEF58_CORNERSPACING\s+"([^"]*)"', body, re.S):
            for value in re.findall(r"\bSPACING\s+([0-9.]+)", rule.group(1)):
                found[name] = max(found.get(name, 0), round(float(value) * dbu))
    if not found:
        fail(f"no LEF58_CORNERSPACING rule read from {path}")
    return found


def covered(boxes, x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


def convex(boxes, x, y, sx, sy):
    """Whether (x, y), a corner of one of the boxes, is a corner of their
    union that points to (sx, sy): the union holds none of the three
    points just beyond it in that quadrant."""
    return not (covered(boxes, x + sx, y + sy) or covered(boxes, x + sx, y - sy)
                or covered(boxes, x - sx, y + sy))


def near_pairs(block, routed, swires, corners):
    """(held net, routed net, layer, held shape's corners) for each held
    shape with a corner of its net's metal diagonally within the layer's
    corner spacing of a corner of a routed net's metal, or nearer than the
    minimum spacing along a side. A box corner that the net's other boxes
    cover or continue is no corner of its metal."""
    spacing = {layer.getName(): layer.getSpacing() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING"}
    bin_size = 2000
    new_shapes = {}
    new_boxes = {}
    for name in routed:
        for layer, x1, y1, x2, y2 in wire_boxes(block.findNet(name).getWire()):
            new_boxes.setdefault((name, layer), []).append((x1, y1, x2, y2))
            reach = max(spacing[layer], corners.get(layer, 0))
            for bx in range((x1 - reach) // bin_size, (x2 + reach) // bin_size + 1):
                for by in range((y1 - reach) // bin_size, (y2 + reach) // bin_size + 1):
                    new_shapes.setdefault((layer, bx, by), []).append((name, x1, y1, x2, y2))
    pairs = set()
    for held, swire in swires.items():
        held_shapes = swire_boxes(swire)
        held_boxes = {}
        for layer, x1, y1, x2, y2 in held_shapes:
            held_boxes.setdefault(layer, []).append((x1, y1, x2, y2))
        for layer, x1, y1, x2, y2 in held_shapes:
            candidates = []
            for bx in range(x1 // bin_size, x2 // bin_size + 1):
                for by in range(y1 // bin_size, y2 // bin_size + 1):
                    candidates.extend(new_shapes.get((layer, bx, by), ()))
            for name, a1, b1, a2, b2 in candidates:
                # Overlap of the two boxes' spans; corners face each other
                # when neither span overlaps, touching ones included
                ox = min(x2, a2) - max(x1, a1)
                oy = min(y2, b2) - max(y1, b1)
                dx = max(0, -ox)
                dy = max(0, -oy)
                corner = corners.get(layer, 0)
                if ox <= 0 and oy <= 0:
                    if dx * dx + dy * dy >= corner * corner:
                        continue
                    sx = 1 if a1 >= x2 else -1
                    sy = 1 if b1 >= y2 else -1
                    hx, hy = (x2 if sx > 0 else x1), (y2 if sy > 0 else y1)
                    nx, ny = (a1 if sx > 0 else a2), (b1 if sy > 0 else b2)
                    if not (convex(held_boxes[layer], hx, hy, sx, sy)
                            and convex(new_boxes[(name, layer)], nx, ny, -sx, -sy)):
                        continue
                elif max(dx, dy) >= spacing[layer]:
                    continue
                pairs.add((held, name, layer, x1, y1, x2, y2))
    return sorted(pairs)


def copy_guides(block, names, path):
    """Gives each named net, or with names None every net that has guides
    there, the guides that it has in the database at path."""
    source = odb.dbDatabase.create()
    odb.read_db(source, path)
    source_block = source.getChip().getBlock()
    layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
    if names is None:
        names = [net.getName() for net in source_block.getNets() if net.getGuides()]
    for name in names:
        net = block.findNet(name)
        guides = list(source_block.findNet(name).getGuides())
        if net is None or not guides:
            fail(f"{name} has no net or no guides in {path}")
        net.clearGuides()
        for guide in guides:
            via_layer = guide.getViaLayer()
            copy = odb.dbGuide.create(net, layers[guide.getLayer().getName()],
                                      layers[via_layer.getName()] if via_layer else None,
                                      guide.getBox(), guide.isCongested())
            copy.setIsConnectedToTerm(guide.isConnectedToTerm())
            copy.setIsJumper(guide.isJumper())
    odb.dbDatabase.destroy(source)
    return len(names)


def clear_access_points(block):
    """Removes the stored access points: with them, the router crashed
    writing its own back (run r6's block)."""
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    stored = list(block.getAccessPoints())
    for point in stored:
        odb.dbAccessPoint.destroy(point)
    return len(stored)


def route(design, block, command, originals, swires, taken_up):
    """One detailed route; a stop on DRT-1231 at a held net's pin releases
    that net and starts again. Returns the restarts."""
    attempts = 0
    while True:
        code = design.evalTclString(f"set ::eco_code [catch {{tee -variable ::eco_log {{{command}}}}} ::eco_result]")
        if code == "0":
            return attempts
        message = design.evalTclString("set ::eco_result")
        log = design.evalTclString("set ::eco_log")
        pins = re.findall(r"DRT-1231\] Pin (\S+) does not have", log)
        attempts += 1
        if "DRT-1231" not in message or not pins or attempts > ATTEMPTS:
            fail(f"detailed route failed: {message}")
        for pin in pins:
            iterm = block.findITerm(pin)
            net = iterm.getNet() if iterm is not None else None
            if net is None or net.getName() not in originals:
                fail(f"{pin} has no access point and its net is not a held one")
            release(net, originals.pop(net.getName()), swires.pop(net.getName()))
            odb.dbWire.destroy(net.getWire())
            taken_up.append(net.getName())
            print(f"eco_route: {pin} has no access point, {net.getName()} to route")


def main():
    pnr_dir = os.environ["PNR_DIR"]
    threads = int(os.environ["ECO_ROUTE_THREADS"])
    # The design holds its technology, which must outlive it
    tech = openroad.Tech()
    design = openroad.Design(tech)

    tcl(design, f"set_thread_count {threads}")
    tcl(design, f"source {os.environ['PLATFORM_TCL']}")
    repair_odb = os.environ["ECO_REPAIR_ODB"]
    prefix = os.environ["ECO_REPORTS"]
    tcl(design, f"read_db {repair_odb}")
    if tcl(design, "grt::have_routes") != "1":
        fail(f"{repair_odb} holds no global routes")
    tcl(design, "set_routing_layers -signal $min_signal_layer-$max_signal_layer "
                "-clock $min_clock_layer-$max_signal_layer")
    block = design.getBlock()
    corners = corner_spacings(tcl(design, "set tech_lef"), block.getDbUnitsPerMicron())
    print("eco_route: corner spacings " + ", ".join(f"{name} {value}" for name, value in sorted(corners.items())))

    print(f"eco_route: {clear_access_points(block)} stored access points removed")

    taken_up = []
    originals = {}
    swires = {}
    to_route = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() >= 2:
                to_route.append(net.getName())
            continue
        originals[net.getName()], swires[net.getName()] = hold(block, net)
    if not to_route:
        fail("no net without a wire: nothing to route")
    print(f"eco_route: {len(originals)} nets held, {len(to_route)} to route")

    drc_report = f"{prefix}_drc.rpt"
    if os.path.exists(drc_report):
        os.remove(drc_report)
    command = f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1"
    attempts = route(design, block, command, originals, swires, taken_up)
    routed = set(to_route + taken_up)
    near = near_pairs(block, routed, swires, corners)
    with open(f"{prefix}_near.txt", "w") as handle:
        handle.write("# held net, new net, layer and the held shape's corners in um, written by flow/eco_route.py\n")
        dbu = block.getDbUnitsPerMicron()
        for held, name, layer, x1, y1, x2, y2 in near:
            handle.write(f"{held} {name} {layer} {x1 / dbu:.3f} {y1 / dbu:.3f} {x2 / dbu:.3f} {y2 / dbu:.3f}\n")
    for held, name, layer, x1, y1, x2, y2 in near:
        print(f"eco_route: held net {held} lies near the new wire of {name} on {layer}"
              f" at ({x1 / block.getDbUnitsPerMicron():.3f}, {y1 / block.getDbUnitsPerMicron():.3f}) um")

    if not os.path.exists(drc_report):
        fail("the router wrote no violation report")
    with open(drc_report) as handle:
        drc_count = len(re.findall(r"violation type", handle.read()))

    # The held nets get their wires back; a held net that the router gave
    # a wire of its own, or whose special shapes changed, ends the stage
    for name, original in originals.items():
        net = block.findNet(name)
        swire = swires[name]
        if net.getWire() is not None:
            fail(f"the router routed the held net {name}")
        if len(net.getSWires()) != 1 or len(swire.getWires()) != expected_shapes(original):
            fail(f"the special shapes of the held net {name} changed")
        release(net, original, swire)
    for name in routed:
        if block.findNet(name).getWire() is None:
            fail(f"net {name} is still without a wire")
    print(f"eco_route: {len(originals)} held wires restored, {len(routed)} nets routed")

    # The held nets' guides come back, so that the block keeps its global
    # routes for the estimate that the own checks correlate with extraction
    restored = copy_guides(block, None, repair_odb)
    print(f"eco_route: guides of {restored} nets restored")

    tcl(design, f"check_antennas -report_file {prefix}_antennas.rpt")
    tcl(design, "report_design_area")
    tcl(design, f"write_db {pnr_dir}/9_eco.odb")
    with open(f"{prefix}_route.txt", "w") as handle:
        handle.write(f"{drc_count} {attempts} {len(taken_up)} {len(near)}\n")


main()
