#!/usr/bin/env python3
"""Exact obstructions around the slice abstract's pins, each pin with its own wire.

write_abstract_lef merges the routed slice's shapes into bloated obstructions
(its default), and those close off the pins: the top's router found no access
point on a side pin (DRT-0073). Written without bloat, every wire is its own
rectangle: 1.3 million of them, a 54 MB LEF that every stage of the top reads
four times over. So the abstract takes both: the merged obstructions, less a
window around each pin, and inside each window the exact shapes.

Inside a window, the wire that leaves a pin on the pin's own layer is still an
obstruction, and it overlaps or abuts the pin. Shapes on one layer that
overlap or share an edge are one conductor, and two nets cannot touch in a
clean layout, so each exact rectangle that touches a pin shape on its layer,
directly or through other such rectangles, moves into that pin's port.

Supply pins, straps across the whole slice, get no window.

Usage: lef_clear_pins.py MERGED.lef EXACT.lef OUT.lef [WINDOW_UM]
MERGED.lef supplies everything but the obstructions inside the windows,
EXACT.lef (-bloat_factor 0) the shapes inside them. WINDOW_UM (default 0.6)
is how far a window reaches past its pin and the wire that leaves the pin
on its layer; windows cover metal and cut layers only. Fails if either LEF has no pins or
no obstructions, or if their pins differ.
"""
import re
import sys
from collections import defaultdict

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")
PIN = re.compile(r"^\s*PIN\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;")
GRID = 2.0  # um, bucket size of the spatial indexes
SLIVER = 0.0005  # um: narrower pieces are float errors of a clip, and are dropped
# the router's layers; the implant layers keep their merged shapes
ROUTING = re.compile(r"^[MV]\d+$")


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


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(rect, hole):
    """rect minus hole, for rectangles that overlap, as up to four rectangles"""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = clip(rect, hole)
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    if hx1 > x1:
        pieces.append((x1, hy1, hx1, hy2))
    if hx2 < x2:
        pieces.append((hx2, hy1, x2, hy2))
    return pieces


def buckets(rect):
    for i in range(int(rect[0] // GRID), int(rect[2] // GRID) + 1):
        for j in range(int(rect[1] // GRID), int(rect[3] // GRID) + 1):
            yield i, j


def parse(path):
    """lines, size, pin shapes [(pin, layer, rect, line)], obstructions {line: (layer, rect)},
    the line of OBS and the line that ends the obstructions"""
    lines = open(path).read().split("\n")
    size = None
    pins = []
    obstructions = {}
    section = None
    pin = None
    layer = None
    obs_line = obs_end = None
    supplies = set()
    for number, line in enumerate(lines):
        text = line.strip()
        match = SIZE.match(line)
        if match and size is None:
            size = (float(match.group(1)), float(match.group(2)))
        match = PIN.match(line)
        if match:
            section, pin = "pin", match.group(1)
            continue
        if text == "OBS":
            section, pin = "obs", None
            obs_line = number
            continue
        if section == "obs" and text == "END":
            obs_end = number
            section = None
            continue
        if section == "pin" and re.match(r"^USE\s+(POWER|GROUND)\b", text):
            supplies.add(pin)
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if not match:
            continue
        rect = tuple(float(v) for v in match.group(2, 3, 4, 5))
        if section == "pin":
            pins.append((pin, layer, rect, number))
        elif section == "obs":
            obstructions[number] = (layer, rect)
    if size is None or not pins or not obstructions or obs_line is None or obs_end is None:
        sys.exit(f"lef_clear_pins: {path}: size {size}, {len(pins)} pin shapes, "
                 f"{len(obstructions)} obstruction rectangles; cannot go on")
    # the supply pins are straps across the slice, which the top joins by its grid
    pins = [shape for shape in pins if shape[0] not in supplies]
    return lines, size, pins, obstructions, obs_line, obs_end


def main(merged_path, exact_path, target, reach):
    lines, size, pins, merged, obs_line, obs_end = parse(merged_path)
    _, _, exact_pins, exact, _, _ = parse(exact_path)
    if sorted((p[0], p[1], p[2]) for p in pins) != sorted((p[0], p[1], p[2]) for p in exact_pins):
        sys.exit("lef_clear_pins: the two LEFs have different pins")

    outline = (0.0, 0.0, size[0], size[1])
    # A window reaches past the whole wire that leaves its pin on the pin's layer. Cut at a fixed
    # distance, the rest of a longer wire stayed a merged obstruction that abutted the pin's
    # joined end, and the top's router marked an end-of-line spacing against it at the slices'
    # scan_out pins (Lef58EolKeepOut on M4).
    exact_index = defaultdict(list)
    exact_shapes = [item for item in exact.values() if ROUTING.match(item[0])]
    for number, (layer, rect) in enumerate(exact_shapes):
        for bucket in buckets(rect):
            exact_index[(layer, *bucket)].append(number)
    windows = []
    longest = 0.0
    for _, layer, rect, _ in pins:
        extent = list(rect)
        reached = set()
        front = [rect]
        while front:
            shape = front.pop()
            for bucket in buckets(shape):
                for other in exact_index.get((layer, *bucket), ()):
                    if other in reached or not touches(shape, exact_shapes[other][1]):
                        continue
                    reached.add(other)
                    wire = exact_shapes[other][1]
                    front.append(wire)
                    extent = [min(extent[0], wire[0]), min(extent[1], wire[1]),
                              max(extent[2], wire[2]), max(extent[3], wire[3])]
        longest = max(longest, extent[2] - extent[0], extent[3] - extent[1])
        # on the LEF's grid: a window edge off by a float error cut slivers of no width from the
        # shapes next to it, and a pin that carried one crashed the top's antenna checker
        windows.append(tuple(round(v, 4) for v in clip(
            (extent[0] - reach, extent[1] - reach, extent[2] + reach, extent[3] + reach), outline)))
    # Windows of neighbouring pins on one edge overlap and span the same depth: each such run
    # becomes one window, so that no shape is written twice.
    merged_windows = []
    for window in sorted(set(windows)):
        for number, other in enumerate(merged_windows):
            same_rows = (window[1], window[3]) == (other[1], other[3]) and window[0] <= other[2] and other[0] <= window[2]
            same_columns = (window[0], window[2]) == (other[0], other[2]) and window[1] <= other[3] and other[1] <= window[3]
            if same_rows or same_columns:
                merged_windows[number] = (min(window[0], other[0]), min(window[1], other[1]),
                                          max(window[2], other[2]), max(window[3], other[3]))
                break
        else:
            merged_windows.append(window)
    windows = merged_windows
    window_index = defaultdict(list)
    for number, window in enumerate(windows):
        for bucket in buckets(window):
            window_index[bucket].append(number)

    def near_windows(rect):
        found = set()
        for bucket in buckets(rect):
            found.update(window_index.get(bucket, ()))
        return [windows[n] for n in sorted(found) if overlaps(windows[n], rect)]

    # merged obstructions less the windows, by layer in file order
    kept = defaultdict(list)
    layer_order = []
    cut = 0
    for number in sorted(merged):
        layer, rect = merged[number]
        if layer not in layer_order:
            layer_order.append(layer)
        pieces = [rect]
        hit = near_windows(rect) if ROUTING.match(layer) else []
        if hit:
            cut += 1
        for window in hit:
            next_pieces = []
            for piece in pieces:
                next_pieces += subtract(piece, window) if overlaps(piece, window) else [piece]
            pieces = [piece for piece in next_pieces if min(piece[2] - piece[0], piece[3] - piece[1]) >= SLIVER]
        kept[layer] += pieces

    # exact shapes inside the windows
    inside = []  # (layer, rect)
    seen = set()
    for layer, rect in exact.values():
        if not ROUTING.match(layer):
            continue
        for window in near_windows(rect):
            piece = clip(rect, window)
            if min(piece[2] - piece[0], piece[3] - piece[1]) < SLIVER:
                continue
            key = (layer, piece)
            if key not in seen:
                seen.add(key)
                inside.append(key)
    for layer, _ in inside:
        if layer not in layer_order:
            layer_order.append(layer)

    # each pin takes the exact shapes that touch it on its layer
    index = defaultdict(list)
    for number, (layer, rect) in enumerate(inside):
        for bucket in buckets(rect):
            index[(layer, *bucket)].append(number)
    taken = set()
    joined = defaultdict(list)  # RECT line of the pin shape -> rectangles added after it
    joined_pins = set()
    for pin, layer, rect, line in pins:
        front = [rect]
        while front:
            shape = front.pop()
            for bucket in buckets(shape):
                for other in index.get((layer, *bucket), ()):
                    if other in taken or not touches(shape, inside[other][1]):
                        continue
                    taken.add(other)
                    joined_pins.add(pin)
                    front.append(inside[other][1])
                    joined[line].append(inside[other][1])
    for number, (layer, rect) in enumerate(inside):
        if number not in taken:
            kept[layer].append(rect)

    output = []
    for number, line in enumerate(lines):
        if obs_line < number < obs_end:
            continue
        output.append(line)
        if number in joined:
            indent = RECT.match(line).group(1)
            for rect in joined[number]:
                output.append(f"{indent}RECT  {' '.join(fmt(v) for v in rect)} ;")
        if number == obs_line:
            for layer in layer_order:
                if kept[layer]:
                    output.append(f"    LAYER {layer} ;")
                    for rect in kept[layer]:
                        output.append(f"      RECT  {' '.join(fmt(v) for v in rect)} ;")
    open(target, "w").write("\n".join(output))
    print(f"lef_clear_pins: {len(pins)} pin shapes, windows of {reach} um; {cut} of {len(merged)} "
          f"merged obstructions cut back, {len(inside)} exact shapes inside the windows, "
          f"{len(taken)} of them joined to {len(joined_pins)} pins, the longest pin wire {fmt(longest)} um; "
          f"{sum(len(v) for v in kept.values())} obstruction rectangles written")


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4]) if len(sys.argv) == 5 else 0.6)
