#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_outputs.py NETLIST TOP OUTPUT PORT...")
    source, top, target, *ports = sys.argv[1:]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


main()
