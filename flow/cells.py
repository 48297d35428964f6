#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cells.py
# Cell list derived from the ASAP7 Liberty
# ----------------------------------------------------------------------
"""usage: cells.py TECH_DIR

Reads every Liberty and cell LEF of the installed ASAP7 platform, sorts each
cell into the first class of CLASSES that takes it, and writes to TECH_DIR:

  dont_use.txt        cells that no step of the flow may use
  dont_use_synth.txt  cells that synthesis may not map to
  async_flops.txt     flops allowed only in the reset synchronizer
  scan_twins.txt      each plain flop and its scan twin
  cell_kinds.txt      kind and area of every loaded cell and macro
  cells_report.txt    every class, its reason and its cells
"""

import collections
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import tech  # noqa: E402

# ----------------------------------------------------------------------
# Scopes
# ----------------------------------------------------------------------

REMOVED = "removed"          # never used by synthesis or the flow
NAMED = "named only"         # removed, except the instances that the class names
FLOW_ONLY = "flow only"      # kept out of synthesis, free for the flow
PHYSICAL = "physical"        # no function; placed by name
UNLOADED = "not loaded"      # its views are never read


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        found = re.match(r"(.+)_ASAP7_75t_([A-Z]+)$", name)
        self.base, self.flavour = (found.group(1), found.group(2)) if found else (name, "")
        self.area = 0.0
        self.inputs = []
        self.outputs = {}
        self.sequential = None
        self.edge = None
        self.async_pins = False
        self.clock_gate = False
        self.lef_class = None
        self.multibit = "FAKE" in source
        self.twin = None

    @property
    def kind(self):
        if self.lef_class:
            return "physical"
        if self.clock_gate:
            return "clock_gate"
        if self.sequential:
            return self.sequential
        if not self.inputs and all(value in ("0", "1") for value in self.outputs.values()):
            return "tie"
        if len(self.inputs) == 1 and list(self.outputs.values()) == [self.inputs[0]]:
            return "buffer"
        return "logic"

    @property
    def scan(self):
        return self.sequential == "flop" and {"SE", "SI"} <= set(self.inputs)

    @property
    def drive(self):
        found = re.search(r"x(\d+(?:p\d+)?)", self.base)
        return found.group(1) if found else ""

    def twin_key(self):
        return (self.flavour, self.edge, tuple(sorted(self.outputs)), self.drive)


# ----------------------------------------------------------------------
# Cell classes, first match wins
# ----------------------------------------------------------------------

Rule = collections.namedtuple("Rule", "name scope test reason")

CLASSES = [
    Rule("SRAM flavour", UNLOADED,
         lambda cell: cell.flavour == "SRAM",
         "Threshold flavour for memory periphery. The flow loads neither its LEF nor its GDS."),
    Rule("multi-bit flops", UNLOADED,
         lambda cell: cell.multibit,
         "Placeholder Liberty at one corner, no layout, and no scan twin."),
    Rule("tap, filler, decap", PHYSICAL,
         lambda cell: cell.kind == "physical",
         "No logic function. The tap, filler and decap steps place them by name."),
    Rule("ties", FLOW_ONLY,
         lambda cell: cell.kind == "tie",
         "Synthesis places ties by name after mapping (hilomap), so mapping must not pick them."),
    Rule("hold delay cells", FLOW_ONLY,
         lambda cell: cell.base.startswith("HB"),
         "Slow by design. Hold repair may use them, logic may not."),
    Rule("fractional drive", REMOVED,
         lambda cell: re.search(r"x1p\d|xp\d", cell.base),
         "Drive below x1 (xp) or between x1 and x2 (x1p): weak at SS, and their dense pins "
         "crowd M1 and M2 access, which costs routability."),
    Rule("AO221", FLOW_ONLY,
         lambda cell: cell.base.startswith("AO221"),
         "Five short M1 input pins on adjacent tracks. In the router's first iteration on "
         "run r3's block, the AO221x1 and AO221x2 cells (4.1% of the cell area) carried 44% "
         "of the M2 violations, 1.78 a cell against 0.23 for SDFHx1 (record of run r4). "
         "Synthesis maps the function to other cells; the flow never creates them."),
    Rule("asynchronous set/reset flops", NAMED,
         lambda cell: cell.sequential == "flop" and cell.async_pins,
         "No scan flop has an asynchronous set or reset. Only the reset synchronizer "
         "(tnr_rst_sync) may hold them, and synthesis maps nothing else to them."),
    Rule("falling-edge flops", REMOVED,
         lambda cell: cell.sequential == "flop" and cell.edge == "fall",
         "Every register of the design is clocked on the rising edge, and the lockup latches "
         "between chain segments (DLLx1) assume it."),
    Rule("flops without scan twin", REMOVED,
         lambda cell: cell.sequential == "flop" and not cell.scan and not cell.twin,
         "No scan flop of the same clock edge, output polarity and drive exists "
         "(DFFHQx4 has Q, SDFHx4 has QN). Scan swaps every flop for its twin on the database."),
    Rule("lockup latches", FLOW_ONLY,
         lambda cell: cell.sequential == "latch" and cell.base == "DLLx1",
         "The scan script inserts DLLx1 where a chain passes from one clock to the other."),
    Rule("latches", REMOVED,
         lambda cell: cell.sequential == "latch",
         "The design holds no latch apart from the clock gates and the lockup latches."),
    Rule("clock gates", FLOW_ONLY,
         lambda cell: cell.kind == "clock_gate",
         "Clock gates come from the tnr_icg wrapper only, never from mapping. The flow keeps and sizes them."),
    Rule("scan flops", FLOW_ONLY,
         lambda cell: cell.scan,
         "The scan script swaps them in on the database after synthesis."),
    Rule("SLVT", FLOW_ONLY,
         lambda cell: cell.flavour == "SL",
         "SLVT is held to 25% of instances. Synthesis maps to LVT and RVT, timing repair "
         "may add SLVT, and scripts/vt_share.py fails a netlist or database above 25%."),
]


# ----------------------------------------------------------------------
# Liberty and LEF readers
# ----------------------------------------------------------------------

GROUP = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")


def read_liberty(path):
    """Cells of one Liberty file with their pins, functions and storage."""
    opener = gzip.open if path.suffix == ".gz" else open
    cells = []
    stack = []
    with opener(path, "rt") as stream:
        for line in stream:
            if "{" in line:
                found = GROUP.match(line)
                group = (found.group(1), found.group(2)) if found else ("", "")
                stack.append(group)
                if group[0] == "cell" and len(stack) == 2:
                    cells.append(Cell(group[1], path.name))
                elif group[0] in ("ff", "latch") and len(stack) == 3:
                    cells[-1].sequential = "flop" if group[0] == "ff" else "latch"
                if "}" in line:
                    stack.pop()
                continue
            if "}" in line:
                stack.pop()
                continue
            if len(stack) < 2 or stack[1][0] != "cell":
                continue
            found = ATTRIBUTE.match(line)
            if not found:
                continue
            key, value = found.group(1), found.group(2).strip()
            cell = cells[-1]
            if len(stack) == 2 and key == "area":
                cell.area = float(value)
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif len(stack) == 3 and stack[2][0] == "pin" and key == "direction":
                if value == "input":
                    cell.inputs.append(stack[2][1])
                elif value == "output":
                    cell.outputs.setdefault(stack[2][1], "")
            elif len(stack) == 3 and stack[2][0] == "pin" and key == "function":
                cell.outputs[stack[2][1]] = value
            elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                if key in ("clocked_on", "enable"):
                    cell.edge = "fall" if value.startswith("!") else "rise"
                elif key in ("clear", "preset"):
                    cell.async_pins = True
    return cells


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", stream.read(), re.M))


def read_lef_classes(path):
    classes = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["CLASS"] and name:
            classes[name] = " ".join(words[1:]).rstrip(" ;")
            name = None
    return classes


# ----------------------------------------------------------------------
# Derivation
# ----------------------------------------------------------------------

def gather(platform):
    cells = {}
    sources = {}
    for flavour in ("RVT", "LVT", "SLVT", "SRAM"):
        for path in tech.liberty_files(platform, "ss", flavour):
            sources.setdefault(flavour, []).append(path)
            for cell in read_liberty(path):
                cells[cell.name] = cell
    for path in tech.fake_multibit_files(platform):
        sources.setdefault("multi-bit", []).append(path)
        for cell in read_liberty(path):
            cells.setdefault(cell.name, cell)

    # Same cells at every corner
    for flavour in ("RVT", "LVT", "SLVT"):
        expected = set()
        for path in sources[flavour]:
            expected |= cell_names(path)
        for corner in ("tt", "ff"):
            names = set()
            for path in tech.liberty_files(platform, corner, flavour):
                names |= cell_names(path)
            if names != expected:
                sys.exit(f"cells: {flavour} at {corner} differs from ss: {sorted(names ^ expected)[:5]}")

    # Cells with a LEF and no Liberty
    for flavour in ("RVT", "LVT", "SLVT"):
        path = tech.cell_lef(platform, flavour)
        for name, lef_class in read_lef_classes(path).items():
            if name not in cells:
                if "SPACER" not in lef_class and "WELLTAP" not in lef_class:
                    sys.exit(f"cells: {name} has a LEF of class {lef_class} and no Liberty")
                cell = Cell(name, path.name)
                cell.lef_class = lef_class
                cells[name] = cell

    # Scan twins
    scan = {}
    for cell in cells.values():
        if cell.scan and not cell.multibit:
            scan[cell.twin_key()] = cell.name
    for cell in cells.values():
        if cell.sequential == "flop" and not cell.scan and not cell.async_pins and not cell.multibit:
            cell.twin = scan.get(cell.twin_key())
    return cells, sources


def classify(cells):
    chosen = {}
    for cell in cells.values():
        for rule in CLASSES:
            if rule.test(cell):
                chosen[cell.name] = rule
                break
    return chosen


def compact(names):
    """Base names, each with the flavours it comes in."""
    flavours = collections.defaultdict(list)
    for name in names:
        found = re.match(r"(.+)_ASAP7_75t_([A-Z]+)$", name)
        base, tag = (found.group(1), found.group(2)) if found else (name, "-")
        flavours[base].append(tag)
    return [f"{base} ({' '.join(sorted(tags))})" for base, tags in sorted(flavours.items())]


def wrap(items, width=76, indent="    "):
    lines = []
    line = indent
    for item in items:
        if len(line) + len(item) + 2 > width and line.strip():
            lines.append(line.rstrip(", "))
            line = indent
        line += item + ", "
    if line.strip():
        lines.append(line.rstrip(", "))
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    platform = tech.platform_dir()
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cells, sources = gather(platform)
    chosen = classify(cells)

    # Lists
    loaded = {name: cell for name, cell in cells.items() if cell.flavour in ("R", "L", "SL") and not cell.multibit}
    dont_use = sorted(name for name in loaded if name in chosen and chosen[name].scope in (REMOVED, NAMED))
    dont_use_synth = sorted(name for name in loaded if name in chosen and chosen[name].scope in (REMOVED, NAMED, FLOW_ONLY))
    async_flops = sorted(name for name in loaded if name in chosen and chosen[name].scope == NAMED)
    twins = sorted((name, cell.twin) for name, cell in loaded.items() if cell.twin and name not in dont_use)
    if not twins:
        sys.exit("cells: no flop with a scan twin is left")
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    (out / "dont_use_synth.txt").write_text("".join(f"{name}\n" for name in dont_use_synth))
    (out / "async_flops.txt").write_text("".join(f"{name}\n" for name in async_flops))
    (out / "scan_twins.txt").write_text("".join(f"{flop} {twin}\n" for flop, twin in twins))

    # Kinds and areas for the counting scripts
    kinds = [f"{name} {cell.kind} {cell.area:g}" for name, cell in sorted(loaded.items()) if cell.kind != "physical"]
    for macro in tech.MACROS:
        for cell in read_liberty(tech.macro_liberty(platform, macro)):
            kinds.append(f"{cell.name} macro {cell.area:g}")
    (out / "cell_kinds.txt").write_text("\n".join(kinds) + "\n")

    # Report
    lines = [
        "Cell list of the ASAP7 library",
        "",
        "Read from the SS Liberty of the platform (cell sets checked equal at TT and FF):",
    ]
    for flavour, paths in sources.items():
        lines.append(f"    {flavour:10} {', '.join(path.name for path in paths)}")
    lines += [
        "",
        "Each cell falls in the first class that takes it. A removed class is in dont_use.txt",
        "and dont_use_synth.txt, a flow-only class in dont_use_synth.txt alone.",
        "",
        f"{'Class':32} {'Scope':12} {'Cells':>6}",
        f"{'-' * 32} {'-' * 12} {'-' * 6}",
    ]
    members = collections.defaultdict(list)
    for name, rule in chosen.items():
        members[rule.name].append(name)
    for rule in CLASSES:
        lines.append(f"{rule.name:32} {rule.scope:12} {len(members[rule.name]):6}")
    free = sorted(name for name in loaded if name not in chosen)
    lines.append(f"{'free':32} {'-':12} {len(free):6}")
    lines.append("")
    for rule in CLASSES:
        lines.append(f"{rule.name} ({rule.scope})")
        lines += wrap([rule.reason], width=200)
        if rule.scope == UNLOADED and len(members[rule.name]) > 30:
            lines.append(f"    all {len(members[rule.name])} cells of its Liberty")
        else:
            lines += wrap(compact(members[rule.name]))
        lines.append("")
    lines.append("Scan twins (plain flop, scan flop)")
    for flop, twin in twins:
        lines.append(f"    {flop:28} {twin}")
    lines.append("")
    by_flavour = collections.Counter(loaded[name].flavour for name in free)
    lines.append("Free cells by flavour: " + ", ".join(f"{tag} {count}" for tag, count in sorted(by_flavour.items())))
    lines += wrap(compact(free))
    lines.append("")
    (out / "cells_report.txt").write_text("\n".join(lines))
    print(f"cells: {len(loaded)} cells loaded, {len(dont_use)} kept out of the flow, "
          f"{len(dont_use_synth)} out of synthesis, {len(twins)} scan twins")


if __name__ == "__main__":
    main()
