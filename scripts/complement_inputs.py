#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
LIB_GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")


def read_pin_directions():
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    directions = {}
    inverters = set()
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in LIB_GROUPS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*"))
            if not found:
                raise SystemExit(f"FAIL  no {group} {vt} library at SS")
            files.append(found[0])
    files += [lib_dir / f"{macro}.lib" for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46")]
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=^\s*cell\s*\(|\Z)", text, re.M | re.S):
            pins = dict(re.findall(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body, re.M | re.S))
            directions[cell] = pins
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            function = re.search(r"function\s*:\s*\"\s*\(?\s*!\s*\(?\s*(\w+)\s*\)?\s*\)?\s*\"", body)
            if function and len(inputs) == 1 and function.group(1) == inputs[0]:
                inverters.add(cell)
    if not inverters:
        raise SystemExit("FAIL  no inverter found in the libraries")
    return directions, inverters


def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", text, re.M | re.S)
    if not modules:
        raise SystemExit(f"FAIL  {path}: no module read")
    netlist = {}
    for module, body in modules:
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            head = re.match(r"([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", statement, re.S)
            if not head or head.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            master, name, ports = head.groups()
            connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][\dxzXZa-fA-F]+|)\s*\)", ports)
            if len(re.findall(r"\.\w+\s*\(", ports)) != len(connections):
                raise SystemExit(f"FAIL  {path}: connections of {name} not read: {ports.strip()[:80]}")
            pins = {}
            for pin, net in connections:
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[(pin, index)] = bit
                else:
                    pins[(pin, None)] = net.strip()
            cells.append((name.strip(), master, pins))
        netlist[module] = cells
    return netlist


def pin_name(pin):
    return pin[0] if pin[1] is None else f"{pin[0]}[{pin[1]}]"


def find_pairs(cells, directions, inverters, modules):
    modules = modules | set(args.block)
    unknown = set()
    driver = {}
    for name, master, pins in cells:
        if PHYSICAL.match(master) or master in modules:
            continue
        if master not in directions:
            unknown.add(master)
            continue
        for pin, net in pins.items():
            if directions[master].get(pin[0]) == "output" and net:
                driver[net] = (name, master, pins)
    if unknown:
        raise SystemExit(f"FAIL  cells without a Liberty view: {' '.join(sorted(unknown))}")
    inverse = {}
    for name, master, pins in cells:
        if master in inverters:
            (input_net,) = [net for pin, net in pins.items() if directions[master][pin[0]] == "input"]
            (output_net,) = [net for pin, net in pins.items() if directions[master][pin[0]] == "output"]
            inverse[output_net] = input_net
    pairs = []
    for name, master, pins in cells:
        if PHYSICAL.match(master) or master in modules or master in inverters:
            continue
        inputs = {pin: net for pin, net in pins.items() if directions[master].get(pin[0]) == "input" and net}
        for pin, net in inputs.items():
            for other, other_net in inputs.items():
                if other != pin and inverse.get(other_net) == net:
                    pairs.append((name, master, pin_name(pin), pin_name(other)))
    return pairs


parser = argparse.ArgumentParser(description="cells with two inputs on a net and its inverse")
parser.add_argument("netlists", nargs="+")
parser.add_argument("--block", action="append", default=[], help="a hardened block without a Liberty view")
parser.add_argument("--list", action="store_true", help="name every cell found")
parser.add_argument("--none", action="store_true", help="fail on any cell found")
args = parser.parse_args()

directions, inverters = read_pin_directions()
total = 0
for path in args.netlists:
    netlist = read_netlist(path)
    for module, cells in netlist.items():
        if not cells:
            continue
        pairs = find_pairs(cells, directions, inverters, set(netlist))
        found = {}
        for name, master, pin, other in pairs:
            found.setdefault((name, master), []).append(f"{pin} = !{other}")
        by_master = {}
        for name, master in found:
            by_master[master] = by_master.get(master, 0) + 1
            if args.list:
                print(f"{path} {module} {name} {master} {', '.join(found[(name, master)])}")
        summary = ", ".join(f"{master} {count}" for master, count in sorted(by_master.items())) or "none"
        print(f"{path} {module}: {len(cells)} cells, {len(found)} with a net and its inverse ({summary})")
        total += len(found)
print(f"complement inputs: {total} cells")
sys.exit(1 if args.none and total else 0)
