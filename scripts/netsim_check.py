#!/usr/bin/env python3
"""Verdict of the reset and clock-switch netlist simulations from their logs."""

import argparse
import re
import sys
import textwrap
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
              "READ_DATA of ID:"] + [f"scan_out[{c}]:" for c in range(21)]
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


PULSES = re.compile(r"^(PASS|FAIL) (\w+) pulses: shortest high ([\d.]+) ns, shortest low ([\d.]+) ns in \d+ core "
                    r"clock cycles, limit ([\d.]+) ns \(([\d.]+) ns rise and fall delay difference\), (\d+) shorter")
SWITCHES = re.compile(r"^(PASS|FAIL) (\w+) switches: (\d+) source changes of the core clock seen, (\d+) expected")
QUADRANT = re.compile(r"^(PASS|FAIL) (\w+) quadrant (\d): tags presented (\d+), processed (\d+), dropped (\d+)")
TELEMETRY = re.compile(r"^(PASS|FAIL) (\w+) telemetry: (.*)$")
HALF_OSC_NS = 4.167
ANNOTATION = re.compile(r"^\[sdf\] (\S+) \(\w+, scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found.*?"
                        r"IOPATH \d+ \((\d+) applied\).*?parse errors (\d+)")
PARTITIONS = [f"u_quad{q}" for q in range(4)]
# Both benches have released rst_n by then, the switch bench after 24 clk_osc
# cycles and the clk_nav stop bench after 100 ns.
RESET_PS = 250000
# Only the first stage of a synchronizer may be caught by a timing check: bit 0
# of the stage register below an instance whose name holds _sync, with the
# register kind that synthesis appends ($_DFF_PP0_). A lockup latch behind it
# adds _lockup and is no first stage.
FIRST_STAGE = re.compile(r"(^|\.)[^.]*_sync[^.]*\.([^.]+\.)*stage\[0\](\$_[A-Z]+_[A-Z0-9]+_)?$")
TCHK_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def timing_checks(report):
    """Every violation listed, its instance named below the netlist."""
    lines = report.read_text().splitlines()
    if not lines or lines[0].split("\t") != TCHK_HEADER:
        raise ValueError(f"{report}: no header")
    rows = []
    for line in lines[1:]:
        row = dict(zip(TCHK_HEADER, line.split("\t")))
        row["instance"] = re.sub(r"^\w+\.dut\.routed\.", "", row["instance"])
        for key in ("t", "t_ref", "t_event", "limit", "short_by"):
            row[key] = int(row[key])
        rows.append(row)
    return rows


def judge_checks(rows, run, report):
    """A FAIL for violations after the reset outside a synchronizer's first stage."""
    later = [row for row in rows if row["t"] >= RESET_PS]
    rest = {}
    for row in later:
        if not FIRST_STAGE.search(row["instance"]):
            rest.setdefault(row["instance"], []).append(row)
    if not rest:
        return [f"PASS {run} timing checks: {len(later)} violations after reset, all on synchronizer first stages"]
    count = sum(len(found) for found in rest.values())
    lines = [f"FAIL {run} timing checks: {count} of {len(later)} violations after reset outside a synchronizer's "
             f"first stage, on {len(rest)} register{'s' if len(rest) > 1 else ''}, see {report}"]
    for instance, found in sorted(rest.items(), key=lambda item: item[1][0]["t"])[:5]:
        first = found[0]
        lines.append(f"      {instance}: {len(found)}, the first a {first['check']} at {first['t'] / 1000:.3f} ns "
                     f"(reference {first['t_ref'] / 1000:.3f} ns, event {first['t_event'] / 1000:.3f} ns, "
                     f"limit {first['limit']} ps, short by {first['short_by']} ps)")
    return lines


def tchk(args):
    """Verdict of one timed run's timing check report."""
    try:
        rows = timing_checks(Path(args.report))
    except (OSError, ValueError, IndexError):
        return [f"FAIL {args.name} timing checks: unreadable report {args.report}"]
    return judge_checks(rows, args.name, args.report)


def annotation(log, run, bench):
    """A FAIL unless the top and each partition copy took its SDF."""
    path = Path(log)
    text = path.read_text(errors="replace") if path.exists() else ""
    scopes = {match.group(2): match for match in (ANNOTATION.match(line) for line in text.splitlines()) if match}
    found = []
    top = f"{bench}.dut.routed"
    for scope in [top] + [f"{top}.{copy}" for copy in PARTITIONS]:
        match = scopes.get(scope)
        if not match:
            found.append(f"FAIL {run} SDF: no annotation of {scope}, see {log}")
            continue
        missing, applied, errors = int(match.group(5)), int(match.group(6)), int(match.group(7))
        # the top's SDF names the partition copies, which take their own
        allowed = len(PARTITIONS) if scope == top else 0
        if errors or not applied or missing > allowed:
            found.append(f"FAIL {run} SDF: {scope} took {match.group(3)} of {match.group(4)} cells and "
                         f"{applied} delays, {errors} parse errors, see {log}")
    return found


def switch(args):
    runs = [("zero delay", "")]
    found = switch_runs(args.log, args.nav_log, "")
    found.append("note: at zero delay the pulse widths leave out the cell delays")
    checks = []
    if args.sdf_dir:
        folder = Path(args.sdf_dir)
        if not args.sdf_corners:
            found.append("FAIL switch SDF: no corner named")
        found.append("timed runs with SDF from the final parasitics: " + " ".join(args.sdf_netlists))
        views = folder / "views.txt"
        found += [line for line in views.read_text().splitlines() if line.startswith("FAIL")] if views.exists() \
            else [f"FAIL switch SDF: {views} missing"]
        for corner in args.sdf_corners:
            runs.append((f"SDF, {corner} corner", f"_{corner}"))
            found += switch_runs(folder / corner / "scenario.log", folder / corner / "nav_stop.log", f"_{corner}")
            found += annotation(folder / corner / "scenario.log", f"switch_{corner}", "ctr_top_tb")
            found += annotation(folder / corner / "nav_stop.log", f"nav_stop_{corner}", "switch_tb")
            for bench in ("scenario", "nav_stop"):
                report = folder / corner / f"checks_{bench}.txt"
                if not report.exists():
                    found.append(f"FAIL switch SDF: no timing check report {report}")
                    continue
                try:
                    rows = timing_checks(report)
                except (ValueError, IndexError):
                    found.append(f"FAIL switch SDF: unreadable timing check report {report}")
                    continue
                checks.append((bench, corner, rows))
                run = f"{'switch' if bench == 'scenario' else 'nav_stop'}_{corner}"
                found += judge_checks(rows, run, report)
    if args.doc:
        Path(args.doc).write_text(switch_doc(args, runs, found, checks))
        found.append(f"note: figures written to {args.doc}")
    return found


def switch_doc(args, runs, found, checks):
    """The pulse and detection figures of every run as RST."""
    figures = {}
    for line in found:
        for kind, pattern in (("pulses", PULSES), ("switches", SWITCHES), ("quadrant", QUADRANT),
                              ("telemetry", TELEMETRY)):
            match = pattern.match(line)
            if match:
                figures.setdefault((match.group(2), kind), []).append(match.groups())

    pulse_rows, count_rows = [], []
    for delays, label in runs:
        for bench, run in (("switch case", "switch"), ("clk_nav stops", "nav_stop")):
            name = run + label
            pulses = figures.get((name, "pulses"))
            if pulses:
                verdict, _, high, low, limit, difference, shorter = pulses[0]
                pulse_rows.append([bench, delays, high, low, f"{HALF_OSC_NS:.3f}", difference, limit, shorter, verdict])
            else:
                pulse_rows.append([bench, delays] + ["--"] * 6 + ["FAIL"])
            quadrants = sorted(figures.get((name, "quadrant"), []), key=lambda groups: groups[2])
            switches = figures.get((name, "switches"))
            telemetry = figures.get((name, "telemetry"))
            good = len(quadrants) == 4 and all(groups[0] == "PASS" for groups in quadrants + (switches or [])) \
                and bool(switches) and (run != "switch" or (telemetry and telemetry[0][0] == "PASS"))
            count_rows.append([
                bench, delays,
                f"{switches[0][2]} of {switches[0][3]}" if switches else "--",
                " / ".join(groups[3] for groups in quadrants) or "--",
                " / ".join(groups[4] for groups in quadrants) or "--",
                " / ".join(groups[5] for groups in quadrants) or "--",
                "equal" if telemetry and telemetry[0][0] == "PASS" else "not compared" if run != "switch" else "differ",
                "PASS" if good else "FAIL"])

    def table(title, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        rule = "   " + "  ".join("=" * width for width in widths)
        lines = [f".. table:: {title}", "", rule,
                 "   " + "  ".join(f"{text:<{width}}" for text, width in zip(header, widths)).rstrip(), rule]
        lines += ["   " + "  ".join(f"{str(text):<{width}}" for text, width in zip(row, widths)).rstrip()
                  for row in rows]
        return lines + [rule, ""]

    def paragraph(text):
        return textwrap.wrap(" ".join(text.split()), 78) + [""]

    corners = " and ".join(args.sdf_corners) if args.sdf_corners else "no"
    lines = [f".. Generated by scripts/netsim_check.py through {args.target} RUN={args.run}, from run {args.run} "
             f"at commit {args.commit}; do not edit.", "", "Clock switch simulation", "=" * 23, ""]
    lines += paragraph(
        "core_clk is clk_osc or clk_nav, chosen by the glitch-free mux at the top. Each source's gate closes and "
        "opens on that source's falling edge, so no core_clk pulse may be shorter than the shorter half period of "
        f"the two sources, half a clk_osc period ({HALF_OSC_NS} ns).")
    lines += paragraph(
        f"The figures are those of the routed netlists of run {args.run}, simulated with the benches of commit "
        f"{args.commit} in four states from an unknown start. The scenario bench's switch case switches core_clk "
        "five times under traffic on all four quadrants and compares every TELEMETRY packet and read response "
        "with the reference model. A second bench stops clk_nav high and then low while it drives the core, and "
        "core_clk must fall back to clk_osc. A monitor on the mux output (u_clkrst.u_clock_mux.u_merge) measures "
        "every core_clk pulse after reset and counts the tags presented to each quadrant against its PROCESSED "
        "and DROPPED counters, which must add up to them. In the switch case no tag may be dropped.")
    lines += paragraph(
        f"Each bench runs at zero delay and with SDF at the {corners} corners. The SDF of each level is written "
        "from the parasitics of its final layout and the corner's Liberty views, the partition's own timing view "
        "among them for the top, and each partition copy takes the partition's SDF. The SDF leaves out the scan "
        "flops' checks of their scan data pins, since both benches hold scan_en low. With cell delays every pulse "
        "of a steady source is shortened by the difference of its rise and fall delay from the source pin to the "
        "mux output. The monitor measures that difference on steady cycles of both sources and takes it, and one "
        "step of the 1 ps precision, off the limit.")
    lines += ["Pulses", "------", ""]
    lines += table("shortest core_clk pulses at the mux output (ns)",
                   ["bench", "delays", "high", "low", "half clk_osc", "rise-fall", "limit", "shorter", "result"],
                   pulse_rows)
    lines += ["Detections", "----------", ""]
    lines += paragraph("Tags are given for quadrants 0 to 3 in turn.")
    lines += table("source changes and tags of each quadrant",
                   ["bench", "delays", "switches", "presented", "processed", "dropped", "model", "result"],
                   count_rows)
    if checks:
        table_rows, others = [], {}
        for bench, corner, rows in checks:
            name = "switch case" if bench == "scenario" else "clk_nav stops"
            later = [row["instance"] for row in rows if row["t"] >= RESET_PS]
            first = [instance for instance in later if FIRST_STAGE.search(instance)]
            rest = [instance for instance in later if not FIRST_STAGE.search(instance)]
            for instance in rest:
                others.setdefault(instance, []).append(f"{name} at {corner}")
            table_rows.append([name, corner, len(rows), len(rows) - len(later), len(first), len(rest),
                               "FAIL" if rest else "PASS"])
        lines += ["Timing checks", "-------------", ""]
        lines += paragraph(
            "The cell models' timing checks are listed in each run's folder. Violations before "
            f"{RESET_PS / 1e6:g} us fall in the start from an unknown state and the reset, which both benches "
            "release by then. After that only a synchronizer's first stage may violate a check, since it samples "
            "a signal of another clock. It is bit 0 of the stage register of a synchronizer, whose instance name "
            "holds _sync. A violation on any other register, a synchronizer's second stage included, fails the run.")
        lines += table("timing check violations",
                       ["bench", "corner", "all", "before reset ends", "first stages", "elsewhere", "result"],
                       table_rows)
        if others:
            lines += paragraph("After the reset the violations elsewhere fall on " + ", ".join(
                f"{instance} ({len(runs)} in {', '.join(sorted(set(runs)))})"
                for instance, runs in sorted(others.items())[:10]) + ".")
    faults = [line[len("FAIL "):] for line in found if line.startswith("FAIL")]
    lines += ["Faults", "------", ""]
    lines += [f"- {fault}" for fault in faults] + [""] if faults else ["None.", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    # its own name, since --run names the layout's run
    parser.add_argument("simulation", choices=["xprop", "switch", "tchk"])
    parser.add_argument("--log")
    parser.add_argument("--report", help="tchk: the timing check report of one run")
    parser.add_argument("--name", default="switch", help="tchk: the run's name in the verdict")
    parser.add_argument("--nav-log")
    parser.add_argument("--netlists", nargs="*", default=[])
    parser.add_argument("--sdf-dir")
    parser.add_argument("--sdf-netlists", nargs="*", default=[])
    parser.add_argument("--sdf-corners", nargs="*", default=[])
    parser.add_argument("--doc", help="RST figures of the switch runs, which name the run")
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", default="")
    parser.add_argument("--target", default="make switch-sim")
    args = parser.parse_args()
    if args.doc and not (args.run and args.commit):
        parser.error("--doc needs --run and --commit")
    if (args.simulation == "tchk") != (args.log is None) or (args.simulation == "tchk" and not args.report):
        parser.error("tchk takes --report, xprop and switch take --log")
    if args.netlists:
        print("netlists: " + " ".join(args.netlists))
    found = {"xprop": xprop, "switch": switch, "tchk": tchk}[args.simulation](args)
    for line in found:
        print(line)
    return 1 if any(line.startswith("FAIL") for line in found) else 0


if __name__ == "__main__":
    sys.exit(main())
