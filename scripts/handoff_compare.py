#!/usr/bin/env python3
"""Compares the worst slack of the hand-off constraints with the project's constraints and,
when given, with the sign-off report.

The timing log holds lines 'handoff MODE CORNER STEP setup PS hold PS', where STEP 'write' is
the session that read the project's constraints and wrote the hand-off ones, and 'read' the
fresh session that read the hand-off constraints alone. Sign-off's worst setup of a mode and
corner is the least of its setup, output_setup and recovery items, and its worst hold the
least of hold, output_hold and removal. Any missing line or item fails the comparison.
"""
import argparse
import json
import re
import sys

SETUP_KINDS = ("setup", "output_setup", "recovery")
HOLD_KINDS = ("hold", "output_hold", "removal")
LINE = re.compile(r"^handoff (\S+) (\S+) (write|read) setup (-?[0-9.]+) hold (-?[0-9.]+)$")


def read_log(path):
    figures = {}
    with open(path) as log:
        for line in log:
            if not line.startswith("handoff "):
                continue
            match = LINE.match(line.strip())
            if not match:
                raise ValueError(f"unparsed line: {line.strip()}")
            mode, corner, step, setup, hold = match.groups()
            figures[(mode, corner, step)] = (float(setup), float(hold))
    return figures


def signoff_figures(path, modes, corners):
    with open(path) as report_file:
        report = json.load(report_file)
    items = {item["name"]: item for item in report["checks"]["slack"]["items"]}
    figures = {}
    for mode in modes:
        for corner in corners:
            sides = []
            for kinds in (SETUP_KINDS, HOLD_KINDS):
                values = []
                for kind in kinds:
                    item = items.get(f"{kind}/{mode}/{corner}")
                    if item is None:
                        continue
                    match = re.match(r"^(-?[0-9.eE+-]+) ns", item.get("text", ""))
                    if not match:
                        raise ValueError(f"unparsed sign-off item {kind}/{mode}/{corner}: {item.get('text')}")
                    values.append(float(match.group(1)) * 1000.0)
                if not values:
                    raise ValueError(f"sign-off report has no {kinds[0]} item for {mode} {corner}")
                sides.append(min(values))
            figures[(mode, corner)] = tuple(sides)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--same-ps", type=float, default=0.5,
                        help="largest difference between the two constraint sets")
    parser.add_argument("--signoff", help="sign-off report.json of the slice")
    parser.add_argument("--signoff-ps", type=float, default=20.0,
                        help="largest difference from sign-off (2%% of the 1,000 ps period)")
    args = parser.parse_args()

    try:
        figures = read_log(args.log)
        signoff = signoff_figures(args.signoff, args.modes, args.corners) if args.signoff else {}
    except (OSError, ValueError, KeyError) as error:
        print(f"handoff comparison: FAIL {error}")
        return 1

    failures = []
    header = "mode     corner  setup project  setup hand-off  hold project  hold hand-off"
    if args.signoff:
        header += "  setup sign-off  hold sign-off"
    print(header)
    for mode in args.modes:
        for corner in args.corners:
            written = figures.get((mode, corner, "write"))
            read = figures.get((mode, corner, "read"))
            if written is None or read is None:
                failures.append(f"{mode} {corner}: no {'write' if written is None else 'read'} session result")
                continue
            row = f"{mode:8} {corner:6} {written[0]:14.1f} {read[0]:15.1f} {written[1]:13.1f} {read[1]:14.1f}"
            for side, name in ((0, "setup"), (1, "hold")):
                if abs(written[side] - read[side]) > args.same_ps:
                    failures.append(f"{mode} {corner}: {name} {read[side]:.1f} ps with the hand-off constraints, "
                                    f"{written[side]:.1f} ps with the project's")
            if args.signoff:
                reference = signoff[(mode, corner)]
                row += f" {reference[0]:15.1f} {reference[1]:14.1f}"
                for side, name in ((0, "setup"), (1, "hold")):
                    if abs(reference[side] - read[side]) > args.signoff_ps:
                        failures.append(f"{mode} {corner}: {name} {read[side]:.1f} ps with the hand-off constraints, "
                                        f"{reference[side]:.1f} ps at sign-off")
            print(row)
    for failure in failures:
        print(f"handoff comparison: FAIL {failure}")
    if failures:
        return 1
    print("handoff comparison: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
