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
    return design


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


def placed_box(component, macros, units):
    """The component's box in database units, turned by its orientation."""
    master = macros[component.master]
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
