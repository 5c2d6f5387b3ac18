#!/usr/bin/env python3
"""Directed cases for the top-level testbench"""

import argparse
import pathlib
import sys

from rou_model import (KIND_FREE, KIND_NONE, KIND_NOT_RELEASED, QUADS,
                       RELEASE_LATENCY, TICKET_LATENCY, RouModel)

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
END_WORD = (1 << 64) - 1
NO_STAMP = 0xFFFF

# Each file holds one 64-bit hex word per line and ends with a word of all
# ones. A stimulus word is one line of the case:
#   [63] stamp, [62] retire, [61:60] the retire's expected kind,
#   [59:48] stamp x, [47:36] stamp y, [35:32] quad mask,
#   [31:16] number of the stamp to retire, [15:0] idle cycles after the line.
# An expect word belongs to one stamp, in transfer order:
#   [63:60] ready bits, [59] released on the release port,
#   [47:32] number of the stamp whose retire frees it (FFFF for none),
#   [31:0] the four quads' tickets, quad 0 lowest.

# The bench sends a retire only once it has seen the stamp released, so each
# retire is placed this far behind the latest release the specification allows.
RETIRE_MARGIN = 4


class Case:
    """Stamps and retires placed on edges counted from the case's first line."""

    def __init__(self, name):
        self.name = name
        self.stamps = {}
        self.retires = {}
        self.stamp_count = 0

    def stamp(self, edge, x, y, mask=0xF):
        while edge in self.stamps:
            edge += 1
        self.stamps[edge] = (self.stamp_count, x, y, mask)
        self.stamp_count += 1
        return self.stamp_count - 1, edge

    def retire(self, edge, number, kind=KIND_NONE, exact=False):
        while edge in self.retires:
            if exact:
                raise SystemExit(f"{self.name}: two retires planned at edge {edge}")
            edge += 1
        self.retires[edge] = (number, kind)
        return edge

    def lines(self):
        # number the stamps in the order they transfer
        numbers = {}
        for edge in sorted(self.stamps):
            numbers[self.stamps[edge][0]] = len(numbers)
        edges = sorted(set(self.stamps) | set(self.retires))
        lines = []
        for position, edge in enumerate(edges):
            following = edges[position + 1] if position + 1 < len(edges) else edge + 1
            stamp = self.stamps.get(edge)
            if stamp is not None:
                stamp = (numbers[stamp[0]],) + stamp[1:]
            retire = self.retires.get(edge)
            if retire is not None:
                retire = (numbers[retire[0]], retire[1])
            lines.append((edge, stamp, retire, following - edge - 1))
        return lines


def build_order():
    case = Case("order")

    # sweep a retire against a stamp at one index over every offset
    for step, offset in enumerate(range(-8, 9)):
        base = 1 + 3 * step
        x = 0x100 + 5 * step
        y = 0x040
        masks = (0xF, 0x1, 0x6, 0x8, 0xB)
        first, first_edge = case.stamp(base, x, y)
        second, second_edge = case.stamp(base + 20, x, y, masks[step % len(masks)])
        retire_edge = case.retire(second_edge + offset, first, exact=True)
        case.retire(max(second_edge + TICKET_LATENCY, retire_edge + RELEASE_LATENCY + QUADS)
                    + RETIRE_MARGIN + 2, second)

    # consecutive stamps at one index, through three aliased locations
    start = 120
    x, y = 0x2A5, 0x133
    aliases = ((x, y), (x ^ 0xC00, y), (x, y ^ 0x808))
    chain = []
    for position in range(6):
        ax, ay = aliases[position % len(aliases)]
        chain.append(case.stamp(start + position, ax, ay)[0])
    edge = start + 20
    for number in chain:
        edge = case.retire(edge, number)
        edge += RELEASE_LATENCY + RETIRE_MARGIN + 2

    # partial masks and a stamp without coverage
    start = 250
    x, y = 0x7F0, 0x3C1
    low, _ = case.stamp(start, x, y, 0x3)
    high, _ = case.stamp(start + 1, x, y, 0xC)
    both, _ = case.stamp(start + 2, x, y, 0xF)
    empty, _ = case.stamp(start + 3, x, y, 0x0)
    case.retire(start + 15, empty)
    case.retire(start + 16, low)
    high_edge = case.retire(start + 40, high)
    case.retire(high_edge + RELEASE_LATENCY + RETIRE_MARGIN + 2, both)
    return case


def build_burst():
    case = Case("burst")

    # four single-quad stamps behind one full stamp, freed by one retire
    for round_number in range(3):
        start = 1 + 60 * round_number
        x, y = 0x31 + round_number, 0x7A0
        full, _ = case.stamp(start, x, y)
        singles = [case.stamp(start + 1 + q, x, y, 1 << q)[0] for q in range(QUADS)]
        retire_edge = case.retire(start + 14 + round_number, full)
        edge = retire_edge + RELEASE_LATENCY + QUADS + RETIRE_MARGIN
        for number in singles:
            case.retire(edge, number)
            edge += 1

    # a wake before the join, one edge after each of the first seven
    start = 200
    for offset in range(1, 8):
        x, y = 0x400 + offset, 0x011
        first, _ = case.stamp(start, x, y)
        second, second_edge = case.stamp(start + 14, x, y, 0xF)
        retire_edge = case.retire(second_edge + offset, first, exact=True)
        case.retire(retire_edge + RELEASE_LATENCY + QUADS + RETIRE_MARGIN + 2, second)
        start += 30
    return case


def build_spacing():
    case = Case("spacing")

    # four quads at one index, 0 to 3 cycles apart
    start = 1
    for gap in range(4):
        x, y = 0x2C0 + gap, 0x515
        masks = (0xF, 0x5, 0xF, 0xA) if gap % 2 else (0xF, 0xF, 0xF, 0xF)
        chain = []
        edge = start
        for mask in masks:
            number, edge = case.stamp(edge, x, y, mask)
            chain.append(number)
            edge += gap + 1
        edge = start + 30
        for number in chain:
            edge = case.retire(edge, number)
            edge += RELEASE_LATENCY + RETIRE_MARGIN + 2
        start = edge + 10

    # a stamp without coverage retired in the first cycle after its ticket
    for position in range(3):
        number, edge = case.stamp(start, 0x6A0 + position, 0x0C4, 0x0)
        case.retire(edge + TICKET_LATENCY, number, exact=True)
        start += 20
    return case


def build_errors():
    case = Case("errors")
    x, y = 0x155, 0x2AA
    first, _ = case.stamp(1, x, y)
    second, _ = case.stamp(2, x, y, 0x5)
    case.retire(16, second, KIND_NOT_RELEASED)
    case.retire(20, first)
    case.retire(40, second)
    case.retire(60, second, KIND_FREE)
    case.retire(64, first, KIND_FREE)
    return case


def run(case):
    model = RouModel()
    stimulus = []
    expected_kinds = []
    for edge, stamp, retire, idle in case.lines():
        word = idle & 0xFFFF
        if retire is not None:
            number, kind = retire
            result, _ = model.retire_stamp(edge, number)
            if result != kind:
                raise SystemExit(f"{case.name}: retire of stamp {number} at edge {edge} "
                                 f"gives kind {result}, planned {kind}")
            expected_kinds.append(result)
            word |= 1 << 62 | (kind & 3) << 60 | (number & 0xFFFF) << 16
        if stamp is not None:
            number, x, y, mask = stamp
            made = model.stamp(edge, x, y, mask)
            assert made.number == number
            word |= 1 << 63 | (x & 0xFFF) << 48 | (y & 0xFFF) << 36 | (mask & 0xF) << 32
        stimulus.append(word)

    expected = []
    for stamp in model.stamps:
        if not stamp.retired:
            raise SystemExit(f"{case.name}: stamp {stamp.number} is never retired")
        word = stamp.ready << 60
        if not stamp.all_ready:
            word |= 1 << 59
        freed_by = stamp.freed_by if stamp.freed_by is not None else NO_STAMP
        word |= (freed_by & 0xFFFF) << 32
        for q in range(QUADS):
            word |= stamp.tickets[q] << (8 * q)
        expected.append(word)
    return stimulus, expected, model


def render(words, title):
    lines = [f"// {title}", "// generated by model/gen_cases.py"]
    lines += [f"{word:016x}" for word in words + [END_WORD]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in tests/cases instead of writing them")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    args = parser.parse_args()

    stale = []
    for build in (build_order, build_burst, build_spacing, build_errors):
        case = build()
        stimulus, expected, model = run(case)
        files = {
            f"{case.name}_stimulus.hex": render(
                stimulus, f"{case.name}: stamp, retire and idle cycles for each line"),
            f"{case.name}_expect.hex": render(
                expected, f"{case.name}: ready bits, release and freeing stamp for each stamp"),
        }
        waits = sum(1 for stamp in model.stamps if not stamp.all_ready)
        print(f"{case.name}: {len(stimulus)} lines, {len(model.stamps)} stamps, "
              f"{waits} released on the port, {model.registers.error_count} errors")
        for name, text in files.items():
            path = args.out / name
            if args.check:
                if not path.exists() or path.read_text() != text:
                    stale.append(name)
            else:
                path.write_text(text)
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
