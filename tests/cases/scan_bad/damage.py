#!/usr/bin/env python3
"""Takes the register before the end register of one chain out of that chain."""

import re
import sys

CELL = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    netlist, table, chain, out = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    text = open(netlist).read()
    end = None
    for line in open(table).read().splitlines()[1:]:
        fields = line.split()
        if fields and int(fields[0]) == chain:
            end = "\\" + fields[4].replace("\\", "") + " "
    cells, driver = {}, {}
    for match in CELL.finditer(text):
        pins = {p: n.strip() for p, n in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins, match)
        for output in ("Q", "X"):
            if output in pins:
                driver[pins[output]] = match.group(2)
    if end not in cells:
        sys.exit(f"end register of chain {chain} not found in {netlist}")

    # through the buffers back to the register before the end one
    net = cells[end][1]["SCD"]
    name = driver[net]
    while "SCD" not in cells[name][1]:
        name = driver[cells[name][1]["A"]]
    skipped = cells[name][1]["SCD"]

    match = cells[end][2]
    block = re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({skipped} )", match.group(0))
    with open(out, "w") as f:
        f.write(text[:match.start()] + block + text[match.end():])
    print(f"chain {chain}: {name.strip()} taken out, {end.strip()} now shifts from {skipped}")


if __name__ == "__main__":
    main()
