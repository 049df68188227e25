#!/usr/bin/env python3
"""Give each pin of the slice abstract the metal of its own net on its own layer.

write_abstract_lef (here with -bloat_factor 0, so that each obstruction is one
shape of the routed slice) writes every wire as an obstruction, the wires that
start on a pin too. The top's router then sees the pin's own wire as a foreign
blockage that overlaps or abuts the pin, and finds no access point on it
(DRT-0073). Shapes on one layer that overlap or share an edge are one
conductor, and two nets cannot touch in a clean layout, so every obstruction
rectangle that touches a pin shape on the pin's layer, directly or through
other such rectangles, is that pin's net. Those rectangles move from the
obstructions into the pin's port; the part of any obstruction inside a pin
shape is dropped. Nothing else changes.

Usage: lef_clear_pins.py IN.lef OUT.lef
Prints how many rectangles moved and how many pins they joined; fails if the
LEF has no pins or no obstructions.
"""
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
GRID = 2.0  # um, bucket size of the spatial index


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def touches(a, b):
    """overlap, or a shared edge of positive length"""
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return (dx >= 0 and dy > 0) or (dx > 0 and dy >= 0)


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def buckets(rect):
    for i in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
        for j in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
            yield i, j


def main(source, target):
    lines = open(source).read().split("\n")

    # pass 1: pin shapes and obstruction rectangles with their line numbers
    pin_shapes = []  # (pin, layer, rect, line of the RECT)
    obstructions = {}  # line -> (layer, rect)
    section = None
    pin = None
    layer = None
    for number, line in enumerate(lines):
        text = line.strip()
        match = PIN.match(line)
        if match:
            section, pin = "pin", match.group(1)
            continue
        if text == "OBS":
            section, pin = "obs", None
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if not match:
            continue
        rect = tuple(float(v) for v in match.group(2, 3, 4, 5))
        if section == "pin":
            pin_shapes.append((pin, layer, rect, number))
        elif section == "obs":
            obstructions[number] = (layer, rect)
    if not pin_shapes or not obstructions:
        sys.exit(f"lef_clear_pins: {source} has {len(pin_shapes)} pin shapes and "
                 f"{len(obstructions)} obstruction rectangles; nothing to do")

    index = defaultdict(list)  # (layer, i, j) -> obstruction lines
    for number, (layer, rect) in obstructions.items():
        for bucket in buckets(rect):
            index[(layer, *bucket)].append(number)

    # pass 2: grow each pin over the obstructions that touch it on its layer
    joined = defaultdict(list)  # RECT line of the pin shape -> rectangles to add after it
    taken = set()
    pins = set()
    for pin, layer, rect, number in pin_shapes:
        front = [rect]
        while front:
            shape = front.pop()
            for bucket in buckets(shape):
                for other in index.get((layer, *bucket), ()):
                    if other in taken:
                        continue
                    other_rect = obstructions[other][1]
                    if touches(shape, other_rect):
                        taken.add(other)
                        pins.add(pin)
                        front.append(other_rect)
                        if not any(overlaps(other_rect, p[2]) and other_rect[0] >= p[2][0]
                                   and other_rect[1] >= p[2][1] and other_rect[2] <= p[2][2]
                                   and other_rect[3] <= p[2][3] for p in [(pin, layer, rect)]):
                            joined[number].append(other_rect)

    output = []
    for number, line in enumerate(lines):
        if number in taken:
            continue
        output.append(line)
        if number in joined:
            indent = RECT.match(line).group(1)
            for rect in joined[number]:
                output.append(f"{indent}RECT  {' '.join(fmt(v) for v in rect)} ;")
    open(target, "w").write("\n".join(output))
    print(f"lef_clear_pins: {len(taken)} of {len(obstructions)} obstruction rectangles "
          f"joined to {len(pins)} of {len({p[0] for p in pin_shapes})} pins")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
