#!/usr/bin/env python3
# ----------------------------------------------------------------------
# own_checks.py
# Targets of the routed block that sign-off does not measure
# ----------------------------------------------------------------------
"""usage: own_checks.py [--pnr DIR] [--spef FILE] [--out DIR] [--evaluate-only] ...

Runs the project's own measurements on the routed block, writes one line
per figure (NAME VALUE LIMIT PASS|OPEN|FAIL) to OUT/own_checks.txt and
exits 1 when any figure fails. With --evaluate-only the reports already in
OUT are judged again and no tool is run.

The rows of the pending list (--pending, signoff/pending) are read as the
sign-off command reads its own: a row is a key, with * allowed, and a
reason. Keys with a colon are the sign-off command's and are left to it;
the others name figures here. A figure that misses its limit under a row is
OPEN and does not fail; one that misses with no row fails. A figure that
could not be computed fails under a row too, and so does a row under which
no figure misses, which must be removed. A row with no reason, or a pending
list that cannot be read, fails.
"""

import argparse
import fnmatch
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------

CORNERS                  = ("ss", "ff", "tt")      # tt where the set-up has it
INSERTION_CLOCK          = "clk"
INSERTION_LIMIT_PS       = 350.0
SINK_KINDS               = ("register", "gated", "macro")
UTILIZATION_TARGET_PCT   = 52.0
UTILIZATION_TOLERANCE    = 1.0      # points, as in the floorplan check
RC_ENDPOINTS             = 1000
RC_PATH_LIMIT_PCT        = 5.0
RC_MEAN_LIMIT_PCT        = 2.0
MARGIN_WINDOW_PS         = 30.0
MARGIN_STAGE             = "cts"
SLVT_LIMIT               = 0.25
TOOL_SECONDS             = 3600

MARGIN_CORNERS           = {"setup": "ss", "hold": "ff"}

STEPS = (tuple(f"clock_{corner}" for corner in CORNERS) + tuple(f"route_{corner}" for corner in ("ss", "ff"))
         + ("rc_correlation", "utilization", "vt_share"))


# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

class Figures:
    def __init__(self):
        self.rows = []
        self.notes = []

    def add(self, name, value, limit, passed):
        self.rows.append((name, value, limit, bool(passed) and value is not None))

    def fail(self, name, limit, reason):
        self.rows.append((name, None, limit, False))
        self.note(f"{name}: {reason}")

    def note(self, text):
        self.notes.append(text)
        print(text)

    def judge(self, pending):
        """Verdict of every figure under the own rows of the pending list,
        then one failed line for each row under which no figure misses."""
        used = set()
        verdicts = []
        for name, value, limit, passed in self.rows:
            keys = [key for key in pending if fnmatch.fnmatchcase(name, key)]
            used.update(keys if not passed else ())
            if passed:
                verdict = "PASS"
            elif value is not None and keys:
                verdict = "OPEN"
            else:
                verdict = "FAIL"
            verdicts.append((name, value, limit, verdict))
        for key in pending:
            if key not in used:
                verdicts.append((f"pending_row_{key}", None, "-", "FAIL"))
                self.note(f"pending_row_{key}: the pending list has a row '{key}' under which no figure misses; "
                          "a row under which nothing fails must be removed")
        return verdicts

    def lines(self, pending):
        for name, value, limit, verdict in self.judge(pending):
            digits = 1 if name.endswith("_ps") else 2 if name.endswith("_pct") else 0 if name.endswith("_outside") else 4
            shown = "-" if value is None else f"{value:.{digits}f}"
            yield f"{name} {shown} {limit} {verdict}"


def read_pending(path):
    """{key: reason} of the pending list's own rows (keys with no colon)."""
    if not path.is_file():
        raise FileNotFoundError(f"missing pending list {path}")
    own = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: row '{text}' gives no reason")
        if ":" in words[0]:
            continue
        if words[0] in own:
            raise ValueError(f"{path}:{number}: row '{words[0]}' stands twice")
        own[words[0]] = words[1]
    return own


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"{what} is '{text}', not a number") from None
    if not math.isfinite(value):
        raise ValueError(f"{what} is {text}")
    return value


def rows(path, first):
    """Lines of a report that begin with the word first, split into words."""
    if not path.is_file():
        raise FileNotFoundError(f"missing {path}")
    found = [line.split() for line in path.read_text().splitlines() if line.split()[:1] == [first]]
    return found


def header(path, key):
    found = rows(path, key)
    if len(found) != 1 or len(found[0]) < 2:
        raise ValueError(f"{path} has no single '{key}' line")
    return found[0][1:]


# ----------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------

def run_tool(name, command, environment, report, out, seconds, exits):
    """Runs one measurement with its log; a stale report never survives it."""
    logs = out / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    if report.exists():
        report.unlink()
    started = time.time()
    with open(logs / f"{name}.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env={**os.environ, **environment},
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TOOL_SECONDS)
            exits[name] = result.returncode
        except subprocess.TimeoutExpired:
            exits[name] = "timeout"
            if report.exists():
                report.unlink()
    seconds[name] = time.time() - started
    print(f"own_checks: {name} exit {exits[name]} in {seconds[name]:.0f} s, log {logs / f'{name}.log'}")


def corners(platform):
    """ss and ff, and tt where the set-up reads its Liberty."""
    text = platform.read_text() if platform.is_file() else ""
    return tuple(corner for corner in CORNERS
                 if corner in ("ss", "ff") or re.search(rf"^\s*set\s+libs_{corner}\s", text, re.M))


def measure(args, out):
    openroad = os.environ.get("OPENROAD", "openroad")
    seconds = {}
    exits = {}
    missing = [str(path) for path in (args.odb, args.start, args.platform, args.sdc, args.kinds)
               if not path.is_file()]
    if args.spef != "placement" and not pathlib.Path(args.spef).is_file():
        missing.append(args.spef)
    for name in args.steps:
        report = out / f"{name}.rpt"
        if report.exists():
            report.unlink()
    if missing:
        print(f"own_checks: missing {', '.join(missing)}; no measurement runs")
        return seconds, {step: "missing" for step in args.steps}

    common = {"THREADS": str(args.threads), "PLATFORM_TCL": str(args.platform), "FUNC_SDC": str(args.sdc),
              "CHECK_ODB": str(args.odb), "CHECK_PARASITICS": str(args.spef)}

    # One session at a time, each with one corner
    for corner in CORNERS:
        report = out / f"clock_{corner}.rpt"
        if report.stem in args.steps and corner in args.corners:
            run_tool(report.stem, [openroad, "-exit", "-no_init", "scripts/clock_report.tcl"],
                     {**common, "CHECK_CORNER": corner, "CHECK_REPORT": str(report)}, report, out, seconds, exits)

    # The stage margin is judged on the routed block before its ECO stage,
    # with the extraction that the ECO stage made of it
    route_missing = [str(path) for path in (args.route_odb, pathlib.Path(args.route_spef)) if not path.is_file()]
    for corner in ("ss", "ff"):
        report = out / f"route_{corner}.rpt"
        if report.stem not in args.steps:
            continue
        if route_missing:
            print(f"own_checks: missing {', '.join(route_missing)}; {report.stem} does not run")
            exits[report.stem] = "missing"
            continue
        run_tool(report.stem, [openroad, "-exit", "-no_init", "scripts/clock_report.tcl"],
                 {**common, "CHECK_ODB": str(args.route_odb), "CHECK_PARASITICS": str(args.route_spef),
                  "CHECK_CORNER": corner, "CHECK_REPORT": str(report)}, report, out, seconds, exits)

    report = out / "rc_correlation.rpt"
    if report.stem in args.steps:
        run_tool(report.stem, [openroad, "-exit", "-no_init", "scripts/rc_correlation.tcl"],
                 {**common, "CHECK_ESTIMATE": args.estimate, "CHECK_ENDPOINTS": str(RC_ENDPOINTS),
                  "CHECK_REPORT": str(report)}, report, out, seconds, exits)

    report = out / "utilization.rpt"
    if report.stem in args.steps:
        run_tool(report.stem, [openroad, "-python", "-exit", "-no_init", "scripts/utilization.py",
                               "--database", "start", str(args.start), "--database", "final", str(args.odb),
                               "--report", str(report)], {}, report, out, seconds, exits)

    # vt_share judges its own limit; its figure is judged here again, and
    # its output is kept as the report
    report = out / "vt_share.rpt"
    if report.stem in args.steps:
        run_tool(report.stem, [sys.executable, "scripts/vt_share.py", str(args.kinds), str(args.odb),
                               str(SLVT_LIMIT)], {}, report, out, seconds, exits)
        shutil.copy(out / "logs" / "vt_share.log", report)
    return seconds, exits


# ----------------------------------------------------------------------
# Clock insertion and port registers
# ----------------------------------------------------------------------

def check_parasitics(figures, out, args):
    """Every timing report must rest on the extracted SPEF given."""
    def same(found):
        return len(found) == 2 and found[0] == "spef" and os.path.realpath(found[1]) == os.path.realpath(args.spef)

    for name, key in [("clock_" + corner, "parasitics") for corner in args.corners] + [("rc_correlation", "reference")]:
        path = out / f"{name}.rpt"
        try:
            found = header(path, key)
        except (OSError, ValueError) as error:
            figures.note(f"{name}: {error}")
            continue
        if not same(found):
            figures.fail(f"parasitics_{name}", "spef", f"{path} was timed with {' '.join(found)}, "
                         f"not with extracted parasitics from {args.spef}")
            continue
        try:
            unannotated = int(header(path, "unannotated")[0])
        except ValueError as error:
            figures.fail(f"parasitics_{name}", "spef", str(error))
            continue
        if unannotated:
            figures.note(f"{name}: {unannotated} drivers have no parasitics in {args.spef}")


def check_clocks(figures, out, args):
    # The locked limits hold no port skew bar, so the spread and the
    # distance from the mean are figures without a limit. A missing or
    # unread figure still fails.
    figures.note("port_skew and port_offset: information, no limit in the specification's limits file")
    for corner in CORNERS:
        if corner not in args.corners:
            figures.note(f"corner {corner}: the set-up reads no Liberty for it, so it is not measured")

    for corner in args.corners:
        path = out / f"clock_{corner}.rpt"
        expected = [(f"insertion_{INSERTION_CLOCK}_{corner}_{kind}_max_ps", f"{INSERTION_LIMIT_PS:g}")
                    for kind in SINK_KINDS]
        expected.append((f"insertion_hclk_{corner}_max_ps", "-"))
        for clock in ("clk", "hclk"):
            expected += [(f"port_skew_{clock}_{corner}_ps", "-"), (f"port_offset_{clock}_{corner}_ps", "-")]
        try:
            if header(path, "corner") != [corner]:
                raise ValueError(f"{path} is not of corner {corner}")

            # Insertion: every sink kind of the core clock, at every corner
            table = {(row[1], row[2]): row for row in rows(path, "insertion")}
            for kind in SINK_KINDS:
                row = table.get((INSERTION_CLOCK, kind))
                name = f"insertion_{INSERTION_CLOCK}_{corner}_{kind}_max_ps"
                if row is None or len(row) != 7 or int(row[3]) == 0:
                    figures.fail(name, f"{INSERTION_LIMIT_PS:g}", f"no {kind} sinks of {INSERTION_CLOCK} in {path}")
                    continue
                high = number(row[6], name)
                figures.add(name, high, f"{INSERTION_LIMIT_PS:g}", high <= INSERTION_LIMIT_PS)
            for (clock, kind), row in table.items():
                if len(row) == 7 and row[4] != "-":
                    figures.note(f"  {corner} {clock:5s} {kind:9s} {int(row[3]):6d} sinks  "
                                 f"min {row[4]:>6s}  mean {row[5]:>6s}  max {row[6]:>6s} ps")
            for (clock, kind), row in sorted(table.items()):
                if clock == INSERTION_CLOCK or kind != "all":
                    continue
                name = f"insertion_{clock}_{corner}_max_ps"
                if len(row) != 7 or int(row[3]) == 0:
                    figures.fail(name, "-", f"no sinks of {clock} in {path}")
                    continue
                figures.add(name, number(row[6], name), "-", True)
            if ("hclk", "all") not in table:
                figures.fail(f"insertion_hclk_{corner}_max_ps", "-", f"no hclk row in {path}")

            # Port registers: spread, and the largest distance from the mean
            spreads = {row[1]: row for row in rows(path, "spread")}
            for clock in ("clk", "hclk"):
                row = spreads.get(clock)
                name = f"port_skew_{clock}_{corner}_ps"
                if row is None or len(row) != 7 or int(row[2]) == 0:
                    figures.fail(name, "-", f"no port registers of {clock} in {path}")
                    continue
                figures.add(name, number(row[5], name), "-", True)
                figures.add(f"port_offset_{clock}_{corner}_ps", number(row[6], name), "-", True)
        except (OSError, ValueError) as error:
            figures.note(f"clock_{corner}: {error}")
            done = {row[0] for row in figures.rows}
            for name, limit in expected:
                if name not in done:
                    figures.fail(name, limit, f"not measured, {path.name} unread")


# ----------------------------------------------------------------------
# RC correlation
# ----------------------------------------------------------------------

def check_correlation(figures, out, args):
    path = out / "rc_correlation.rpt"
    prefix = f"rc_{args.estimate}"
    try:
        if header(path, "estimate") != [args.estimate]:
            raise ValueError(f"{path} is not of the {args.estimate} estimate")
        count = int(header(path, "endpoints")[0])
        paths = rows(path, "path")
        if count != RC_ENDPOINTS or len(paths) != RC_ENDPOINTS:
            raise ValueError(f"{path} holds {len(paths)} paths of {count}, not {RC_ENDPOINTS}")
        errors = []
        for row in paths:
            if len(row) != 8:
                raise ValueError(f"unparsed path line: {' '.join(row)}")
            extracted = number(row[3], "extracted delay")
            estimated = number(row[4], "estimated delay")
            if extracted <= 0:
                raise ValueError(f"extracted delay {extracted} of {row[6]}")
            # Recomputed from the delays, so a report's own error column cannot hide a miss
            errors.append((100.0 * (estimated - extracted) / extracted, extracted, estimated, row[6], row[7]))
    except (OSError, ValueError) as error:
        for name, limit in (("worst_error_pct", RC_PATH_LIMIT_PCT), ("mean_error_pct", RC_MEAN_LIMIT_PCT)):
            figures.fail(f"{prefix}_{name}", f"{limit:g}", str(error))
        return

    worst = max(errors, key=lambda entry: abs(entry[0]))
    mean = sum(entry[0] for entry in errors) / len(errors)
    mean_absolute = sum(abs(entry[0]) for entry in errors) / len(errors)
    outside = sum(1 for entry in errors if abs(entry[0]) > RC_PATH_LIMIT_PCT)
    figures.add(f"{prefix}_worst_error_pct", worst[0], f"{RC_PATH_LIMIT_PCT:g}", abs(worst[0]) <= RC_PATH_LIMIT_PCT)
    figures.add(f"{prefix}_mean_error_pct", mean, f"{RC_MEAN_LIMIT_PCT:g}", abs(mean) <= RC_MEAN_LIMIT_PCT)
    figures.add(f"{prefix}_mean_abs_error_pct", mean_absolute, "-", True)
    figures.add(f"{prefix}_paths_outside", float(outside), "0", outside == 0)
    figures.note(f"  ten worst of {len(errors)} paths, {args.estimate} estimate against extraction:")
    for error, extracted, estimated, endpoint, startpoint in sorted(errors, key=lambda entry: -abs(entry[0]))[:10]:
        figures.note(f"  {error:+7.2f}%  {extracted:7.1f} -> {estimated:7.1f} ps  {startpoint} -> {endpoint}")


# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

def check_utilization(figures, out):
    path = out / "utilization.rpt"
    target = f"{UTILIZATION_TARGET_PCT:g}+-{UTILIZATION_TOLERANCE:g}"
    try:
        table = {row[1]: row for row in rows(path, "area")}
        for stage in ("start", "final"):
            if stage not in table or len(table[stage]) != 9:
                raise ValueError(f"no {stage} line in {path}")
        values = {}
        for stage in ("start", "final"):
            row = table[stage]
            cells, macros, core = (number(row[index], f"{stage} column {index}") for index in (4, 5, 6))
            values[stage] = 100.0 * (cells + macros) / core
        unplaced = int(table["final"][3])
    except (OSError, ValueError) as error:
        figures.fail("utilization_start_pct", target, str(error))
        figures.fail("utilization_final_pct", "-", str(error))
        return
    figures.add("utilization_start_pct", values["start"], target,
                abs(values["start"] - UTILIZATION_TARGET_PCT) <= UTILIZATION_TOLERANCE)
    figures.add("utilization_final_pct", values["final"], "-", unplaced == 0)
    if unplaced:
        figures.note(f"utilization_final_pct: {unplaced} cells are not placed")


# ----------------------------------------------------------------------
# Stage margin
# ----------------------------------------------------------------------

def stage_margins(path):
    """setup_margin and hold_margin of the stage, from the margins file."""
    text = pathlib.Path(path).read_text()
    margins = {}
    for side in ("setup", "hold"):
        found = re.search(r"array\s+set\s+" + side + r"_margin\s*\{([^}]*)\}", text)
        if not found:
            raise ValueError(f"no {side}_margin array in {path}")
        entries = found.group(1).split()
        table = dict(zip(entries[0::2], entries[1::2]))
        if len(entries) % 2 or MARGIN_STAGE not in table:
            raise ValueError(f"no {side}_margin({MARGIN_STAGE}) in {path}")
        margins[side] = number(table[MARGIN_STAGE], f"{side}_margin({MARGIN_STAGE})")
    return margins


STAGE_LINE = re.compile(r"^(\S+)\s+setup ss\s+(\S+) ps\s+hold ff\s+(\S+) ps\s*$")


def route_slacks(args, corner):
    """Worst slack by clock of the routed block before its ECO stage."""
    path = args.out / f"route_{corner}.rpt"
    if header(path, "corner") != [corner]:
        raise ValueError(f"{path} is not of corner {corner}")
    database = header(path, "database")
    if len(database) != 1 or os.path.realpath(database[0]) != os.path.realpath(args.route_odb):
        raise ValueError(f"{path} timed {' '.join(database)}, not {args.route_odb}")
    parasitics = header(path, "parasitics")
    if len(parasitics) != 2 or parasitics[0] != "spef" \
            or os.path.realpath(parasitics[1]) != os.path.realpath(args.route_spef):
        raise ValueError(f"{path} was timed with {' '.join(parasitics)}, not with {args.route_spef}")
    slacks = {}
    for row in rows(path, "slack"):
        if len(row) == 4 and row[3] != "-":
            slacks[(row[1], row[2])] = number(row[3], f"slack {row[1]} {row[2]} in {path}")
    return slacks


def check_margins(figures, args):
    window = f"0..{MARGIN_WINDOW_PS:g}"
    try:
        margins = stage_margins(args.margins)
        stage = {}
        for line in pathlib.Path(args.cts_report).read_text().splitlines():
            found = STAGE_LINE.match(line)
            if found:
                stage[(found.group(1), "setup")] = number(found.group(2), f"{found.group(1)} setup in {args.cts_report}")
                stage[(found.group(1), "hold")] = number(found.group(3), f"{found.group(1)} hold in {args.cts_report}")
    except (OSError, ValueError) as error:
        for side in MARGIN_CORNERS:
            figures.fail(f"margin_{side}_ps", window, str(error))
        return

    # The design's worst slack is judged, over both clocks. Post-CTS slack
    # less its margin may be pessimistic by the window, never optimistic.
    for side, corner in MARGIN_CORNERS.items():
        name = f"margin_{side}_ps"
        absent = [clock for clock in ("clk", "hclk") if (clock, side) not in stage]
        if absent:
            figures.fail(name, window, f"no {' '.join(absent)} line in {args.cts_report}")
            continue
        try:
            slacks = route_slacks(args, corner)
        except (OSError, ValueError) as error:
            figures.fail(name, window, str(error))
            continue
        absent = [clock for clock in ("clk", "hclk") if (clock, side) not in slacks]
        if absent:
            figures.fail(name, window, f"no {side} slack of {' '.join(absent)} at {corner} before the ECO stage")
            continue
        for clock in ("clk", "hclk"):
            predicted = stage[(clock, side)] - margins[side]
            figures.note(f"  {clock:5s} {side:5s} post-CTS {stage[(clock, side)]:7.1f} less {margins[side]:4.1f} = "
                         f"{predicted:7.1f} ps, routed before the ECO stage at {corner} {slacks[(clock, side)]:7.1f} ps")
        predicted = min(stage[(clock, side)] for clock in ("clk", "hclk")) - margins[side]
        extracted = min(slacks[(clock, side)] for clock in ("clk", "hclk"))
        difference = extracted - predicted
        figures.add(name, difference, window, 0.0 <= difference <= MARGIN_WINDOW_PS)


# ----------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------

def check_slvt(figures, out):
    path = out / "vt_share.rpt"
    try:
        found = rows(path, "FIGURE")
        if len(found) != 1 or len(found[0]) != 3 or found[0][1] != "slvt_share":
            raise ValueError(f"no slvt_share figure in {path}")
        share = number(found[0][2], "slvt_share")
    except (OSError, ValueError) as error:
        figures.fail("slvt_share", f"{SLVT_LIMIT:g}", str(error))
        return
    figures.add("slvt_share", share, f"{SLVT_LIMIT:g}", share <= SLVT_LIMIT)


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--pnr", default="build/pnr", type=pathlib.Path)
    parser.add_argument("--odb", type=pathlib.Path, help="routed database (default PNR/final.odb)")
    parser.add_argument("--start", type=pathlib.Path, help="start database (default PNR/3_scan_swap.odb)")
    parser.add_argument("--spef", help="extracted parasitics (default PNR/final.spef)")
    parser.add_argument("--route-odb", type=pathlib.Path,
                        help="routed database before the ECO stage (default PNR/8_route.odb)")
    parser.add_argument("--route-spef", help="its extraction by the ECO stage (default PNR/8_route.spef)")
    parser.add_argument("--estimate", default="global_routing", choices=("global_routing", "placement"))
    parser.add_argument("--cts-report", type=pathlib.Path, help="default PNR/reports/cts.rpt")
    parser.add_argument("--margins", default="flow/margins.tcl", type=pathlib.Path)
    parser.add_argument("--platform", default="build/tech/platform.tcl", type=pathlib.Path)
    parser.add_argument("--kinds", type=pathlib.Path, help="cell kinds (default cell_kinds.txt beside PLATFORM)")
    parser.add_argument("--sdc", default="constraints/func.sdc", type=pathlib.Path)
    parser.add_argument("--out", default="build/checks", type=pathlib.Path)
    parser.add_argument("--pending", default="signoff/pending", type=pathlib.Path,
                        help="pending list whose own rows make a missed figure OPEN")
    parser.add_argument("--threads", default=3, type=int, help="threads of each tool session")
    parser.add_argument("--evaluate-only", action="store_true", help="judge the reports in OUT again")
    parser.add_argument("--steps", default=",".join(STEPS),
                        help="measurements to run again, of " + ",".join(STEPS) + "; the rest are judged as they stand")
    args = parser.parse_args()
    args.steps = [step for step in args.steps.split(",") if step]
    unknown = [step for step in args.steps if step not in STEPS]
    if unknown:
        parser.error(f"unknown steps {', '.join(unknown)}")
    os.chdir(ROOT)
    args.odb = args.odb or args.pnr / "final.odb"
    args.start = args.start or args.pnr / "3_scan_swap.odb"
    args.spef = args.spef or str(args.pnr / "final.spef")
    args.route_odb = args.route_odb or args.pnr / "8_route.odb"
    args.route_spef = args.route_spef or str(args.pnr / "8_route.spef")
    args.cts_report = args.cts_report or args.pnr / "reports" / "cts.rpt"
    args.kinds = args.kinds or args.platform.parent / "cell_kinds.txt"
    args.out.mkdir(parents=True, exist_ok=True)
    args.corners = corners(args.platform)

    seconds, exits = ({}, {}) if args.evaluate_only else measure(args, args.out)

    figures = Figures()
    checks = [
        ("clocks", lambda: check_clocks(figures, args.out, args)),
        ("parasitics", lambda: check_parasitics(figures, args.out, args)),
        ("rc_correlation", lambda: check_correlation(figures, args.out, args)),
        ("utilization", lambda: check_utilization(figures, args.out)),
        ("slvt_share", lambda: check_slvt(figures, args.out)),
    ]
    for name, check in checks:
        try:
            check()
        except Exception as error:  # a crash of a check is a failed figure
            figures.fail(f"{name}_check", "-", f"{type(error).__name__}: {error}")
    try:
        check_margins(figures, args)
    except Exception as error:
        figures.fail("margin_check", "-", f"{type(error).__name__}: {error}")

    # A tool that stopped with an error fails, whatever its report says
    for name, code in exits.items():
        if code != 0:
            figures.fail(f"run_{name}", "0", f"{name} ended with exit {code}")

    for name, value in seconds.items():
        figures.note(f"  {name:15s} {value:6.0f} s")

    try:
        pending = read_pending(args.pending)
    except Exception as error:
        pending = {}
        figures.fail("pending_list", "-", f"{type(error).__name__}: {error}")
    for key, reason in pending.items():
        figures.note(f"pending {key}: {reason}")

    summary = args.out / "own_checks.txt"
    lines = list(figures.lines(pending))
    summary.write_text("\n".join(lines) + "\n")
    (args.out / "own_checks.log").write_text("\n".join(figures.notes) + "\n")
    print("\n".join(lines))
    failed = sum(1 for line in lines if line.endswith(" FAIL"))
    opened = sum(1 for line in lines if line.endswith(" OPEN"))
    print(f"own_checks: {len(lines) - failed - opened} passed, {opened} open, {failed} failed, summary in {summary}")
    return 1 if failed or not lines else 0


if __name__ == "__main__":
    sys.exit(main())
