#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_x.py
# Four-state reset simulation under Icarus
# ----------------------------------------------------------------------
"""Build and run tests/reset_x/tb_reset_x.sv under Icarus Verilog on the RTL
and on gate-level netlists, and fail unless every run prints RESET-X PASS.

usage: reset_x.py [--rtl] [--netlist V ...] [--break-reset] [--work DIR]
                  [--num-pred N] [--platform DIR]

The RTL run reads the files of design.json and the models in tb/models. A
netlist run reads the kit's Verilog cell models in place, with the low and
super-low threshold cells mapped to their regular twins, and the macro
models of tb/models. With --break-reset the RTL run uses a copy in which
the reset of out_valid is removed, and that run must then fail.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

TESTBENCH      = "tests/reset_x/tb_reset_x.sv"
TOP            = "tb_reset_x"
COMPILE_LIMIT  = 600
RUN_LIMIT      = 900
QUIET          = re.compile(r"sorry: (constant selects in always_\*|ifnone with an edge-sensitive path)")

# The kit's dff.v repeats three flops in a two-state form for Verilator
KIT_SKIPPED    = {"dff.v"}

# The kit's macro models do not parse in Icarus (an edge-sensitive path in
# their specify block), so the macros always come from tb/models. With
# FOUR_STATE defined they return X after a cycle without a read, as the
# kit's models do, rather than the fixed word that the two-state testbench
# uses.
MACRO_MODELS   = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv"]
MODEL_DEFINES  = ["FOUR_STATE"]
ICG_MODEL      = "tb/models/icg_model.sv"

BROKEN_FILE    = "rtl/tnr_outbuf.sv"
BROKEN_FROM    = "    if (!rst_core_n) begin\n      out_valid <= 1'b0;\n    end else if (head_load) begin\n"
BROKEN_TO      = "    if (!rst_core_n) begin\n    end else if (head_load) begin\n"


def fail(text):
    sys.exit(f"reset_x: {text}")


def run(command, log, limit):
    """Run one tool with its output in log; return code, or None on time-out."""
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def show(log, lines):
    text = [line for line in pathlib.Path(log).read_text().splitlines() if not QUIET.search(line)]
    for line in text[-lines:]:
        print(f"    {line}")


# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

def design_files(root):
    design = json.loads((root / "design.json").read_text())
    return design["files"]


def kit_models(platform):
    folder = platform / "verilog" / "stdcell"
    models = sorted(path for path in folder.glob("*.v") if path.name not in KIT_SKIPPED)
    if not any(path.name.startswith("asap7sc7p5t_SEQ") for path in models):
        fail(f"no ASAP7 sequential cell models in {folder}")
    return [str(path) for path in models]


def find_platform(given):
    candidates = [given] if given else []
    if os.environ.get("FLOW_HOME"):
        candidates.append(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    candidates.append(pathlib.Path("/opt/orfs/flow/platforms/asap7"))
    for candidate in candidates:
        if candidate and (candidate / "verilog" / "stdcell").is_dir():
            return candidate
    fail("no ASAP7 platform with verilog/stdcell found")


def regular_netlist(source, target):
    """Copy of a netlist with every L and SL cell named as its R twin."""
    text = pathlib.Path(source).read_text()
    mapped, count = re.subn(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)
    target.write_text(mapped)
    return count


def broken_copy(root, work):
    """Copy of the RTL with the reset of out_valid removed."""
    files = []
    for name in design_files(root):
        text = (root / name).read_text()
        if name == BROKEN_FILE:
            if text.count(BROKEN_FROM) != 1:
                fail(f"the out_valid reset is not found exactly once in {name}")
            text = text.replace(BROKEN_FROM, BROKEN_TO)
        copy = work / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        files.append(str(copy))
    return files


# ----------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------

def simulate(name, work, sources, defines):
    """Compile and run one build; return (passed, verdict line, seconds)."""
    work.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    image = work / "sim.vvp"
    command = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)]
    command += [f"-D{define}" for define in defines]
    command += [TESTBENCH] + sources

    code = run(command, work / "compile.log", COMPILE_LIMIT)
    if code != 0:
        reason = "timed out" if code is None else f"failed ({code})"
        print(f"{name}: iverilog {reason}, see {work / 'compile.log'}")
        show(work / "compile.log", 15)
        return False, "RESET-X FAIL: not compiled", time.monotonic() - start

    code = run(["vvp", "-n", str(image)], work / "sim.log", RUN_LIMIT)
    seconds = time.monotonic() - start
    lines = (work / "sim.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("RESET-X ")]
    verdict = verdicts[-1] if verdicts else "RESET-X FAIL: no verdict"
    if code is None:
        verdict = f"RESET-X FAIL: time-out after {RUN_LIMIT} s"

    # A pass needs both the line and a clean exit
    passed = verdict.startswith("RESET-X PASS") and code == 0
    if not passed and verdict.startswith("RESET-X PASS"):
        verdict = f"RESET-X FAIL: vvp exit code {code} after a pass line"

    for line in lines:
        if line.startswith("- "):
            print(f"{name}: {line[2:]}")
    print(f"{name}: {verdict}")
    print(f"{name}: {seconds:.1f} s, log in {work / 'sim.log'}")
    return passed, verdict, seconds


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation under Icarus")
    parser.add_argument("--rtl", action="store_true", help="run the RTL of design.json")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist to run")
    parser.add_argument("--break-reset", action="store_true", help="run an RTL copy without the out_valid reset")
    parser.add_argument("--work", help="build folder, build/reset_x by default")
    parser.add_argument("--num-pred", type=int, default=3, help="predictors per block of the RTL")
    parser.add_argument("--platform", type=pathlib.Path, help="ASAP7 platform folder")
    args = parser.parse_args()

    if not (args.rtl or args.netlist or args.break_reset):
        fail("nothing to run: give --rtl, --netlist or --break-reset")

    root = pathlib.Path(__file__).resolve().parent.parent
    work = pathlib.Path(args.work).resolve() if args.work else root / "build" / "reset_x"
    netlists = [pathlib.Path(netlist).resolve() for netlist in args.netlist]
    os.chdir(root)

    for tool in ("iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            fail(f"{tool} not found (apt package iverilog)")

    defines = [f"TNR_NUM_PRED={args.num_pred}"] + MODEL_DEFINES
    results = []

    # RTL
    if args.rtl:
        sources = design_files(root) + MACRO_MODELS + [ICG_MODEL]
        results.append(("rtl",) + simulate("rtl", work / "rtl", sources, defines))

    if args.break_reset:
        broken = work / "broken"
        sources = broken_copy(root, broken / "source") + MACRO_MODELS + [ICG_MODEL]
        results.append(("broken",) + simulate("broken", broken, sources, defines))

    # Netlists
    if netlists:
        platform = find_platform(args.platform)
        cells = kit_models(platform)
    for path in netlists:
        if not path.is_file():
            print(f"netlist: {path} not found")
            results.append((path.name, False, "RESET-X FAIL: no netlist", 0.0))
            continue
        name = f"{path.parent.name}_{path.stem}"
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        mapped = regular_netlist(path, folder / "netlist.v")
        print(f"{name}: {path}, {mapped} L and SL cells read as R, kit models from {platform}")
        sources = [str(folder / "netlist.v")] + cells + MACRO_MODELS
        results.append((name,) + simulate(name, folder, sources, MODEL_DEFINES))

    # Summary
    print("")
    for name, passed, verdict, seconds in results:
        print(f"{name:<20} {'pass' if passed else 'FAIL':<5} {seconds:6.1f} s  {verdict}")
    if not all(passed for _, passed, _, _ in results):
        sys.exit(1)


if __name__ == "__main__":
    main()
