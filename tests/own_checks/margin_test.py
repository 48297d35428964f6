#!/usr/bin/env python3
# ----------------------------------------------------------------------
# margin_test.py
# Stage margin check on made-up reports
# ----------------------------------------------------------------------
"""usage: margin_test.py WORK

Writes made-up stage and routed-block reports to WORK, judges them with the
stage margin check of scripts/own_checks.py and fails unless each verdict is
the one below. The slacks are run r6's: post-CTS hold -2.3 ps, routed block
before its ECO stage -25.5 ps at FF.

  r6 at 1 ps       a clock tree hold margin of 1 ps is 22.2 ps optimistic: FAIL
  met              the same routed slacks with a post-CTS hold of -26.0 ps: PASS
  other SPEF       the routed block's report timed on another SPEF: FAIL
  other database   the report of another database (the final one): FAIL
  no report        no report of the routed block at FF: FAIL
"""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import own_checks  # noqa: E402

MARGINS = """array set setup_margin {
  cts        20
}

array set hold_margin {
  cts        1
}
"""


def write_case(work, name, cts_hold=-2.3, spef="8_route.spef", database="8_route.odb", corners=("ss", "ff")):
    folder = work / name
    folder.mkdir(parents=True, exist_ok=True)
    for path in ("8_route.odb", "8_route.spef", "final.odb", "final.spef"):
        (work / path).touch()
    (folder / "cts.rpt").write_text(f"clk     setup ss    +20.9 ps   hold ff   {cts_hold:+.1f} ps\n"
                                    "hclk    setup ss   +901.2 ps   hold ff    +31.0 ps\n")
    for corner in corners:
        (folder / f"route_{corner}.rpt").write_text(
            f"corner      {corner}\n"
            f"database    {work / database}\n"
            f"parasitics  spef {work / spef}\n"
            "unannotated 0\n"
            "slack       clk    setup      15.3\n"
            "slack       clk    hold      -25.5\n"
            "slack       hclk   setup     842.0\n"
            "slack       hclk   hold        0.2\n")
    return argparse.Namespace(out=folder, margins=work / "margins.tcl", cts_report=folder / "cts.rpt",
                              route_odb=work / "8_route.odb", route_spef=str(work / "8_route.spef"))


def verdict(args):
    figures = own_checks.Figures()
    own_checks.check_margins(figures, args)
    lines = {line.split()[0]: line.split() for line in figures.lines({})}
    return lines.get("margin_hold_ps", ["margin_hold_ps", "-", "-", "none"])


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    work = pathlib.Path(sys.argv[1])
    work.mkdir(parents=True, exist_ok=True)
    (work / "margins.tcl").write_text(MARGINS)
    cases = [
        ("r6 at 1 ps", write_case(work, "r6"), "-22.2", "FAIL"),
        ("met", write_case(work, "met", cts_hold=-26.0), "1.5", "PASS"),
        ("other SPEF", write_case(work, "spef", spef="final.spef"), "-", "FAIL"),
        ("other database", write_case(work, "database", database="final.odb"), "-", "FAIL"),
        ("no report", write_case(work, "absent", corners=("ss",)), "-", "FAIL"),
    ]
    misses = 0
    for case, args, value, wanted in cases:
        found = verdict(args)
        right = found[1] == value and found[-1] == wanted
        misses += not right
        print(f"margin_test: {case:15s} margin_hold_ps {found[1]:>6s} {found[-1]:4s} "
              f"{'as expected' if right else f'WRONG, expected {value} {wanted}'}")
    print(f"margin_test: {len(cases) - misses} of {len(cases)} cases as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
