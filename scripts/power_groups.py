#!/usr/bin/env python3
"""Power by group from the sign-off power check's instance tables, before and after a change.

usage: power_groups.py BEFORE_PARTITION BEFORE_TOP AFTER_PARTITION AFTER_TOP

Each argument is an instances.tsv written by the sign-off power check. The slice is the top's
own cells and four partitions. The table is printed in reStructuredText.
"""

import csv
import re
import sys

MEMORY = re.compile(r"^fake(regfile|ram)_")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clock_trunk_|tap_delay_|partition_delay_|bank_feed_buffer_|bank_delay_|gate_delay_|macro_clock_buffer_|memory_clock_buffer_)")
GROUPS = ["memory clock pins", "register clocks", "logic", "leakage"]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]


def groups(path):
    totals = dict.fromkeys(GROUPS, 0.0)
    rows = 0
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in ["instance", "cell"] + COLUMNS):
            sys.exit(f"{path}: not an instance power table")
        for row in reader:
            try:
                internal, switching, leakage, total = (float(row[column]) for column in COLUMNS)
            except (TypeError, ValueError):
                sys.exit(f"{path}: unreadable row {row}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                sys.exit(f"{path}: row {row['instance']} does not add up")
            cell = row["cell"]
            rows += 1
            totals["leakage"] += leakage
            if MEMORY.match(cell):
                # the memories' Liberty views put their internal energy on the clock pins
                totals["memory clock pins"] += internal
                totals["logic"] += switching
            elif CLOCK_TREE.match(row["instance"]) or cell.startswith("ICG"):
                totals["register clocks"] += internal + switching
            elif SEQUENTIAL.match(cell):
                totals["register clocks"] += internal
                totals["logic"] += switching
            else:
                totals["logic"] += internal + switching
    if rows == 0:
        sys.exit(f"{path}: empty table")
    return {name: value * 1e3 for name, value in totals.items()}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    before_partition, before_top, after_partition, after_top = (groups(path) for path in sys.argv[1:])
    lines = []
    header = ("Group, mW", "Partition before", "Partition after", "Slice before", "Slice after")
    rows = []
    for name in GROUPS + ["total"]:
        if name == "total":
            values = [sum(level.values()) for level in (before_partition, after_partition)]
            slices = [sum(top.values()) + 4 * sum(level.values())
                      for top, level in ((before_top, before_partition), (after_top, after_partition))]
        else:
            values = [before_partition[name], after_partition[name]]
            slices = [before_top[name] + 4 * before_partition[name], after_top[name] + 4 * after_partition[name]]
        rows.append((name.capitalize(),) + tuple(f"{value:.2f}" for value in values + slices))
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
