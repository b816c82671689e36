#!/usr/bin/env python3

import argparse
import os
import sys


def parse_header(vcd, scopes):
    wanted = {tuple(scope.split('/')): name for name, scope in scopes.items()}
    path = []
    variables = {}
    timescale = None
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            path.append(words[2])
        elif words[0] == '$upscope':
            path.pop()
        elif words[0] == '$timescale':
            text = ' '.join(words[1:-1]) if words[-1] == '$end' else ' '.join(words[1:]) + next(vcd)
            timescale = text.replace('$end', '').strip()
        elif words[0] == '$var':
            scope = wanted.get(tuple(path))
            if scope is None:
                continue
            width = int(words[2])
            code = words[3]
            name = words[4]
            if width == 1:
                bits = [name if len(words) < 7 or words[5] == '$end' else name + words[5]]
            else:
                msb, lsb = (int(value) for value in words[5].strip('[]').split(':'))
                step = -1 if msb >= lsb else 1
                bits = [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
            variables.setdefault(code, []).append((scope, bits))
        elif words[0] == '$enddefinitions':
            return variables, timescale
    raise SystemExit('vcd: no $enddefinitions')


def picoseconds(timescale):
    units = {'fs': 1e-3, 'ps': 1.0, 'ns': 1e3, 'us': 1e6}
    for unit, factor in units.items():
        if timescale.endswith(unit):
            return float(timescale[:-len(unit)].strip() or 1) * factor
    raise SystemExit(f'vcd: timescale {timescale} not understood')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('vcd')
    parser.add_argument('--scope', action='append', required=True, metavar='NAME=PATH')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    scopes = dict(item.split('=', 1) for item in args.scope)

    with open(args.vcd) as vcd:
        variables, timescale = parse_header(vcd, scopes)
        if timescale is None:
            raise SystemExit('vcd: no timescale')
        tick_ps = picoseconds(timescale)
        widths = {code: len(entries[0][1]) for code, entries in variables.items()}

        # per code: current value, time of the last change, transitions and time high, bit by bit
        value = {code: ['x'] * width for code, width in widths.items()}
        since = {code: [0] * width for code, width in widths.items()}
        toggles = {code: [0] * width for code, width in widths.items()}
        high = {code: [0] * width for code, width in widths.items()}
        known = {code: [False] * width for code, width in widths.items()}
        first_time = None
        now = 0

        def change(code, text):
            width = widths[code]
            if len(text) < width:
                pad = text[0] if text[0] in 'xz' else '0'
                text = pad * (width - len(text)) + text
            old = value[code]
            for index, new in enumerate(text[-width:]):
                before = old[index]
                if new == before:
                    continue
                if before == '1':
                    high[code][index] += now - since[code][index]
                if new in '01':
                    known[code][index] = True
                    if before in '01':
                        toggles[code][index] += 1
                old[index] = new
                since[code][index] = now

        # single bits take the short way: one slot each, the level as an integer (2 unknown)
        scalar = {code: slot for slot, code in enumerate(code for code, width in widths.items() if width == 1)}
        level = [2] * len(scalar)
        rise = [0] * len(scalar)
        count = [0] * len(scalar)
        held = [0] * len(scalar)
        seen = [False] * len(scalar)
        for line in vcd:
            head = line[0]
            if head == '0' or head == '1':
                slot = scalar.get(line[1:-1])
                if slot is None:
                    if line[1:-1] in widths:
                        change(line[1:-1], head)
                    continue
                new = 1 if head == '1' else 0
                before = level[slot]
                if new == before:
                    continue
                if before == 2:
                    if new:
                        rise[slot] = now
                else:
                    count[slot] += 1
                    if new:
                        rise[slot] = now
                    else:
                        held[slot] += now - rise[slot]
                level[slot] = new
            elif head == '#':
                now = int(line[1:])
                if first_time is None:
                    first_time = now
            elif head in 'xzXZ':
                code = line[1:-1]
                slot = scalar.get(code)
                if slot is not None:
                    if level[slot] == 1:
                        held[slot] += now - rise[slot]
                    if level[slot] != 2:
                        seen[slot] = True
                    level[slot] = 2
                elif code in widths:
                    change(code, head.lower())
            elif head == 'b' or head == 'B':
                text, code = line[1:].split()
                if code in widths:
                    change(code, text.lower())
            elif head in 'rR$\n':
                continue
            else:
                raise SystemExit(f'vcd: line not understood: {line.strip()[:80]}')

        # fold the single bits back into the per-bit tables
        for code, slot in scalar.items():
            toggles[code][0] = count[slot]
            high[code][0] = held[slot]
            if level[slot] == 1:
                value[code][0] = '1'
                since[code][0] = rise[slot]
            known[code][0] = level[slot] != 2 or seen[slot]

    if first_time is None or now <= first_time:
        raise SystemExit('vcd: no time window')
    window = now - first_time
    window_ns = window * tick_ps / 1e3

    os.makedirs(args.out, exist_ok=True)
    files = {scope: open(os.path.join(args.out, f'{scope}.activity'), 'w') for scope in scopes}
    counts = {scope: [0, 0] for scope in scopes}
    for scope, output in files.items():
        output.write(f'window_ns {window_ns:.3f}\n')
    # one line a net: transitions per ns and share of the window high, or x x for a bit that was
    # never 0 or 1, which the reader counts
    for code, entries in variables.items():
        for index in range(widths[code]):
            time_high = high[code][index] + (now - since[code][index] if value[code][index] == '1' else 0)
            for scope, bits in entries:
                if known[code][index]:
                    density = toggles[code][index] / window_ns
                    duty = time_high / window
                    files[scope].write(f'{bits[index]} {density:.6g} {duty:.6g}\n')
                    counts[scope][0] += 1
                else:
                    files[scope].write(f'{bits[index]} x x\n')
                    counts[scope][1] += 1
    for scope, output in files.items():
        output.close()
        print(f'activity: {scope} {counts[scope][0]} nets, {counts[scope][1]} never known, '
              f'window {window_ns:.1f} ns')
    return 0


if __name__ == '__main__':
    sys.exit(main())
