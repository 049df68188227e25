# Copy of the slice's GDS for the top's merge, with the slice's via cells renamed.
# Usage: klayout -zz -rd in_gds=SLICE.gds -rd out_gds=COPY.gds -r slice_gds.py
#
# pdngen names a via cell after its layers, rows, columns and pitches, so the top's grid and the
# slice's can each define a cell of the same name with other shapes (VIA_VIA45_1_3_58_58 in run
# top_grid, whose M4 pads differ). The merge adds the second cell's shapes to the first, and sign-off
# then found tbm_slice not drawn as in its library. Renamed, the slice's vias keep their own shapes.
import pya

layout = pya.Layout()
layout.read(in_gds)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != "tbm_slice":
    raise RuntimeError("expected one top cell tbm_slice in %s, found %s" % (in_gds, [c.name for c in tops]))
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        layout.rename_cell(cell.cell_index(), "tbm_slice_" + cell.name)
        renamed += 1
layout.write(out_gds)
print("slice_gds: %d via cells renamed, written to %s" % (renamed, out_gds))
