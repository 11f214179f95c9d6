#!/usr/bin/env python3
"""Replaces the clk_osc clock gate of the core clock mux by a plain AND cell."""

import re
import sys

GATE = re.compile(r"^ sg13g2_lgcp_\d (\\u_clkrst\.u_clock_mux\.u_osc_gate ) \((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    netlist, out = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    match = GATE.search(text)
    if not match:
        sys.exit(f"no clk_osc clock gate in {netlist}")
    pins = dict(PIN.findall(match.group(2)))
    cell = f" sg13g2_and2_1 {match.group(1)}(.A({pins['GATE']}), .B({pins['CLK']}), .X({pins['GCLK']}));"
    open(out, "w").write(text[:match.start()] + cell + text[match.end():])
    print(f"{match.group(1).strip()} is an AND of {pins['GATE'].strip()} and {pins['CLK'].strip()}")


if __name__ == "__main__":
    main()
