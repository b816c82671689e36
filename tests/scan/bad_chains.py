#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def read(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            chains.append([line])
        elif line.strip():
            chains[-1].append(line)
    return chains


def write(path, chains):
    lines = []
    for chain in chains:
        flops = sum(1 for line in chain[1:] if not line.strip().startswith("lockup "))
        lines.append(re.sub(r"length \d+$", f"length {flops}", chain[0]))
        lines += chain[1:]
    Path(path).write_text("\n".join(lines) + "\n")


def flop_lines(chain):
    return [index for index, line in enumerate(chain) if index > 0 and not line.strip().startswith("lockup ")]


def main():
    kind, source, target = sys.argv[1:4]
    chains = read(source)

    # two flops of the first chain trade places
    if kind == "swap":
        places = flop_lines(chains[0])
        first, second = places[9], places[19]
        chains[0][first], chains[0][second] = chains[0][second], chains[0][first]

    # the first chain ends on the first stage of the reset synchronizer
    elif kind == "synchronizer":
        chains[0][flop_lines(chains[0])[-1]] = "  u_reset_sync.stages\\[0\\]$_DFF_PN1_"

    # 14% of a chain's flops move to the next chain
    elif kind == "unbalanced":
        places = flop_lines(chains[0])
        moved = [chains[0][index] for index in places[-len(places) * 14 // 100:]]
        chains[0] = [line for line in chains[0] if line not in moved]
        chains[1] += moved

    # a chain split in two makes one chain too many
    elif kind == "extra":
        last = chains[-1]
        port = int(re.match(r"chain (\d+)", last[0]).group(1)) + 1
        places = flop_lines(last)
        half = places[len(places) // 2]
        chains.append([f"chain {port} scan_in[{port}] scan_out[{port}] length 0"] + last[half:])
        chains[-2] = last[:half]

    else:
        raise SystemExit(f"unknown kind {kind}")

    write(target, chains)


if __name__ == "__main__":
    main()
