#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

JUDGEMENTS = [(kind, level, rail) for kind, level in (("sum", "slice"), ("share", "reduce_slice"),
                                                       ("share", "reduce_partition")) for rail in ("VDD", "VSS")]
LINE = re.compile(r"(sum|share) (\w+) (VDD|VSS) (\d+\.\d+) (\d+\.\d+) (PASS|FAIL)")


def read_position(folder):
    """the judgements of one position's top step, or the reason it has none"""
    status_file = folder / "status"
    verdict_file = folder / "drop" / "reduce_slice" / "verdict.txt"
    if not status_file.exists():
        return None, "step not run"
    status = status_file.read_text().strip()
    if status not in ("0", "1"):
        return None, f"step ended with status {status}"
    if not verdict_file.exists():
        return None, f"step ended with status {status} and without its figures"
    judged = {}
    for line in verdict_file.read_text().splitlines():
        match = LINE.fullmatch(line)
        if not match:
            return None, f"line not understood in {verdict_file}: {line}"
        kind, level, rail, drop, limit, verdict = match.groups()
        judged[(kind, level, rail)] = (float(drop), float(limit), verdict)
    if sorted(judged) != sorted(JUDGEMENTS):
        return None, f"{verdict_file} lacks {sorted(set(JUDGEMENTS) - set(judged))}"
    failed = any(verdict == "FAIL" for _, _, verdict in judged.values())
    if failed != (status == "1"):
        return None, f"step ended with status {status}, its figures say {'FAIL' if failed else 'PASS'}"
    return judged, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="one folder X_Y a position")
    parser.add_argument("positions", nargs="+")
    parser.add_argument("--settings", type=Path, required=True, help="sign-off settings with the [power] sources")
    parser.add_argument("--table", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    figures = {}
    for position in args.positions:
        judged, reason = read_position(args.folder / position)
        if judged is None:
            failed.append(f"{position} {reason}")
            continue
        figures[position] = judged
    if not figures:
        print(f"ir-loads: FAIL no position has figures ({'; '.join(failed)})")
        return 1

    # the partition's step is shared by every position
    partition = {tuple((key, figure[key][0]) for key in JUDGEMENTS if key[1] == "reduce_partition")
                 for figure in figures.values()}
    if len(partition) != 1:
        failed.append("partition drop differs between positions")
    first = next(iter(figures.values()))
    lines.append("ir-loads: partition drop VDD {:.2f} mV, VSS {:.2f} mV, fed at its own supply pins, so the same "
                 "at every position of the bumps".format(first[("share", "reduce_partition", "VDD")][0],
                                                         first[("share", "reduce_partition", "VSS")][0]))

    # one row a position
    lines.append("")
    lines.append(f"{'VDD bump at (x, y), um':24}{'top VDD mV':>12}{'top VSS mV':>12}{'sum VDD mV':>12}"
                 f"{'sum VSS mV':>12}  verdict")
    for position in args.positions:
        x, y = position.split("_")
        if position not in figures:
            lines.append(f"{f'({x}, {y})':24}{'':>48}  FAIL, no figures")
            continue
        judged = figures[position]
        missed = [" ".join(key) for key, (_, _, verdict) in judged.items() if verdict == "FAIL"]
        if missed:
            failed.append(f"{position} misses {', '.join(missed)}")
        drops = [judged[key][0] for key in (("share", "reduce_slice", "VDD"), ("share", "reduce_slice", "VSS"),
                                            ("sum", "slice", "VDD"), ("sum", "slice", "VSS"))]
        verdict = "FAIL " + ", ".join(missed) if missed else "PASS"
        lines.append(f"{f'({x}, {y})':24}" + "".join(f"{drop:12.2f}" for drop in drops) + f"  {verdict}")
    lines.append("")

    # the worst position by the larger rail's sum
    def worst_sum(position):
        return max(figures[position][("sum", "slice", rail)][0] for rail in ("VDD", "VSS"))
    worst = max(figures, key=worst_sum)
    worst_rail = max(("VDD", "VSS"), key=lambda rail: figures[worst][("sum", "slice", rail)][0])
    limits = {key[:2]: limit for key, (_, limit, _) in first.items()}
    x, y = worst.split("_")
    lines.append(f"ir-loads: worst position {x} {y}, a VDD bump {x} um east and {y} um north of the slice's origin: "
                 f"{worst_rail} {worst_sum(worst):.2f} mV with the partition, limit {limits[('sum', 'slice')]:.2f} mV")

    # sign-off's sources against those of the worst position
    settings_text = args.settings.read_text()
    power = tomllib.loads(settings_text).get("power", {}).get("sources")
    generated = tomllib.loads((args.folder / worst / "inputs" / "reduce_slice.toml").read_text()).get("sources")
    section = re.search(r"^\[power\]\n(.*?)^sources\.VDD", settings_text, re.M | re.S)
    named = re.search(r"--origin (\S+) (\S+)", section.group(1)) if section else None
    if not power or not generated:
        failed.append(f"no sources of both rails in {args.settings} or at the worst position")
    elif not named or (float(named.group(1)), float(named.group(2))) != (float(x), float(y)):
        failed.append(f"the [power] comment of {args.settings} names "
                      f"{'no position' if not named else named.group(1) + ' ' + named.group(2)}, the worst is {x} {y}")
    else:
        for rail in ("VDD", "VSS"):
            if power.get(rail) != generated.get(rail):
                failed.append(f"sources.{rail} of {args.settings} ({len(power.get(rail, []))} points) are not "
                              f"those of the worst position {x} {y} ({len(generated.get(rail, []))} points)")
        if all(power.get(rail) == generated.get(rail) for rail in ("VDD", "VSS")):
            lines.append(f"ir-loads: PASS sign-off's sources are those of the worst position "
                         f"(scripts/bump_sources.py --origin {x} {y})")

    if failed:
        lines.extend(f"ir-loads: FAIL {reason}" for reason in failed)
    else:
        lines.append(f"ir-loads: PASS every one of {len(args.positions)} positions, each rail within "
                     f"{limits[('sum', 'slice')]:.2f} mV with the partition, the top within "
                     f"{limits[('share', 'reduce_slice')]:.2f} mV and the partition within "
                     f"{limits[('share', 'reduce_partition')]:.2f} mV")
    args.table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
