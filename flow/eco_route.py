# ----------------------------------------------------------------------
# eco_route.py
# Incremental detailed route of the repaired block, untouched nets held
# ----------------------------------------------------------------------
"""usage: openroad -python -exit -no_init flow/eco_route.py

Reads PNR_DIR/9_eco_repair.odb, routes the nets that the ECO left
without a wire, and writes PNR_DIR/9_eco.odb, with the thread count
ECO_ROUTE_THREADS and the layers of PLATFORM_TCL.

Every other signal net is held while the router runs: its wire gets a
first path of type FIXED, one point on the wire's own first point, ahead
of its entries, which are copied unchanged. The router reads a net whose
first path is FIXED as fixed: it routes only the nets without a wire,
keeps every iteration incremental, reports no violation between two
fixed shapes and writes the held nets back untouched. Without this, the
router reloading the routed block reported thousands of violations among
untouched nets and stopped on pins of untouched nets without an access
point (run r4; on run r5's block, 7,334 violations and three such stops
in 100 minutes before it was halted). After the route, each held net
gets its original wire back, and the stage fails if the router changed
a held wire.

The router stops on a pin without an access point (DRT-1231) even when
the pin's net is held (run r5's block: the SE pin of one scan flop, 20% into
the first iteration). Such a stop takes that net's wire up, so that the net
is routed too, and the route starts again, at most three times; each stop
costs the iteration up to there. A pass of the pin access analysis ahead
of the route does not find these pins: on run r5's block it left 2,252 pins
without a preferred access point, and the pin that stopped the router was
not among them. PNR_DIR/reports/eco_route.txt gets the violation count, the
restarts and the nets taken up; eco_drc.rpt and eco_antennas.rpt are the
router's and the antenna checker's reports.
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


def hold(block, net):
    """Gives the net a held copy of its wire and returns the original,
    detached and kept in the block, with the held copy's entries."""
    original = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(original)
    if decoder.next() != odb.dbWireDecoder.PATH:
        fail(f"the wire of {net.getName()} does not start with a path")
    if decoder.getWireType() != "ROUTED":
        fail(f"the wire of {net.getName()} is {decoder.getWireType()}, not ROUTED")
    layer = decoder.getLayer()
    op = decoder.next()
    if op == odb.dbWireDecoder.RULE:
        op = decoder.next()
    if op == odb.dbWireDecoder.POINT:
        x, y = decoder.getPoint()
    elif op == odb.dbWireDecoder.POINT_EXT:
        x, y = decoder.getPoint_ext()[:2]
    else:
        fail(f"the wire of {net.getName()} does not start with a point")
    held = odb.dbWire.create(block, False)
    encoder = odb.dbWireEncoder()
    encoder.begin(held)
    encoder.newPath(layer, "FIXED")
    encoder.addPoint(x, y)
    encoder.end()
    prefix = held.length()
    held.append(original)
    if entries(held)[prefix:] != entries(original):
        fail(f"the held copy of {net.getName()} differs from its wire")
    original.detach()
    held.attach(net)
    return original, entries(held)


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

    taken_up = []
    originals = {}
    held_entries = {}
    to_route = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() >= 2:
                to_route.append(net.getName())
            continue
        originals[net.getName()], held_entries[net.getName()] = hold(block, net)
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
            odb.dbWire.destroy(net.getWire())
            odb.dbWire.destroy(originals.pop(net.getName()))
            del held_entries[net.getName()]
            taken_up.append(net.getName())
            print(f"eco_route: {pin} has no access point, {net.getName()} to route")

    if not os.path.exists(drc_report):
        fail("the router wrote no violation report")
    with open(drc_report) as handle:
        drc_count = len(re.findall(r"violation type", handle.read()))

    # The held wires come back; a held wire that the router changed ends
    # the stage
    for name, original in originals.items():
        net = block.findNet(name)
        held = net.getWire()
        if held is None or entries(held) != held_entries[name]:
            fail(f"the router changed the held wire of {name}")
        odb.dbWire.destroy(held)
        original.attach(net)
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
