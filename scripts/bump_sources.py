#!/usr/bin/env python3
import argparse
import math
import re
from pathlib import Path

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_OFFSETS = (-6.0, -2.0, 2.0, 6.0)


def straps(def_text, net, layer):
    body = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.M | re.S).group(0)
    block = re.search(rf"^\s*- {net}\b.*?;\s*$", body, re.M | re.S)
    if not block:
        raise SystemExit(f"bump_sources: no special net {net}")
    found = []
    for width, x0, y0, x1, y1 in re.findall(
            rf"{layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)", block.group(0)):
        if x1 in ("*", x0):
            found.append((int(x0), int(width), int(y0), int(y1) if y1 != "*" else int(y0)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--origin", nargs=2, type=float, metavar=("X", "Y"),
                        help="a VDD bump's centre from the slice's origin, um (default: the grid centred on the die)")
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    if args.origin:
        origin_x, origin_y = args.origin
        position = f"a VDD bump {origin_x:g} um east and {origin_y:g} um north of the slice's origin"
        command = f" --origin {origin_x:g} {origin_y:g}"
    else:
        origin_x = (width - int(width / BUMP_PITCH) * BUMP_PITCH) / 2
        origin_y = (height - int(height / BUMP_PITCH) * BUMP_PITCH) / 2
        position = "the grid centred on the die"
        command = ""

    # every bump whose centre lies on the die, with the rail of the chip's grid
    first_column = math.ceil(-origin_x / BUMP_PITCH)
    first_row = math.ceil(-origin_y / BUMP_PITCH)
    columns = range(first_column, math.floor((width - origin_x) / BUMP_PITCH) + 1)
    rows = range(first_row, math.floor((height - origin_y) / BUMP_PITCH) + 1)

    print(f"# The chip's bumps, VDD and VSS alternating at {BUMP_PITCH:g} um,")
    print(f"# with {position}.")
    print(f"# Each {PAD_SIZE:g} um pad feeds the M9 straps of its rail under it on the die, at "
          f"{len(POINT_OFFSETS)} points along each.")
    print(f"# Written by scripts/bump_sources.py{command} from the top's final DEF.")
    for index, net in enumerate(("VDD", "VSS")):
        wires = [(x / units, w / units, min(a, b) / units, max(a, b) / units) for x, w, a, b in straps(text, net, "M9")]
        if not wires:
            raise SystemExit(f"bump_sources: {net} has no M9 straps")
        points = []
        for row in rows:
            for column in columns:
                if (row + column) % 2 != index:
                    continue
                x = origin_x + column * BUMP_PITCH
                y = origin_y + row * BUMP_PITCH
                under = [strap for strap in wires if abs(strap[0] - x) <= (PAD_SIZE - strap[1]) / 2]
                if not under:
                    raise SystemExit(f"bump_sources: no {net} strap under the bump at {x:.3f} {y:.3f}")
                # a pad over the die's edge feeds only the straps and points on the die
                for strap_x, _, low, high in sorted(under):
                    for offset in POINT_OFFSETS:
                        if low <= y + offset <= high:
                            points.append(f'["M9", {strap_x:.3f}, {y + offset:.3f}]')
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
