#!/usr/bin/env python3
"""Clock insertion and skew of the flat routed design by mode and corner, as RST tables."""

import argparse
import csv
import os
import sys
import textwrap
from collections import namedtuple

INSERTION_NS = 5.1
CORE_SKEW_NS = 0.7
TDC_SKEW_NS = 0.5
SHIFT_PIN_SKEW_NS = 0.35

# clock on the core trees and the pin that it is timed from, by mode
MODES = {"func_osc": ("core_clk", "clk_osc"), "func_nav": ("core_clk", "clk_nav"),
         "scan_shift": ("scan_clk", "scan_clk")}
SHIFT = "scan_shift"

Sink = namedtuple("Sink", "clock owner tree kind pin time")


def read_scene(path):
    sinks, ports, captures, parasitics = [], {}, [], {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            record = row["record"]
            if record == "parasitics":
                parasitics[row["owner"]] = row["tree"]
            elif record == "port":
                ports[(row["owner"], row["tree"])] = float(row["clock_ns"])
            elif record == "capture":
                captures.append((row["pin"], float(row["clock_ns"]), float(row["capture_ns"])))
            elif record in ("flop", "macro"):
                sinks.append(Sink(row["clock"], row["owner"], row["tree"], record, row["pin"], float(row["clock_ns"])))
            else:
                raise ValueError(f"{path}: unknown record {record}")
    return sinks, ports, captures, parasitics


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


def heading(text, underline):
    return [text, underline * len(text), ""]


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 78) + [""]


class Table:
    """The figures of every scene and the faults found in them."""

    def __init__(self):
        self.faults = []
        self.scenes = []
        self.summary = []
        self.levels = {}
        self.pins = []
        self.margins = {}
        self.sources = set()

    def judge(self, mode, corner, figure, value, limit):
        """A summary row; limit None gives no verdict."""
        if limit is None:
            self.summary.append([mode, corner, figure, f"{value:.3f}", "no limit", "not judged"])
        else:
            verdict = "pass" if value <= limit else "FAIL"
            self.summary.append([mode, corner, figure, f"{value:.3f}", f"{limit}", verdict])

    def level_rows(self, scene, sinks, label):
        for sink in sinks:
            key = (sink.owner, label(sink), sink.kind + "s")
            self.levels.setdefault(key, {}).setdefault(scene, []).append(sink.time)

    def add(self, mode, corner, sinks, ports, captures, parasitics):
        scene = f"{mode} {corner}"
        where = f"in {mode} at {corner}"
        self.scenes.append((mode, corner))
        self.sources.update(parasitics.values())
        core_clock, source = MODES[mode]
        partitions = sorted({sink.owner for sink in sinks if sink.owner != "top"})
        if not partitions:
            self.faults.append(f"no partition sinks {where}")

        # every tree reaches the top and each partition
        core = [sink for sink in sinks if sink.clock == core_clock]
        tdc_side = [sink for sink in sinks if sink.tree == "tdc_clk"]
        for owner in ["top"] + partitions:
            for kind in ("flop", "macro"):
                if not any(sink.owner == owner and sink.kind == kind and sink.tree != "tdc_clk" for sink in core):
                    self.faults.append(f"no {core_clock} {kind}s in {owner} {where}")
        for owner in partitions:
            if not any(sink.owner == owner for sink in tdc_side):
                self.faults.append(f"no registers behind the tdc_clk pin of {owner} {where}")

        # insertion and skew of the core trees
        if core:
            low, high, skew = spread([sink.time for sink in core])
            if mode == SHIFT:
                self.judge(mode, corner, f"{core_clock} insertion from the {source} pin", high, None)
                self.judge(mode, corner, f"{core_clock} skew, top and partitions", skew, None)
            else:
                self.judge(mode, corner, f"{core_clock} insertion from the {source} pin", high, INSERTION_NS)
                self.judge(mode, corner, f"{core_clock} skew, top and partitions", skew, CORE_SKEW_NS)
                if high > INSERTION_NS:
                    self.faults.append(f"{core_clock} insertion {high:.3f} ns {where}, over {INSERTION_NS} ns")
                if skew > CORE_SKEW_NS:
                    self.faults.append(f"{core_clock} skew {skew:.3f} ns {where}, over {CORE_SKEW_NS} ns")
        else:
            self.faults.append(f"no {core_clock} sinks {where}")

        # the tdc side of the partitions
        if mode != SHIFT:
            for sink in sinks:
                if sink.owner != "top" and (sink.clock == "tdc_clk") != (sink.tree == "tdc_clk"):
                    self.faults.append(f"{sink.pin} on {sink.clock} is on the wrong side of the tdc_clk pin {where}")
        if tdc_side:
            clock = tdc_side[0].clock
            low, high, skew = spread([sink.time for sink in tdc_side])
            if mode == SHIFT:
                self.judge(mode, corner, f"{clock} skew at the tdc-side registers", skew, None)
            else:
                self.judge(mode, corner, f"{clock} skew at the FIFOs", skew, TDC_SKEW_NS)
                if skew > TDC_SKEW_NS:
                    self.faults.append(f"{clock} skew {skew:.3f} ns {where}, over {TDC_SKEW_NS} ns")

        # Both partition pins carry scan_clk in shift, from two test clock
        # muxes and trees at the top.
        if mode == SHIFT:
            worst = None
            for owner in partitions:
                if (owner, "core_clk") not in ports or (owner, "tdc_clk") not in ports:
                    self.faults.append(f"no scan_clk arrival at the clock pins of {owner} {where}")
                    continue
                core_pin, tdc_pin = ports[(owner, "core_clk")], ports[(owner, "tdc_clk")]
                apart = abs(tdc_pin - core_pin)
                late, early = ("tdc_clk", "core_clk") if tdc_pin >= core_pin else ("core_clk", "tdc_clk")
                verdict = "pass" if apart <= SHIFT_PIN_SKEW_NS else "FAIL"
                self.pins.append([owner, corner, f"{core_pin:.3f}", f"{tdc_pin:.3f}", f"{apart:.3f}",
                                  f"{SHIFT_PIN_SKEW_NS}", verdict])
                if apart > SHIFT_PIN_SKEW_NS:
                    self.faults.append(f"scan_clk reaches the {late} pin of {owner} {apart:.3f} ns after its "
                                       f"{early} pin {where}, over {SHIFT_PIN_SKEW_NS} ns")
                worst = apart if worst is None else max(worst, apart)
            if worst is not None:
                self.judge(mode, corner, "scan_clk between a partition's two clock pins", worst, SHIFT_PIN_SKEW_NS)

        # each macro against the flops that capture its outputs
        macros = {sink.pin.rsplit("/", 1)[0] for sink in sinks if sink.kind == "macro"}
        least = None
        for name, clock_time, capture_time in captures:
            margin = capture_time - clock_time
            self.margins.setdefault(name, {})[scene] = f"{margin:.3f}"
            least = margin if least is None else min(least, margin)
            if margin < 0:
                self.faults.append(f"{name} is clocked {-margin:.3f} ns after its DOUT capture flops {where}")
        for name in sorted(macros - {name for name, clock_time, capture_time in captures}):
            self.faults.append(f"no capture flops found for {name} {where}")
        if least is not None:
            self.summary.append([mode, corner, "least macro clock lead on its DOUT capture flops", f"{least:.3f}",
                                 "0 or more", "pass" if least >= 0 else "FAIL"])

        if mode == SHIFT:
            self.level_rows(scene, sinks, lambda sink: "all" if sink.owner == "top" else sink.tree)
        else:
            self.level_rows(scene, sinks, lambda sink: sink.clock)

    def level_table(self, title, scenes):
        columns = [f"{mode} {corner}" for mode, corner in self.scenes if (mode == SHIFT) == (scenes == SHIFT)]
        rows = []
        trees = ["all", "core_clk", "tdc_clk"]
        order = lambda key: (trees.index(key[1]) if key[1] in trees else len(trees), key[0] != "top", key)
        for (owner, tree, kind), times in sorted(self.levels.items(), key=lambda item: order(item[0])):
            if not any(column in times for column in columns):
                continue
            count = len(next(times[column] for column in columns if column in times))
            cells = []
            for column in columns:
                if column in times:
                    low, high, _ = spread(times[column])
                    cells.append(f"{low:.3f} to {high:.3f}")
                else:
                    cells.append("--")
            rows.append([owner, tree, kind, count] + cells)
        return simple_table(title, ["level", "tree", "sinks", "pins"] + columns, rows)

    def render(self, origin, run, commit):
        functional = list(dict.fromkeys(mode for mode, corner in self.scenes if mode != SHIFT))
        sources = {"own": "the check's own extraction", "signoff": "the sign-off run's extraction"}
        parasitics = " and ".join(sources.get(source, source) for source in sorted(self.sources)) or "no parasitics"
        made = f"the routed layouts of run {run}, timed with the scripts of commit {commit}" if run \
            else "the current build"

        lines = [origin, ""] + heading("Clock table", "=")
        lines += paragraph(
            "core_clk leaves the glitch-free clock mux at the top and runs through the top's tree to its own "
            "registers and macros and to the core_clk pin of each partition, whose own tree takes it from there. "
            "tdc_clk enters at the west pin and reaches the tdc_clk pin of each partition beside the tags. In "
            "scan_shift the test clock muxes put scan_clk on all of these trees.")
        lines += paragraph(
            f"The figures are those of {made}. Each mode and corner is timed in a session of its own over the "
            "flat design, the top with its four partition copies, with propagated clocks, the 5% derates of the "
            f"mode's constraints and the parasitics of each level's final layout ({parasitics}). An arrival is "
            "the mean of the early and late rising edge at a clock pin, insertion is the latest arrival from the "
            "clock's source pin, and skew is the latest less the earliest arrival over the sinks named.")
        lines += paragraph(
            "The limits are those of the implementation plan, section Clocks, and the partition's closing skew "
            "between its two clock pins in scan_shift, section Partition port budgets. The plan gives no limit "
            "for the insertion and skew of scan_clk itself, nor for the tdc-side registers in scan_shift, so "
            "those rows are not judged. A macro passes when its latest clock pin arrives no later than the "
            "earliest flop that captures its outputs.")
        lines += simple_table("clock figures by mode and corner (ns)",
                              ["mode", "corner", "figure", "measured", "limit", "result"], self.summary)

        lines += heading("Arrival by level", "-")
        lines += paragraph(
            "Range of arrivals over each level's sinks. The tree names the clock in the functional modes and, in "
            "scan_shift, the partition pin that the sinks are behind.")
        if functional:
            lines += self.level_table(f"arrival by level in {' and '.join(functional)} (ns)", "functional")
        if any(mode == SHIFT for mode, corner in self.scenes):
            lines += self.level_table(f"scan_clk arrival by level in {SHIFT} (ns)", SHIFT)

        if self.pins:
            lines += heading("Partition clock pins in scan shift", "-")
            lines += simple_table("scan_clk at the clock pins of each partition (ns)",
                                  ["partition", "corner", "core_clk", "tdc_clk", "apart", "limit", "result"],
                                  sorted(self.pins))

        columns = [f"{mode} {corner}" for mode, corner in self.scenes]
        lines += heading("Memory clocks", "-")
        lines += paragraph(
            "Lead of each macro's latest clock pin on the earliest flop that captures its outputs, by mode and "
            "corner. A negative lead fails.")
        lines += simple_table("macro clock lead on its DOUT capture flops (ns)", ["macro"] + columns,
                              [[name] + [margins.get(column, "--") for column in columns]
                               for name, margins in sorted(self.margins.items())])

        lines += heading("Faults", "-")
        if self.faults:
            lines += [f"- {fault}" for fault in self.faults] + [""]
        else:
            lines += ["None.", ""]
        return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="RST table of the build")
    parser.add_argument("--doc", help="the same table for doc/, which names the run")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--target", default="make clock-table")
    parser.add_argument("scenes", nargs="+", help="MODE_CORNER.tsv files of clock_arrivals.tcl")
    args = parser.parse_args()
    if args.doc and not (args.run and args.commit):
        parser.error("--doc needs --run and --commit")

    table = Table()
    for path in args.scenes:
        mode, corner = os.path.basename(path)[:-len(".tsv")].rsplit("_", 1)
        if mode not in MODES:
            table.faults.append(f"no clock settings for mode {mode}")
            continue
        if not os.path.exists(path):
            table.faults.append(f"no clock arrivals for {mode} at {corner}; see {path[:-len('.tsv')]}.log")
            continue
        try:
            table.add(mode, corner, *read_scene(path))
        except (KeyError, TypeError, ValueError) as error:
            table.faults.append(f"unreadable clock arrivals for {mode} at {corner}: {error}")

    generator = "scripts/clock_table.py"
    text = table.render(f".. Written by {generator} through {args.target}.", "", "")
    with open(args.out, "w") as out:
        out.write(text)
    print(text)
    if args.doc:
        origin = f".. Generated by {generator} through {args.target} RUN={args.run}, from run {args.run} at " \
                 f"commit {args.commit}; do not edit."
        with open(args.doc, "w") as out:
            out.write(table.render(origin, args.run, args.commit))
    for fault in table.faults:
        print(f"FAIL {fault}")
    written = f"{args.out} and {args.doc}" if args.doc else args.out
    print(f"clock table: {len(table.faults)} faults, written to {written}")
    return 1 if table.faults else 0


if __name__ == "__main__":
    sys.exit(main())
