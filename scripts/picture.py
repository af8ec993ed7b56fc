# Layout picture

# Draw a placed DEF into a PNG with KLayout, and the router's congested gcells over it when a congestion
# report is given. Run as: klayout -zz -r scripts/picture.py -rd def=D -rd lefs=A,B -rd out=P [-rd congestion=R]
import os
import re
import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = lefs.split(",")
lefdef.produce_placement_blockages = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"picture: read {top.name}, {top.bbox().width() * layout.dbu:.0f} x {top.bbox().height() * layout.dbu:.0f} um")

# congested gcells from the router's report, one box each
marks = 0
if globals().get("congestion"):
    layer = layout.layer(pya.LayerInfo(999, 0, "congestion"))
    pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    # The router writes no report when global routing ends without overflow.
    lines = open(congestion).readlines() if os.path.exists(congestion) else []
    if not lines:
        print("picture: no congestion report, so no congested gcells to draw")
    for line in lines:
        found = pattern.search(line)
        if found:
            x1, y1, x2, y2 = (float(value) for value in found.groups())
            top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))
            marks += 1
    print(f"picture: {marks} congested gcells")

view = pya.LayoutView()
index = view.show_layout(layout, False)
view.max_hier()
view.add_missing_layers()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current().dup()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    text = str(info) if info else ""
    if "congestion" in text:
        node.fill_color = 0xff2020
        node.frame_color = 0xff2020
        node.dither_pattern = 0
    elif any(key in text for key in ("met4", "met5")) or "PLACEMENT" in text.upper() or "OUTLINE" in text.upper():
        node.dither_pattern = 1
    else:
        node.visible = "li1" not in text and "met1" not in text and "met2" not in text and "met3" not in text
    view.set_layer_properties(iterator, node)
    iterator.next()
view.zoom_fit()
view.save_image(out, int(globals().get("width", 3000)), int(globals().get("height", 1150)))
print(f"picture: wrote {out}")
