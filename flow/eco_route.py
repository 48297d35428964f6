# ----------------------------------------------------------------------
# eco_route.py
# Incremental detailed route of the repaired block, untouched nets held
# ----------------------------------------------------------------------
"""usage: openroad -python -exit -no_init flow/eco_route.py

Reads PNR_DIR/9_eco_repair.odb, routes the nets that the ECO left
without a wire, and writes PNR_DIR/9_eco.odb, with the thread count
ECO_ROUTE_THREADS and the layers of PLATFORM_TCL.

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
route starts again, at most three times. PNR_DIR/reports/eco_route.txt
gets the violation count, the restarts and the nets taken up; eco_drc.rpt
and eco_antennas.rpt are the router's and the antenna checker's reports.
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


def main():
    pnr_dir = os.environ["PNR_DIR"]
    reports = os.path.join(pnr_dir, "reports")
    threads = int(os.environ["ECO_ROUTE_THREADS"])
    # The design holds its technology, which must outlive it
    tech = openroad.Tech()
    design = openroad.Design(tech)

    tcl(design, f"set_thread_count {threads}")
    tcl(design, f"source {os.environ['PLATFORM_TCL']}")
    tcl(design, f"read_db {pnr_dir}/9_eco_repair.odb")
    if tcl(design, "grt::have_routes") != "1":
        fail("9_eco_repair.odb holds no global routes")
    tcl(design, "set_routing_layers -signal $min_signal_layer-$max_signal_layer "
                "-clock $min_clock_layer-$max_signal_layer")
    block = design.getBlock()

    # The access points stored by the full route go: with them, the router
    # crashed writing its own back (run r6's block)
    for iterm in block.getITerms():
        iterm.clearPrefAccessPoints()
    stored = list(block.getAccessPoints())
    for point in stored:
        odb.dbAccessPoint.destroy(point)
    print(f"eco_route: {len(stored)} stored access points removed")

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

    drc_report = os.path.join(reports, "eco_drc.rpt")
    if os.path.exists(drc_report):
        os.remove(drc_report)
    command = f"detailed_route -output_drc {drc_report} -droute_end_iter 64 -verbose 1"
    attempts = 0
    while True:
        code = design.evalTclString(f"set ::eco_code [catch {{tee -variable ::eco_log {{{command}}}}} ::eco_result]")
        if code == "0":
            break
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
    for name in set(to_route + taken_up):
        if block.findNet(name).getWire() is None:
            fail(f"net {name} is still without a wire")
    print(f"eco_route: {len(originals)} held wires restored, {len(set(to_route + taken_up))} nets routed")

    tcl(design, f"check_antennas -report_file {reports}/eco_antennas.rpt")
    tcl(design, "report_design_area")
    tcl(design, f"write_db {pnr_dir}/9_eco.odb")
    with open(os.path.join(reports, "eco_route.txt"), "w") as handle:
        handle.write(f"{drc_count} {attempts} {len(taken_up)}\n")


main()
