# ----------------------------------------------------------------------
# scan_swap.py
# Plain flops swapped for their scan twins
# ----------------------------------------------------------------------

import collections
import os
import re
import sys

import odb
import openroad

SCAN_ENABLE = os.environ.get("SCAN_ENABLE", "")
SCAN_CHAINS = int(os.environ.get("SCAN_CHAINS", "0"))
FLOP_PINS   = {"D", "CLK", "QN"}
SCAN_PINS   = {"D", "CLK", "QN", "SE", "SI"}

FLOP = re.compile(r"^DFF")

pnr_dir = os.environ["PNR_DIR"]
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '4')}")
design.evalTclString(f"source {os.environ['PLATFORM_TCL']}")
design.readDb(os.path.join(pnr_dir, "2_pdn.odb"))
block = design.getBlock()
db = design.getDb()


def find_master(name):
    for lib in db.getLibs():
        master = lib.findMaster(name)
        if master is not None:
            return master
    return None


def signal_pins(master):
    return {m.getName() for m in master.getMTerms() if m.getSigType() not in ("POWER", "GROUND")}


def tcl_list(name):
    return design.evalTclString(f"join ${name} \\n").split()


# Flops without a twin: those with an asynchronous reset stay, any other is a synthesis fault
twin_list = tcl_list("scan_twins")
scan_twins = dict(zip(twin_list[0::2], twin_list[1::2]))
async_flops = set(tcl_list("async_flops"))


# A block without scan keeps its plain flops
if SCAN_CHAINS == 0:
    report_path = os.path.join(pnr_dir, "reports", "scan_swap.txt")
    os.makedirs(os.path.dirname(report_path), exist_ok=True)
    with open(report_path, "w") as report:
        report.write(f"{'scan flops':48s} {0:7d}   (SCAN_CHAINS 0)\n")
    print(open(report_path).read())
    design.writeDb(os.path.join(pnr_dir, "3_scan_swap.odb"))
    sys.exit(0)

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

enable_port = block.findBTerm(SCAN_ENABLE)
if enable_port is None or enable_port.getNet() is None:
    sys.exit(f"scan_swap: no net on port {SCAN_ENABLE}")
enable_net = enable_port.getNet()

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

swapped = collections.Counter()
kept = collections.Counter()
faults = []
for inst in list(block.getInsts()):
    name = inst.getMaster().getName()
    if name in async_flops:
        kept[name] += 1
        continue
    twin_name = scan_twins.get(name)
    if twin_name is None:
        if FLOP.match(name):
            faults.append(f"{inst.getName()} ({name}) has no scan twin")
        continue
    twin = find_master(twin_name)
    if twin is None:
        faults.append(f"no master {twin_name} for {inst.getName()}")
        continue
    if signal_pins(inst.getMaster()) != FLOP_PINS or signal_pins(twin) != SCAN_PINS:
        faults.append(f"unexpected pins on {name} or {twin_name}")
        continue
    # The twin has more pins, so odb cannot swap the master in place
    nets = {pin: inst.findITerm(pin).getNet() for pin in FLOP_PINS}
    if nets["QN"] is None:
        faults.append(f"{inst.getName()} has no QN net")
        continue
    inst_name = inst.getName()
    odb.dbInst_destroy(inst)
    scan_flop = odb.dbInst_create(block, twin, inst_name)
    for pin, net in nets.items():
        if net is not None:
            scan_flop.findITerm(pin).connect(net)

    # Shift loops each flop on itself until the chains are stitched by location
    scan_flop.findITerm("SE").connect(enable_net)
    scan_flop.findITerm("SI").connect(nets["QN"])
    swapped[f"{name} -> {twin_name}"] += 1

if faults:
    sys.exit("scan_swap: " + "\n  ".join(faults[:20]))

# ----------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------

design.evalTclString("global_connect")

report_path = os.path.join(pnr_dir, "reports", "scan_swap.txt")
os.makedirs(os.path.dirname(report_path), exist_ok=True)
with open(report_path, "w") as report:
    for pair, count in sorted(swapped.items()):
        report.write(f"{pair:48s} {count:7d}\n")
    for name, count in sorted(kept.items()):
        report.write(f"{name + ' (kept)':48s} {count:7d}\n")
    report.write(f"{'scan flops':48s} {sum(swapped.values()):7d}\n")
print(open(report_path).read())

design.writeDb(os.path.join(pnr_dir, "3_scan_swap.odb"))
