#!/usr/bin/env python3
# ----------------------------------------------------------------------
# doctor.py
# One value of a report line replaced
# ----------------------------------------------------------------------
"""usage: doctor.py REPORT "FIRST WORDS" COLUMN VALUE

Replaces word COLUMN (from 0) of the first line that begins with FIRST
WORDS, or adds to it where VALUE begins with +, and fails when no line does.
"""

import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    path, prefix, column, value = sys.argv[1], sys.argv[2].split(), int(sys.argv[3]), sys.argv[4]
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        words = line.split()
        if words[:len(prefix)] == prefix and len(words) > column:
            words[column] = f"{float(words[column]) + float(value):g}" if value.startswith("+") else value
            lines[index] = "  ".join(words)
            break
    else:
        sys.exit(f"doctor: no line '{' '.join(prefix)}' in {path}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
