#!/usr/bin/env python3
"""Verdict of the reset and clock-switch netlist simulations from their logs."""

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^(PASS|FAIL) (\S+) (.*)$")


def results(log, run, done, wanted):
    """The PASS and FAIL lines of one run, and a FAIL for each missing one."""
    path = Path(log)
    text = path.read_text(errors="replace") if path.exists() else ""
    lines = [m for m in (VERDICT.match(line) for line in text.splitlines()) if m and m.group(2) == run]
    found = [f"{m.group(1)} {run} {m.group(3)}" for m in lines]
    if done not in text:
        found.append(f"FAIL {run} simulation: did not finish, see {log}")
    for name in wanted:
        if not any(m.group(3).startswith(name) for m in lines):
            found.append(f"FAIL {run} {name} no result, see {log}")
    return found


def xprop(args):
    wanted = ["reset sequence:", "pkt_in_ready:", "pkt_out_valid:", "pkt_out_data:",
              "READ_DATA of ID:"] + [f"scan_out[{c}]:" for c in range(20)]
    return results(args.log, "xprop", "XPROP DONE", wanted)


def switch_runs(log, nav_log, label):
    """Both runs of one delay model, the run names marked with the label."""
    monitor = ["pulses:", "switches:"] + [f"quadrant {q}:" for q in range(4)]
    found = results(log, "switch", "BENCH ", monitor)

    # the scenario bench compares telemetry and every read with the model
    text = Path(log).read_text(errors="replace") if Path(log).exists() else ""
    expected = re.search(r"(\d+) telemetry and \d+ search results expected", text)
    checked = re.search(r"(\d+) telemetry, \d+ search results, (\d+) responses checked", text)
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None
    if expected and checked:
        figures = (f"{checked.group(1)} of {expected.group(1)} TELEMETRY packets and "
                   f"{checked.group(2)} read responses equal to the model")
    else:
        figures = "no count of the packets compared"
    mismatches = [line for line in text.splitlines() if line.startswith(("MISMATCH", "BENCH FAIL"))]
    found.append(f"{'PASS' if passed and expected and checked else 'FAIL'} switch telemetry: {figures}")
    found += [f"      {line}" for line in mismatches[:5]]

    found += results(nav_log, "nav_stop", "nav_stop bench:", ["bench:"] + monitor)
    return [re.sub(r"^(PASS|FAIL) (switch|nav_stop) ", rf"\1 \2{label} ", line) for line in found]


def switch(args):
    found = switch_runs(args.log, args.nav_log, "")
    found.append("note: at zero delay the pulse widths leave out the cell delays")
    if args.sdf_dir:
        folder = Path(args.sdf_dir)
        found.append("timed runs with SDF from the routed DEFs: " + " ".join(args.sdf_netlists))
        views = folder / "views.txt"
        found += [line for line in views.read_text().splitlines() if line.startswith("FAIL")] if views.exists() \
            else [f"FAIL switch SDF: {views} missing"]
        found += switch_runs(folder / "scenario.log", folder / "nav_stop.log", "_sdf")
        for report in sorted(folder.glob("checks_*.txt")):
            rows = len(report.read_text().splitlines()) - 1
            found.append(f"note: timing checks are not judged, {max(rows, 0)} violations listed in {report}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", choices=["xprop", "switch"])
    parser.add_argument("--log", required=True)
    parser.add_argument("--nav-log")
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--sdf-dir")
    parser.add_argument("--sdf-netlists", nargs="*", default=[])
    args = parser.parse_args()
    if args.netlists:
        print("netlists: " + " ".join(args.netlists))
    found = xprop(args) if args.run == "xprop" else switch(args)
    for line in found:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in found) else 0


if __name__ == "__main__":
    sys.exit(main())
