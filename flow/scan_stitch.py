# ----------------------------------------------------------------------
# scan_stitch.py
# Scan chains stitched by location
# ----------------------------------------------------------------------

import collections
import os
import re
import sys

import odb
import openroad

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

COLUMN_WIDTH  = 4.32     # um, width of one up or down pass of the walk
LOCKUP_CELL   = "DLLx1_ASAP7_75t_{flavour}"

# The block's own, from its settings file
CHAIN_COUNT   = int(os.environ.get("SCAN_CHAINS", "0"))
FIRST_STAGE   = os.environ.get("SYNC_FIRST_STAGE", "")
SCAN_IN       = os.environ.get("SCAN_IN", "scan_in") + "[{}]"
SCAN_OUT      = os.environ.get("SCAN_OUT", "scan_out") + "[{}]"
TEST_INPUTS   = os.environ.get("TEST_INPUTS", "").split()
CLOCKS        = os.environ["CLOCKS"].split()

pnr_dir = os.environ["PNR_DIR"]
reports = os.path.join(pnr_dir, "reports")
os.makedirs(reports, exist_ok=True)

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    return design.evalTclString(command)


tcl(f"set_thread_count {os.environ['THREADS']}")
tcl(f"source {os.environ['PLATFORM_TCL']}")
design.readDb(os.path.join(pnr_dir, "4_place.odb"))
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def fail(text):
    sys.exit(f"scan_stitch: {text}")


# A block without scan passes its placed database on
if CHAIN_COUNT == 0:
    with open(os.path.join(reports, "scan_stitch.txt"), "w") as out:
        out.write(f"chains          {0:7d}   (SCAN_CHAINS 0)\n")
    design.writeDb(os.path.join(pnr_dir, "5_scan.odb"))
    tcl(f"write_verilog {os.path.join(pnr_dir, '5_scan.v')}")
    sys.exit(0)


# ----------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    """Clock port behind a leaf net, through buffers, inverters and clock gates."""
    while True:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source.getInst().findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = source.getInst().findITerm("A").getNet()
        else:
            return None


def is_scan_flop(inst):
    master = inst.getMaster()
    return all(master.findMTerm(pin) is not None for pin in ("SI", "SE", "CLK", "QN"))


Flop = collections.namedtuple("Flop", "inst name clock x y")

flops = []
for inst in block.getInsts():
    if not is_scan_flop(inst):
        continue
    clock_net = inst.findITerm("CLK").getNet()
    clock = clock_root(clock_net) if clock_net is not None else None
    if clock is None:
        fail(f"no clock port found behind {inst.getName()}")
    box = inst.getBBox()
    flops.append(Flop(inst, inst.getName(), clock, um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)))

if len(flops) < CHAIN_COUNT:
    fail(f"only {len(flops)} scan flops")

# ----------------------------------------------------------------------
# Chain lengths and membership
# ----------------------------------------------------------------------

# Lengths differ by one flop at most
base, extra = divmod(len(flops), CHAIN_COUNT)
lengths = [base + (1 if index < extra else 0) for index in range(CHAIN_COUNT)]

# The clock with most flops fills the chains from the south; every other clock
# is packed into the northern chains, so only the chains shared between two
# clocks need lockup latches
by_clock = collections.defaultdict(list)
for flop in flops:
    by_clock[flop.clock].append(flop)
clocks = sorted(by_clock, key=lambda name: -len(by_clock[name]))
main_clock = clocks[0]

members = [[] for _ in range(CHAIN_COUNT)]
free = list(lengths)
chain = CHAIN_COUNT - 1
for clock in clocks[1:]:
    pending = list(by_clock[clock])
    while pending:
        if chain < 0:
            fail("the other clocks need more chains than there are")
        take = min(free[chain], len(pending))
        members[chain].extend(pending[:take])
        pending = pending[take:]
        free[chain] -= take
        if free[chain] == 0:
            chain -= 1


def walk(group):
    """Serpentine walk: columns from west to east, up and down in turn."""
    def key(flop):
        column = int(flop.x // COLUMN_WIDTH)
        return (column, flop.y if column % 2 == 0 else -flop.y)
    return sorted(group, key=key)


# Main-clock flops nearest the other clocks fill the shared chains
main = list(by_clock[main_clock])
for index in range(CHAIN_COUNT):
    if free[index] and members[index]:
        centre_x = sum(f.x for f in members[index]) / len(members[index])
        centre_y = sum(f.y for f in members[index]) / len(members[index])
        main.sort(key=lambda f: abs(f.x - centre_x) + abs(f.y - centre_y))
        members[index] = walk(main[:free[index]]) + walk(members[index])
        main = main[free[index]:]
        free[index] = 0

# The rest of the main clock in horizontal bands of one chain each, south first
main.sort(key=lambda f: (f.y, f.x))
for index in range(CHAIN_COUNT):
    if free[index]:
        members[index] = walk(main[:free[index]])
        main = main[free[index]:]
        free[index] = 0
if main or any(len(members[i]) != lengths[i] for i in range(CHAIN_COUNT)):
    fail("chain lengths do not add up")

# A synchronizer's first stage must feed its second stage and nothing else, so
# it never ends a chain and never feeds a lockup latch
for index, order in enumerate(members):
    for position, flop in enumerate(order):
        last = position == len(order) - 1
        if not FIRST_STAGE or not re.search(FIRST_STAGE, flop.name):
            continue
        if last or order[position + 1].clock != flop.clock:
            if position == 0 or order[position - 1].clock != flop.clock:
                fail(f"cannot move {flop.name} off the end of chain {index}")
            order[position - 1], order[position] = order[position], order[position - 1]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

def find_master(name):
    master = db.findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


buffer_name, buffer_input, buffer_output = tcl("join $buffer_cell").split()
buffer_master = find_master(buffer_name)
core = block.getCoreArea()


def flavour(inst):
    return inst.getMaster().getName().rsplit("_", 1)[1]


def new_inst(master, name, x, y):
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        fail(f"cannot create {name}")
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
    return inst


def new_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        fail(f"cannot create net {name}")
    return net


def port_location(bterm):
    box = bterm.getBBox()
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin()), core.xMax() - buffer_master.getWidth())
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin()), core.yMax() - buffer_master.getHeight())
    return x, y


# The RTL ties every scan output to one constant net, which also feeds other
# constant pins. Free the ports and give that net a name of its own.
for index in range(CHAIN_COUNT):
    bterm = block.findBTerm(SCAN_OUT.format(index))
    if bterm is None or block.findBTerm(SCAN_IN.format(index)) is None:
        fail(f"no port {SCAN_OUT.format(index)} or {SCAN_IN.format(index)}")
    net = bterm.getNet()
    if net is not None:
        bterm.disconnect()
        if net.getName() == bterm.getName():
            net.rename("scan_out_constant")

rows = []
latches = 0
for index, order in enumerate(members):
    # Input port buffer
    port = block.findBTerm(SCAN_IN.format(index))
    port_net = port.getNet()
    if port_net is None:
        port_net = new_net(port.getName())
        port.connect(port_net)
    if any(True for _ in port_net.getITerms()):
        fail(f"{port.getName()} already drives cells")
    buffer = new_inst(buffer_master, f"scan_in_buffer_{index}", *port_location(port))
    buffer.findITerm(buffer_input).connect(port_net)
    previous = new_net(f"scan_in_{index}_buffered")
    buffer.findITerm(buffer_output).connect(previous)
    previous_flop = None

    for flop in order:
        # Lockup latch where the chain passes to another clock, open while the
        # clock of the flop before it is low
        if previous_flop is not None and previous_flop.clock != flop.clock:
            latch = new_inst(find_master(LOCKUP_CELL.format(flavour=flavour(previous_flop.inst))),
                             f"scan_lockup_{index}_{latches}", *previous_flop.inst.getLocation())
            latch.findITerm("CLK").connect(previous_flop.inst.findITerm("CLK").getNet())
            latch.findITerm("D").connect(previous)
            previous = new_net(f"scan_lockup_{index}_{latches}_q")
            latch.findITerm("Q").connect(previous)
            rows.append((index, latch.getName(), previous_flop.clock, "no"))
            latches += 1

        scan_input = flop.inst.findITerm("SI")
        scan_input.disconnect()
        scan_input.connect(previous)
        previous = flop.inst.findITerm("QN").getNet()
        if previous is None:
            fail(f"{flop.name} has no QN net")
        rows.append((index, flop.name, flop.clock, "yes"))
        previous_flop = flop

    # Output port buffer beside the last flop, which drives the wire to the port
    port = block.findBTerm(SCAN_OUT.format(index))
    port_net = new_net(port.getName())
    port.connect(port_net)
    buffer = new_inst(buffer_master, f"scan_out_buffer_{index}", *previous_flop.inst.getLocation())
    buffer.findITerm(buffer_input).connect(previous)
    buffer.findITerm(buffer_output).connect(port_net)

# ----------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------

chain_file = os.path.join(pnr_dir, "scan_chains.txt")
with open(chain_file, "w") as out:
    out.write(f"{'chain':>5s} {'order':>5s}  {'clock':6s} {'inverting':9s} instance\n")
    order = collections.Counter()
    for index, name, clock, inverting in rows:
        out.write(f"{index:5d} {order[index]:5d}  {clock:6s} {inverting:9s} {name}\n")
        order[index] += 1

summary = os.path.join(reports, "scan_stitch.txt")
with open(summary, "w") as out:
    out.write(f"scan_flops      {len(flops):7d}\n")
    for clock in clocks:
        out.write(f"flops_{clock:9s} {len(by_clock[clock]):7d}\n")
    out.write(f"chains          {CHAIN_COUNT:7d}\n")
    out.write(f"length          {min(lengths):7d} to {max(lengths)}\n")
    out.write(f"lockup_latches  {latches:7d}\n")
    for index, order in enumerate(members):
        clocks_in = collections.Counter(f.clock for f in order)
        parts = " ".join(f"{clock} {count}" for clock, count in clocks_in.items())
        out.write(f"chain {index:2d}  {len(order):5d}  {parts}\n")
print(open(summary).read())

# ----------------------------------------------------------------------
# Legalize, repair the new wires and save
# ----------------------------------------------------------------------

tcl("global_connect")

tcl("define_corners ss ff")
tcl("foreach lib $libs_ss { read_liberty -corner ss $lib }")
tcl("foreach lib $libs_ff { read_liberty -corner ff $lib }")
tcl(f"read_sdc {os.environ['FUNC_SDC']}")
tcl("source flow/rc.tcl")
tcl("set_dont_use $dont_use")

# Test inputs switch in shift mode, so electrical repair sees them free
tcl("detailed_placement")
tcl("estimate_parasitics -placement")
if TEST_INPUTS:
    tcl(f"unset_case_analysis [get_ports {{{' '.join(TEST_INPUTS)}}}]")
tcl("repair_design")
tcl(f"read_sdc {os.environ['FUNC_SDC']}")
tcl("detailed_placement")
tcl("check_placement -verbose")

# Timing after stitching
tcl("estimate_parasitics -placement")
for clock in CLOCKS:
    for corner, side in (("ss", "max"), ("ff", "min")):
        slack = tcl(f"get_property [lindex [find_timing_paths -path_group {clock} -corner {corner}"
                    f" -path_delay {side} -group_path_count 1] 0] slack")
        print(f"{clock:5s} {'setup' if side == 'max' else 'hold'} {corner} {slack} ps")
tcl(f"report_tns > {reports}/scan_timing.rpt")
tcl(f"report_checks -path_delay max -corner ss -digits 1 >> {reports}/scan_timing.rpt")
tcl(f"report_check_types -max_slew -max_capacitance -violators >> {reports}/scan_timing.rpt")

design.writeDb(os.path.join(pnr_dir, "5_scan.odb"))
tcl(f"write_verilog {os.path.join(pnr_dir, '5_scan.v')}")
