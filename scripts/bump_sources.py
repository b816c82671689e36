#!/usr/bin/env python3
import argparse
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
    args = parser.parse_args()
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    columns = int(width / BUMP_PITCH) + 1
    rows = int(height / BUMP_PITCH) + 1
    first_x = (width - (columns - 1) * BUMP_PITCH) / 2
    first_y = (height - (rows - 1) * BUMP_PITCH) / 2

    for index, net in enumerate(("VDD", "VSS")):
        wires = [(x / units, w / units, min(a, b) / units, max(a, b) / units) for x, w, a, b in straps(text, net, "M9")]
        if not wires:
            raise SystemExit(f"bump_sources: {net} has no M9 straps")
        points = []
        for row in range(rows):
            for column in range(columns):
                if (row + column) % 2 != index:
                    continue
                x = first_x + column * BUMP_PITCH
                y = first_y + row * BUMP_PITCH
                under = [strap for strap in wires if abs(strap[0] - x) <= (PAD_SIZE - strap[1]) / 2]
                if not under:
                    raise SystemExit(f"bump_sources: no {net} strap under the bump at {x:.3f} {y:.3f}")
                for strap_x, _, low, high in sorted(under):
                    for offset in POINT_OFFSETS:
                        if not low <= y + offset <= high:
                            raise SystemExit(f"bump_sources: point {strap_x:.3f} {y + offset:.3f} off its strap")
                        points.append(f'["M9", {strap_x:.3f}, {y + offset:.3f}]')
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
