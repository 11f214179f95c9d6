import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

from handoff_def import read_def


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and name and words[1].rstrip(";") == "ROUTING":
            layers.append(name)
    return layers


def micron(value, units):
    return f"{value / units:g}"


def check_lef(path, layout, tech_layers, faults, notes):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_obstructions = True
    config.produce_lef_pins = True
    config.produce_lef_labels = True
    config.produce_cell_outlines = True
    config.pin_property_name = "pin"
    lef = db.Layout()
    lef.read(path, options)
    name = os.path.basename(path)
    cell = lef.cell(layout.design)
    if cell is None:
        faults.append(f"{name}: no macro {layout.design}")
        return
    scale = layout.units * lef.dbu

    # outline
    outline = db.Box()
    shapes = {}
    for index in lef.layer_indexes():
        layer = lef.get_info(index).name
        shapes[layer] = cell.shapes(index)
        if layer == "OUTLINE":
            outline = db.Region(cell.shapes(index)).bbox()
    die = db.Box(*[round(value / scale) for value in layout.die])
    if outline != die:
        faults.append(f"{name}: outline {outline} against the routed DEF's die {die}")
    else:
        notes.append(f"{name}: outline {micron(layout.die[2] - layout.die[0], layout.units)} x "
                     f"{micron(layout.die[3] - layout.die[1], layout.units)} um as the routed DEF")

    # pins, their layers and edges
    pin_shapes = defaultdict(list)
    for layer, found in shapes.items():
        if not layer.endswith(".PIN"):
            continue
        for shape in found.each():
            pin_shapes[shape.property("pin")].append((layer[: -len(".PIN")], shape.bbox()))
    for pin_name, pin in sorted(layout.pins.items()):
        if pin_name not in pin_shapes:
            faults.append(f"{name}: pin {pin_name} of the routed DEF is missing")
            continue
        layers = sorted({layer for layer, _ in pin.shapes})
        lef_layers = sorted({layer for layer, _ in pin_shapes[pin_name]})
        if layers != lef_layers:
            faults.append(f"{name}: pin {pin_name} is on {', '.join(lef_layers)}, not {', '.join(layers)}")
        if pin.use == "SIGNAL":
            edges = sorted({edge for _, rect in pin.shapes for edge in layout.edge(rect)})
            lef_edges = sorted({edge for _, box in pin_shapes[pin_name]
                                for edge in layout.edge([value * scale for value in (box.left, box.bottom, box.right, box.top)])})
            if edges != lef_edges:
                faults.append(f"{name}: pin {pin_name} lies on the {'/'.join(lef_edges) or 'no'} edge, "
                              f"not {'/'.join(edges) or 'none'}")
    for pin_name in sorted(set(pin_shapes) - set(layout.pins)):
        faults.append(f"{name}: pin {pin_name} is no pin of the routed DEF")
    supplies = sorted(f"{pin_name} on {', '.join(sorted({layer for layer, _ in pin.shapes}))}"
                      for pin_name, pin in layout.pins.items() if pin.use in ("POWER", "GROUND"))
    notes.append(f"{name}: {len(layout.pins)} pins on the routed DEF's layers and edges, supplies {'; '.join(supplies)}")

    # obstructions on every routing layer, none in the keep-out
    bare = [layer for layer in tech_layers if shapes.get(f"{layer}.OBS") is None or shapes[f"{layer}.OBS"].is_empty()]
    if bare:
        faults.append(f"{name}: no obstructions on {', '.join(bare)}")
    else:
        notes.append(f"{name}: obstructions on {', '.join(tech_layers)}")
    keepout = layout.keepout()
    if keepout is None:
        faults.append(f"{name}: the routed DEF has no keep-out at its south-east corner")
        return
    rect, layers = keepout
    hole = db.Region(db.Box(*[round(value / scale) for value in rect]))
    blocked = 0
    for layer in layers:
        found = shapes.get(f"{layer}.OBS")
        inside = (db.Region(found) & hole) if found is not None else db.Region()
        if not inside.is_empty():
            blocked += 1
            faults.append(f"{name}: obstructions on {layer} reach {inside.area() * lef.dbu ** 2:.0f} um2 into the keep-out")
    if not blocked:
        notes.append(f"{name}: keep-out {' '.join(micron(value, layout.units) for value in rect)} um open on {', '.join(layers)}")


def check_gds(path, layout, quad, standard, faults, notes):
    gds = db.Layout()
    gds.read(path)
    name = os.path.basename(path)
    tops = [cell.name for cell in gds.top_cells()]
    if tops != [layout.design]:
        faults.append(f"{name}: top cells {', '.join(tops)}, not {layout.design}")
        return
    top = gds.top_cell()
    scale = layout.units * gds.dbu
    die = db.Box(*[round(value / scale) for value in layout.die])
    if top.bbox() != die:
        faults.append(f"{name}: outline {top.bbox()} against the routed DEF's die {die}")
    else:
        notes.append(f"{name}: outline as the routed DEF")

    labels = set()
    for index in gds.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    for pin_name in sorted(set(layout.pins) - labels):
        faults.append(f"{name}: pin {pin_name} of the routed DEF has no label")
    for label in sorted(labels - set(layout.pins)):
        faults.append(f"{name}: label {label} is no pin of the routed DEF")

    # every block and memory of both levels, merged with its own layout
    quads = layout.masters.get(quad.design, 0)
    expected = Counter({master: count for master, count in layout.masters.items() if master not in standard})
    for master, count in quad.masters.items():
        if master not in standard:
            expected[master] += count * quads
    placed = Counter()
    for master, count in sorted(expected.items()):
        cell = gds.cell(master)
        if cell is None:
            faults.append(f"{name}: {master} is missing")
            continue
        if not cell.child_cells() and all(cell.shapes(index).is_empty() for index in gds.layer_indexes()):
            faults.append(f"{name}: {master} is empty, not merged")
        walker = top.begin_instances_rec()
        walker.targets = [cell.cell_index()]
        while not walker.at_end():
            if walker.inst_cell().cell_index() == cell.cell_index():
                placed[master] += 1
            walker.next()
        if placed[master] != count:
            faults.append(f"{name}: {placed[master]} copies of {master}, against {count} in the routed DEFs")
    merged = ", ".join(f"{placed[master]} {master}" for master in sorted(expected))
    notes.append(f"{name}: {len(labels & set(layout.pins))} pin labels; merged {merged}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--quad-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--gds")
    args = parser.parse_args()
    faults, notes = [], []
    try:
        layout = read_def(args.def_path, components=True)
        tech_layers = routing_layers(args.tech_lef)
        if not tech_layers:
            faults.append(f"{args.tech_lef}: no routing layers")
        if args.lef:
            check_lef(args.lef, layout, tech_layers, faults, notes)
        if args.gds:
            standard = set(re.findall(r"^MACRO\s+(\S+)", open(args.cell_lef).read(), re.M))
            check_gds(args.gds, layout, read_def(args.quad_def, components=True), standard, faults, notes)
    except Exception as error:
        faults.append(f"layout read-back stopped: {type(error).__name__}: {error}")
    for note in notes:
        print(f"  {note}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL layout: {len(faults)} faults")
        sys.exit(1)
    print(f"PASS layout: {', '.join(os.path.basename(path) for path in (args.lef, args.gds) if path)} "
          "match the routed DEF")


if __name__ == "__main__":
    main()
