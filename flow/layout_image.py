# Layout picture from a DEF
import re
import time

import pya

started = time.time()
png = globals()["png"]
width = int(globals().get("width", "1600"))


def progress(message):
    print(f"layout_image: {message} ({time.time() - started:.0f} s)", flush=True)


# Read the DEF without metal fill, and with the supply wires on their own datatype
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_fills = False
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 7
config.produce_cell_outlines = True

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
progress(f"read {globals()['def']}")

# Empty the fill, decap and tap cells, which carry no logic and would cover the rows
hidden = re.compile(r"__(fill|decap|tapvpwrvgnd)_")
for cell in layout.each_cell():
    if hidden.search(cell.name):
        cell.clear()

# Find the macros: a master taller than a few cell rows
row_height = 2.72 / layout.dbu
macros = []
for instance in top.each_inst():
    master = instance.cell
    if not master.bbox().empty() and master.bbox().height() > 4 * row_height:
        name = instance.property(1) or master.name
        macros.append((str(name).replace("\\", ""), master.name, instance.bbox()))
progress(f"found {len(macros)} macros")

# Move the die area to its own layer, so that the outline layer holds the standard cells only
cell_outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
die_layer = layout.layer(pya.LayerInfo(102, 0, "DIE"))
top.shapes(die_layer).insert(top.shapes(cell_outline))
top.shapes(cell_outline).clear()
for master in {master for _, master, _ in macros}:
    layout.cell(master).shapes(cell_outline).clear()

# Merge the cell outlines into one region, so that dense rows read as an area
cell_layer = layout.layer(pya.LayerInfo(103, 0, "CELLS"))
cells = pya.Region(top.begin_shapes_rec(cell_outline))
gap = int(3.0 / layout.dbu)
cells = cells.sized(gap).sized(-gap)
top.shapes(cell_layer).insert(cells)
progress(f"merged {cells.count()} cell areas")

# Size the labels to fit the smallest macro
generator = pya.TextGenerator.default_generator()
labels = []
for name, master, box in macros:
    words = re.sub(r"/u_macro$", "", name).split("/") + [re.sub(r"^.*_(\d+x\d+)_\d+$", r"\1", master)]
    labels.append((words, box))
text_height = min(
    min(box.height() / (len(words) * 3.0), box.width() / (max(len(word) for word in words) * 1.1))
    for words, box in labels
)

# Draw each macro as a box with its instance path and size written inside
outline_layer = layout.layer(pya.LayerInfo(100, 0, "MACRO"))
text_layer = layout.layer(pya.LayerInfo(101, 0, "MACRO_TEXT"))
for words, box in labels:
    top.shapes(outline_layer).insert(box)
    for line, word in enumerate(words):
        text = generator.text(word, layout.dbu, text_height * layout.dbu / 0.8)
        x = box.center().x - text.bbox().width() // 2
        y = box.center().y + int(((len(words) - 1) / 2.0 - line) * text_height * 1.6) - text.bbox().height() // 2
        top.shapes(text_layer).insert(text.moved(x, y))

# Set the layers to draw, bottom first: macro area, cells, routing, grid, macro frames
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("no-stipple", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = [
    ("MACRO", "#eef1f6", "#eef1f6", 0, 0),
    ("met1", "#a9c1d9", "#a9c1d9", 1, 2),
    ("met2", "#aed0a5", "#aed0a5", 1, 2),
    ("met3", "#e3bf98", "#e3bf98", 1, 2),
    ("met4", "#c5b0d4", "#c5b0d4", 1, 2),
    ("met5", "#d4b0b0", "#d4b0b0", 1, 2),
    ("CELLS", "#9c7a44", "#b08850", 1, 2),
    ("met4.SPECIAL", "#c3c9d6", "#c3c9d6", 1, 1),
    ("met5.SPECIAL", "#cfc3cf", "#cfc3cf", 1, 1),
    ("MACRO", "#3b4a6b", "#3b4a6b", 3, 1),
    ("DIE", "#606060", "#606060", 1, 1),
    ("MACRO_TEXT", "#1d2640", "#1d2640", 1, 0),
]
for name, frame, fill, line_width, dither in styles:
    layer_index = next((i for i in layout.layer_indexes() if layout.get_info(i).name == name), None)
    if layer_index is None:
        continue
    info = layout.get_info(layer_index)
    properties = pya.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.name = name
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.width = line_width
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Draw the die with a small margin, at the die's own aspect ratio
die = top.dbbox_per_layer(die_layer)
margin = 0.01 * die.width()
target = die.enlarged(margin, margin)
height = int(width * target.height() / target.width())
view.save_image_with_options(png, width, height, 0, 3, 0, target, False)
progress(f"wrote {png}, {width} x {height} pixels")
