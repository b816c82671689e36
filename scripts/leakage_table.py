#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KINDS = ("logic", "hold", "register", "gate", "clock")
BINS = ((None, 30.0, "below +30"), (30.0, 60.0, "+30 to +60"), (60.0, 100.0, "+60 to +100"), (100.0, None, "above +100"))
CELL_COLUMNS = ("instance", "kind", "before", "after", "slack_before_ps", "slack_after_ps", "tt_before_nw",
                "tt_after_nw", "tt_rvt_nw", "ss_before_nw", "ss_after_nw", "ss_rvt_nw")


def fail(message):
    sys.exit(f"leakage table: FAIL {message}")


def pairs(values, what):
    found = {}
    for value in values or []:
        level, separator, path = value.partition("=")
        if not separator:
            fail(f"{what} {value} is not LEVEL=PATH")
        found[level] = path
    return found


def read_cells(path):
    try:
        with open(path) as source:
            reader = csv.DictReader(source, delimiter="\t")
            if tuple(reader.fieldnames or ()) != CELL_COLUMNS:
                fail(f"{path}: columns {reader.fieldnames}")
            rows = []
            for number, row in enumerate(reader, 2):
                if None in row or row["kind"] not in KINDS or row["before"] not in FLAVOURS \
                        or row["after"] not in FLAVOURS:
                    fail(f"{path}:{number}: unread line")
                for column in CELL_COLUMNS[4:]:
                    row[column] = float(row[column])
                rows.append(row)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    if not rows:
        fail(f"{path}: no cells")
    return rows


# standard-cell leakage by flavour and the macros' apart, in uW, from a sign-off power table
def read_signoff(path):
    totals = defaultdict(float)
    try:
        with open(path) as source:
            reader = csv.DictReader(source, delimiter="\t")
            if not {"cell", "leakage_w"} <= set(reader.fieldnames or ()):
                fail(f"{path}: columns {reader.fieldnames}")
            for number, row in enumerate(reader, 2):
                cell, leakage = row["cell"], float(row["leakage_w"]) * 1e6
                if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
                    continue
                flavour = cell.rsplit("_", 1)[-1] if "_ASAP7_75t_" in cell else None
                totals[FLAVOURS.get(flavour, "macros")] += leakage
    except (OSError, ValueError, TypeError) as error:
        fail(f"{path}: {error}")
    if not totals:
        fail(f"{path}: no instances")
    return totals


def slack_bin(slack):
    for low, high, name in BINS:
        if (low is None or slack >= low) and (high is None or slack < high):
            return name


def table(header, rows):
    widths = [max(len(str(line[index])) for line in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)) for line in rows]
    return "\n".join(lines + [rule, ""])


def percent(before, after):
    return f"{100.0 * (before - after) / before:.1f}%" if before else "-"


def report(level, cells, signoff_before, signoff_after):
    print(f"{level}\n{'-' * len(level)}\n")
    if signoff_before or signoff_after:
        rows = []
        for flavour in ("RVT", "LVT", "SLVT", "standard cells", "macros"):
            figures = []
            for totals in (signoff_before, signoff_after):
                if totals is None:
                    figures.append("-")
                elif flavour == "standard cells":
                    figures.append(f"{sum(totals[name] for name in ('RVT', 'LVT', 'SLVT')):.3f}")
                else:
                    figures.append(f"{totals[flavour]:.3f}")
            rows.append([flavour] + figures)
        print("Sign-off's leakage at TT on the workload, uW:\n")
        print(table(["flavour", "before", "after"], rows))

    rows = []
    for corner in ("tt", "ss"):
        for flavour in list(FLAVOURS.values()) + ["all"]:
            chosen = [row for row in cells if flavour == "all" or FLAVOURS[row["before"]] == flavour]
            before = sum(row[f"{corner}_before_nw"] for row in chosen) / 1000
            after = sum(row[f"{corner}_after_nw"] for row in chosen) / 1000
            floor = sum(row[f"{corner}_rvt_nw"] for row in chosen) / 1000
            rows.append([corner.upper(), flavour, len(chosen), f"{before:.3f}", f"{after:.3f}", percent(before, after),
                         f"{floor:.3f}", percent(before, floor)])
    print("Standard-cell leakage by flavour before the swaps, uW (floor: every cell with +30 ps in RVT):\n")
    print(table(["corner", "flavour", "cells", "before", "after", "cut", "floor", "cut"], rows))

    rows = []
    for kind in KINDS:
        for flavour in FLAVOURS:
            chosen = [row for row in cells if row["kind"] == kind and row["before"] == flavour]
            if not chosen:
                continue
            counts = [sum(1 for row in chosen if slack_bin(row["slack_before_ps"]) == name) for _, _, name in BINS]
            leakage = sum(row["tt_before_nw"] for row in chosen) / 1000
            rows.append([kind, FLAVOURS[flavour], len(chosen)] + counts + [f"{leakage:.3f}"])
    print("Cells by kind and flavour, by the worst setup slack through them at SS before the swaps:\n")
    print(table(["kind", "flavour", "cells"] + [name for _, _, name in BINS] + ["TT uW"], rows))

    swaps = defaultdict(int)
    for row in cells:
        if row["before"] != row["after"]:
            swaps[(FLAVOURS[row["before"]], FLAVOURS[row["after"]])] += 1
    rows = [[before, after, count] for (before, after), count in sorted(swaps.items())]
    print("Cells swapped:\n")
    print(table(["from", "to", "cells"], rows or [["-", "-", 0]]))


def main():
    parser = argparse.ArgumentParser(description="leakage by flavour, slack and kind, before and after the swaps")
    parser.add_argument("--cells", action="append", required=True, help="LEVEL=cells.tsv of the leakage stage")
    parser.add_argument("--signoff-before", action="append", help="LEVEL=instances.tsv of sign-off's power check")
    parser.add_argument("--signoff-after", action="append", help="LEVEL=instances.tsv of sign-off's power check")
    arguments = parser.parse_args()
    cells = pairs(arguments.cells, "--cells")
    before = pairs(arguments.signoff_before, "--signoff-before")
    after = pairs(arguments.signoff_after, "--signoff-after")
    for level in list(before) + list(after):
        if level not in cells:
            fail(f"sign-off table of {level} without its cells")
    for level, path in cells.items():
        report(level, read_cells(path), read_signoff(before[level]) if level in before else None,
               read_signoff(after[level]) if level in after else None)


if __name__ == "__main__":
    main()
