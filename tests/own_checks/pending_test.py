#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pending_test.py
# Verdicts of the own checks under the rows of the pending list
# ----------------------------------------------------------------------
"""usage: pending_test.py PENDING WORK

Judges a set of made-up figures, named as scripts/own_checks.py names
them, under the project's pending list PENDING and under copies of it
written to WORK with one thing spoiled, and fails unless each verdict is
the one below:

  as committed     the RC and stage hold margin figures missed under their
                   rows are OPEN
  row taken out    without the row of the worst error, that figure FAILs
  not computed     an RC figure with no value FAILs under its row
  stale row        a row over a figure that passes FAILs
  no reason        a row with a key and no reason fails the pending list
  missing list     a pending list that does not exist fails
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import own_checks  # noqa: E402

WORST = "rc_global_routing_worst_error_pct"
OUTSIDE = "rc_global_routing_paths_outside"
MARGIN = "margin_hold_ps"


def figures(rc_value=9.86):
    made = own_checks.Figures()
    made.add("insertion_clk_ss_register_max_ps", 333.5, 350, True)
    made.add(WORST, rc_value, 5, False)
    made.add(OUTSIDE, 7, 0, False)
    made.add(MARGIN, -22.2, "0..30", False)
    made.add("slvt_share", 0.0677, 0.25, True)
    return made


def verdicts(made, pending):
    return {line.split()[0]: line.split()[-1] for line in made.lines(pending)}


def pending_list(work, name, text):
    path = work / name
    path.write_text(text)
    return own_checks.read_pending(path)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    committed = source.read_text()
    rows = own_checks.read_pending(source)
    misses = []

    def expect(case, found, wanted):
        state = "as expected" if found == wanted else "WRONG"
        print(f"pending_test: {case:14s} {found} ({state})")
        if found != wanted:
            misses.append(case)

    found = verdicts(figures(), rows)
    expect("as committed", (found[WORST], found[OUTSIDE], found[MARGIN], "FAIL" in found.values()),
           ("OPEN", "OPEN", "OPEN", False))

    kept = "".join(line + "\n" for line in committed.splitlines() if not line.startswith(WORST))
    found = verdicts(figures(), pending_list(work, "row_taken_out", kept))
    expect("row taken out", (found[WORST], found[OUTSIDE]), ("FAIL", "OPEN"))

    found = verdicts(figures(rc_value=None), rows)
    expect("not computed", found[WORST], "FAIL")

    stale = pending_list(work, "stale_row", committed + "slvt_share  kept for a later run\n")
    found = verdicts(figures(), stale)
    expect("stale row", found.get("pending_row_slvt_share"), "FAIL")

    try:
        pending_list(work, "no_reason", committed + "slvt_share\n")
        expect("no reason", "read", "error")
    except ValueError:
        expect("no reason", "error", "error")

    try:
        own_checks.read_pending(work / "does_not_exist")
        expect("missing list", "read", "error")
    except FileNotFoundError:
        expect("missing list", "error", "error")

    if misses:
        sys.exit(f"pending_test: {len(misses)} cases wrong: {', '.join(misses)}")
    print("pending_test: 6 cases give the verdict they must")


if __name__ == "__main__":
    main()
