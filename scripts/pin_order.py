#!/usr/bin/env python3
# Pin order tables

import argparse
import difflib
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pins"

FACING = {(-1, 0): "west", (1, 0): "east", (0, -1): "south", (0, 1): "north"}
OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}

# Orientation transforms of a placed pin shape, as in DEF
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


class CheckError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []
        self.edge = None
        self.inset = 0
        self.position = 0

    @property
    def supply(self):
        return self.use in ("POWER", "GROUND")

    def box(self):
        return (min(shape[1] for shape in self.shapes), min(shape[2] for shape in self.shapes),
                max(shape[3] for shape in self.shapes), max(shape[4] for shape in self.shapes))

    def layers(self):
        return sorted({shape[0] for shape in self.shapes}, key=lambda name: (len(name), name))


class Edge:
    def __init__(self, start, end, facing):
        self.start = start
        self.end = end
        self.facing = facing
        self.name = facing
        self.vertical = start[0] == end[0]
        self.line = start[0] if self.vertical else start[1]
        axis = 1 if self.vertical else 0
        self.low = min(start[axis], end[axis])
        self.high = max(start[axis], end[axis])


class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.outline = []
        self.pins = []
        self.edges = []


# DEF reading

def read_def(path):
    layout = Layout()
    pins_text = []
    in_pins = False
    area = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    break
                pins_text.append(line)
            elif words[0] == "DESIGN" and layout.design is None:
                layout.design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                area = words
                while ";" not in area:
                    area += next(handle).split()
            elif words[0] == "PINS":
                in_pins = True
        else:
            if in_pins:
                raise CheckError(f"{path}: the PINS section has no end")
    if layout.units is None or area is None:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    if not in_pins:
        raise CheckError(f"{path}: no PINS section")

    # Outline, a rectangle from two corners or a polygon
    numbers = [int(word) for word in area if word.lstrip("-").isdigit()]
    points = list(zip(numbers[0::2], numbers[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    layout.outline = points
    layout.edges = outline_edges(points, path)

    for statement in " ".join(pins_text).split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            layout.pins.append(read_def_pin(words, path))
    if not layout.pins:
        raise CheckError(f"{path}: the PINS section holds no pin")
    return layout


def read_def_pin(words, path):
    pin = Pin(words[1])
    groups = []
    for word in words[2:]:
        if word == "+":
            groups.append([])
        elif groups:
            groups[-1].append(word)
    ports = []
    for group in groups:
        if not group:
            continue
        keyword, arguments = group[0], group[1:]
        if keyword == "USE":
            pin.use = arguments[0]
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"shapes": [], "place": None})
            numbers = [int(word) for word in arguments if word.lstrip("-").isdigit()]
            ports[-1]["shapes"].append((arguments[0], numbers[-4:]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            ports[-1]["place"] = (int(arguments[1]), int(arguments[2]), arguments[4])
        elif keyword in ("POLYGON", "VIA"):
            raise CheckError(f"{path}: pin {pin.name} has a {keyword} shape, which this script does not read")

    # Move each shape to its place
    for port in ports:
        if port["place"] is None:
            raise CheckError(f"{path}: pin {pin.name} is not placed")
        x, y, orient = port["place"]
        for layer, (x0, y0, x1, y1) in port["shapes"]:
            corners = [ORIENT[orient](x0, y0), ORIENT[orient](x1, y1)]
            xs = sorted(corner[0] + x for corner in corners)
            ys = sorted(corner[1] + y for corner in corners)
            pin.shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
    if not pin.shapes:
        raise CheckError(f"{path}: pin {pin.name} has no shape")
    return pin


def outline_edges(points, path):
    area = sum(points[index - 1][0] * point[1] - point[0] * points[index - 1][1]
               for index, point in enumerate(points))
    if area > 0:
        points = points[::-1]

    # Walk clockwise, so the outside lies on the left of each edge
    edges = []
    for index, start in enumerate(points):
        end = points[(index + 1) % len(points)]
        dx, dy = end[0] - start[0], end[1] - start[1]
        if dx and dy:
            raise CheckError(f"{path}: the outline has a slanted edge")
        if dx or dy:
            normal = (-(dy > 0) + (dy < 0), (dx > 0) - (dx < 0))
            edges.append(Edge(start, end, FACING[normal]))

    # Name an edge that does not bound the outline's box after the notch that it faces
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    extreme = {"west": min(xs), "east": max(xs), "south": min(ys), "north": max(ys)}
    for edge in edges:
        if edge.line != extreme[edge.facing]:
            edge.name = "notch " + OPPOSITE[edge.facing]
    names = [edge.name for edge in edges]
    if len(set(names)) != len(names) or "west" not in names:
        raise CheckError(f"{path}: the outline's edges can't be named apart ({', '.join(names)})")

    # Start at the west edge
    first = names.index("west")
    return edges[first:] + edges[:first]


# Edges and positions

def place_on_edges(layout, path):
    for pin in layout.pins:
        if pin.supply:
            continue
        x0, y0, x1, y1 = pin.box()
        best = None
        for edge in layout.edges:
            along = (y0 + y1) if edge.vertical else (x0 + x1)
            if not 2 * edge.low <= along <= 2 * edge.high:
                continue
            low, high = (x0, x1) if edge.vertical else (y0, y1)
            inset = edge.line - high if edge.facing in ("east", "north") else low - edge.line
            distance = max(0, edge.line - high, low - edge.line)
            if best is None or distance < best[0]:
                best = (distance, edge, inset, along)
        if best is None:
            raise CheckError(f"{path}: pin {pin.name} lies beside no edge of the outline")
        _, pin.edge, pin.inset, pin.position = best


def microns(value, units, halves=False):
    if halves:
        if value % 2:
            return f"{value / 2 / units:.4f}"
        value //= 2
    return f"{value / units:.3f}"


# Table writing

def simple_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def heading(text, mark):
    return [text, mark * len(text), ""]


def render(layout, level, revision):
    units = layout.units
    signals = [pin for pin in layout.pins if not pin.supply]
    supplies = [pin for pin in layout.pins if pin.supply]
    title = f"{level} pin order" + (f", {revision} revision" if revision else "")
    lines = heading(title, "=")
    lines += [
        "This file is generated by scripts/pin_order.py from the routed layout",
        "and must not be edited by hand. Run ``make pin-orders`` to write it again.",
        "",
    ]

    # Outline and the edges in use
    xs = [point[0] for point in layout.outline]
    ys = [point[1] for point in layout.outline]
    shape = "an L" if len(layout.edges) == 6 else ("a rectangle" if len(layout.edges) == 4 else "a polygon")
    lines += [
        f"The outline of ``{level}`` is {shape} in a box of {microns(max(xs) - min(xs), units)} by "
        f"{microns(max(ys) - min(ys), units)} um, with {len(signals)} signal pins.",
        "Positions are pin centres in um, measured from the origin of the die.",
        "Along a horizontal edge the position is x and the pins run from west to east.",
        "Along a vertical edge it is y and the pins run from south to north.",
        "",
    ]
    rows = []
    for edge in layout.edges:
        count = sum(1 for pin in signals if pin.edge is edge)
        coordinate = "x" if edge.vertical else "y"
        span = "y" if edge.vertical else "x"
        rows.append((edge.name, f"{coordinate} {microns(edge.line, units)}",
                     f"{span} {microns(edge.low, units)} to {microns(edge.high, units)}", count))
    lines += simple_table(("edge", "at", "from", "signal pins"), rows) + [""]

    for edge in layout.edges:
        pins = sorted((pin for pin in signals if pin.edge is edge), key=lambda pin: (pin.position, pin.name))
        if not pins:
            continue
        lines += heading(edge.name.capitalize() + " edge", "-")
        insets = sorted({pin.inset for pin in pins})
        if insets == [0]:
            lines += ["Every pin on this edge touches it.", ""]
        elif len(insets) == 1:
            lines += [f"Every pin on this edge ends {microns(insets[0], units)} um inside it.", ""]
        else:
            lines += ["The pins stand back from this edge by different distances, given in the last column.", ""]
        headers = ["order", "pin", "layer", ("y" if edge.vertical else "x") + " (um)"]
        if len(insets) > 1:
            headers.append("inset (um)")
        rows = []
        for order, pin in enumerate(pins, 1):
            row = [order, pin.name, " ".join(pin.layers()), microns(pin.position, units, halves=True)]
            if len(insets) > 1:
                row.append(microns(pin.inset, units))
            rows.append(row)
        lines += simple_table(headers, rows) + [""]

    # Supply pins
    lines += heading("Supply pins", "-")
    if supplies:
        lines += ["The supply pins are straps, summed here by their bounding box in um.", ""]
        rows = []
        for pin in sorted(supplies, key=lambda pin: pin.name):
            x0, y0, x1, y1 = pin.box()
            rows.append((pin.name, pin.use.lower(), " ".join(pin.layers()), len(pin.shapes),
                         f"{microns(x0, units)} {microns(y0, units)} {microns(x1, units)} {microns(y1, units)}"))
        lines += simple_table(("pin", "use", "layer", "shapes", "box"), rows)
    else:
        lines += ["The routed layout has no supply pins."]
    return "\n".join(lines) + "\n"


def build_table(def_path, level, revision):
    layout = read_def(def_path)
    place_on_edges(layout, def_path)
    return layout, render(layout, level, revision)


# LEF reading

def read_lef(path, units):
    try:
        words = Path(path).read_text().replace(";", " ; ").split()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")
    macros = []
    index = 0
    pin = None
    layer = None
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            macros.append({"name": words[index + 1], "origin": (0, 0), "pins": []})
            index += 2
            continue
        if not macros:
            index += 1
            continue
        macro = macros[-1]
        if word == "ORIGIN" and pin is None:
            macro["origin"] = (round(float(words[index + 1]) * units), round(float(words[index + 2]) * units))
            index += 3
        elif word == "PIN" and pin is None:
            pin = Pin(words[index + 1])
            macro["pins"].append(pin)
            index += 2
        elif word == "END" and pin is not None and index + 1 < len(words) and words[index + 1] == pin.name:
            pin = None
            layer = None
            index += 2
        elif pin is not None and word == "USE":
            pin.use = words[index + 1]
            index += 2
        elif pin is not None and word == "LAYER":
            layer = words[index + 1]
            index += 2
        elif pin is not None and word == "RECT":
            fields = words[index + 1:words.index(";", index)]
            if fields[0] == "MASK":
                fields = fields[2:]
            x0, y0, x1, y1 = (round(float(field) * units) for field in fields)
            pin.shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            index += 5
        elif pin is not None and word in ("POLYGON", "VIA"):
            raise CheckError(f"{path}: pin {pin.name} has a {word} shape, which this script does not read")
        else:
            index += 1
    if len(macros) != 1:
        raise CheckError(f"{path}: holds {len(macros)} macros, not one")
    return macros[0]


def compare_lef(layout, lef_path):
    macro = read_lef(lef_path, layout.units)
    problems = []
    if macro["name"] != layout.design:
        problems.append(f"the LEF macro is {macro['name']}, the DEF design {layout.design}")

    # Shapes relative to the die's lower-left corner, where the abstract's origin sits
    shift_x = min(point[0] for point in layout.outline) - macro["origin"][0]
    shift_y = min(point[1] for point in layout.outline) - macro["origin"][1]
    lef_pins = {}
    for pin in macro["pins"]:
        lef_pins.setdefault(pin.name, []).append(pin)
    def_names = {pin.name for pin in layout.pins}
    matched = 0
    for pin in layout.pins:
        found = lef_pins.get(pin.name, [])
        if len(found) != 1:
            problems.append(f"pin {pin.name} is in the LEF {len(found)} times, not once")
            continue
        expected = sorted((layer, x0 - shift_x, y0 - shift_y, x1 - shift_x, y1 - shift_y)
                          for layer, x0, y0, x1, y1 in pin.shapes)
        actual = sorted(found[0].shapes)
        if expected != actual:
            problems.append(f"pin {pin.name} differs: DEF {describe(expected, layout.units)}, "
                            f"LEF {describe(actual, layout.units)}")
            continue
        if found[0].supply != pin.supply:
            problems.append(f"pin {pin.name} is a {pin.use.lower()} pin in the DEF and {found[0].use.lower()} in the LEF")
            continue
        matched += 1
    for name in sorted(set(lef_pins) - def_names):
        problems.append(f"pin {name} is in the LEF but not in the table")
    return matched, problems


def describe(shapes, units):
    text = "; ".join(f"{layer} {' '.join(microns(value, units) for value in box)}" for layer, *box in shapes[:2])
    return text + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")


# Order from a placement script

def script_list(script, variable):
    try:
        import tkinter
    except ImportError:
        raise CheckError("Python has no Tcl interpreter (tkinter), so the order script can't be read")
    try:
        text = Path(script).read_text()
    except OSError as error:
        raise CheckError(f"can't read {script}: {error.strerror}")

    # Run the script's procs and the command that sets the list, and nothing that needs a database
    interpreter = tkinter.Tcl()
    command = ""
    for line in text.splitlines(keepends=True):
        command += line
        if not interpreter.call("info", "complete", command):
            continue
        words = command.split()
        try:
            if words and words[0] == "proc":
                interpreter.eval(command)
            elif words[:2] == ["set", variable]:
                interpreter.eval(command)
                return list(interpreter.splitlist(interpreter.eval(f"set {variable}")))
        except tkinter.TclError as error:
            raise CheckError(f"{script}: {error}")
        command = ""
    raise CheckError(f"{script} never sets {variable}")


def compare_order(layout, script, variable, edge_name):
    names = script_list(script, variable)
    if not names:
        raise CheckError(f"{script}: {variable} is empty")
    pins = {pin.name: pin for pin in layout.pins}
    problems = [f"pin {name} from {variable} is not in the layout" for name in names if name not in pins]
    problems += [f"pin {name} is on the {pins[name].edge.name} edge, not the {edge_name}"
                 for name in names if name in pins and pins[name].edge.name != edge_name]
    if problems:
        return names, problems
    placed = sorted(names, key=lambda name: pins[name].position)
    for index, (want, have) in enumerate(zip(names, placed), 1):
        if want != have:
            problems.append(f"place {index} on the {edge_name} edge holds {have}, where {variable} gives {want}")
    return names, problems


# Check

def check(def_path, level, revision, table_path, lef_path, order):
    problems = []
    print(f"pin order: reading {def_path}", flush=True)
    layout, text = build_table(def_path, level, revision)
    signals = sum(1 for pin in layout.pins if not pin.supply)
    supplies = len(layout.pins) - signals
    print(f"pin order: {signals} signal and {supplies} supply pins on {len(layout.edges)} edges", flush=True)

    try:
        committed = Path(table_path).read_text()
    except OSError as error:
        raise CheckError(f"can't read {table_path}: {error.strerror}")
    if committed != text:
        difference = list(difflib.unified_diff(committed.splitlines(), text.splitlines(),
                                               str(table_path), "regenerated", lineterm="", n=0))
        for line in difference[:12]:
            print(f"    {line}")
        problems.append(f"{table_path} differs from the table regenerated from the DEF")
    else:
        print(f"pin order: {table_path} matches the DEF", flush=True)

    print(f"pin order: comparing with {lef_path}", flush=True)
    matched, lef_problems = compare_lef(layout, lef_path)
    problems += lef_problems
    if not lef_problems:
        print(f"pin order: all {matched} pins match the LEF in name, layer and shape", flush=True)

    if order:
        script, variable, edge_name = order
        names, order_problems = compare_order(layout, script, variable, edge_name)
        problems += order_problems
        if not order_problems:
            print(f"pin order: the {len(names)} pins of {variable} stand on the {edge_name} edge in "
                  f"the order of {script}", flush=True)

    for problem in problems:
        print(f"  {problem}")
    return problems


# Self-test on small cases

def selftest():
    base = dict(def_path=CASES / "block.def", level="block", revision="ECO",
                lef_path=CASES / "block.lef", order=(CASES / "order.tcl", "moved_pins", "south"))
    cases = [
        ("good inputs", {}, None, True),
        ("a pin moved in the LEF", {"lef_path": CASES / "pin_moved.lef"}, None, False),
        ("a pin on another layer in the LEF", {"lef_path": CASES / "pin_layer.lef"}, None, False),
        ("a pin missing from the LEF", {"lef_path": CASES / "pin_missing.lef"}, None, False),
        ("a pin twice in the LEF", {"lef_path": CASES / "pin_twice.lef"}, None, False),
        ("a pin that only the LEF has", {"lef_path": CASES / "pin_extra.lef"}, None, False),
        ("a table edited by hand", {}, ("sum_out[1]", "sum_out[7]"), False),
        ("a swapped order", {"order": (CASES / "order_swapped.tcl", "moved_pins", "south")}, None, False),
        ("an order list that the script never sets", {"order": (CASES / "order.tcl", "other_pins", "south")},
         None, False),
        ("a missing LEF", {"lef_path": CASES / "absent.lef"}, None, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, changes, edit, must_pass in cases:
            arguments = dict(base, **changes)
            _, text = build_table(arguments["def_path"], arguments["level"], arguments["revision"])
            if edit:
                text = text.replace(edit[0], edit[1], 1)
            table = Path(folder) / "block.rst"
            table.write_text(text)
            print(f"self-test: {name}", flush=True)
            try:
                passed = not check(arguments["def_path"], arguments["level"], arguments["revision"], table,
                                   arguments["lef_path"], arguments["order"])
            except CheckError as error:
                print(f"  the check could not run: {error}")
                passed = False
            if passed == must_pass:
                print(f"self-test: {name} {'passed' if passed else 'failed'} as it must", flush=True)
            else:
                print(f"self-test: {name} {'passed' if passed else 'failed'}, which is WRONG", flush=True)
                failures += 1
    if failures:
        print(f"SELFTEST FAIL: {failures} of {len(cases)} cases went the wrong way")
        return 1
    print(f"SELFTEST PASS: the good case passed and all {len(cases) - 1} broken cases failed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write or check a level's pin order table from its routed DEF.")
    parser.add_argument("--def", dest="def_path", help="routed DEF")
    parser.add_argument("--level", help="level name for the title")
    parser.add_argument("--revision", default="", help="revision name for the title, as ECO")
    parser.add_argument("--write", metavar="RST", help="write the table here")
    parser.add_argument("--check", metavar="RST", help="check this committed table")
    parser.add_argument("--lef", help="abstract to check the table's pins against")
    parser.add_argument("--order", nargs=3, metavar=("SCRIPT", "VARIABLE", "EDGE"),
                        help="placement script, the list in it that gives a group's order, and the group's edge")
    parser.add_argument("--selftest", action="store_true", help="run the broken cases in tests/cases/pins")
    arguments = parser.parse_args()
    try:
        if arguments.selftest:
            return selftest()
        if not (arguments.def_path and arguments.level) or bool(arguments.write) == bool(arguments.check):
            parser.error("give --def, --level and one of --write and --check")
        if arguments.write:
            _, text = build_table(arguments.def_path, arguments.level, arguments.revision)
            Path(arguments.write).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.write).write_text(text)
            print(f"pin order: wrote {arguments.write} from {arguments.def_path}")
            return 0
        if not arguments.lef:
            parser.error("--check needs --lef")
        problems = check(arguments.def_path, arguments.level, arguments.revision, arguments.check,
                         arguments.lef, arguments.order)
    except CheckError as error:
        print(f"PIN ORDER FAIL: the check could not run: {error}")
        return 2
    if problems:
        print(f"PIN ORDER FAIL: {arguments.check}, {len(problems)} problems")
        return 1
    print(f"PIN ORDER PASS: {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
