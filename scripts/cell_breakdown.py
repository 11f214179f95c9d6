#!/usr/bin/env python3
"""Standard cells of a routed DEF by unit and by kind."""

import argparse
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
STDCELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")

# cell kinds by master
KINDS = [
    ("flops", r"sg13g2_s?dfrbpq?_\d+|sg13g2_sdfbbp_\d+"),
    ("latches", r"sg13g2_dl[lh]r?q?_\d+"),
    ("clock gates", r"sg13g2_s?lgcp_\d+"),
    ("ties", r"sg13g2_tie(hi|lo)"),
    ("buffers", r"sg13g2_(buf|inv|dlygate4sd[123])_\d+"),
    ("logic", r"sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai|and[234]|or[234]|nand[234]b?|nor[234]b?"
              r"|xor2|xnor2|mux[24]|ebufn|einvn)_\d+"),
]
LEFT_OUT = [
    ("fill", r"sg13g2_fill_\d+"),
    ("decap", r"sg13g2_decap_\d+"),
    ("tap", r"sg13g2_\w*tap\w*"),
    ("antenna", r"sg13g2_antennanp"),
]
SEQUENTIAL = {"flops", "latches", "clock gates"}
SCAN_PINS = {"SCD", "SCE"}

# cells added by the layout, by the names it gives them
LAYOUT_GROUPS = [
    ("clock tree", r"clkbuf_.*|clkload\d+.*|cts\w*|scan_leg_\w+"),
    ("repair buffers", r"(rebuffer|load_slew|fanout|max_cap|max_length|split|wire)\d+|clone_\w+"),
    ("hold buffers", r"hold\d+"),
    ("port buffers", r"(input|output)\d+"),
]
NAMED_LEFT_OUT = r"ANTENNA_\d+|partition_pin_diode_\d+|FILLER_\w+"
UNNAMED = r"_\d+_|remap\d+"
LOCKUP = r".*_lockup(_tie)?"
EXTRA_ROWS = ["partition pins", "output ports", "scan lockups", "scan buffers"]


def fail(message, status=1):
    print(f"cell_breakdown: {message}", file=sys.stderr)
    sys.exit(status)


def read_lef(path):
    if not os.path.exists(path):
        fail(f"cannot read {path}", 2)
    cells = {}
    name = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"area": 0.0, "outputs": set()}
            elif name and words[0] == "SIZE" and len(words) >= 4:
                cells[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def read_instances(path):
    if not os.path.exists(path):
        fail(f"cannot read {path}", 2)
    text = re.sub(r"//[^\n]*", "", open(path).read())
    found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, re.M)
    return {instance: module for module, instance in found}


def read_def(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}", 2)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    components = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.S | re.M)
    if not (design and components and nets):
        fail(f"{path} lacks a DESIGN line or its COMPONENTS or NETS section", 2)

    instances = {}
    for item in components.group(2).split(";"):
        if not item.strip():
            continue
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)", item)
        if not found:
            fail(f"unparsed component in {path}: {item.strip()[:80]}", 2)
        instances[found.group(1).replace("\\", "")] = found.group(2)

    connections = []
    for item in nets.group(2).split(";"):
        if not item.strip():
            continue
        head = re.split(r"\s\+\s", item, maxsplit=1)[0]
        if not re.match(r"\s*-\s+\S+", head):
            fail(f"unparsed net in {path}: {item.strip()[:80]}", 2)
        connections.append([(owner.replace("\\", ""), pin.replace("\\", ""))
                            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
    if len(instances) != int(components.group(1)) or len(connections) != int(nets.group(1)):
        fail(f"{path} declares {components.group(1)} components and {nets.group(1)} nets, "
             f"but {len(instances)} and {len(connections)} were read", 2)
    return design.group(1), instances, connections


def kind_of(master):
    for kind, pattern in KINDS + LEFT_OUT:
        if re.fullmatch(pattern, master):
            return kind
    return None


def group_of(name, units):
    if re.fullmatch(LOCKUP, name):
        return "scan lockups"
    if name.split(".", 1)[0] in units:
        return name.split(".", 1)[0]
    for group, pattern in LAYOUT_GROUPS:
        if re.fullmatch(pattern, name):
            return group
    if re.fullmatch(UNNAMED, name):
        return "unnamed"
    return None


def trace(instances, connections, lef, movable, ends):
    """Depth and units of each movable cell's nearest ends, every unit it reaches, and whether
    all its ends are scan pins."""
    loads = {}
    for pins in connections:
        for owner, pin in pins:
            master = instances.get(owner)
            if master in lef and pin in lef[master]["outputs"]:
                loads.setdefault(owner, []).extend(other for other in pins if other != (owner, pin))

    result = {}
    pending = set()
    for start in movable:
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in result:
                continue
            if not expanded:
                if name in pending:
                    fail(f"combinational loop through {name}")
                pending.add(name)
                stack.append((name, True))
                stack.extend((owner, False) for owner, _ in loads.get(name, [])
                             if owner in movable and owner not in result)
                continue

            depth, nearest, reached, scan_only = None, Counter(), set(), True
            for owner, pin in loads.get(name, []):
                if owner == "PIN":
                    here = (1, Counter({"output ports": 1}), {"output ports"}, pin.startswith("scan_out"))
                elif owner in ends:
                    unit = ends[owner]
                    here = (1, Counter({unit: 1}), {unit}, pin in SCAN_PINS or unit == "scan lockups")
                elif owner in movable:
                    below = result[owner]
                    if below[0] is None:
                        continue
                    here = (below[0] + 1,) + below[1:]
                elif owner in instances:
                    continue
                else:
                    fail(f"{name} drives {owner}, which is no component")
                reached |= here[2]
                scan_only = scan_only and here[3]
                if depth is None or here[0] < depth:
                    depth, nearest = here[0], Counter(here[1])
                elif here[0] == depth:
                    nearest.update(here[1])
            result[name] = (depth, nearest, reached, scan_only and depth is not None)
            pending.discard(name)
    return result


def print_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{text:<{widths[0]}}" if index == 0 else f"{text:>{widths[index]}}"
                         for index, text in enumerate(row))

    print("\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--rtl", help="the level's own module, by default rtl/DESIGN.sv")
    parser.add_argument("--lef", default=STDCELL_LEF, help="the kit's standard-cell LEF")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    design, instances, connections = read_def(args.def_file)
    rtl = args.rtl or os.path.join(ROOT, "rtl", f"{design}.sv")
    modules = read_instances(rtl)
    if not modules:
        fail(f"no instances found in {rtl}", 2)

    # classify every component
    kinds, groups, left_out, left_area, blocks, ends = {}, {}, Counter(), Counter(), Counter(), {}
    for name, master in instances.items():
        leading = name.split(".", 1)[0]
        if master == modules.get(name):
            blocks[master] += 1
            ends[name] = "partition pins"
            continue
        if re.fullmatch(r"RM_IHPSG13_\w+", master):
            if leading not in modules:
                fail(f"{name} ({master}) belongs to no unit")
            blocks[master] += 1
            ends[name] = leading
            continue
        kind = kind_of(master)
        if kind is None:
            fail(f"{name} is a {master}, which is no known kind of cell")
        if master not in lef:
            fail(f"{master} is not in {args.lef}")
        if kind in dict(LEFT_OUT):
            left_out[kind] += 1
            left_area[kind] += lef[master]["area"]
            continue
        if re.fullmatch(NAMED_LEFT_OUT, name):
            fail(f"{name} is named as fill or antenna but is a {master}")
        group = group_of(name, modules)
        if group is None:
            fail(f"{name} ({master}) belongs to no unit and no layout step")
        kinds[name], groups[name] = kind, group
        if group in modules or group == "scan lockups":
            ends[name] = group
        elif kind in SEQUENTIAL:
            fail(f"{name} ({master}) is a register outside every unit")

    # attribute the cells without hierarchy through their fanout
    movable = [name for name in groups if name not in ends]
    traced = trace(instances, connections, lef, set(movable), ends)
    attributed = shared = 0
    for name in movable:
        depth, nearest, reached, scan_only = traced[name]
        if scan_only:
            groups[name] = "scan buffers"
        elif groups[name] == "unnamed":
            if depth is None:
                fail(f"{name} ({instances[name]}) reaches no register, macro or port")
            best = max(nearest.values())
            groups[name] = min(unit for unit, count in nearest.items() if count == best)
            attributed += 1
            shared += len(reached) > 1

    # table
    present = set(groups.values())
    order = [unit for unit in modules if unit in present]
    order += [group for group in EXTRA_ROWS + [group for group, _ in LAYOUT_GROUPS] if group in present]
    columns = [kind for kind, _ in KINDS]
    counts = {group: Counter() for group in order}
    area = Counter()
    for name, group in groups.items():
        counts[group][kinds[name]] += 1
        area[group] += lef[instances[name]]["area"]
    rows = [[f"{group} ({modules[group]})" if group in modules else group]
            + [counts[group][kind] for kind in columns] + [sum(counts[group].values()), round(area[group])]
            for group in order]
    rows.append(["total"] + [sum(counts[group][kind] for group in order) for kind in columns]
                + [len(groups), round(sum(area.values()))])

    print(f"{design}: standard cells in {args.def_file}")
    print()
    print_table(["group"] + columns + ["cells", "area (um2)"], rows)
    print()
    print(f"{attributed} synthesized cells have no hierarchy in their names and are counted with the unit "
          f"whose registers their outputs reach in the fewest cells ({shared} of them also reach another unit).")
    print("Left out: " + ", ".join(f"{left_out[kind]} {kind} ({round(left_area[kind])} um2)"
                                   for kind, _ in LEFT_OUT) + ".")
    print("Not cells: " + ", ".join(f"{count} {master}" for master, count in sorted(blocks.items())) + ".")
    return 0


if __name__ == "__main__":
    sys.exit(main())
