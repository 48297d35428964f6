#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hashstamp.py
# Content stamp that changes only with its inputs
# ----------------------------------------------------------------------
"""Write a SHA-256 of the named files and strings to STAMP, but touch STAMP
only when that digest changes, so make redoes a stage on a change of
content and never on a new checkout's dates alone.

usage: hashstamp.py STAMP ITEM...   (ITEM is a file, a folder or =TEXT)
"""

import hashlib
import pathlib
import sys


def digest(items):
    total = hashlib.sha256()
    for item in items:
        if item.startswith("="):
            total.update(b"T" + item[1:].encode() + b"\0")
            continue
        path = pathlib.Path(item)
        if path.is_dir():
            files = sorted(p for p in path.rglob("*") if p.is_file())
        elif path.is_file():
            files = [path]
        else:
            sys.exit(f"hashstamp: missing input {item}")
        for file in files:
            total.update(b"F" + str(file).encode() + b"\0")
            total.update(hashlib.sha256(file.read_bytes()).digest())
    return total.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stamp = pathlib.Path(sys.argv[1])
    value = digest(sys.argv[2:]) + "\n"
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)


if __name__ == "__main__":
    main()
