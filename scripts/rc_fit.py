# ----------------------------------------------------------------------
# rc_fit.py
# RC table fitted to OpenRCX and calibrated on path delay
# ----------------------------------------------------------------------

"""usage: openroad -python -exit -no_init scripts/rc_fit.py --odb ODB --spef SPEF --platform TCL --sdc SDC
          --run NAME --table OUT --calibration DIR [--nets OUT] [--threads N] [--parallel N]"""

import argparse
import collections
import itertools
import os
import re
import subprocess
import sys
import tempfile

import numpy
import odb
import openroad

SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
CUT_LAYERS    = [f"V{level}" for level in range(1, 8)]
GRID_LAYERS   = ["M8", "M9"]
GRID_VIAS     = ["V8"]
PLATFORM_VIAS = {"V1": 1.72e-02, "V2": 1.72e-02, "V3": 1.72e-02, "V4": 1.18e-02,
                 "V5": 1.18e-02, "V6": 8.20e-03, "V7": 8.20e-03, "V8": 6.30e-03}
MINIMUM_NET   = 1.0      # um, shorter nets carry only pin access

# Path calibration: resistance per layer group and one capacitance factor,
# each tried once at its step, then searched on a linear model per path
GROUPS        = {"M2-M3": ("M2", "M3"), "M4-M5": ("M4", "M5"), "M6-M7": ("M6", "M7")}
FACTORS       = [f"R {group}" for group in GROUPS] + ["C M2-M7"]
STEPS         = numpy.array([1.4, 1.4, 1.4, 0.9])
SEARCH        = [numpy.arange(1.0, 1.601, 0.025)] * len(GROUPS) + [numpy.arange(0.85, 1.051, 0.025)]
PATHS         = 1000
PATH_LIMIT    = 5.0      # %, each path
MEAN_LIMIT    = 2.0      # %, mean of the paths
EVALUATION_THREADS = 2


# ----------------------------------------------------------------------
# Routed wire of each net
# ----------------------------------------------------------------------

# Clock wire of the placement estimate, kohm and fF per um, calibrated on
# insertion delay (run r2: cts_insertion.rpt against the extracted clock report)
CLOCK_WIRE               = (1.93005e-02, 1.71593e-01)
CLOCK_WIRE_ESTIMATE_PS   = 348.8
CLOCK_WIRE_EXTRACTED_PS  = 339.0


def routed_wires(block):
    """Length per metal layer (um) and via count per cut layer of every routed net."""
    dbu = block.getDbUnitsPerMicron()
    nets = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        length = collections.Counter()
        vias = collections.Counter()
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            x, y = path.point.getX(), path.point.getY()
            layer = path.layer
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    level = min(layer.getRoutingLevel(), shape.layer.getRoutingLevel())
                    vias[f"V{level}"] += 1
                else:
                    length[shape.layer.getName()] += abs(shape.point.getX() - x) + abs(shape.point.getY() - y)
                x, y = shape.point.getX(), shape.point.getY()
                layer = shape.layer
        nets[net.getName()] = {
            "clock":  net.getSigType() == "CLOCK",
            "length": {name: value / dbu for name, value in length.items()},
            "vias":   dict(vias),
        }
    return nets


# ----------------------------------------------------------------------
# SPEF totals
# ----------------------------------------------------------------------

def spef_totals(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    units = {"C": 1.0, "R": 1.0}
    scale = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                field = line.split()
                units[field[0][1]] = float(field[1]) * scale[field[2].upper()]
            elif line.startswith("*D_NET"):
                field = line.split()
                name = names.get(field[1], field[1])
                net = [float(field[2]) * units["C"], 0.0]
                totals[name.replace("\\", "")] = net
                section = None
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "RES":
                field = line.split()
                if len(field) == 4:
                    net[1] += float(field[3]) * units["R"]
            elif net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split()
                names[key] = name
    return totals


# ----------------------------------------------------------------------
# Extraction rules
# ----------------------------------------------------------------------

def rule_resistance(path, layers):
    """Resistance (kohm/um) of the narrowest wire of each layer in the OpenRCX rules."""
    found = {}
    with open(path) as rules:
        lines = rules.read().splitlines()
    for index, line in enumerate(lines):
        heading = re.match(r"^Metal (\d+) RESOVER 0\s*$", line)
        if heading and f"M{heading.group(1)}" in layers:
            found[f"M{heading.group(1)}"] = float(lines[index + 2].split()[3])
    if set(found) != set(layers):
        sys.exit(f"rc_fit: no resistance for {sorted(set(layers) - set(found))} in {path}")
    return found


# ----------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------

def steiner_lengths(design, spef_file):
    """Steiner length (um) of every net, from a placement estimate at 1 fF/um."""
    design.evalTclString("set_wire_rc -signal -resistance 1 -capacitance 1")
    design.evalTclString("set_wire_rc -clock  -resistance 1 -capacitance 1")
    design.evalTclString(f"estimate_parasitics -placement -spef_file {spef_file}")
    return {name: capacitance for name, (capacitance, resistance) in spef_totals(spef_file).items()}


# ----------------------------------------------------------------------
# Least squares
# ----------------------------------------------------------------------

def fit(matrix, target):
    """Non-negative least squares by elimination; coefficients and their standard errors."""
    free = list(range(matrix.shape[1]))
    while True:
        solution, _, _, _ = numpy.linalg.lstsq(matrix[:, free], target, rcond=None)
        if (solution >= 0).all() or not free:
            break
        free.pop(int(numpy.argmin(solution)))
    coefficients = numpy.zeros(matrix.shape[1])
    errors = numpy.full(matrix.shape[1], numpy.nan)
    coefficients[free] = solution
    residual = target - matrix @ coefficients
    dof = max(1, len(target) - len(free))
    covariance = numpy.linalg.pinv(matrix[:, free].T @ matrix[:, free]) * (residual @ residual) / dof
    errors[free] = numpy.sqrt(numpy.diag(covariance))
    return coefficients, errors


def spread(predicted, target):
    """Relative error of per-net totals: ratio of sums, rms and 95th percentile (%)."""
    relative = 100.0 * (predicted - target) / target
    return (100.0 * (predicted.sum() / target.sum() - 1.0), float(numpy.sqrt(numpy.mean(relative ** 2))),
            float(numpy.percentile(numpy.abs(relative), 95)))


# ----------------------------------------------------------------------
# Path calibration
# ----------------------------------------------------------------------

def scaled(layer_r, layer_c, factors):
    """Layer resistance and capacitance with the calibration factors applied."""
    resistance = dict(layer_r)
    capacitance = {layer: factors[-1] * value for layer, value in layer_c.items()}
    for factor, layers in zip(factors, GROUPS.values()):
        for layer in layers:
            if layer in resistance:
                resistance[layer] = factor * resistance[layer]
    return resistance, capacitance


def figures(errors):
    """Paths outside the limit, worst error and mean error (%) of per-path errors."""
    worst = errors[numpy.argmax(numpy.abs(errors))]
    return int((numpy.abs(errors) > PATH_LIMIT).sum()), float(worst), float(errors.mean())


def rank(entry):
    """Order of preference: mean within its limit, fewest paths outside, smallest worst error."""
    outside, worst, mean = entry
    return (abs(mean) > MEAN_LIMIT, outside, abs(worst))


def correlate(candidates, args, write_table, directory):
    """Per-path delay error (%) of the own check's correlation for each candidate factor set."""
    environment = {**os.environ, "THREADS": str(EVALUATION_THREADS), "PLATFORM_TCL": args.platform,
                   "FUNC_SDC": args.sdc, "CHECK_ODB": args.odb, "CHECK_PARASITICS": args.spef,
                   "CHECK_ESTIMATE": "global_routing", "CHECK_ENDPOINTS": str(PATHS)}
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rc_correlation.tcl")
    results = []
    for first in range(0, len(candidates), args.parallel):
        running = []
        for factors in candidates[first:first + args.parallel]:
            name = "_".join(f"{factor:.3f}" for factor in factors)
            table = os.path.join(directory, f"table_{name}.tcl")
            report = os.path.join(directory, f"correlation_{name}.rpt")
            write_table(table, factors, None)
            if os.path.exists(report):
                os.remove(report)
            with open(os.path.join(directory, f"correlation_{name}.log"), "w") as log:
                process = subprocess.Popen([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", script],
                                           env={**environment, "CHECK_RC_TABLE": table, "CHECK_REPORT": report},
                                           stdout=log, stderr=subprocess.STDOUT)
            running.append((process, report))
        for process, report in running:
            if process.wait() != 0 or not os.path.isfile(report):
                sys.exit(f"rc_fit: correlation failed, see {report[:-4]}.log")
            with open(report) as text:
                rows = [line.split() for line in text if line.startswith("path ")]
            if len(rows) != PATHS:
                sys.exit(f"rc_fit: {report} holds {len(rows)} paths, not {PATHS}")
            results.append(([(row[6], row[7]) for row in rows], numpy.array([float(row[5]) for row in rows])))
    return results


def search(model):
    """Best point of the search grid on a per-path error model."""
    best = None
    grid = numpy.array(list(itertools.product(*SEARCH)))
    for first in range(0, len(grid), 4096):
        points = grid[first:first + 4096]
        errors = model(points)
        outside = (numpy.abs(errors) > PATH_LIMIT).sum(axis=1)
        worst = numpy.abs(errors).max(axis=1)
        mean = errors.mean(axis=1)
        keys = numpy.lexsort((worst, outside, numpy.abs(mean) > MEAN_LIMIT))
        candidate = keys[0]
        entry = (bool(abs(mean[candidate]) > MEAN_LIMIT), int(outside[candidate]), float(worst[candidate]))
        if best is None or entry < best[0]:
            best = (entry, tuple(round(float(value), 3) for value in points[candidate]))
    return best[1]


def calibrate(args, write_table):
    """Calibration factors chosen on the own check's correlation; the evaluated candidates."""
    directory = args.calibration
    os.makedirs(directory, exist_ok=True)
    base = (1.0,) * len(FACTORS)
    trials = [base] + [tuple(STEPS[index] if other == index else 1.0 for other in range(len(FACTORS)))
                       for index in range(len(FACTORS))]
    measured = correlate(trials, args, write_table, directory)
    paths = measured[0][0]
    if any(found != paths for found, _ in measured):
        sys.exit("rc_fit: the correlation runs timed different paths")
    evaluated = [(factors, errors, "trial") for factors, (_, errors) in zip(trials, measured)]

    # Linear model of each path about the base table
    baseline = measured[0][1]
    slopes = numpy.array([(errors - baseline) / (STEPS[index] - 1.0)
                          for index, (_, errors) in enumerate(measured[1:])])
    offset = numpy.zeros(len(paths))
    for step in ("search", "refined"):
        chosen = search(lambda points: baseline + offset + (points - 1.0) @ slopes)
        if any(chosen == factors for factors, _, _ in evaluated):
            break
        found, errors = correlate([chosen], args, write_table, directory)[0]
        if found != paths:
            sys.exit("rc_fit: the correlation runs timed different paths")
        evaluated.append((chosen, errors, step))

        # The refinement keeps the slopes and moves the model onto the measured point
        offset = errors - (baseline + (numpy.array(chosen) - 1.0) @ slopes)
    best = min(evaluated, key=lambda entry: rank(figures(entry[1])))
    return best[0], [(factors, figures(errors), step) for factors, errors, step in evaluated]


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def table_text(args, base, factors, calibration):
    """Text of the Tcl table; the calibration history goes into its header when given."""
    layer_r, layer_c = scaled(base["layer_r"], base["layer_c"], factors)
    lines = []
    lines.append("# " + "-" * 70)
    lines.append("# rc_table.tcl")
    lines.append("# RC table fitted to OpenRCX, generated")
    lines.append("# " + "-" * 70)
    lines.append("")
    lines.append("# Generated by scripts/rc_fit.py (make rc-fit): do not edit.")
    lines.append(f"# Run {args.run}, routed database {args.odb}")
    lines.append(f"# and its extraction {args.spef}.")
    lines.append("# Units are the Liberty's: kohm and fF per um, kohm per cut.")
    lines.append("")
    lines.append("# The table is made in two steps. The base is a least squares fit on the")
    lines.append(f"# totals of {base['nets']} routed nets, capacitance from the wire length per layer,")
    lines.append("# resistance from the length per layer and the vias per cut. The calibration")
    lines.append("# then scales the base on the delay of the worst setup paths, because the")
    lines.append("# global-routing estimate misses the resistance of the routed trees to their")
    lines.append("# far sinks.")
    lines.append("")
    lines.append("# Net totals of the base, fitted against extracted: sum, rms and 95th percentile error")
    lines.append(f"#   capacitance  {base['total_c'][0]:+6.2f}%  {base['total_c'][1]:6.2f}%  {base['total_c'][2]:6.2f}%")
    lines.append(f"#   resistance   {base['total_r'][0]:+6.2f}%  {base['total_r'][1]:6.2f}%  {base['total_r'][2]:6.2f}%")
    if calibration:
        lines.append("")
        lines.append("# " + "-" * 70)
        lines.append("# Path calibration")
        lines.append("# " + "-" * 70)
        lines.append("")
        lines.append(f"# Data path delay of the {PATHS} worst setup endpoints at ss, global-routing")
        lines.append("# estimate against the extraction, timed by scripts/rc_correlation.tcl. Each")
        lines.append("# factor is tried once on its own, then a grid is searched on a linear model")
        lines.append("# of each path, the best point is timed, and the model is moved onto that")
        lines.append("# point for one refined search. The choice goes first by a mean within")
        lines.append(f"# {MEAN_LIMIT:g}%, then by the fewest paths outside {PATH_LIMIT:g}%, then by the worst path.")
        lines.append("# Resistance factors stay at 1 or above, since the estimate can only miss wire.")
        lines.append(f"# The grid spans R {SEARCH[0][0]:.2f} to {SEARCH[0][-1]:.2f} and C {SEARCH[-1][0]:.2f} to "
                     f"{SEARCH[-1][-1]:.2f} in steps of {SEARCH[0][1] - SEARCH[0][0]:.3f}.")
        lines.append("#")
        lines.append("#   " + "".join(f"{name:>9s}" for name in FACTORS) + "   outside    worst     mean  step")
        for candidate, (outside, worst, mean), step in calibration:
            mark = "  chosen" if candidate == factors else ""
            lines.append("#   " + "".join(f"{value:9.3f}" for value in candidate)
                         + f"  {outside:8d}  {worst:+6.2f}%  {mean:+6.2f}%  {step}{mark}")
    lines.append("")
    lines.append("# " + "-" * 70)
    lines.append("# Routing layers")
    lines.append("# " + "-" * 70)
    lines.append("")
    lines.append("# Per layer: share of the wire, standard error of R and C, the rms")
    lines.append("# capacitance error of the nets with over half their wire on it, and the base")
    for layer, (share, error_r, error_c, count, rms) in base["quality"].items():
        lines.append(f"#   {layer}  wire {share:5.1f}%  R {error_r:5.2f}%  C {error_c:5.2f}%  "
                     f"{count:6d} nets  rms {rms:5.1f}%  base R {base['layer_r'][layer]:.5e}  "
                     f"C {base['layer_c'][layer]:.5e}")
    for layer in base["quality"]:
        lines.append(f"set_layer_rc -layer {layer} -resistance {layer_r[layer]:.5e} "
                     f"-capacitance {layer_c[layer]:.5e}")
    lines.append("")
    lines.append(f"# {', '.join(base['unrouted'])} carry no routed signal wire, so they keep the resistance")
    lines.append("# of the extraction rules and the capacitance of the technology LEF")
    for layer in base["unrouted"]:
        lines.append(f"set_layer_rc -layer {layer} -resistance {base['rules'][layer]:.5e}")
    lines.append("")
    lines.append("# " + "-" * 70)
    lines.append("# Vias")
    lines.append("# " + "-" * 70)
    lines.append("")
    lines.append("# Per cut: vias on routed nets and standard error of R, not calibrated")
    for cut, (count, value, error) in base["via_r"].items():
        lines.append(f"#   {cut}  {count:8d} vias  R {error:6.2f}%")
    for cut, (count, value, error) in base["via_r"].items():
        lines.append(f"set_layer_rc -via {cut} -resistance {value:.5e}")
    lines.append("")
    unused = [cut for cut in list(CUT_LAYERS) + list(GRID_VIAS) if cut not in base["via_r"]]
    lines.append(f"# {', '.join(unused)} join no routed signal wire, so they keep the platform's resistance")
    for cut in unused:
        lines.append(f"set_layer_rc -via {cut} -resistance {PLATFORM_VIAS[cut]:.5e}")
    lines.append("")
    lines.append("# " + "-" * 70)
    lines.append("# Wire estimates before routing")
    lines.append("# " + "-" * 70)
    lines.append("")
    lines.append("# Fitted on the Steiner length of the placement estimate and not calibrated.")
    lines.append("# Per kind: nets, then sum, rms and 95th percentile error of R and of C")
    for kind, (wire_r, wire_c, count, error_r, error_c) in base["wire_rc"].items():
        lines.append(f"#   {kind:6s} {count:6d} nets  R {error_r[0]:+6.2f}% {error_r[1]:6.1f}% {error_r[2]:6.1f}%  "
                     f"C {error_c[0]:+6.2f}% {error_c[1]:6.1f}% {error_c[2]:6.1f}%")
    wire_r, wire_c = base["wire_rc"]["signal"][:2]
    lines.append(f"set_wire_rc -signal -resistance {wire_r:.5e} -capacitance {wire_c:.5e}")
    lines.append("")
    lines.append("# The clock tree stage times each sink's branch, not a net's total, so the")
    lines.append("# clock wire takes the figures that its insertion delay was calibrated on")
    lines.append("# rather than the fit above: with them the clock tree stage of run r2")
    lines.append(f"# estimated {CLOCK_WIRE_ESTIMATE_PS} ps of insertion at ss against {CLOCK_WIRE_EXTRACTED_PS} ps extracted.")
    lines.append(f"set_wire_rc -clock  -resistance {CLOCK_WIRE[0]:.5e} -capacitance {CLOCK_WIRE[1]:.5e}")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fit the RC table to OpenRCX on a routed block")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sdc", required=True, help="constraints of the correlation")
    parser.add_argument("--run", required=True, help="run name written into the header")
    parser.add_argument("--table", required=True, help="generated Tcl table")
    parser.add_argument("--nets", help="per-net data, tab separated")
    parser.add_argument("--calibration", required=True, help="folder of the candidate tables and their correlations")
    parser.add_argument("--threads", default=4, type=int, help="threads of the fit")
    parser.add_argument("--parallel", default=3, type=int, help="correlations at a time, 2 threads each")
    args = parser.parse_args()

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString(f"source {args.platform}")
    design.evalTclString("define_corners ss")
    design.evalTclString("foreach lib $libs_ss { read_liberty -corner ss $lib }")
    design.evalTclString(f"read_db {args.odb}")
    block = design.getBlock()

    wires = routed_wires(block)
    extracted = spef_totals(args.spef)
    with tempfile.TemporaryDirectory() as scratch:
        steiner = steiner_lengths(design, os.path.join(scratch, "steiner.spef"))

    # Nets in all three sources
    names = sorted(name for name, wire in wires.items()
                   if name in extracted and name in steiner and sum(wire["length"].values()) >= MINIMUM_NET
                   and extracted[name][0] > 0 and extracted[name][1] > 0)
    if len(names) < 1000:
        sys.exit(f"rc_fit: only {len(names)} nets found in the database, the SPEF and the estimate")
    for name in names:
        unused = set(wires[name]["length"]) - set(SIGNAL_LAYERS)
        if unused:
            sys.exit(f"rc_fit: net {name} is routed on {sorted(unused)}")

    length = numpy.array([[wires[name]["length"].get(layer, 0.0) for layer in SIGNAL_LAYERS] for name in names])
    vias = numpy.array([[wires[name]["vias"].get(cut, 0) for cut in CUT_LAYERS] for name in names], dtype=float)
    capacitance = numpy.array([extracted[name][0] for name in names])
    resistance = numpy.array([extracted[name][1] for name in names])
    estimate = numpy.array([steiner[name] for name in names])
    clock = numpy.array([wires[name]["clock"] for name in names])

    # Per layer and per cut, over the layers and cuts that carry routed wire
    routed = length.sum(axis=0) > 0
    used = vias.sum(axis=0) > 0
    wire_columns = numpy.hstack([length[:, routed], vias[:, used]])
    fitted_c, error_c = fit(length[:, routed], capacitance)
    fitted_r, error_r = fit(wire_columns, resistance)
    predicted_c = length[:, routed] @ fitted_c
    predicted_r = wire_columns @ fitted_r
    layer_c = dict(zip(numpy.array(SIGNAL_LAYERS)[routed], zip(fitted_c, error_c)))
    layer_r = dict(zip(numpy.array(SIGNAL_LAYERS)[routed], zip(fitted_r, error_r)))
    via_r = dict(zip(numpy.array(CUT_LAYERS)[used], zip(fitted_r[routed.sum():], error_r[routed.sum():])))
    unrouted = [layer for layer in SIGNAL_LAYERS if layer not in layer_r] + GRID_LAYERS
    rules = rule_resistance(design.evalTclString("set rcx_rules"), unrouted)

    # Placement estimate, clock nets apart
    wire_rc = {}
    for kind, chosen in (("signal", ~clock), ("clock", clock)):
        if chosen.sum() < 10:
            sys.exit(f"rc_fit: only {chosen.sum()} {kind} nets to fit the placement estimate")
        column = estimate[chosen][:, None]
        wire_c, _ = fit(column, capacitance[chosen])
        wire_r, _ = fit(column, resistance[chosen])
        wire_rc[kind] = (wire_r[0], wire_c[0], int(chosen.sum()),
                         spread(column @ wire_r, resistance[chosen]), spread(column @ wire_c, capacitance[chosen]))

    if args.nets:
        with open(args.nets, "w") as out:
            out.write("net\tclock\tsteiner_um\tcap_ff\tres_kohm\tfit_cap_ff\tfit_res_kohm\t"
                      + "\t".join(f"{layer}_um" for layer in SIGNAL_LAYERS) + "\t"
                      + "\t".join(CUT_LAYERS) + "\n")
            for index, name in enumerate(names):
                out.write(f"{name}\t{int(clock[index])}\t{estimate[index]:.3f}\t{capacitance[index]:.4f}\t"
                          f"{resistance[index]:.5f}\t{predicted_c[index]:.4f}\t{predicted_r[index]:.5f}\t"
                          + "\t".join(f"{value:.3f}" for value in length[index]) + "\t"
                          + "\t".join(f"{int(value)}" for value in vias[index]) + "\n")

    # Fit quality of each layer over the nets routed mostly on it
    share = length / length.sum(axis=1)[:, None]
    quality = {}
    for index, layer in enumerate(SIGNAL_LAYERS):
        if layer not in layer_c:
            continue
        mostly = share[:, index] > 0.5
        rms = spread(predicted_c[mostly], capacitance[mostly])[1] if mostly.sum() else float("nan")
        quality[layer] = (100.0 * length[:, index].sum() / length.sum(),
                          100.0 * layer_r[layer][1] / max(layer_r[layer][0], 1e-12),
                          100.0 * layer_c[layer][1] / max(layer_c[layer][0], 1e-12), int(mostly.sum()), rms)
    fit_result = {
        "nets":     len(names),
        "total_c":  spread(predicted_c, capacitance),
        "total_r":  spread(predicted_r, resistance),
        "layer_r":  {layer: value for layer, (value, error) in layer_r.items()},
        "layer_c":  {layer: value for layer, (value, error) in layer_c.items()},
        "quality":  quality,
        "unrouted": unrouted,
        "rules":    rules,
        "via_r":    {cut: (int(vias[:, CUT_LAYERS.index(cut)].sum()), value,
                           100.0 * error / max(value, 1e-12)) for cut, (value, error) in via_r.items()},
        "wire_rc":  wire_rc,
    }

    def write_table(path, factors, calibration):
        with open(path, "w") as out:
            out.write(table_text(args, fit_result, factors, calibration))

    factors, calibration = calibrate(args, write_table)
    write_table(args.table, factors, calibration)
    outside, worst, mean = next(entry for candidate, entry, _ in calibration if candidate == factors)
    print(f"rc_fit: {len(names)} nets, factors {' '.join(f'{value:.3f}' for value in factors)}, "
          f"{outside} paths outside {PATH_LIMIT:g}%, worst {worst:+.2f}%, mean {mean:+.2f}%, table in {args.table}")


main()
