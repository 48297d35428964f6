#!/usr/bin/env python3
# ----------------------------------------------------------------------
# shift_proof.py
# Proof that shift-mode false paths cannot capture
# ----------------------------------------------------------------------
"""Read the shift-mode SDC on a netlist, take every pin that a false or
multicycle path of that SDC ends at, and prove from the netlist and the
Liberty that the pin captures nothing while scan_en is held.

usage: shift_proof.py --netlist V --sdc SDC --platform TCL --work DIR
                      [--enable PORT] [--top NAME]

OpenSTA reads the SDC on the netlist and writes it back with every pin
list expanded, so the proof covers exactly the pins that the exceptions
name. For each pin the cell's Liberty function must hold a select pin
that, at one value, makes the stored state independent of the pin (SE of
a mux-scan flop, SE of a clock gate). That select pin must be driven from
the enable port through buffers and inverters only, with the parity that
gives the value while the SDC holds the port by case analysis. Any pin
without this structure fails the run.
"""

import argparse
import collections
import itertools
import pathlib
import re
import subprocess
import sys

STA_LIMIT = 900      # seconds for OpenSTA to read and write the SDC


def fail(text):
    sys.exit(f"shift_proof: {text}")


def tcl_list(platform, name):
    """A list variable of the platform set-up, read by tclsh."""
    script = f"source {platform}; puts [join ${name} \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read {name} from {platform}: {result.stderr.strip()}")
    return result.stdout.split()


# ----------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------

TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """A Liberty Boolean function as a callable over a dict of pin values."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            node = lambda values, inner=inner: not inner(values)
        elif token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = lambda values, constant=token == "1": constant
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = lambda values, name=token: values[name]
        else:
            raise ValueError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = lambda values, inner=node: not inner(values)
        return node

    def both():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = primary()
            node = lambda values, left=node, right=right: left(values) and right(values)
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            right = both()
            node = lambda values, left=node, right=right: left(values) != right(values)
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            right = exclusive()
            node = lambda values, left=node, right=right: left(values) or right(values)
        return node

    tree = either()
    if peek() is not None:
        raise ValueError(f"cannot read function '{text}'")
    names = sorted({t for t in tokens if t is not None and re.match(r"[A-Za-z_]", t)})
    return tree, names


BRACE = re.compile(r"[{}]")
Cell = collections.namedtuple("Cell", "name directions functions ff_state statetable")


def group_body(text, start):
    """Text between the brace at start and its partner."""
    depth = 0
    for brace in BRACE.finditer(text, start):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start + 1:brace.start()]
    raise ValueError("unbalanced braces")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            directions = {}
            functions = {}
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"^\s*direction\s*:\s*\"?(\w+)", pin_body, re.M)
                if direction:
                    directions[pin.group(2)] = direction.group(1)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", pin_body, re.M)
                if function:
                    functions[pin.group(2)] = function.group(1)
            ff_state = None
            ff = re.search(r"^\s*ff\s*\(([^)]*)\)\s*\{", body, re.M)
            if ff:
                ff_body = group_body(body, ff.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body)
                clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", ff_body)
                if next_state and clocked_on:
                    ff_state = (next_state.group(1), clocked_on.group(1))
            statetable = None
            table = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{", body)
            if table:
                table_body = group_body(body, table.end() - 1).replace("\\\n", " ")
                rows = re.search(r"table\s*:\s*\"([^\"]*)\"", table_body)
                if rows:
                    statetable = (table.group(1).split(), table.group(2).split(),
                                  [row.split(":") for row in rows.group(1).split(",") if row.strip()])
            cells[name] = Cell(name, directions, functions, ff_state, statetable)
    return cells


def buffer_parity(cell):
    """0 for a buffer, 1 for an inverter, None for any other cell."""
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    tree, names = parse_function(cell.functions[outputs[0]])
    if names != inputs:
        return None
    low, high = tree({inputs[0]: False}), tree({inputs[0]: True})
    if (low, high) == (False, True):
        return 0
    if (low, high) == (True, False):
        return 1
    return None


def statetable_next(statetable, values, state):
    """Next state of a one-output statetable, or None where no row matches."""
    inputs, outputs, rows = statetable
    for row in rows:
        if len(row) != 3:
            continue
        levels, current, following = (part.split() for part in row)
        if len(levels) != len(inputs):
            continue
        if any(level not in ("-", "H" if values[name] else "L") for name, level in zip(inputs, levels)):
            continue
        if current and current[0] not in ("-", "H" if state else "L"):
            continue
        symbol = following[0] if following else "X"
        if symbol == "N":
            return state
        if symbol in ("L", "H"):
            return symbol == "H"
        return None
    return None


def select_pins(cell, pin):
    """Every (select pin, value) at which the stored state ignores pin."""
    if cell.ff_state is not None:
        tree, names = parse_function(cell.ff_state[0])
        if pin not in names:
            return []

        def state(values, stored):
            return tree(values)
    elif cell.statetable is not None and len(cell.statetable[1]) == 1:
        names = list(cell.statetable[0])
        if pin not in names:
            return []

        def state(values, stored):
            return statetable_next(cell.statetable, values, stored)
    else:
        return []

    found = []
    for select in names:
        if select == pin or cell.directions.get(select) != "input":
            continue
        for value in (False, True):
            others = [name for name in names if name not in (pin, select)]
            ignored = True
            for levels in itertools.product((False, True), repeat=len(others) + 1):
                values = dict(zip(others, levels[:-1]))
                values[select] = value
                results = set()
                for level in (False, True):
                    values[pin] = level
                    results.add(state(values, levels[-1]))
                if len(results) != 1 or None in results:
                    ignored = False
                    break
            if ignored:
                found.append((select, value))
    return found


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[[^\]]*\]|\d+|\S)")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path, top):
    """Ports, instances and assignments of the flat top module."""
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if start is None:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]
    tokens = [match.group(1) for match in VERILOG_TOKEN.finditer(body)]

    ports = {}
    instances = {}
    assigns = []
    index = 0

    def expression():
        """Nets of a connection, as a list from the most significant bit."""
        nonlocal index
        if tokens[index] == ")":
            return []
        if tokens[index] == "{":
            index += 1
            nets = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                nets.extend(expression())
            index += 1
            return nets
        name = net_name(tokens[index])
        index += 1
        if index < len(tokens) and tokens[index].startswith("[") and not tokens[index - 1].startswith("\\"):
            name += tokens[index]
            index += 1
        return [name]

    while index < len(tokens):
        word = tokens[index]
        if word in ("input", "output", "inout", "wire"):
            statement_end = tokens.index(";", index)
            words = tokens[index + 1:statement_end]
            width = None
            for token in words:
                if token.startswith("["):
                    width = token
                elif token != ",":
                    if word != "wire":
                        if width:
                            high, low = (int(part) for part in width[1:-1].split(":"))
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports[f"{net_name(token)}[{bit}]"] = word
                        else:
                            ports[net_name(token)] = word
            index = statement_end + 1
        elif word == "assign":
            index += 1
            left = expression()
            if tokens[index] != "=":
                fail(f"cannot read an assign statement in {path}")
            index += 1
            right = expression()
            assigns.extend(zip(left, right))
            index += 1
        else:
            cell = word
            name = net_name(tokens[index + 1])
            index += 2
            if tokens[index] != "(":
                fail(f"cannot read instance {name} in {path}")
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != ".":
                    fail(f"instance {name} has a connection by position")
                pin = tokens[index + 1]
                index += 3
                pins[pin] = expression()
                index += 1
            index += 2
            instances[name] = (cell, pins)
    return ports, instances, assigns


# ----------------------------------------------------------------------
# Exceptions as OpenSTA reads them
# ----------------------------------------------------------------------

def written_sdc(options, libraries, work):
    script = work / "write_sdc.tcl"
    written = work / "written.sdc"
    reads = "\n".join(f"read_liberty {lib}" for lib in libraries)
    script.write_text(f"{reads}\n"
                      f"read_verilog {options.netlist}\n"
                      f"link_design {options.top}\n"
                      f"read_sdc {options.sdc}\n"
                      f"write_sdc {written}\n")
    log = work / "sta.log"
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=STA_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"OpenSTA took more than {STA_LIMIT} s, see {log}")
    errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not written.is_file():
        fail(f"OpenSTA could not read {options.sdc}, see {log}\n" + "\n".join(errors[:5]))
    return written.read_text()


def exceptions(sdc):
    """Held ports and the pins that each false or multicycle path ends at."""
    text = sdc.replace("\\\n", " ")
    held = {}
    for match in re.finditer(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text, re.M):
        held[match.group(2).strip()] = match.group(1)
    excepted = {}
    for line in text.splitlines():
        command = line.split()[0] if line.split() else ""
        if command not in ("set_false_path", "set_multicycle_path"):
            continue
        to = re.search(r"-(?:rise_|fall_)?to\s+(.*)$", line)
        if to is None:
            continue
        for group in re.findall(r"get_pins\s+\{([^}]*)\}", to.group(1)):
            for pin in group.split():
                excepted.setdefault(pin, []).append(" ".join(line.split()[:2]))
        if re.search(r"get_(cells|nets)", to.group(1)):
            fail(f"an exception ends at cells or nets, which the proof does not read: {line[:120]}")
    return held, excepted


# ----------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--top", default="frevo_tnr")
    options = parser.parse_args()

    for path in (options.netlist, options.sdc, options.platform):
        if not pathlib.Path(path).is_file():
            fail(f"missing {path}")
    work = pathlib.Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    libraries = tcl_list(options.platform, "libs_tt")
    for path in libraries:
        if not pathlib.Path(path).is_file():
            fail(f"missing Liberty {path}")
    cells = read_liberty(libraries)

    held, excepted = exceptions(written_sdc(options, libraries, work))
    if options.enable not in held:
        fail(f"the SDC holds no case value on {options.enable}")
    enable_value = held[options.enable] == "1"
    if not excepted:
        fail(f"{options.sdc} has no exception that ends at a pin")

    ports, instances, assigns = read_netlist(options.netlist, options.top)
    if ports.get(options.enable) != "input":
        fail(f"no input port {options.enable} in {options.netlist}")

    # Drivers of every net: an input port, an instance output or an assign
    drivers = collections.defaultdict(list)
    for name, direction in ports.items():
        if direction == "input":
            drivers[name].append(("port", name))
    for left, right in assigns:
        drivers[left].append(("assign", right))
    for name, (cell_name, pins) in instances.items():
        cell = cells.get(cell_name)
        for pin, nets in pins.items():
            direction = cell.directions.get(pin) if cell else None
            if direction == "output":
                for net in nets:
                    drivers[net].append(("cell", name, pin))

    def trace(net):
        """Buffers and inverters from a net back to the enable port."""
        chain = []
        seen = set()
        while True:
            if net in seen:
                return chain, f"loop at net {net}"
            seen.add(net)
            sources = drivers.get(net, [])
            if len(sources) != 1:
                return chain, f"net {net} has {len(sources)} drivers"
            source = sources[0]
            if source[0] == "port":
                if source[1] != options.enable:
                    return chain, f"driven by port {source[1]}"
                return chain, None
            if source[0] == "assign":
                net = source[1]
                continue
            inst = source[1]
            cell_name, pins = instances[inst]
            parity = buffer_parity(cells[cell_name])
            if parity is None:
                return chain, f"driven by {inst} ({cell_name}), not a buffer or inverter"
            inputs = [pin for pin in pins if cells[cell_name].directions.get(pin) == "input"]
            if len(inputs) != 1 or len(pins[inputs[0]]) != 1:
                return chain, f"{inst} ({cell_name}) has no single input net"
            chain.append((inst, cell_name, parity))
            net = pins[inputs[0]][0]

    # Every excepted pin
    rows = []
    faults = []
    selects = {}
    for full_name in sorted(excepted):
        inst, _, pin = full_name.rpartition("/")
        if inst not in instances:
            faults.append(f"{full_name}: no such instance in the netlist")
            continue
        cell_name, pins = instances[inst]
        cell = cells.get(cell_name)
        if cell is None:
            faults.append(f"{full_name}: {cell_name} has no Liberty")
            continue
        if (cell_name, pin) not in selects:
            selects[(cell_name, pin)] = select_pins(cell, pin)
        candidates = selects[(cell_name, pin)]
        if not candidates:
            faults.append(f"{full_name}: no pin of {cell_name} makes its state ignore {pin}")
            continue
        reasons = []
        proved = None
        for select, value in candidates:
            nets = pins.get(select, [])
            if len(nets) != 1:
                reasons.append(f"{select} is not connected")
                continue
            chain, problem = trace(nets[0])
            if problem is not None:
                reasons.append(f"{select} {problem}")
                continue
            inverters = sum(parity for _, _, parity in chain)
            if (enable_value != bool(inverters % 2)) != value:
                reasons.append(f"{select} is {int(not value)} while {options.enable} is {int(enable_value)}")
                continue
            proved = (select, value, chain, inverters)
            break
        if proved is None:
            faults.append(f"{full_name} ({cell_name}): " + "; ".join(reasons))
            continue
        select, value, chain, inverters = proved
        rows.append((full_name, cell_name, f"{select}={int(value)}", len(chain) - inverters, inverters,
                     ", ".join(excepted[full_name])))

    # Report
    report = work / "shift_proof.txt"
    with open(report, "w") as out:
        out.write(f"# Written by scripts/shift_proof.py from {options.sdc} on {options.netlist}\n")
        out.write(f"# {options.enable} held at {int(enable_value)}\n")
        out.write(f"{'pin':60s} {'cell':22s} {'select':7s} {'buffers':>7s} {'inverters':>9s}  exception\n")
        for full_name, cell_name, select, buffers, inverters, kinds in rows:
            out.write(f"{full_name:60s} {cell_name:22s} {select:7s} {buffers:7d} {inverters:9d}  {kinds}\n")
        for fault in faults:
            out.write(f"FAULT {fault}\n")

    kinds = collections.Counter((row[1].split("_")[0], row[2]) for row in rows)
    for (kind, select), count in sorted(kinds.items()):
        print(f"shift_proof: {count:6d} pins of {kind} cells, {select} from {options.enable}")
    depth = max((row[3] + row[4] for row in rows), default=0)
    print(f"shift_proof: at most {depth} buffers and inverters between {options.enable} and a select pin")
    for fault in faults[:20]:
        print(f"shift_proof: FAULT {fault}")
    if faults:
        print(f"shift_proof: FAIL, {len(faults)} of {len(excepted)} excepted pins lack the structure, see {report}")
        sys.exit(1)
    print(f"shift_proof: PASS, {len(rows)} excepted pins captured nothing with {options.enable} at "
          f"{int(enable_value)}, see {report}")


if __name__ == "__main__":
    main()
