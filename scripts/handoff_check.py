import argparse
import hashlib
import json
import os
import re
import sys
from collections import Counter

from handoff_def import read_def

TOLERANCE_NS = 0.010
# the hand-off extraction must hold the sign-off's typical wire capacitance to this share
CAPACITANCE_TOLERANCE = 0.005


def read_rows(path):
    with open(path) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def finish(name, faults, summary):
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL {name}: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS {name}: {summary}")


def sdc(args):
    faults = []
    for path in args.files:
        name = os.path.basename(path)
        if not os.path.exists(path):
            faults.append(f"{name}: missing")
            continue
        commands = 0
        for number, line in enumerate(open(path), 1):
            text = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
            if not text.strip():
                continue
            commands += 1
            found = re.search(r"(?:^|[\[;{]\s*)(?:source|include)\s+(\S+)", text)
            if found:
                faults.append(f"{name}: line {number} sources {found.group(1)}")
            for helper in re.findall(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival::\w+)\b", text):
                faults.append(f"{name}: line {number} calls {helper}")
            if "/opt/signoff" in text and not found:
                faults.append(f"{name}: line {number} names /opt/signoff")
        if not commands:
            faults.append(f"{name}: no commands")
        else:
            print(f"  {name}: {commands} commands, sourcing nothing")
    finish("standalone SDC", faults, f"{len(args.files)} files source nothing and call no helper")


def kit_corners(common):
    return dict(re.findall(r"^set cell_corner\((\w+)\)\s+(\S+)", open(common).read(), re.M))


def spef_capacitance(path):
    unit = None
    total = 0.0
    scale = {"PF": 1.0, "FF": 1e-3}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * scale[name.upper()]
            elif line.startswith("*D_NET"):
                total += float(line.split()[2])
    if unit is None:
        raise ValueError(f"{path} has no *C_UNIT")
    return total * unit


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signed_input(report, suffix):
    found = [path for path in report.get("inputs", {}) if path.endswith(suffix)]
    return found[0] if len(found) == 1 else None


def prepare(args):
    faults = []
    if not os.path.exists(args.report):
        finish("sign-off comparison", [f"not comparable: no sign-off report at {args.report}"], "")
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    corners = kit_corners(args.common)
    print(f"  sign-off report {args.report}: {report.get('name')} {report.get('verdict')}")

    # the report must judge this layout and these partition views
    for path in args.same:
        suffix = "/".join(os.path.normpath(path).split(os.sep)[-2:])
        # an ECO's report also lists its start layout, which ends alike
        key = os.path.normpath(path) if os.path.normpath(path) in report.get("inputs", {}) else signed_input(report, suffix)
        if key is None:
            faults.append(f"not comparable: the sign-off report lists no input ending in {suffix}")
        elif report["inputs"][key] != sha256(path):
            faults.append(f"not comparable: {path} differs from the {key} that the sign-off read")
        else:
            print(f"  {path}: the file that the sign-off read as {key}")

    total = spef_capacitance(args.spef)
    typical = figures.get(f"wire_capacitance_{corners.get('typ')}_pf")
    if typical is None:
        faults.append("not comparable: the sign-off report has no typical wire capacitance")
    elif abs(total / typical - 1) > CAPACITANCE_TOLERANCE:
        faults.append(f"not comparable: the hand-off SPEF holds {total:.2f} pF of wire, the sign-off's typical "
                      f"extraction {typical:.2f} pF")
    for corner in args.corners:
        wire = figures.get(f"wire_capacitance_{corners.get(corner)}_pf")
        if wire is None:
            faults.append(f"not comparable: the sign-off report has no wire capacitance at {corner}")
            continue
        factor = wire / total
        out = os.path.join(args.dir, f"{args.design}_{corner}.spef")
        with open(args.spef) as source, open(out, "w") as scaled:
            for line in source:
                if line.startswith("*C_UNIT"):
                    value, name = line.split()[1:3]
                    line = f"*C_UNIT {float(value) * factor:.6g} {name}\n"
                scaled.write(line)
        print(f"  {corner}: the sign-off's {wire:.2f} pF of wire against the hand-off SPEF's {total:.2f} pF, "
              f"capacitance times {factor:.4f}")
    finish("sign-off comparison", faults, "the report judged these files, and the wires are scaled as it scales them")


def timing(args):
    faults = []
    report = json.load(open(args.report))
    figures = report.get("figures", {})
    corners = kit_corners(args.common)
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.dir, f"{mode}_{corner}.tsv")
            if not os.path.exists(path):
                faults.append(f"{mode} {corner}: no result, see {path[:-4]}.log")
                continue
            fields = read_rows(path)[0]
            _, _, kit, setup, hold, unannotated, partial = fields[:7]
            if int(unannotated) or int(partial):
                faults.append(f"{mode} {corner}: {unannotated} loaded nets without parasitics, {partial} partly annotated")
            for check, value in (("setup", setup), ("hold", hold)):
                key = f"{check}_slack_{mode}_{kit}_ns"
                signed = figures.get(key)
                if signed is None:
                    faults.append(f"not comparable: the sign-off report has no figure {key}")
                    continue
                difference = float(value) - float(signed)
                verdict = "PASS" if abs(difference) <= TOLERANCE_NS else "FAIL"
                rows.append((mode, corner, check, float(value), float(signed), difference, verdict))
                if verdict == "FAIL":
                    faults.append(f"{mode} {corner} {check}: hand-off {float(value):.4f} ns against sign-off "
                                  f"{float(signed):.4f} ns")
    print(f"  {'mode':<11}{'corner':<8}{'check':<7}{'hand-off':>10}{'sign-off':>10}{'difference':>12}  verdict")
    for mode, corner, check, value, signed, difference, verdict in rows:
        print(f"  {mode:<11}{corner:<8}{check:<7}{value:>10.4f}{signed:>10.4f}{difference:>12.4f}  {verdict}")
    finish("netlist, SPEF and SDC against the sign-off", faults,
           f"{len(rows)} worst slacks within {TOLERANCE_NS * 1000:.0f} ps of the sign-off's")


def model(args):
    faults = []
    print(f"  {'mode':<11}{'corner':<8}{'setup':>9}{'hold':>9}  left out of the SDC")
    count = 0
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.dir, f"model_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                faults.append(f"model {mode} {corner}: no result, see {path[:-4]}.log")
                continue
            fields = read_rows(path)[0] + [""]
            _, _, setup, hold, references, left_out = fields[:6]
            try:
                values = [float(setup), float(hold)]
            except ValueError:
                faults.append(f"model {mode} {corner}: no slack ({setup}, {hold})")
                continue
            if any(abs(value) > 1e6 for value in values):
                faults.append(f"model {mode} {corner}: nothing was timed")
            count += 1
            note = f"{references} reference pins; {left_out}" if left_out else f"{references} reference pins"
            print(f"  {mode:<11}{corner:<8}{values[0]:>9.4f}{values[1]:>9.4f}  {note}")
    if args.unmodelled:
        print(f"  {', '.join(args.unmodelled)}: not timed with the models, which are written in func_osc and hold "
              "no arcs of its clocks")
    finish("Liberty models in a wrapper", faults, f"{count} sessions timed without errors")


def netlists(args):
    faults = []
    top = read_def(args.def_path, components=True)
    quad = read_def(args.quad_def, components=True)
    physical = set()
    for path in args.cells:
        for line in open(path):
            master, _, use, _ = line.split()
            if use == "physical":
                physical.add(master)

    for layout, path in ((top, args.top_fill), (quad, args.quad_fill)):
        counts, supplies, open_pins = Counter(), 0, -1
        for row in read_rows(path):
            if row[0] == "cells":
                counts[row[1]] = int(row[2])
            elif row[0] == "supplies":
                supplies, open_pins = int(row[1]), int(row[2])
        name = f"{layout.design}_fill.v"
        if counts != layout.masters:
            different = sorted(set(counts) | set(layout.masters))
            faults += [f"{name}: {counts[m]} {m} against {layout.masters[m]} in the routed DEF"
                       for m in different if counts[m] != layout.masters[m]]
        if open_pins:
            faults.append(f"{name}: {open_pins} supply pins unconnected" if open_pins > 0 else f"{name}: no supply count")
        print(f"  {name}: the routed DEF's {sum(layout.masters.values()):,} instances, {supplies:,} supply pins connected")

    expected = Counter()
    for master, count in top.masters.items():
        if master not in physical and master != quad.design:
            expected[master] += count
    for master, count in quad.masters.items():
        if master not in physical:
            expected[master] += count * top.masters.get(quad.design, 0)
    counts = Counter({row[1]: int(row[2]) for row in read_rows(args.flat) if row[0] == "cells"})
    if counts != expected:
        different = sorted(set(counts) | set(expected))
        faults += [f"{top.design}.v and {quad.design}.v: {counts[m]} {m} against {expected[m]} in the routed DEFs "
                   "without fill" for m in different if counts[m] != expected[m]]
    print(f"  {top.design}.v, {quad.design}.v: {sum(counts.values()):,} instances across both levels, "
          f"the routed DEFs' less {', '.join(sorted(physical))}")
    finish("netlists", faults, "both levels link, with and without fill, as the routed DEFs hold them")


def sdf(args):
    faults = []
    for path in args.files:
        corner = re.search(r"_([a-z]+)\.tsv$", path).group(1)
        rows = [row for row in read_rows(path) if row[0] == "annotated"]
        if not rows:
            faults.append(f"SDF at {corner}: no annotation report")
        arcs = 0
        for _, kind, label, total, annotated, unannotated in rows:
            arcs += int(total)
            if int(unannotated):
                faults.append(f"SDF at {corner}: {unannotated} of {total} {label} without a delay")
        print(f"  SDF at {corner}: {arcs:,} arcs and checks, every one annotated")
    finish("SDF", faults, f"{len(args.files)} corners read back onto the netlists")


def tables(args):
    import csv
    faults = []
    with open(args.clocks) as handle:
        clocks = list(csv.DictReader(handle))
    with open(args.ports) as handle:
        ports = list(csv.DictReader(handle))
    for mode in args.modes:
        for corner in args.corners:
            found = {row["clock"] for row in clocks if row["mode"] == mode and row["corner"] == corner}
            needed = args.clocks_needed if mode in args.clock_modes else []
            if not found:
                faults.append(f"{os.path.basename(args.clocks)}: no clock in {mode} at {corner}")
            for clock in needed:
                if clock not in found:
                    faults.append(f"{os.path.basename(args.clocks)}: no {clock} in {mode} at {corner}")
            groups = {row["port"] for row in ports if row["mode"] == mode and row["corner"] == corner}
            for prefix in ("tag_", "pkt_"):
                if not any(group.startswith(prefix) for group in groups):
                    faults.append(f"{os.path.basename(args.ports)}: no {prefix}* ports in {mode} at {corner}")
    for row in clocks:
        if row["corner"] == args.corners[0]:
            print(f"  {row['mode']} {row['corner']} {row['clock']}: {row['sinks']} sinks, "
                  f"{row['min_ns']} to {row['max_ns']} ns, mean {row['mean_ns']} ns from {row['from_pin']}")
    finish("clock and port tables", faults, f"{len(clocks)} clock rows and {len(ports)} port rows")


def readme(args):
    import docutils.core
    faults = []
    text = open(args.file).read()
    errors = []
    settings = {"report_level": 5, "halt_level": 5, "warning_stream": False}
    document = docutils.core.publish_doctree(text, settings_overrides=settings)
    for message in document.traverse(lambda node: node.tagname == "system_message"):
        if int(message["level"]) >= 2:
            errors.append(message.astext().splitlines()[0])
    faults += [f"{os.path.basename(args.file)}: {error}" for error in errors]
    for name in re.findall(r"^(\S+?\.(?:gds|lef|lib|csv|v|spef|sdf|sdc))\b", text, re.M):
        if not os.path.exists(os.path.join(os.path.dirname(args.file), name)):
            faults.append(f"{os.path.basename(args.file)}: lists {name}, which is not there")
    finish("README.rst", faults, "reads as reStructuredText and lists only views that are there")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("sdc")
    command.add_argument("files", nargs="+")
    for name in ("prepare", "timing"):
        command = commands.add_parser(name)
        command.add_argument("--report", required=True)
        command.add_argument("--common", required=True)
        command.add_argument("--dir", required=True)
        command.add_argument("--corners", nargs="+", required=True)
        if name == "prepare":
            command.add_argument("--design", required=True)
            command.add_argument("--spef", required=True)
            command.add_argument("--same", nargs="+", default=[])
        else:
            command.add_argument("--modes", nargs="+", required=True)
    command = commands.add_parser("model")
    command.add_argument("--dir", required=True)
    command.add_argument("--unmodelled", nargs="*", default=[])
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command = commands.add_parser("netlists")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--quad-def", required=True)
    command.add_argument("--cells", nargs="+", required=True)
    command.add_argument("--top-fill", required=True)
    command.add_argument("--quad-fill", required=True)
    command.add_argument("--flat", required=True)
    command = commands.add_parser("sdf")
    command.add_argument("files", nargs="+")
    command = commands.add_parser("tables")
    command.add_argument("--clocks", required=True)
    command.add_argument("--ports", required=True)
    command.add_argument("--modes", nargs="+", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--clock-modes", nargs="+", required=True)
    command.add_argument("--clocks-needed", nargs="+", required=True)
    command = commands.add_parser("readme")
    command.add_argument("file")
    args = parser.parse_args()
    try:
        globals()[args.command](args)
    except SystemExit:
        raise
    except Exception as error:
        print(f"FAIL {args.command} read-back stopped: {type(error).__name__}: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
