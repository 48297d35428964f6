#!/usr/bin/env python3
# ----------------------------------------------------------------------
# model_table.py
# Worst port arcs of the timing models by interface
# ----------------------------------------------------------------------
"""Print, as a reStructuredText table, the worst setup and hold of the
inputs and the latest clock-to-output at 4 fF of the outputs of each
interface, from the block's Liberty models.

usage: model_table.py LIB...   (one a corner, named frevo_tnr_CORNER.lib)
"""

import os
import re
import sys

LOAD_FF = 4.0

# Ports by interface, as in the functional constraints
INTERFACES = [
    ("Block input and side-info", r"(blk|side)_(valid|data\[\d+\])$", r"(blk|side)_ready$"),
    ("Reference fill", r"ref_(valid|data\[\d+\])$", r"ref_credit$"),
    ("Output stream", r"out_ready$", r"out_(valid|data\[\d+\])$"),
    ("AHB-Lite", r"(h(sel|addr\[\d+\]|trans\[\d+\]|write|size\[\d+\]|burst\[\d+\]|prot\[\d+\]|wdata\[\d+\]|ready|resetn))$",
     r"h(readyout|resp|rdata\[\d+\])$"),
    ("Scan", r"scan_in\[\d+\]$", r"scan_out\[\d+\]$"),
]


def fail(message):
    sys.exit(f"model_table: {message}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+", text)]


def interpolate(axis, values, load):
    for index in range(len(axis) - 1):
        if axis[index] <= load <= axis[index + 1]:
            share = (load - axis[index]) / (axis[index + 1] - axis[index])
            return values[index] + share * (values[index + 1] - values[index])
    fail(f"load {load} outside the table {axis}")


def read_pins(path):
    """{pin: {'setup': worst, 'hold': worst, 'output': latest}}"""
    with open(path) as handle:
        text = handle.read()
    pins = {}
    for block in re.split(r'\n\s+pin\("', text)[1:]:
        name = block.split('"', 1)[0]
        figures = {}
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", block, re.S):
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            if kind in ("setup_rising", "hold_rising"):
                values = [numbers(group)[0] for group in re.findall(r'values\("([^"]+)"\)', timing)]
                key = kind.split("_")[0]
                figures[key] = max(values + [figures.get(key, values[0])])
            elif kind == "rising_edge":
                for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{(.*?)\}", timing, re.S):
                    axis = numbers(re.search(r'index_1\("([^"]+)"\)', table).group(1))
                    values = numbers(re.search(r'values\("([^"]+)"\)', table).group(1))
                    delay = interpolate(axis, values, LOAD_FF)
                    figures["output"] = max(delay, figures.get("output", delay))
        pins[name] = figures
    if not pins:
        fail(f"no pins in {path}")
    return pins


models = {}
for path in sys.argv[1:]:
    match = re.match(r"frevo_tnr_(\w+)\.lib$", os.path.basename(path))
    if not match:
        fail(f"{path} is not named frevo_tnr_CORNER.lib")
    models[match.group(1)] = read_pins(path)
if not models:
    fail("no model given")

header = ["Interface", "Corner", "Setup (ps)", "Hold (ps)", "Clock to output (ps)"]
rows = []
for title, inputs, outputs in INTERFACES:
    for corner, pins in models.items():
        setup = [f["setup"] for name, f in pins.items() if re.match(inputs, name) and "setup" in f]
        hold = [f["hold"] for name, f in pins.items() if re.match(inputs, name) and "hold" in f]
        output = [f["output"] for name, f in pins.items() if re.match(outputs, name) and "output" in f]
        cells = [title, corner.upper()]
        cells += [f"{max(values):.1f}" if values else "none" for values in (setup, hold, output)]
        rows.append(cells)

widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
