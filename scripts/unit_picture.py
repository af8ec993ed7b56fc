# Layout picture by unit

# Draw the macros and every standard cell of a DEF, coloured by the unit that it belongs to, with the unit
# names at the centres of their cells, and each group of spare cells as a yellow block 12 um larger than the
# group, so that it shows at the picture's scale. Run as:
# klayout -zz -r scripts/unit_picture.py -rd def=D -rd lef=CELLS.lef,SRAM.lef -rd out=P [-rd image_width=W -rd image_height=H]
import re
import pya

colours = {
    "u_writer": 0xe6194b, "u_store": 0x3cb44b, "u_estimator": 0x4363d8, "u_solver": 0xf58231,
    "u_output": 0x911eb4, "u_regport": 0x42d4f4, "u_regfile": 0xf032e6, "clock": 0x202020,
    "repair": 0xa0a0a0, "top": 0x808000,
}
skipped = ("fill", "decap", "tapvpwrvgnd", "diode")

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

# components and die from the DEF
text = open(globals()["def"]).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def unit_of(name, master):
    if name.split(".")[0] in colours:
        return name.split(".")[0]
    if re.match(r"(clock|clkbuf|clkload|delay)", name) or "clkbuf" in master:
        return "clock"
    if re.match(r"(rebuffer|load_slew|max_cap|hold|input|output|split|wire|ANTENNA|place)", name):
        return "repair"
    return "top"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("madrid_sbf")
layers = {unit: layout.layer(pya.LayerInfo(index + 1, 0, unit)) for index, unit in enumerate(colours)}
macro_layer = layout.layer(pya.LayerInfo(100, 0, "macros"))
outline_layer = layout.layer(pya.LayerInfo(101, 0, "outline"))
label_layer = layout.layer(pya.LayerInfo(102, 0, "labels"))
top.shapes(outline_layer).insert(pya.DBox(*die))

sums = {}
spare_groups = {}
cells = 0
for found in pattern.finditer(section):
    name, master, x, y, orient = found.groups()
    if any(key in master for key in skipped) or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = float(x) / units
    y = float(y) / units
    box = pya.DBox(x, y, x + width, y + height)
    if master.startswith("sky130_sram"):
        top.shapes(macro_layer).insert(box)
        label = pya.DText(re.search(r"sram\d+", name).group(0), x + width / 2, y + height / 2)
        label.halign = pya.HAlign.HAlignCenter
        top.shapes(label_layer).insert(label)
        continue
    if name.startswith("spare_"):
        group = re.match(r"spare_(.+?)_(flop|mux|buffer|tie|nand|nor|inverter|aoi|oai|xor|diode)", name)
        spare_groups.setdefault(group.group(1) if group else name, []).append(box)
        continue
    unit = unit_of(name, master)
    top.shapes(layers[unit]).insert(box)
    if unit.startswith("u_"):
        total = sums.setdefault(unit, [0.0, 0.0, 0])
        total[0] += x
        total[1] += y
        total[2] += 1
    cells += 1
print(f"picture: {cells} standard cells in {len(sums)} units, {len(spare_groups)} spare groups")

# spare groups, enlarged
spare_layer = layout.layer(pya.LayerInfo(103, 0, "spares"))
for boxes in spare_groups.values():
    group_box = pya.DBox()
    for box in boxes:
        group_box += box
    top.shapes(spare_layer).insert(group_box.enlarged(12.0, 12.0))

# unit names at the centres of their cells
for unit, (x, y, count) in sums.items():
    label = pya.DText(unit, x / count, y / count)
    label.halign = pya.HAlign.HAlignCenter
    top.shapes(label_layer).insert(label)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.clear_layers()
for unit, index in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = colours[unit]
    node.frame_color = colours[unit]
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = f"{layout.get_info(spare_layer).layer}/0@1"
node.fill_color = 0xffe119
node.frame_color = 0x000000
node.dither_pattern = 0
node.width = 1
view.insert_layer(view.end_layers(), node)
for index, colour, pattern_index in ((macro_layer, 0x000000, 1), (outline_layer, 0x000000, 1), (label_layer, 0x000000, 1)):
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(index).layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern_index
    node.width = 2
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.save_image(out, int(globals().get("image_width", 1500)), int(globals().get("image_height", 620)))
print(f"picture: wrote {out}")
