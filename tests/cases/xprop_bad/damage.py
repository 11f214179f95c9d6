#!/usr/bin/env python3
"""Ties off the asynchronous reset of the reset sequence's phase registers."""

import re
import sys

CELL = re.compile(r"^ \w+ \\u_clkrst\.phase\[\d\]\S*\s+\(.*?\);$", re.S | re.M)


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    text, count = CELL.subn(lambda m: re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", m.group(0)), text)
    if count == 0:
        sys.exit(f"no phase register of u_clkrst in {netlist}")
    open(out, "w").write(text)
    print(f"{count} phase registers of u_clkrst without reset")


if __name__ == "__main__":
    main()
