import re
from collections import Counter
from dataclasses import dataclass, field

# DEF orientations as functions of a shape's point around its pin's origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Layout:
    design: str = ""
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    masters: Counter = field(default_factory=Counter)

    # the placement blockage at the die's south-east corner, and the layers
    # blocked over exactly that rectangle
    def keepout(self):
        for kind, rect in self.blockages:
            if kind == "PLACEMENT" and rect[2] == self.die[2] and rect[1] == self.die[1]:
                layers = [layer for layer, other in self.blockages if layer != "PLACEMENT" and other == rect]
                return rect, layers
        return None

    def edge(self, rect):
        x1, y1, x2, y2 = rect
        edges = []
        if x1 <= self.die[0]:
            edges.append("W")
        if x2 >= self.die[2]:
            edges.append("E")
        if y1 <= self.die[1]:
            edges.append("S")
        if y2 >= self.die[3]:
            edges.append("N")
        return edges


# the statements of a DEF section up to its END line, each ended by ';'
def statements(handle, end):
    text = []
    for line in handle:
        if line.startswith(end):
            break
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path, components=False):
    layout = Layout()
    number = r"(-?\d+)"
    point = rf"\(\s*{number}\s+{number}\s*\)"
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                layout.design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                layout.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("PINS "):
                for statement in statements(handle, "END PINS"):
                    pin = Pin(statement.split()[1])
                    pending = []
                    for word in re.split(r"\s\+\s", statement):
                        word = word.strip()
                        if word.startswith("DIRECTION"):
                            pin.direction = word.split()[1]
                        elif word.startswith("USE"):
                            pin.use = word.split()[1]
                        elif word.startswith("LAYER"):
                            found = re.match(rf"LAYER\s+(\S+).*?{point}\s*{point}", word)
                            pending.append((found.group(1), [int(v) for v in found.groups()[1:]]))
                        elif re.match(r"(PLACED|FIXED|COVER)\b", word):
                            found = re.match(rf"\S+\s*{point}\s*(\S+)", word)
                            px, py, orient = int(found.group(1)), int(found.group(2)), found.group(3)
                            for layer, (x1, y1, x2, y2) in pending:
                                corners = [ORIENT[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
                                xs = [px + x for x, _ in corners]
                                ys = [py + y for _, y in corners]
                                pin.shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                            pending = []
                    layout.pins[pin.name] = pin
            elif line.startswith("BLOCKAGES "):
                for statement in statements(handle, "END BLOCKAGES"):
                    values = [int(value) for pair in re.findall(point, statement) for value in pair]
                    rect = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                    found = re.search(r"\bLAYER\s+(\S+)", statement)
                    layout.blockages.append((found.group(1) if found else "PLACEMENT", rect))
            elif components and line.startswith("COMPONENTS "):
                for statement in statements(handle, "END COMPONENTS"):
                    layout.masters[statement.split()[2]] += 1
    return layout
