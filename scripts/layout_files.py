"""Readers for the parts of LEF and DEF that the project's checks use."""
import re
from dataclasses import dataclass, field


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str = ""
    direction: str = ""
    use: str = "SIGNAL"
    layers: list = field(default_factory=list)
    boxes: list = field(default_factory=list)
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Row:
    name: str
    site: str
    x: int
    y: int
    orient: str
    count_x: int
    count_y: int
    step_x: int
    step_y: int


@dataclass
class Design:
    units: int = 1000
    die: tuple = (0, 0, 0, 0)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    rows: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    # Supply wiring: (net, layer, box) for each wire, (net, via, x, y) for
    # each via, and the DEF's own vias as lists of (layer, box).
    special_wires: list = field(default_factory=list)
    special_vias: list = field(default_factory=list)
    via_defs: dict = field(default_factory=dict)


def read_lef(paths):
    """Masters by name, with class and size in microns; sites as macros of kind SITE."""
    macros = {}
    for path in paths:
        current = None
        skipping = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    skipping = True
                if skipping:
                    skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1 and current is None:
                    current = Macro(words[1], "SITE" if words[0] == "SITE" else "")
                    macros[current.name] = current
                elif current and words[0] == "CLASS" and not current.kind:
                    current.kind = " ".join(w for w in words[1:] if w != ";")
                elif current and words[0] == "SIZE" and len(words) >= 4:
                    current.width = float(words[1])
                    current.height = float(words[3])
                elif current and words[0] == "END" and len(words) > 1 and words[1] == current.name:
                    current = None
    return macros


def _statements(text):
    return [s.strip() for s in text.split(";") if s.strip()]


def _section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = Design()

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if units:
        design.units = int(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design.die = tuple(int(v) for v in die.groups())

    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?", text, re.M):
        name, site, x, y, orient, nx, ny, sx, sy = match.groups()
        design.rows.append(Row(name, site, int(x), int(y), orient, int(nx or 1), int(ny or 1),
                               int(sx or 0), int(sy or 0)))

    for statement in _statements(_section(text, "COMPONENTS")):
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[0] != "-":
            continue
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                component.status = word
                component.x = int(words[index + 1])
                component.y = int(words[index + 2])
                component.orient = words[index + 3]
            elif word == "UNPLACED":
                component.status = word
        design.components[component.name] = component

    for statement in _statements(_section(text, "PINS")):
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[0] != "-":
            continue
        pin = Pin(words[1])
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin.net = words[index + 1]
            elif word == "DIRECTION":
                pin.direction = words[index + 1]
            elif word == "USE":
                pin.use = words[index + 1]
            elif word == "LAYER":
                pin.layers.append(words[index + 1])
                step = index + 2
                if words[step] == "MASK":
                    step += 2
                pin.boxes.append(tuple(int(v) for v in words[step:step + 4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                pin.x, pin.y = int(words[index + 1]), int(words[index + 2])
                pin.orient = words[index + 3]
            index += 1
        design.pins[pin.name] = pin

    for statement in _statements(_section(text, "NETS")):
        body = statement.split("+", 1)
        head = body[0].split()
        if not head or head[0] != "-":
            continue
        name = head[1]
        design.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body[0])
        if len(body) > 1:
            design.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", body[1]))

    for statement in _statements(_section(text, "SPECIALNETS")):
        head = statement.split()
        if head and head[0] == "-":
            design.special_layers[head[1]] = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)", statement))
            _special_routing(design, head[1], statement)

    for statement in _statements(_section(text, "VIAS")):
        words = statement.replace("(", " ").replace(")", " ").split()
        if words[0] == "-":
            design.via_defs[words[1]] = _via_shapes(words)
    return design


def _via_shapes(words):
    """A DEF via's shapes, from its rectangles or from its via rule's values."""
    shapes = []
    if "VIARULE" not in words:
        for index, word in enumerate(words):
            if word == "RECT":
                shapes.append((words[index + 1], tuple(int(v) for v in words[index + 2:index + 6])))
        return shapes
    values = {}
    for index, word in enumerate(words):
        if word in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
            values[word] = [int(v) for v in words[index + 1:index + 3]]
        elif word == "ENCLOSURE":
            values[word] = [int(v) for v in words[index + 1:index + 5]]
        elif word == "LAYERS":
            values[word] = words[index + 1:index + 4]
    rows, cols = values.get("ROWCOL", [1, 1])
    cut_x, cut_y = values["CUTSIZE"]
    space_x, space_y = values.get("CUTSPACING", [0, 0])
    bottom_x, bottom_y, top_x, top_y = values["ENCLOSURE"]
    width = cols * cut_x + (cols - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]
    shapes.append((cut, (-width // 2, -height // 2, width - width // 2, height - height // 2)))
    shapes.append((bottom, (-width // 2 - bottom_x, -height // 2 - bottom_y,
                            width - width // 2 + bottom_x, height - height // 2 + bottom_y)))
    shapes.append((top, (-width // 2 - top_x, -height // 2 - top_y,
                         width - width // 2 + top_x, height - height // 2 + top_y)))
    return shapes


SEGMENT = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+)\s+(\d+)(.*?)(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|RECT|POLYGON)\b|$)",
                     re.S)
TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w\[\]]*)|(\+)")


def _special_routing(design, net, statement):
    """Wires and vias of one special net, from its paths; a form not read here is an error."""
    if re.search(r"\+\s*(?:RECT|POLYGON|VIRTUAL)\b", statement):
        raise ValueError(f"special net {net} has a RECT, POLYGON or VIRTUAL shape, which the reader does not take")
    for layer, width, rest in SEGMENT.findall(statement):
        width = int(width)
        half = width // 2
        points = []
        skip = False
        for match in TOKEN.finditer(rest):
            x, y, word, plus = match.groups()
            if plus:
                skip = True
                continue
            if word:
                if skip:
                    skip = word in ("SHAPE", "STYLE", "MASK")
                    continue
                if not points:
                    raise ValueError(f"special net {net}: via {word} without a point")
                design.special_vias.append((net, word, points[-1][0], points[-1][1]))
                continue
            skip = False
            last = points[-1] if points else (None, None)
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if points:
                (x0, y0), (x1, y1) = points[-1], point
                if x0 == x1:
                    box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                elif y0 == y1:
                    box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                else:
                    raise ValueError(f"special net {net} has a diagonal wire")
                design.special_wires.append((net, layer, box))
            points.append(point)


def read_lef_vias(paths):
    """Fixed vias of the LEFs, by name, as lists of (layer, box in microns)."""
    vias = {}
    for path in paths:
        current = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) > 1 and current is None and "RULE" not in words[0]:
                    current = vias.setdefault(words[1], [])
                elif current is not None and words[0] == "LAYER":
                    layer = words[1]
                elif current is not None and words[0] == "RECT":
                    current.append((layer, tuple(float(v) for v in words[1:5])))
                elif current is not None and words[0] == "END":
                    current = None
    return vias


def read_macro_pins(paths, name):
    """One macro's pins: name to (use, [(layer, box in microns)])."""
    pins = {}
    for path in paths:
        inside = False
        pin = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    inside = len(words) > 1 and words[1] == name
                    continue
                if not inside:
                    continue
                if words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = ["SIGNAL", []]
                elif pin and words[0] == "USE":
                    pins[pin][0] = words[1]
                elif pin and words[0] == "LAYER":
                    layer = words[1]
                elif pin and words[0] == "RECT":
                    pins[pin][1].append((layer, tuple(float(v) for v in words[1:5])))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    inside = False
    return {pin: (use, shapes) for pin, (use, shapes) in pins.items()}


def read_settings(path):
    """NAME = value lines of a make include, with continuations; references stay unexpanded."""
    settings = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*([A-Z_][A-Z0-9_]*)\s*[:?+]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def placed_shape(component, macros, units, box):
    """A master's box in microns, as placed: database units of the design."""
    master = macros[component.master]
    width = round(master.width * units)
    height = round(master.height * units)
    x0, y0, x1, y1 = (round(v * units) for v in box)
    flip_x = component.orient in ("FN", "S")
    flip_y = component.orient in ("FS", "S")
    if component.orient not in ("N", "FN", "FS", "S"):
        raise ValueError(f"{component.name} is turned {component.orient}, which the check does not take")
    if flip_x:
        x0, x1 = width - x1, width - x0
    if flip_y:
        y0, y1 = height - y1, height - y0
    return (component.x + x0, component.y + y0, component.x + x1, component.y + y1)


def placed_box(component, macros, units):
    """The component's box in database units, turned by its orientation."""
    master = macros[component.master]
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
