# GDS merge

# Stream the routed DEF with the cells' and the SRAM's layouts into one GDS, in the platform's layer map.
# Run as: klayout -zz -r scripts/merge_gds.py -rd def=D -rd lyt=T -rd lefs=A,B -rd gds=G1,G2 -rd out=O
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
# The technology's LEF paths count from the DEF's folder, so the views are named in full.
lefdef.lef_files = lefs.split(",")
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"merge: read {top.name} from the DEF, {layout.cells()} cells")

# cell and macro layouts in place of the LEF abstracts
for path in gds.split(","):
    layout.read(path)
    print(f"merge: read {path}")
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"merge: no layout for {len(missing)} cells, such as {missing[:5]}")

# Copy the pin shapes from datatype 16 to 20, or the wires of a parent stop short of them.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 16 or info.layer not in (67, 68, 69, 70, 71, 72):
        continue
    drawing = layout.layer(info.layer, 20)
    shapes = top.shapes(index)
    copied += shapes.size()
    top.shapes(drawing).insert(shapes)
print(f"merge: {copied} pin shapes copied to the drawing layers")

# keep the design's tree only
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
# Write no time stamps, so that the same layout always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"merge: wrote {out}")
