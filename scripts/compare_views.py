#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_views.py
# Liberty model against flat timing at the ports
# ----------------------------------------------------------------------
"""Time a few ports of the routed block flat (with its SPEF) and through
its Liberty model, at each corner, under the same probe constraints, and
tabulate the difference (model less flat). Then time each interface flat
under the functional and under the integration constraints, and tabulate
the worst slacks side by side. Nothing here passes or fails on a figure.

usage: compare_views.py --pnr DIR --views DIR --platform TCL --sdc SDC --out FILE
"""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["ss", "tt", "ff"]

# One or two ports of each interface, in the clock domain that reads them
INPUTS = [("blk_valid", "clk"), ("side_data[1]", "clk"), ("ref_data[255]", "clk"),
          ("out_ready", "clk"), ("hsel", "hclk"), ("hwdata[0]", "hclk")]
OUTPUTS = [("blk_ready", "clk"), ("ref_credit", "clk"), ("out_data[0]", "clk"), ("hrdata[0]", "hclk")]

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_views.tcl")


def fail(message):
    sys.exit(f"compare_views: {message}")


def write_wrapper(netlist, path):
    """A top that holds the block's model, with the netlist's ports."""
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif declarations:
                break
    if not declarations:
        fail(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module frevo_tnr_probe ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  frevo_tnr block ({connections});\nendmodule\n")


def run_session(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{' '.join(command)} failed, see {log}")


def read_results(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: unparsed line '{line.rstrip()}'")
            label, corner, port, arc, value = fields
            values[(label, corner, port, arc)] = float(value)
    return values


parser = argparse.ArgumentParser()
parser.add_argument("--pnr", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--platform", required=True)
parser.add_argument("--sdc", required=True, help="functional constraints")
parser.add_argument("--threads", default="3")
parser.add_argument("--out", required=True)
args = parser.parse_args()

work = os.path.join(os.path.dirname(args.out) or ".", "compare")
os.makedirs(work, exist_ok=True)
wrapper = os.path.join(work, "frevo_tnr_probe.v")
write_wrapper(os.path.join(args.pnr, "final.v"), wrapper)

environment = dict(os.environ)
environment.update({
    "PNR_DIR": args.pnr, "VIEWS_DIR": args.views, "PLATFORM_TCL": args.platform, "FUNC_SDC": args.sdc,
    "THREADS": args.threads, "COMPARE_WRAPPER": wrapper, "QT_QPA_PLATFORM": "offscreen",
    "COMPARE_INPUTS": " ".join(f"{{{port}}} {clock}" for port, clock in INPUTS),
    "COMPARE_OUTPUTS": " ".join(f"{{{port}}} {clock}" for port, clock in OUTPUTS),
})

values = {}
for corner in CORNERS:
    for side, command in (("model", ["sta", "-no_init", "-exit", SCRIPT]),
                          ("flat", ["openroad", "-no_init", "-exit", SCRIPT])):
        result = os.path.join(work, f"{side}_{corner}.txt")
        if os.path.exists(result):
            os.remove(result)
        environment.update({"COMPARE_SIDE": side, "COMPARE_CORNER": corner, "COMPARE_OUT": result})
        print(f"compare_views: {side} at {corner}", flush=True)
        run_session(command, environment, os.path.join(work, f"{side}_{corner}.log"))
        values.update(read_results(result))

arcs = [(port, arc) for port, _ in INPUTS for arc in ("setup", "hold")]
arcs += [(port, arc) for port, _ in OUTPUTS for arc in ("output_max", "output_min")]
lines = [f"{'corner':<7}{'port':<15}{'arc':<12}{'model':>8}{'flat':>8}{'flat_ocv':>10}{'model-flat':>12}{'model-ocv':>11}"]
for corner in CORNERS:
    for port, arc in arcs:
        keys = [(label, corner, port, arc) for label in ("model", "flat", "flat_ocv")]
        missing = [key for key in keys if key not in values]
        if missing:
            fail(f"no figure for {missing[0]}")
        model, flat, ocv = (values[key] for key in keys)
        lines.append(f"{corner:<7}{port:<15}{arc:<12}{model:>8.1f}{flat:>8.1f}{ocv:>10.1f}"
                     f"{model - flat:>12.1f}{model - ocv:>11.1f}")

# Integration against functional constraints, meaningful at the sign-off
# corners only (setup at SS, hold at FF)
groups = ["decoder_in", "decoder_out", "fetcher_in", "fetcher_out", "scaler_in", "scaler_out", "ahb_in", "ahb_out"]
lines += ["", f"{'corner':<7}{'interface':<13}{'check':<7}{'func':>8}{'integration':>13}{'difference':>12}"]
for corner in CORNERS:
    for group in groups:
        for check in ("setup", "hold"):
            keys = [(label, corner, group, check) for label in ("sdc_func", "sdc_integration")]
            missing = [key for key in keys if key not in values]
            if missing:
                fail(f"no figure for {missing[0]}")
            func, integration = (values[key] for key in keys)
            lines.append(f"{corner:<7}{group:<13}{check:<7}{func:>8.1f}{integration:>13.1f}{integration - func:>12.1f}")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
