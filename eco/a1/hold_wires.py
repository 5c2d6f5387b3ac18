#!/usr/bin/env python3
"""Held wires of a metal-only change"""

import argparse
import re
import sys

# The router moves wires of nets that an edit never touched when it makes
# room for new ones. Every routed net that the edit left alone is therefore
# turned into a special net, whose wires the router takes as fixed, and only
# the touched nets' routes are taken back from its result.


def read_widths(lef_path, units):
    """Default wire width of each routing layer, in database units."""
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
            routing = False
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = round(float(words[1]) * units)
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return widths


def split_def(text):
    """The text before NETS, each net's entry by name, and the text after."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("END NETS", start.end())
    body = text[start.end():end]
    entries = {}
    order = []
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.M | re.S):
        entries[match.group(1)] = match.group(0)
        order.append(match.group(1))
    if "".join(entries[name] for name in order) != body:
        sys.exit("hold: the NETS section holds text that is not a net entry")
    return text[:start.start()], order, entries, text[end:]


def read_rules(text, units):
    """Wire widths of each non-default rule, by layer."""
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if section:
        for rule in re.finditer(r"^    - (\S+)(.*?)\n    ;", section.group(1), re.M | re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return rules


def special_wiring(name, entry, widths, rules):
    """The entry's routes as special wiring, shape for shape."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
    rule_widths = rules[rule.group(1)] if rule else {}
    routed = entry.index("+ ROUTED")
    parts = re.split(r"\s(?:\+ ROUTED|NEW)\s", " " + entry[routed:].rstrip().rstrip(";"))
    items = []
    for part in parts:
        words = part.split()
        if not words:
            continue
        layer = words.pop(0)
        taper = bool(words) and words[0] == "TAPER"
        if taper:
            words.pop(0)
        width = widths[layer] if taper or layer not in rule_widths else rule_widths[layer]
        points = []
        via = None
        rect = None
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                x, y = words[position + 1], words[position + 2]
                if words[position + 3] != ")":
                    sys.exit(f"hold: {name}: a point with an extension is not handled: {part}")
                previous = points[-1] if points else None
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                points.append((x, y))
                position += 4
            elif word == "RECT":
                rect = [int(value) for value in words[position + 2:position + 6]]
                if words[position + 1] != "(" or words[position + 6] != ")":
                    sys.exit(f"hold: {name}: a patch that is not read: {part}")
                position += 7
            elif re.fullmatch(r"[A-Za-z_]\w*", word) and via is None:
                via = word
                position += 1
            else:
                sys.exit(f"hold: {name}: a word that is not read: {word} in {part}")
        if rect:
            x, y = points[0]
            low_x, low_y, high_x, high_y = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            if (high_y - low_y) % 2 == 0:
                middle = (low_y + high_y) // 2
                items.append(f"{layer} {high_y - low_y} ( {low_x} {middle} 0 ) ( {high_x} {middle} 0 )")
            elif (high_x - low_x) % 2 == 0:
                middle = (low_x + high_x) // 2
                items.append(f"{layer} {high_x - low_x} ( {middle} {low_y} 0 ) ( {middle} {high_y} 0 )")
            else:
                sys.exit(f"hold: {name}: a patch of odd size both ways: {part}")
        elif len(points) >= 2:
            if width % 2:
                sys.exit(f"hold: {name}: odd width {width} on {layer}")
            path = " ".join(f"( {x} {y} {width // 2} )" for x, y in points)
            items.append(f"{layer} {width} {path}" + (f" {via}" if via else ""))
        elif len(points) == 1 and via:
            x, y = points[0]
            items.append(f"{layer} 0 ( {x} {y} ) {via}")
        else:
            sys.exit(f"hold: {name}: a route piece that is not read: {part}")
    return items


def hold(arguments):
    text = open(arguments.edit).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    widths = read_widths(arguments.tech_lef, units)
    rules = read_rules(text, units)
    touched = set(open(arguments.touched).read().split())
    head, order, entries, tail = split_def(text)
    missing = touched - set(entries)
    if missing:
        sys.exit(f"hold: touched nets that the DEF does not hold: {sorted(missing)}")

    # Move every routed net that the edit did not touch
    kept = []
    special = []
    for name in order:
        entry = entries[name]
        if name in touched or "+ ROUTED" not in entry:
            kept.append(entry)
            continue
        # A special net takes its widths from the wiring, not from a rule
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", entry[:entry.index("+ ROUTED")]).rstrip()
        items = special_wiring(name, entry, widths, rules)
        special.append(connections + "\n      + ROUTED " + "\n      NEW ".join(items) + " ;\n")

    # Append them to the special nets
    match = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", head, re.M | re.S)
    count = int(match.group(1)) + len(special)
    head = (head[:match.start()] + f"SPECIALNETS {count} ;\n" + match.group(2) + "".join(special) +
            "END SPECIALNETS\n" + head[match.end():])
    with open(arguments.out, "w") as out:
        out.write(head + f"NETS {len(kept)} ;\n" + "".join(kept) + tail)
    print(f"hold: {len(special)} nets held as special wiring, {len(kept)} left to the router "
          f"({len(touched)} touched)")


def splice(arguments):
    edit_head, edit_order, edit_entries, edit_tail = split_def(open(arguments.edit).read())
    routed_text = open(arguments.routed).read()
    routed_head, routed_order, routed_entries, routed_tail = split_def(routed_text)
    touched = set(open(arguments.touched).read().split())

    # Take the touched nets' routes and keep every other entry as it was
    entries = []
    for name in edit_order:
        if name in touched:
            if name not in routed_entries:
                sys.exit(f"splice: the routed DEF has no net {name}")
            entry = routed_entries[name]
            ends = len(re.findall(r"\( \S+ \S+ \)", entry.split("+")[0]))
            if "+ ROUTED" not in entry and ends > 1:
                sys.exit(f"splice: the router left {name} unrouted")
            if ends <= 1:
                print(f"splice: {name} has {ends} pin left and no wire")
            entries.append(routed_entries[name])
        else:
            entries.append(edit_entries[name])
    for name in routed_order:
        if name not in touched and name in edit_entries and routed_entries[name] != edit_entries[name]:
            sys.exit(f"splice: the router changed {name}, which it should not have seen")
    with open(arguments.out, "w") as out:
        out.write(edit_head + f"NETS {len(entries)} ;\n" + "".join(entries) + edit_tail)
    print(f"splice: {len(touched)} routed nets taken, {len(entries) - len(touched)} nets as before")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    held = commands.add_parser("hold")
    held.add_argument("--edit", required=True)
    held.add_argument("--touched", required=True)
    held.add_argument("--tech-lef", required=True)
    held.add_argument("--out", required=True)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--edit", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--touched", required=True)
    spliced.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    else:
        splice(arguments)


if __name__ == "__main__":
    main()
