#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

SLVT_LIMIT = 0.35
HOLD_LIMIT = 0.10
PARTITIONS = 4
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
HOLD_NAME = re.compile(r"hold\d+$")
STAGES = ("synth", "place", "cts", "groute", "route", "eco", "final")


def cell_sizes():
    lef_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    sizes = {}
    for flavour in ("R", "L", "SL"):
        text = (lef_dir / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef").read_text()
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    if not sizes:
        raise SystemExit("FAIL  no cell sizes read from the standard cell LEF")
    return sizes


def read_instances(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not section:
            raise SystemExit(f"FAIL  {path}: no COMPONENTS section")
        instances = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
        if len(instances) != int(section.group(1)):
            raise SystemExit(f"FAIL  {path}: {len(instances)} components read of {section.group(1)}")
        return [(name.replace("\\", ""), master) for name, master in instances]
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire"):
            instances.append((name.lstrip("\\"), master))
    if not instances:
        raise SystemExit(f"FAIL  {path}: no instances read")
    return instances


def measure(path, sizes):
    figures = {"cells": 0, "slvt": 0, "area": 0.0, "hold_cells": 0, "hold_area": 0.0,
               "physical": 0, "macros": {}}
    unknown = set()
    for name, master in read_instances(path):
        if PHYSICAL.match(master):
            figures["physical"] += 1
            continue
        if master not in sizes:
            if master.startswith("fake") or master == "reduce_partition":
                figures["macros"][master] = figures["macros"].get(master, 0) + 1
            else:
                unknown.add(master)
            continue
        figures["cells"] += 1
        figures["area"] += sizes[master]
        figures["slvt"] += master.endswith("_ASAP7_75t_SL")
        if HOLD_NAME.match(name) or master.startswith("HB"):
            figures["hold_cells"] += 1
            figures["hold_area"] += sizes[master]
    if unknown:
        raise SystemExit(f"FAIL  {path}: cells of no known size: {' '.join(sorted(unknown))}")
    return figures


def stage_of(path):
    folder = Path(path).parent.name
    return folder if folder in STAGES else "unknown stage"


failures = []


def judge(label, figures):
    cells = figures["cells"]
    if cells == 0:
        failures.append(label)
        print(f"FAIL  {label}: no standard cells")
        return
    slvt = figures["slvt"] / cells
    hold = figures["hold_area"] / figures["area"]
    slvt_ok = slvt <= SLVT_LIMIT
    hold_ok = hold < HOLD_LIMIT
    print(f"{'ok   ' if slvt_ok else 'FAIL '} {label}: SLVT {figures['slvt']} of {cells} cells, "
          f"{100 * slvt:.1f}% (limit {100 * SLVT_LIMIT:.0f}%)")
    print(f"{'ok   ' if hold_ok else 'FAIL '} {label}: hold buffers {figures['hold_cells']}, "
          f"{figures['hold_area']:.2f} of {figures['area']:.2f} um2, {100 * hold:.2f}% "
          f"(limit under {100 * HOLD_LIMIT:.0f}%)")
    if not (slvt_ok and hold_ok):
        failures.append(label)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    sizes = cell_sizes()
    levels = {}
    for level, path in (("reduce_partition", args.partition), ("reduce_slice", args.top)):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL  {level}: no netlist or DEF at {path}")
        figures = measure(path, sizes)
        stage = stage_of(path)
        levels[level] = figures
        macros = ", ".join(f"{count} {master}" for master, count in sorted(figures["macros"].items()))
        print(f"note: {level} read from {path} ({stage}), {figures['physical']} tap and filler cells "
              f"and the macros ({macros or 'none'}) left out")
        if stage in ("synth", "place") and figures["hold_cells"] == 0:
            print(f"note: {level} is before the clock tree, so it has no hold buffers yet")
        judge(level, figures)

    partition = levels["reduce_partition"]
    instances = levels["reduce_slice"]["macros"].get("reduce_partition", 0)
    if instances != PARTITIONS:
        print(f"FAIL  slice: {instances} partition instances in the top, expected {PARTITIONS}")
        failures.append("slice")
    slice_figures = {key: levels["reduce_slice"][key] + PARTITIONS * partition[key]
                     for key in ("cells", "slvt", "area", "hold_cells", "hold_area")}
    print(f"note: slice is the top's own cells and {PARTITIONS} partitions")
    judge("slice", slice_figures)

    if failures:
        print(f"cell use: failed at {', '.join(failures)}")
        sys.exit(1)
    print("cell use passed")


if __name__ == "__main__":
    main()
