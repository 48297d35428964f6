#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spoil.py
# Spoiled netlist or SDC for the shift proof
# ----------------------------------------------------------------------
"""Write a copy of the netlist and the shift SDC with one fault, and print
the pin on which the proof must then fail.

usage: spoil.py --case NAME --netlist V --sdc SDC --report TXT --out DIR

The victim is the first pin of a passing proof report. Cases:
  inverted    an inverter between the victim's SE and its net
  functional  the victim's SE on the net of its own D pin
  scan_input  the victim's SI pin added to the exceptions
  lockup      the D pins of the lockup latches added to the exceptions
  macro       the write enables of the vector SRAMs added to the exceptions
"""

import argparse
import pathlib
import re
import sys

CASES = ("inverted", "functional", "scan_input", "lockup", "macro")


def fail(text):
    sys.exit(f"spoil: {text}")


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(escaped(name)) + r"\s*\(", text)
    if match is None:
        fail(f"instance {name} not found in the netlist")
    return match.start(), text.find(");", match.start())


def first_instance(text, cell):
    """Name of the first instance of a cell in the netlist."""
    match = re.search(r"^\s*" + cell + r"\s+(\\\S+|\w+)\s*\(", text, re.M)
    if match is None:
        fail(f"no instance of {cell} in the netlist")
    return match.group(1).lstrip("\\")


def connection(cell, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^)\s]+)\s*\)", cell)
    if match is None:
        fail(f"no {pin} connection in {cell[:80]}")
    return match.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rows = [line.split() for line in pathlib.Path(options.report).read_text().splitlines()
            if line and not line.startswith(("#", "pin ", "FAULT"))]
    if not rows:
        fail(f"no proved pin in {options.report}")
    victim = rows[0][0].rpartition("/")[0]

    out = pathlib.Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(options.netlist).read_text()
    sdc = pathlib.Path(options.sdc).read_text()

    # Netlist faults
    if options.case in ("inverted", "functional"):
        start, end = instance_span(text, victim)
        cell = text[start:end]
        if options.case == "inverted":
            enable = connection(cell, "SE")
            spoiled = re.sub(r"\.SE\([^)]*\)", ".SE(spoiled_enable)", cell, count=1)
            inverter = (f" INVx1_ASAP7_75t_R spoiled_inverter (.A({enable} ),\n"
                        f"    .Y(spoiled_enable));\n")
            text = text[:start] + spoiled + text[end:end + 2] + "\n" + inverter + text[end + 2:]
            text = re.sub(r"(\n\s*wire\s)", r"\n wire spoiled_enable;\1", text, count=1)
        else:
            data = connection(cell, "D")
            spoiled = re.sub(r"\.SE\([^)]*\)", f".SE({data} )", cell, count=1)
            text = text[:start] + spoiled + text[end:]
        pin = f"{victim}/D"

    # SDC faults
    else:
        if options.case == "scan_input":
            pin = f"{victim}/SI"
            target = f"[get_pins {{{pin}}}]"
        elif options.case == "lockup":
            pin = first_instance(text, r"DLLx\w+") + "/D"
            target = "[get_pins -filter \"lib_pin_name == D\" -of_objects [get_cells -filter \"ref_name =~ DLL*\" *]]"
        else:
            pin = first_instance(text, "fakeram7_256x32") + "/we_in"
            target = "[get_pins -filter \"lib_pin_name == we_in\" -of_objects [get_cells -filter \"ref_name == fakeram7_256x32\" *]]"
        sdc += f"\n# Spoiled exception of the proof test\nset_false_path -hold -to {target}\n"

    (out / "netlist.v").write_text(text)
    (out / "shift.sdc").write_text(sdc)
    print(pin)


if __name__ == "__main__":
    main()
