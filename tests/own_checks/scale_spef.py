#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scale_spef.py
# SPEF copy with wire resistance and capacitance scaled
# ----------------------------------------------------------------------
"""usage: scale_spef.py IN OUT RESISTANCE_FACTOR [CAPACITANCE_FACTOR]"""

import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    factors = {"*RES": float(sys.argv[3]), "*CAP": float(sys.argv[4]) if len(sys.argv) == 5 else 1.0}
    scaled = 0
    section = None
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*") and not words[0][1:].isdigit():
                section = words[0]
            elif section in factors and len(words) in (3, 4) and words[0].isdigit():
                words[-1] = f"{float(words[-1]) * factors[section]:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    if scaled == 0:
        sys.exit(f"scale_spef: no resistor or capacitor in {sys.argv[1]}")
    print(f"scale_spef: {scaled} values, resistance times {factors['*RES']:g}, "
          f"capacitance times {factors['*CAP']:g}, in {sys.argv[2]}")


if __name__ == "__main__":
    main()
