#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hashstamp.py
# Content stamp that changes only with its inputs
# ----------------------------------------------------------------------
"""Write a SHA-256 of the named files and strings to STAMP, but touch STAMP
only when that digest changes, so make redoes a stage on a change of
content and never on a new checkout's dates alone.

The digest takes each item in its place in the list: a file by its content
alone, a folder by the names of its files relative to it and their
content, a string as it is. No path of a named item goes in, so a build
folder that is moved or copied with its dates (cp -a) keeps its stamps and
redoes nothing.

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
            total.update(b"D")
            for file in sorted(p for p in path.rglob("*") if p.is_file()):
                total.update(b"N" + file.relative_to(path).as_posix().encode() + b"\0")
                total.update(hashlib.sha256(file.read_bytes()).digest())
            total.update(b"E")
        elif path.is_file():
            total.update(b"F" + hashlib.sha256(path.read_bytes()).digest())
        else:
            sys.exit(f"hashstamp: missing input {item}")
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
