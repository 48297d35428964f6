#!/usr/bin/env python3
# ----------------------------------------------------------------------
# conditions_test.py
# Corner conditions of the hand-off tables against the models
# ----------------------------------------------------------------------
"""usage: conditions_test.py VIEWS DOCUMENT [DOCUMENT ...]

Reads nom_voltage and nom_temperature of each timing model VIEWS/*_CORNER.lib
and fails unless every line of the documents that names a corner's model
(frevo_tnr_CORNER.lib) or the corner list of the set-up table ("Corners")
gives the same voltage and temperature, and unless each document has such a
line for every corner.
"""

import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")
MODEL_LINE = re.compile(r"_(ss|tt|ff)\.lib\S*\s+Timing model at (SS|TT|FF) \(([\d.]+) V, (-?[\d.]+) C\)")
SETUP_LINE = re.compile(r"\b(SS|TT|FF) ([\d.]+) V (-?[\d.]+) C\b")


def model_conditions(views):
    found = {}
    for corner in CORNERS:
        path = next(iter(sorted(views.glob(f"*_{corner}.lib"))), None)
        if path is None:
            sys.exit(f"conditions_test: no model of corner {corner} in {views}")
        text = path.read_text()
        values = []
        for key in ("nom_voltage", "nom_temperature"):
            match = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
            if not match:
                sys.exit(f"conditions_test: {path} gives no {key}")
            values.append(float(match.group(1)))
        found[corner] = tuple(values)
    return found


def document_conditions(path):
    found = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        for match in MODEL_LINE.finditer(line):
            found.append((number, match.group(1), float(match.group(3)), float(match.group(4))))
        if line.startswith("Corners "):
            for match in SETUP_LINE.finditer(line):
                found.append((number, match.group(1).lower(), float(match.group(2)), float(match.group(3))))
    return found


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    models = model_conditions(pathlib.Path(sys.argv[1]))
    wrong = 0
    for name in sys.argv[2:]:
        path = pathlib.Path(name)
        rows = document_conditions(path)
        for corner in CORNERS:
            if not any(row[1] == corner for row in rows):
                print(f"conditions_test: {path} gives no conditions of {corner.upper()}")
                wrong += 1
        for number, corner, voltage, temperature in rows:
            if (voltage, temperature) != models[corner]:
                print(f"conditions_test: {path}:{number}: {corner.upper()} at {voltage:g} V, {temperature:g} C, "
                      f"the model at {models[corner][0]:g} V, {models[corner][1]:g} C")
                wrong += 1
    if wrong:
        sys.exit(f"conditions_test: {wrong} disagreements with the models")
    print(f"conditions_test: {len(sys.argv) - 2} documents give the models' conditions for "
          + ", ".join(f"{corner.upper()} {models[corner][0]:g} V {models[corner][1]:g} C" for corner in CORNERS))


if __name__ == "__main__":
    main()
