"""The slice's vias next to its pins, for the top's router.

The slice's abstract carries no cut layers, so the top's router cannot see the
vias that the slice places on or beside its own pins, and it put V4s 24 nm
from them where the rule asks for 33 (runs top_shortresets and top_sdcpin).
This script reads the slice's GDS and its abstract LEF, and writes every V3,
V4 and V5 shape of the slice that lies within MARGIN of a pin shape, as lines
'LAYER x1 y1 x2 y2' in um in the slice's coordinates.

    klayout -zz -rd gds=6_final.gds -rd lef=tbm_slice.lef -rd out=slice_pin_cuts.txt -r slice_pin_cuts.py
"""

import re
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

# GDS layer of each cut that meets a pin layer from below or above (pins are on M4 and M5)
CUTS = {"V3": 35, "V4": 45, "V5": 55}
# the widest spacing of these cuts in the deck (33 nm) and a via's half width, rounded up
MARGIN_UM = 0.1


def fail(message):
    print(f"slice_pin_cuts: {message}")
    sys.exit(1)


def pin_rects(path):
    text = open(path).read()
    rects = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
            rects.append(db.DBox(*map(float, rect.groups())))
    return rects


def main():
    names = {"gds": None, "lef": None, "out": None}
    for name in names:
        if name not in globals():
            fail(f"missing -rd {name}=...")
        names[name] = globals()[name]
    rects = pin_rects(names["lef"])
    if not rects:
        fail(f"no pin shape in {names['lef']}")
    layout = db.Layout()
    layout.read(names["gds"])
    top = layout.top_cell()
    if top.name != "tbm_slice":
        fail(f"top cell {top.name}, tbm_slice expected")
    lines = []
    for name, number in CUTS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            fail(f"no layer {number}/0 ({name}) in {names['gds']}")
        found = set()
        for rect in rects:
            area = rect.enlarged(MARGIN_UM, MARGIN_UM)
            shapes = top.begin_shapes_rec_touching(index, area)
            while not shapes.at_end():
                box = shapes.shape().dbbox().transformed(shapes.dtrans())
                found.add((round(box.left, 4), round(box.bottom, 4), round(box.right, 4), round(box.top, 4)))
                shapes.next()
        for box in sorted(found):
            lines.append(f"{name} {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f}")
        print(f"slice_pin_cuts: {len(found)} {name} shapes within {MARGIN_UM} um of {len(rects)} pin shapes")
    with open(names["out"], "w") as out:
        out.write("\n".join(lines) + "\n")


main()
