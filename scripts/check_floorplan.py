#!/usr/bin/env python3
"""Hold a placed DEF to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
NOT_COUNTED = ("sg13g2_fill", "sg13g2_decap")
MAX_CHANNEL = 25.0
LOGIC_GAP = 100.0
EDGE_TOLERANCE = 2.0

LEVELS = {
    "ctr_quad": {
        "utilization": (0.40, 0.55),
        "pins": [("*", "S")],
        "macros": [
            ("RM_IHPSG13_2P_512x32_c2_bm_bist", {"W", "FE"}, "west"),
            ("RM_IHPSG13_1P_256x32_c2_bm_bist", {"E", "FW"}, "east"),
        ],
        "chains": 4,
        "die_area": 1060000.0,
    },
    "ctr_top": {
        "utilization": None,
        "pins": [("tdc_clk", "W"), ("tag_*", "W"), ("pkt_*", "E"), ("*", "N")],
        "macros": [
            ("ctr_quad", {"N"}, "north"),
            ("RM_IHPSG13_1P_512x32_c2_bm_bist", {"N", "FS"}, "south"),
            ("RM_IHPSG13_1P_512x64_c2_bm_bist", {"N", "FS"}, "south"),
        ],
        "keepout": 250.0,
        # north pins by channel, first match
        "channels": [(("u_quad1", "u_quad2"), ["*"])],
        "chains": 5,
        "aspect": (1.45, 1.55),
        "die_area": 5600000.0,
    },
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"die": die, "components": [], "pins": [], "wire_layers": set(), "rows": [], "nets": ""}
    for x, y, sites, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((float(x) / units, float(y) / units, int(sites) * float(step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for item in (section.group(1).split(";") if section else []):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"].append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for item in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        if name and place:
            design["pins"].append((name.group(1).replace("\\", ""), layer.group(1) if layer else None,
                                   float(place.group(1)) / units, float(place.group(2)) / units,
                                   use.group(1) if use else "SIGNAL"))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1)))
        design["nets"] = section.group(1)
    design["units"] = units
    return design


def wires(design):
    """Each routed piece of a signal net as (net, layer, box), in microns."""
    units = design["units"]
    for item in design["nets"].split(";"):
        name = re.search(r"-\s+(\S+)", item)
        if not name:
            continue
        item = re.sub(r"RECT\s*\([^)]*\)", "", item)
        for statement in re.split(r"\s(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW)\s", item)[1:]:
            layer = statement.split()[0]
            x = y = None
            corners = []
            for px, py in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                x = x if px == "*" else float(px) / units
                y = y if py == "*" else float(py) / units
                corners.append((x, y))
            for start, end in zip(corners, corners[1:] or corners):
                yield name.group(1).replace("\\", ""), layer, (min(start[0], end[0]), min(start[1], end[1]),
                                                              max(start[0], end[0]), max(start[1], end[1]))


def footprint(component, sizes):
    name, master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def nearest_edge(x, y, die):
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distances, key=distances.get), min(distances.values())


def check(level, design, sizes, scan_file, band=None):
    rules = LEVELS[level]
    faults = []
    die = design["die"]
    blocks = [c for c in design["components"] if c[1] in sizes and c[1].startswith(("RM_", "ctr_"))]

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    print(f"{level}: die {width:.2f} x {height:.2f} um, {width * height:.0f} um2, aspect {width / height:.3f}")
    if width * height > rules["die_area"]:
        faults.append(f"die area {width * height:.0f} um2 over {rules['die_area']:.0f} um2")
    if "aspect" in rules and not rules["aspect"][0] <= width / height <= rules["aspect"][1]:
        faults.append(f"aspect {width / height:.3f} outside {rules['aspect'][0]} to {rules['aspect'][1]}")

    # pins on their edges, on signal layers
    for name, layer, x, y, use in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        edge, distance = nearest_edge(x, y, die)
        wanted = next(side for pattern, side in rules["pins"] if fnmatch.fnmatchcase(name, pattern))
        if distance > EDGE_TOLERANCE or edge != wanted:
            faults.append(f"pin {name} at ({x:.2f}, {y:.2f}) is on the {edge} edge, not {wanted}")
        if layer not in SIGNAL_LAYERS:
            faults.append(f"pin {name} is on {layer}, outside Metal1 to Metal5")
    for layer in design["wire_layers"] - SIGNAL_LAYERS:
        faults.append(f"signal wires on {layer}, outside Metal1 to Metal5")

    # macro orientation and side
    for master, orients, side in rules["macros"]:
        for component in [c for c in blocks if c[1] == master]:
            if component[4] not in orients:
                faults.append(f"{component[0]} ({master}) is {component[4]}, not {' or '.join(sorted(orients))}")
            if not design["rows"]:
                continue
            lx, ly, ux, uy = footprint(component, sizes)
            core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                    max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]))
            middle = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
            centre = (lx + ux) / 2, (ly + uy) / 2
            if {"west": centre[0] > middle[0], "east": centre[0] < middle[0],
                    "north": centre[1] < middle[1], "south": centre[1] > middle[1]}[side]:
                faults.append(f"{component[0]} stands off the {side} side")

    # channels between facing blocks
    boxes = [(c[0], footprint(c, sizes)) for c in blocks]
    for index, (first, a) in enumerate(boxes):
        for second, b in boxes[index + 1:]:
            across_x = min(a[3], b[3]) - max(a[1], b[1])
            across_y = min(a[2], b[2]) - max(a[0], b[0])
            gap = None
            if across_x > 0:
                gap = max(a[0], b[0]) - min(a[2], b[2])
            elif across_y > 0:
                gap = max(a[1], b[1]) - min(a[3], b[3])
            if gap is None:
                continue
            if gap < 0:
                faults.append(f"{first} overlaps {second}")
            elif gap < LOGIC_GAP:
                print(f"{level}: channel of {gap:.2f} um between {first} and {second}")
                if gap > MAX_CHANNEL:
                    faults.append(f"channel of {gap:.2f} um between {first} and {second}, over {MAX_CHANNEL} um")

    # utilization over the core outside macro footprints
    if design["rows"]:
        core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
                max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 3.78)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, b in boxes)
        cells = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in design["components"]
                    if c[1] in sizes and c not in blocks and not c[1].startswith(NOT_COUNTED))
        utilization = cells / (core_area - macro_area)
        print(f"{level}: utilization {100 * utilization:.1f}% ({cells:.0f} um2 of {core_area - macro_area:.0f} um2)")
        least, most = band or rules["utilization"] or (0.0, 1.0)
        if not least <= utilization <= most:
            faults.append(f"utilization {100 * utilization:.1f}% outside {100 * least:.0f} to {100 * most:.0f}%")

    # keep-out at the south-east corner
    if "keepout" in rules:
        size = rules["keepout"]
        region = (die[2] - size, die[1], die[2], die[1] + size)
        for component in design["components"]:
            if component[1] not in sizes:
                continue
            lx, ly, ux, uy = footprint(component, sizes)
            if lx < region[2] and ux > region[0] and ly < region[3] and uy > region[1]:
                faults.append(f"{component[0]} lies in the keep-out")
        for name, layer, x, y, use in design["pins"]:
            if region[0] < x < region[2] and region[1] <= y < region[3] and use not in ("POWER", "GROUND"):
                faults.append(f"pin {name} lies in the keep-out")
        crossing = {}
        for name, layer, (lx, ly, ux, uy) in wires(design):
            if lx < region[2] and ux > region[0] and ly < region[3] and uy > region[1]:
                crossing.setdefault(name, set()).add(layer)
        for name, layers in crossing.items():
            faults.append(f"net {name} is routed through the keep-out on {', '.join(sorted(layers))}")
        names = {c[0]: c for c in blocks}
        for name, layer, x, y, use in design["pins"]:
            if use in ("POWER", "GROUND"):
                continue
            wanted = next(side for pattern, side in rules["pins"] if fnmatch.fnmatchcase(name, pattern))
            if wanted != "N":
                continue
            (left, right), _ = next(entry for entry in rules["channels"]
                                    if any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))
                                           for pattern in entry[1]))
            if left in names and right in names:
                low = footprint(names[left], sizes)[2]
                high = footprint(names[right], sizes)[0]
                if not low <= x <= high:
                    faults.append(f"pin {name} is outside the channel between {left} and {right}")

    # scan chains
    if scan_file:
        rows = [line.split() for line in open(scan_file).read().splitlines()[1:] if line.strip()]
        if len(rows) != rules["chains"]:
            faults.append(f"{len(rows)} scan chains, not {rules['chains']}")
        for chain, flops, lockups, clock, last in rows:
            if int(flops) > 800:
                faults.append(f"scan chain {chain} holds {flops} flops, over 800")
            if re.search(r"sync.*\.stage\[0\]", last.replace("\\", "")):
                faults.append(f"scan chain {chain} ends on a synchronizer's first stage, {last}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a partition's")
    parser.add_argument("--scan", help="scan_chains.txt of the same run")
    parser.add_argument("--target", type=float, help="utilization target in percent, in place of the level's band")
    parser.add_argument("--tolerance", type=float, default=3.0, help="points either side of --target")
    args = parser.parse_args()

    lefs = [os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram = os.path.join(KIT, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram, name) for name in sorted(os.listdir(sram))] if os.path.isdir(sram) else []
    sizes = read_sizes(lefs + args.lef)
    if "sg13g2_inv_1" not in sizes:
        print("check_floorplan: the kit's LEF files were not found")
        return 2
    design = read_def(args.def_file)
    missing = sorted({c[1] for c in design["components"] if c[1] not in sizes})
    if missing:
        print(f"check_floorplan: no size for {', '.join(missing)}")
        return 2
    band = None
    if args.target is not None:
        band = ((args.target - args.tolerance) / 100, (args.target + args.tolerance) / 100)
    faults = check(args.level, design, sizes, args.scan, band)
    for fault in faults:
        print(f"FAIL {args.level}: {fault}")
    print(f"{args.level}: {len(faults)} faults in {args.def_file}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
