#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 24
BALANCE = 0.10

failures = []


def check(condition, message):
    print(("ok    " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_chains(path):
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$", line)
        lockup = re.match(r"\s+lockup (\S+)$", line)
        member = re.match(r"\s+(\S+)$", line)
        if header:
            chain = {"port": int(header.group(2)), "out": int(header.group(3)),
                     "length": int(header.group(4)), "cells": []}
            chains.append(chain)
        elif chain is not None and lockup:
            chain["cells"].append(("lockup", lockup.group(1).replace("\\", "")))
        elif chain is not None and member:
            chain["cells"].append(("flop", member.group(1).replace("\\", "")))
        else:
            raise SystemExit(f"FAIL  {path}:{number}: line not understood: {line!r}")
    return chains


def read_netlist(path, module):
    text = Path(path).read_text()
    start = re.search(r"^module\s+" + re.escape(module) + r"\b", text, re.M)
    if not start:
        raise SystemExit(f"FAIL  module {module} not found in {path}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            width = int(msb) - int(lsb) + 1 if msb else 1
            ports.append((direction, name.strip(), width))
    cells = {}
    pins = {}
    for cell, name, body_text in re.findall(
            r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        cells[name] = cell
        pins[name] = dict(re.findall(r"\.(\w+)\(\s*(\\\S+|[^(){},\s]+)\s*\)", body_text))
    return ports, cells, pins


def clock_roots(registers, cells, pins, ports):
    drivers = {}
    for name, connections in pins.items():
        for pin in ("Y", "GCLK"):
            if pin in connections:
                drivers[connections[pin]] = name
    names = {name for direction, name, width in ports}
    roots = {}
    for register in registers:
        net = pins[register].get("CLK")
        roots[register] = None
        for _ in range(64):
            if net in names:
                roots[register] = net
                break
            driver = drivers.get(net)
            if driver is None or not re.match(r"(BUF|INV|CKINV|HB|ICG)", cells[driver]):
                break
            net = pins[driver].get("A", pins[driver].get("CLK"))
    return roots


def synchronizer_instances(rtl_dir):
    names = set()
    for source in Path(rtl_dir).glob("*.sv"):
        names.update(re.findall(r"^\s*sync_(?:2|reset)\b[^;(]*?(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(",
                                source.read_text(), re.M))
    return names


def is_synchronizer(name, synchronizers):
    return any(part in synchronizers or re.fullmatch(r"u_\w*sync\w*", part) for part in name.split(".")[:-1])


def verilog_name(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def check_level(label, chains, cells, synchronizers, pins, ports):
    listed = set()
    for chain in chains:
        port = chain["port"]
        flops = [name for kind, name in chain["cells"] if kind == "flop"]
        lockups = [name for kind, name in chain["cells"] if kind == "lockup"]
        check(chain["out"] == port and len(flops) == chain["length"],
              f"{label} chain {port}: {len(flops)} flops against the stated length {chain['length']}, "
              f"scan_out[{chain['out']}], {len(lockups)} lockup latches")
        missing = [name for name in flops if not cells.get(name, "").startswith("SDFH")]
        check(not missing, f"{label} chain {port}: every member is a scan flop of the netlist"
              + (f" ({len(missing)} not, first {missing[0]})" if missing else ""))
        bad_lockups = [name for name in lockups if not cells.get(name, "").startswith("DLL")]
        check(not bad_lockups, f"{label} chain {port}: every lockup latch is a DLL cell of the netlist"
              + (f" ({bad_lockups[0]})" if bad_lockups else ""))
        for end, name in (("first", flops[0] if flops else None), ("last", flops[-1] if flops else None)):
            check(name is not None and not is_synchronizer(name, synchronizers),
                  f"{label} chain {port}: {end} flop {name} is not a synchronizer flop")
        listed.update(flops)
    scanned_syncs = sorted(name for name in listed if is_synchronizer(name, synchronizers))
    check(not scanned_syncs, f"{label}: {len(scanned_syncs)} synchronizer flops in the chains"
          + (f" (first {scanned_syncs[0]})" if scanned_syncs else ""))
    flop_count = sum(len([c for c in chain["cells"] if c[0] == "flop"]) for chain in chains)
    check(flop_count == len(listed), f"{label}: {flop_count} chain places for {len(listed)} distinct flops")
    unlisted = sorted(name for name, cell in cells.items() if cell.startswith("SDFH") and name not in listed)
    check(not unlisted, f"{label}: {len(unlisted)} scan flops of the netlist outside the chains"
          + (f" (first {unlisted[0]})" if unlisted else ""))
    lockups = {name for chain in chains for kind, name in chain["cells"] if kind == "lockup"}
    unscanned = [name for name, cell in cells.items()
                 if re.match(r"(DFF|DHL|DLL|SDFL|ASYNC)", cell) and name not in lockups]
    synchronizer_count = sum(1 for name in unscanned if is_synchronizer(name, synchronizers))
    roots = clock_roots([name for name in unscanned if not is_synchronizer(name, synchronizers)],
                        cells, pins, ports)
    test_clock = sum(1 for root in roots.values() if root == "tck")
    others = sorted(name for name, root in roots.items() if root != "tck")
    check(not others, f"{label}: {len(unscanned)} registers outside the chains, {synchronizer_count} of them "
          f"synchronizer flops and {test_clock} on tck, {len(others)} others"
          + (f" (first {others[0]}, clock from {roots[others[0]]})" if others else ""))


def chain_probes(chains, prefix):
    return [[(prefix, name) for kind, name in chain["cells"] if kind == "flop"] for chain in chains]


def check_balance(label, lengths):
    check(len(lengths) <= CHAIN_LIMIT, f"{label}: {len(lengths)} chains, at most {CHAIN_LIMIT}")
    if not lengths:
        check(False, f"{label}: no chains")
        return
    average = sum(lengths) / len(lengths)
    longest = max(lengths)
    check(longest <= (1 + BALANCE) * average,
          f"{label}: longest chain {longest} flops, {100 * (longest / average - 1):.1f}% over the average "
          f"of {average:.1f} (at most {100 * BALANCE:.0f}%)")


def partition_ports(rtl_top):
    text = Path(rtl_top).read_text()
    ports = {}
    for instance, body in re.findall(r"^\s*reduce_partition\s+(u_\w+)\s*\((.*?)\);", text, re.M | re.S):
        bits = re.search(r"\.scan_in\s*\(\s*scan_in\[(\d+):(\d+)\]\s*\)", body)
        if bits:
            ports[instance] = int(bits.group(2))
    return ports


def write_bench(path, level, ports, chain_ports, probes):
    lines = []
    connections = []
    for direction, name, width in ports:
        if name == "clk":
            value = "clk"
        elif name in ("scan_in", "scan_out"):
            value = name + (f"[{width - 1}:0]" if width > 1 else "[0]")
        elif direction == "output":
            value = ""
        elif name in ("scan_en", "test_mode", "rst_n"):
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    scan_width = max(width for direction, name, width in ports if name == "scan_in")
    lines.append(f"localparam int SCAN_PORTS = {scan_width};")
    lines.append(f"localparam int CHAINS = {len(chain_ports)};")
    lines.append(f"localparam int PORT [CHAINS] = '{{{', '.join(str(p) for p in chain_ports)}}};")
    lines.append(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(len(p)) for p in probes)}}};")
    lines.append(f"localparam int LONGEST = {max(len(p) for p in probes)};")
    lines.append("")
    lines.append("logic [SCAN_PORTS-1:0] scan_in;")
    lines.append("wire [SCAN_PORTS-1:0] scan_out;")
    lines.append("")
    lines.append(f"{level} dut (\n" + ",\n".join(connections) + "\n);")
    lines.append("")
    for index, chain in enumerate(probes):
        lines.append(f"wire [{len(chain)}:1] chain_state_{index};")
        for position, (prefix, name) in enumerate(chain, 1):
            lines.append(f"assign chain_state_{index}[{position}] = {prefix}{verilog_name(name)}.QN;")
        names = ", ".join('"' + prefix + name.replace("\\", "\\\\") + '"' for prefix, name in chain)
        lines.append(f"localparam string CHAIN_NAMES_{index} [{len(chain)}] = '{{{names}}};")
    lines.append("")
    lines.append("function automatic logic chain_state(int chain, int position);")
    lines.append("  case (chain)")
    for index in range(len(probes)):
        lines.append(f"    {index}: return chain_state_{index}[position];")
    lines.append("    default: return 1'bx;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic string flop_name(int chain, int position);")
    lines.append("  case (chain)")
    for index in range(len(probes)):
        lines.append(f"    {index}: return CHAIN_NAMES_{index}[position - 1];")
    lines.append("    default: return \"\";")
    lines.append("  endcase")
    lines.append("endfunction")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    synchronizers = synchronizer_instances(args.rtl)
    check(bool(synchronizers), f"synchronizer instances in {args.rtl}: {' '.join(sorted(synchronizers))}")

    ports, cells, pins = read_netlist(args.netlist, args.level)
    chains = read_chains(args.chains)
    check_level(args.level, chains, cells, synchronizers, pins, ports)
    probes = chain_probes(chains, "dut.")
    chain_ports = [chain["port"] for chain in chains]
    lengths = [chain["length"] for chain in chains]

    if args.partition_chains:
        partition_chains = read_chains(args.partition_chains)
        partition_ports_list, partition_cells, partition_pins = read_netlist(args.partition_netlist, "reduce_partition")
        instances = partition_ports(Path(args.rtl) / "reduce_slice.sv")
        check(len(instances) == 4, f"partition scan ports in the RTL: "
              + ", ".join(f"{name} from scan_in[{base}]" for name, base in sorted(instances.items())))
        placed = sorted(name for name, cell in cells.items() if cell == "reduce_partition")
        check(placed == sorted(instances), f"partition instances in the netlist: {' '.join(placed)}")
        check_level("reduce_partition", partition_chains, partition_cells, synchronizers,
                    partition_pins, partition_ports_list)
        for instance, base in sorted(instances.items()):
            probes += chain_probes(partition_chains, f"dut.{instance}.")
            chain_ports += [base + chain["port"] for chain in partition_chains]
            lengths += [chain["length"] for chain in partition_chains]
        check(len(set(chain_ports)) == len(chain_ports), f"every scan port carries one chain")
        check_balance("slice", lengths)
    else:
        check_balance(args.level, lengths)

    write_bench(args.bench, args.level, ports, chain_ports, probes)
    print(f"scan: {len(chain_ports)} chains, lengths {min(lengths)} to {max(lengths)}, bench in {args.bench}")
    if failures:
        print(f"scan structure: {len(failures)} failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
