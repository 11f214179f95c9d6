#!/usr/bin/env python3
"""Clock insertion and skew of the flat routed design, as an RST table."""

import argparse
import csv
import os
import sys
import textwrap

INSERTION_NS = 5.1
CORE_SKEW_NS = 0.7
TDC_SKEW_NS = 0.5
SOURCES = {"func_osc": "clk_osc", "func_nav": "clk_nav"}


def read_scene(path):
    sinks, captures, macros = [], [], set()
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["record"] == "capture":
                captures.append((row["owner"], row["pin"], float(row["clock_ns"]), float(row["capture_ns"])))
            else:
                sinks.append((row["clock"], row["owner"], row["record"], float(row["clock_ns"])))
                if row["record"] == "macro":
                    macros.add(row["pin"].rsplit("/", 1)[0])
    return sinks, captures, macros


def spread(times):
    return min(times), max(times), max(times) - min(times)


def simple_table(title, header, rows):
    if not rows:
        return [f"{title}: no rows.", ""]
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule]
    lines.append("   " + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for line in rows:
        lines.append("   " + "  ".join(f"{str(text):<{width}}" for text, width in zip(line, widths)).rstrip())
    lines.append("   " + rule)
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("scenes", nargs="+", help="MODE_CORNER.tsv files of clock_arrivals.tcl")
    args = parser.parse_args()

    faults = []
    scenes = {}
    for path in args.scenes:
        mode, corner = os.path.basename(path)[:-len(".tsv")].rsplit("_", 1)
        if not os.path.exists(path):
            faults.append(f"no clock arrivals for {mode} at {corner}; see {path[:-len('.tsv')]}.log")
            continue
        scenes[(mode, corner)] = read_scene(path)

    core_rows, tdc_rows, group_rows, macro_margins = [], [], {}, {}
    columns = [f"{mode} {corner}" for mode, corner in scenes]
    for (mode, corner), (sinks, captures, macros) in scenes.items():
        where = f"in {mode} at {corner}"
        partitions = sorted({owner for clock, owner, kind, time in sinks if owner != "top"})
        if not partitions:
            faults.append(f"no partition sinks {where}")

        # core_clk over the top and every partition, flops and macros
        core = [time for clock, owner, kind, time in sinks if clock == "core_clk"]
        for owner in ["top"] + partitions:
            for kind in ("flop", "macro"):
                times = [t for c, o, k, t in sinks if c == "core_clk" and o == owner and k == kind]
                if not times:
                    faults.append(f"no core_clk {kind}s in {owner} {where}")
                    continue
                low, high, _ = spread(times)
                row = group_rows.setdefault((owner, kind + "s"), {"count": len(times)})
                row[f"{mode} {corner}"] = f"{low:.3f} to {high:.3f}"
        if core:
            low, high, skew = spread(core)
            verdict = "pass"
            if high > INSERTION_NS:
                faults.append(f"core_clk insertion {high:.3f} ns {where}, over {INSERTION_NS} ns")
                verdict = "FAIL"
            if skew > CORE_SKEW_NS:
                faults.append(f"core_clk skew {skew:.3f} ns {where}, over {CORE_SKEW_NS} ns")
                verdict = "FAIL"
            core_rows.append([mode, SOURCES.get(mode, "?"), corner, len(core), f"{low:.3f}", f"{high:.3f}",
                              f"{skew:.3f}", verdict])

        # tdc_clk over the partitions' registers
        tdc = [time for clock, owner, kind, time in sinks if clock == "tdc_clk" and owner != "top"]
        for owner in partitions:
            if not any(c == "tdc_clk" and o == owner for c, o, k, t in sinks):
                faults.append(f"no tdc_clk registers in {owner} {where}")
        if tdc:
            low, high, skew = spread(tdc)
            verdict = "pass"
            if skew > TDC_SKEW_NS:
                faults.append(f"tdc_clk skew {skew:.3f} ns {where}, over {TDC_SKEW_NS} ns")
                verdict = "FAIL"
            tdc_rows.append([mode, corner, len(tdc), f"{low:.3f}", f"{high:.3f}", f"{skew:.3f}", verdict])

        # each macro against the flops that capture its outputs
        for owner, name, clock_time, capture_time in captures:
            margin = capture_time - clock_time
            macro_margins.setdefault(name, {})[f"{mode} {corner}"] = f"{margin:.3f}"
            if margin < 0:
                faults.append(f"{name} is clocked {-margin:.3f} ns after its DOUT capture flops {where}")
        captured = {name for owner, name, clock_time, capture_time in captures}
        for name in sorted(macros - captured):
            faults.append(f"no capture flops found for {name} {where}")

    lines = textwrap.wrap(
        "Each arrival is the mean of the early and late time at a sink's clock pin, on the flat routed design "
        "with propagated clocks and the 5% derates of the constraints. The limits are "
        f"{INSERTION_NS} ns of core_clk insertion and {CORE_SKEW_NS} ns of core_clk skew in both functional "
        f"modes, {TDC_SKEW_NS} ns of tdc_clk skew, and no macro clocked after the flops that capture its "
        "outputs.", 90) + [""]
    lines += simple_table("core_clk insertion from the source pin to every flop and macro (ns)",
                          ["mode", "source", "corner", "sinks", "min", "max", "skew", "result"], core_rows)
    lines += simple_table("core_clk arrival by level (ns)",
                          ["level", "sinks", "pins"] + columns,
                          [[owner, kind, row["count"]] + [row.get(column, "-") for column in columns]
                           for (owner, kind), row in group_rows.items()])
    lines += simple_table("tdc_clk at the capture and FIFO registers of the partitions (ns)",
                          ["mode", "corner", "registers", "min", "max", "skew", "result"], tdc_rows)
    lines += simple_table("macro clock ahead of its DOUT capture flops (ns)",
                          ["macro"] + columns,
                          [[name] + [margins.get(column, "-") for column in columns]
                           for name, margins in sorted(macro_margins.items())])

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"clock table: {len(faults)} faults, written to {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
