#!/usr/bin/env python3
"""Figures of an ECO level against its start: cells added, removed, resized and
moved, nets rerouted, overflow, DRC, antenna, timing and run time."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PHYSICAL = re.compile(r"sg13g2_(fill|decap)_\d+$")
MODES = ["func_osc", "func_nav", "scan_shift"]
CORNERS = ["slow", "typ", "fast"]


def read_def(path):
    """Cells (master, place) less fillers, each net's wiring as a set of path
    pieces, and the metal fill."""
    cells = {}
    wires = defaultdict(set)
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            head = line.split(" ", 1)[0].strip()
            if head in ("COMPONENTS", "NETS", "FILLS") and line.strip().endswith(";"):
                section = head
                continue
            if head == "END":
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "FILLS":
                wires["<fill>"].add(text)
                continue
            words = text.split()
            if not words or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS":
                if PHYSICAL.match(words[2]):
                    continue
                placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                cells[name] = (words[2], placed.group(2, 3, 4) if placed else None)
            else:
                routing = re.split(r"\+ ROUTED | NEW ", text.split(" + USE", 1)[-1])
                pieces = {piece.strip(" ;") for piece in routing[1:]}
                if pieces:
                    wires[name] = pieces
    return cells, wires


def timing_table(folder, stage):
    rows = {}
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"{stage}_{mode}_{corner}.timing.txt"
            if not path.exists():
                continue
            setup, hold = [], []
            for line in path.read_text().splitlines()[1:]:
                fields = line.split()
                if len(fields) == 5:
                    if fields[1] != "-":
                        setup.append(float(fields[1]))
                    if fields[3] != "-":
                        hold.append(float(fields[3]))
            rows[(mode, corner)] = (min(setup) if setup else None, min(hold) if hold else None)
    return rows


def count_lines(path, pattern):
    path = Path(path)
    if not path.exists():
        return None
    return sum(1 for line in path.read_text().splitlines() if re.search(pattern, line))


def overflow(log):
    """Total congestion of each global route of a log, from its final congestion tables."""
    path = Path(log)
    if not path.exists():
        return []
    return [int(found[1]) for found in re.finditer(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)", path.read_text(), re.M)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="folder of the start level")
    parser.add_argument("--eco", required=True, help="folder of the ECO level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start, eco = Path(args.start), Path(args.eco)

    old_cells, old_wires = read_def(start / "final.def")
    new_cells, new_wires = read_def(eco / "final.def")
    added = sorted(new_cells.keys() - old_cells.keys())
    removed = sorted(old_cells.keys() - new_cells.keys())
    both = old_cells.keys() & new_cells.keys()
    resized = sorted(name for name in both if old_cells[name][0] != new_cells[name][0])
    moved = sorted(name for name in both if old_cells[name][1] != new_cells[name][1])
    rerouted = sorted(net for net in old_wires.keys() | new_wires.keys() if old_wires.get(net) != new_wires.get(net))
    changed_nets = set()
    if (eco / "6_final.nets.txt").exists():
        changed_nets = set((eco / "6_final.nets.txt").read_text().replace("\\", "").split())
    gone = [net for net in rerouted if net not in new_wires]
    changed = [net for net in rerouted if net in changed_nets]
    others = [net for net in rerouted if net not in changed_nets and net in new_wires and net != "<fill>"]

    out = [f"ECO of {args.level}: {eco / 'final.def'} against {start / 'final.def'}", ""]
    out.append(f"cells added: {len(added)}")
    out += [f"  {master} {count}" for master, count in sorted(Counter(new_cells[name][0] for name in added).items())]
    out.append(f"cells removed: {len(removed)}")
    out += [f"  {name} {old_cells[name][0]}" for name in removed]
    out.append(f"cells resized: {len(resized)}")
    out += [f"  {name} {old_cells[name][0]} to {new_cells[name][0]}" for name in resized]
    out.append(f"start cells moved: {len(moved)}")
    out += [f"  {name}" for name in moved[:20]]
    fill = "<fill>" in rerouted
    out.append(f"nets rerouted: {len(rerouted) - fill} ({len(changed)} whose pins changed, {len(gone)} removed with their "
               f"cells, {len(others)} moved by the router to make way){', and the metal fill' if fill else ''}")
    out += [f"  removed: {net}" for net in gone]
    out += [f"  moved: {net}" for net in others[:30]]
    if len(others) > 30:
        out.append(f"  and {len(others) - 30} more moved")

    summary = eco / "patch_summary.txt"
    if summary.exists():
        text = summary.read_text()
        for label, figure in (("cells added", len(added)), ("nets rerouted", len(rerouted) - ("<fill>" in rerouted))):
            bound = re.search(rf"bound on {label}: (\d+)", text)
            if bound:
                verdict = "within" if figure <= int(bound[1]) else "OVER"
                out.append(f"{label}: {figure}, {verdict} the patch's bound of {bound[1]}")

    totals = overflow(eco / "eco_3_grt.log") + overflow(eco / "6_final.log")
    out.append(f"global-route overflow: {totals[-1] if totals else 'not reported'} after the last incremental route "
               f"(each route in turn: {', '.join(map(str, totals))}; tracks over the adjusted capacity)")
    for stage in ("5_route", "6_final"):
        drc = count_lines(eco / f"{stage}.drc.rpt", r"^\s*violation type")
        out.append(f"DRC violations after {stage}: {drc if drc is not None else 'no report'}")
    antenna = count_lines(eco / "6_final.antenna.txt", r"VIOLATED")
    opened = count_lines(eco / "5_route.antenna_open.txt", r"VIOLATED")
    out.append(f"antenna: {antenna} violations in the final check, {opened} flagged by the open router's check before the ECO")

    limits = re.findall(r"^eco_final: limits broken: (.*)$", (eco / "6_final.log").read_text(), re.M) \
        if (eco / "6_final.log").exists() else []
    out.append(f"limits broken after 6_final, at the flow's repair corners: {limits[-1] if limits else 'not reported'}")

    out.append("")
    out.append("worst slack (ns), setup and hold, after routing (6_final) against the start")
    new_table, old_table = timing_table(eco, "6_final"), timing_table(start, "6_final")
    routed = timing_table(eco, "5_route")
    out.append(f"  {'mode':<11} {'corner':<6} {'setup':>7} {'hold':>7}   {'start':>7} {'start':>7}   {'5_route':>7} {'5_route':>7}")
    fmt = lambda value: "-" if value is None else f"{value:.3f}"
    failing = 0
    for key in sorted(new_table, key=lambda key: (MODES.index(key[0]), CORNERS.index(key[1]))):
        setup, hold = new_table[key]
        before = old_table.get(key, (None, None))
        after_route = routed.get(key, (None, None))
        failing += (setup is not None and setup < 0) + (hold is not None and hold < 0)
        out.append(f"  {key[0]:<11} {key[1]:<6} {fmt(setup):>7} {fmt(hold):>7}   {fmt(before[0]):>7} {fmt(before[1]):>7}"
                   f"   {fmt(after_route[0]):>7} {fmt(after_route[1]):>7}")
    out.append(f"  {failing} negative slacks")

    estimates = re.findall(r"^eco_grt: (\S+) (\S+) setup (\S+) hold (\S+)$", (eco / "eco_3_grt.log").read_text(), re.M) \
        if (eco / "eco_3_grt.log").exists() else []
    if estimates:
        out.append("")
        out.append("worst slack (ns) at global-route estimates, after the repair (eco_3_grt)")
        out += [f"  {mode:<11} {corner:<6} {setup:>7} {hold:>7}" for mode, corner, setup, hold in estimates]

    out.append("")
    out.append("worst paths through the new cells (ns)")
    for mode in MODES:
        for corner in CORNERS:
            path = eco / f"eco_paths_{mode}_{corner}.txt"
            if not path.exists():
                continue
            text = path.read_text()
            head = dict(line.split(" ", 1) for line in text.splitlines()[:3] if " " in line)
            # the worst late path of the report, by its two ends
            late = [(float(slack), start, end) for start, end, kind, slack in re.findall(
                r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Type: (\w+).*?^\s+(-?[\d.]+)\s+slack", text, re.M | re.S)
                if kind == "max"]
            worst = f"{min(late)[1]} to {min(late)[2]}" if late else ""
            out.append(f"  {mode:<11} {corner:<6} setup {head.get('worst_max', '-'):>7} hold {head.get('worst_min', '-'):>7}"
                       f"   {worst}")

    runtimes = eco / "runtimes.txt"
    if runtimes.exists():
        out.append("")
        out.append("run time (s)")
        seen = {}
        for line in runtimes.read_text().splitlines():
            name, seconds, _ = line.rsplit(" ", 2)
            seen[name] = seconds
        out += [f"  {name} {seconds}" for name, seconds in seen.items() if not name.startswith("report_")]
        reports = sum(int(seconds) for name, seconds in seen.items() if name.startswith("report_"))
        out.append(f"  reports {reports}")

    Path(args.out).write_text("\n".join(out) + "\n")
    # names for the exceptions of the sign-off's frozen check
    registers = [name for name in added if re.match(r"sg13g2_(s?df|dl)", new_cells[name][0]) or name.startswith("eco_clock_leaf")]
    (Path(args.out).parent / "eco_except.txt").write_text(
        "# placement: start cells that the ECO removed\n" + "".join(f"{name}\n" for name in removed)
        + "# clock_tree: registers and clock leaves that the ECO added\n" + "".join(f"{name}\n" for name in registers))
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
