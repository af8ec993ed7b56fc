# Spare cell picture

# Draw the macros, the standard cells and the spare cells of a DEF, the spares that a net outside their own
# tie nets reaches (the used ones) apart from the others, with each group's name. With zoom=X1,Y1,X2,Y2 (um)
# a second picture of that window is written next to the first. Run as:
# klayout -zz -r scripts/spare_picture.py -rd def=D -rd lef=CELLS.lef,SRAM.lef -rd out=P [-rd zoom=...]
import re
import pya

skipped = ("fill", "decap", "tapvpwrvgnd")
colours = {"logic": 0xc8c8c8, "spare": 0x1f5fd0, "used": 0xe02020}

# cell sizes from the LEF files
sizes = {}
for path in lef.split(","):
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (float(found.group(1)), float(found.group(2)))

text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
nets = text[text.index("\nNETS"):text.index("END NETS")]

# spares on any net but their group's tie nets
used = set()
for net in re.finditer(r"^\s*- (\S+)(.*?);", nets, re.S | re.M):
    if re.match(r"spare_.*_(low|high)$", net.group(1)):
        continue
    used.update(re.findall(r"\( (spare_\S+) \S+ \)", net.group(2)))
print(f"picture: {len(used)} spare cells in use")

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("madrid_sbf")
layers = {kind: layout.layer(pya.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(colours)}
macro_layer = layout.layer(pya.LayerInfo(100, 0, "macros"))
label_layer = layout.layer(pya.LayerInfo(102, 0, "labels"))
top.shapes(macro_layer).insert(pya.DBox(*die))

pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
groups = {}
counts = {"logic": 0, "spare": 0, "used": 0}
for found in pattern.finditer(components):
    name, master, x, y, orient = found.groups()
    if any(key in master for key in skipped) or master not in sizes:
        continue
    width, height = sizes[master]
    x = float(x) / units
    y = float(y) / units
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        continue
    if name.startswith("spare_"):
        kind = "used" if name in used else "spare"
        group = re.match(r"spare_(.*?)_(flop|mux|buffer|tie|nand|nor|inverter|aoi|oai|xor|diode)", name).group(1)
        corner = groups.setdefault(group, [x, y])
        corner[0] = min(corner[0], x)
        corner[1] = min(corner[1], y)
    else:
        kind = "logic"
    top.shapes(layers[kind]).insert(box)
    counts[kind] += 1
print(f"picture: {counts['logic']} cells, {counts['spare']} spares unused and {counts['used']} used, {len(groups)} groups")

for group, (x, y) in groups.items():
    label = pya.DText(group, x, y + 8)
    top.shapes(label_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "12")
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 0
    node.width = 1 if kind == "logic" else 3
    view.insert_layer(view.end_layers(), node)
for index in (macro_layer, label_layer):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = 0x000000
    node.frame_color = 0x000000
    node.dither_pattern = 1
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(out, int(globals().get("image_width", 1500)), int(globals().get("image_height", 620)))
print(f"picture: wrote {out}")

if globals().get("zoom"):
    x1, y1, x2, y2 = (float(value) for value in zoom.split(","))
    view.set_config("default-text-size", "4")
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    zoomed = re.sub(r"\.png$", "_zoom.png", out)
    view.save_image(zoomed, 1000, int(1000 * (y2 - y1) / (x2 - x1)))
    print(f"picture: wrote {zoomed}")
