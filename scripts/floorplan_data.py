# LEF, DEF and settings readers

import os
import re
import subprocess
import tempfile
from dataclasses import dataclass, field
from pathlib import Path


class CheckError(Exception):
    pass


@dataclass
class Master:
    name: str
    kind: str = "CORE"
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    shapes: dict = field(default_factory=dict)

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def signals(self):
        return self.inputs() + self.outputs()


@dataclass
class Library:
    masters: dict = field(default_factory=dict)
    routing_layers: list = field(default_factory=list)
    sites: dict = field(default_factory=dict)

    def layer_rank(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"layer {name} is no routing layer of the technology LEF")
        return self.routing_layers.index(name)


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str
    use: str
    layer: str = None
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0


@dataclass
class Design:
    name: str = ""
    units: int = 1000
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    nets: dict = field(default_factory=dict)
    wire_layers: dict = field(default_factory=dict)
    special_layers: dict = field(default_factory=dict)


def clean(name):
    return name.replace("\\", "")


# Read LEF masters and routing layers
def read_lef(path, library):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"#[^\n]*", "", text)

    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", match[2], re.M):
            library.routing_layers.append(match[1])

    for match in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
        if size:
            library.sites[match[1]] = (float(size[1]), float(size[2]))

    for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1(?=\s)", text, re.M | re.S):
        master = Master(match[1])
        body = match[2]
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        if kind:
            master.kind = " ".join(kind[1].split())
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            master.width, master.height = float(size[1]), float(size[2])
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin[2])
            use = re.search(r"\bUSE\s+(\w+)", pin[2])
            master.pins[pin[1]] = (direction[1] if direction else "INOUT", use[1] if use else "SIGNAL")
            rects = [tuple(map(float, rect)) for rect in
                     re.findall(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin[2])]
            if rects:
                master.shapes[pin[1]] = rects
        library.masters[master.name] = master


def read_libraries(paths):
    library = Library()
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} does not exist")
        read_lef(path, library)
    if not library.routing_layers:
        raise CheckError("no technology LEF with routing layers was read")
    return library


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    return match[1] if match else ""


def points(text):
    return [(int(float(x)), int(float(y))) for x, y in re.findall(r"\(\s*([-\d.]+)\s+([-\d.]+)\s*\)", text)]


def wire_layers(body, into):
    for statement in statements(body):
        name = clean(statement.split()[1])
        found = re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW|\+\s*(?:RECT|POLYGON))\s+(\w+)", statement)
        if found:
            into[name] = set(found)


# Read a DEF
def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"DEF {path} does not exist")
    text = path.read_text(errors="replace")
    design = Design()

    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = name[1] if name else path.stem

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        raise CheckError(f"{path} has no UNITS line")
    design.units = int(units[1])

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if not die:
        raise CheckError(f"{path} has no DIEAREA")
    design.die = points(die[1])
    if len(design.die) == 2:
        (x0, y0), (x1, y1) = design.die
        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        site, x, y, across, up = row[1], int(row[2]), int(row[3]), int(row[4]), int(row[5])
        step_x, step_y = int(row[6] or 0), int(row[7] or 0)
        design.rows.append((site, x, y, across, up, step_x, step_y))

    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        component = Component(clean(words[1]), words[2], "UNPLACED")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if place:
            component.status = place[1]
            component.x, component.y, component.orient = int(place[2]), int(place[3]), place[4]
        design.components[component.name] = component

    for statement in statements(section(text, "PINS")):
        words = statement.split()
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        pin = Pin(clean(words[1]), clean(net[1]) if net else None,
                  direction[1] if direction else "INOUT", use[1] if use else "SIGNAL")
        layer = re.search(r"\+\s*LAYER\s+(\w+)", statement)
        if layer:
            pin.layer = layer[1]
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place:
            pin.status, pin.x, pin.y = place[1], int(place[2]), int(place[3])
        design.pins[pin.name] = pin

    for match in re.finditer(r"-\s*PLACEMENT\b(.*?);", section(text, "BLOCKAGES"), re.S):
        for rect in re.findall(r"RECT\s*(\([^)]*\)\s*\([^)]*\))", match[1]):
            (x0, y0), (x1, y1) = points(rect)
            design.blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    nets = section(text, "NETS")
    for statement in statements(nets):
        head = statement.split("+", 1)[0]
        words = head.split()
        name = clean(words[1])
        design.nets[name] = [(clean(owner), clean(pin))
                             for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    wire_layers(nets, design.wire_layers)
    wire_layers(section(text, "SPECIALNETS"), design.special_layers)
    return design


# Read the flow's settings through make
def read_settings(makefiles, names):
    for makefile in makefiles:
        if not Path(makefile).is_file():
            raise CheckError(f"settings file {makefile} does not exist")
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as printer:
        printer.write("print-settings:\n")
        for name in names:
            printer.write(f"\t@echo '{name}=$({name})'\n")
    command = ["make", "--no-print-directory", "-s", "-r"]
    for makefile in makefiles:
        command += ["-f", str(makefile)]
    command += ["-f", printer.name, "print-settings"]
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        done = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=60)
    finally:
        os.unlink(printer.name)
    if done.returncode:
        raise CheckError(f"make could not read the settings: {done.stderr.strip()[:300]}")
    values = {}
    for line in done.stdout.splitlines():
        if "=" in line:
            name, value = line.split("=", 1)
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise CheckError(f"settings not printed: {' '.join(missing)}")
    return values
