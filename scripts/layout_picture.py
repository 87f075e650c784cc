# Layout picture

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]

# Colour, frame width in pixels and legend text of each kind, topmost first
# Spares, clamps, controller cells and pins get a wide frame because a single
# cell is smaller than a pixel at this scale.
styles = {
    "pin": ("#d50000", 3, "tap and pwr pins"),
    "wire": ("#00c853", 2, "wires of the ECO"),
    "used": ("#000000", 4, "spares used by the ECO"),
    "spare": ("#ffd600", 3, "spare cells"),
    "clamp": ("#00b8d4", 3, "clamps"),
    "controller": ("#7b1fa2", 2, "controller (u_aon)"),
    "region": ("#d81b60", 0, "always-on region"),
    "aon": ("#ef6c00", 0, "other always-on cells"),
    "cell": ("#5c6bc0", 0, "switched cells"),
    "macro": ("#2e7d32", 0, "SRAMs"),
    "frame": ("#616161", 1, None),
    "die": ("#000000", 0, None),
}
legend_order = ["macro", "cell", "aon", "controller", "clamp", "spare", "used", "wire", "region", "pin"]
um = 1000
text_size = 5 * um

# Build a layout with one layer per kind
layout = db.Layout()
layout.dbu = 1.0 / um
top = layout.create_cell("umbrine_rce")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(styles)}
text_layer = layout.layer(len(styles), 0)


def outline(kind, box, width):
    corners = [db.Point(box.left, box.bottom), db.Point(box.right, box.bottom), db.Point(box.right, box.top), db.Point(box.left, box.top), db.Point(box.left, box.bottom)]
    top.shapes(layers[kind]).insert(db.Path(corners, width))


label_boxes = []


def label(string, x, y, centre=False):
    text = db.Text(string, db.Trans(db.Point(x, y)))
    text.size = text_size
    if centre:
        text.halign = db.HAlign.HAlignCenter
    top.shapes(text_layer).insert(text)

    # Estimate the extent, since a text has none in the layout
    width = round(0.85 * text_size * len(string))
    left = x - width // 2 if centre else x
    label_boxes.append(db.Box(left, y, left + width, y + text_size))


print(f"layout_picture: reading {boxes_file}")
pins = {}
drawn = set()
with open(boxes_file) as boxes:
    for line in boxes:
        kind, x1, y1, x2, y2, *name = line.split()
        box = db.Box(int(x1), int(y1), int(x2), int(y2))
        if kind == "die":
            die = box
            outline(kind, box, 300)
        elif kind == "region":
            region = box
            outline(kind, box, 600)
        elif kind == "pin":
            pins[name[0]] = box
        elif kind == "wire":
            top.shapes(layers[kind]).insert(db.Path([db.Point(int(x1), int(y1)), db.Point(int(x2), int(y2))], 600))
            drawn.add(kind)
        else:
            drawn.add(kind)
            top.shapes(layers[kind]).insert(box)
tap_boxes = [box for name, box in pins.items() if name.startswith("tap_")]
power_boxes = [box for name, box in pins.items() if name.startswith("pwr_")]
if not tap_boxes or not power_boxes:
    sys.exit("layout_picture: the boxes hold no tap or pwr pins")

# Draw each pin as a tick outside its edge
tick = 3 * um
for name, box in pins.items():
    if box.right >= die.right:
        box = db.Box(die.right, box.bottom, die.right + tick, box.top)
    elif box.top >= die.top:
        box = db.Box(box.left, die.top, box.right, die.top + tick)
    top.shapes(layers["pin"]).insert(box)


def magnify(window, left, top_edge, factor):
    # Copy the shapes inside the window, enlarged, to a panel beside the strip
    frame_width = 300
    offset_x = left - window.left * factor
    offset_y = top_edge - window.top * factor
    trans = db.ICplxTrans(factor, 0, False, offset_x, offset_y)
    for kind, layer in layers.items():
        clipped = []
        for shape in top.shapes(layer).each_overlapping(window):
            if shape.is_box():
                clipped.append(shape.box & window)
            else:
                clipped.extend((db.Region(shape.polygon) & db.Region(window)).each())
        for item in clipped:
            top.shapes(layer).insert(item.transformed(trans))
    panel = window.transformed(trans)
    outline("frame", window, frame_width)
    outline("frame", panel, frame_width)
    top.shapes(layers["frame"]).insert(db.Path([db.Point(window.right, window.top), panel.p1 + db.Vector(0, panel.height())], frame_width))
    top.shapes(layers["frame"]).insert(db.Path([db.Point(window.right, window.bottom), panel.p1], frame_width))
    return trans


# Enlarge the north end, where the handshake enters, and the tap crossing
panel_left = die.right + 14 * um
factor = 2.5
north = db.Box(region.left - 26 * um, die.top - 44 * um, die.right + tick, die.top + tick)
north_trans = magnify(north, panel_left, die.top, factor)
tap_middle = (min(box.bottom for box in tap_boxes) + max(box.top for box in tap_boxes)) // 2
taps = db.Box(north.left, tap_middle - 26 * um, north.right, tap_middle + 26 * um)
tap_top = tap_middle + round(taps.height() * factor / 2)
tap_trans = magnify(taps, panel_left, tap_top, factor)

# Label the pins in the panels
power_middle = (min(box.left for box in power_boxes) + max(box.right for box in power_boxes)) // 2
anchor = north_trans * db.Point(power_middle, die.top + tick)
label("pwr_req, pwr_ack", anchor.x, anchor.y + um, centre=True)
anchor = tap_trans * db.Point(die.right + tick, tap_middle)
label("tap_*", anchor.x + um, anchor.y - text_size // 2)

# Draw the legend below the tap panel
legend_x = panel_left
legend_y = tap_top - round(taps.height() * factor) - 20 * um
swatch = 5 * um
for kind in legend_order:
    if kind in ("used", "wire") and kind not in drawn:
        continue
    square = db.Box(legend_x, legend_y, legend_x + swatch, legend_y + swatch)
    if kind == "region":
        outline(kind, square, 600)
    else:
        top.shapes(layers[kind]).insert(square)
    label(styles[kind][2], legend_x + swatch + 2 * um, legend_y)
    legend_y -= 9 * um

# Render each kind in its own colour
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for kind, layer in [("text", text_layer)] + list(layers.items()):
    colour, frame, text = styles.get(kind, ("#000000", 0, None))
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = frame
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
# Use font 2, the sans stick font, since it scales with the text size and the
# default font keeps a fixed size in pixels.
view.set_config("text-font", "2")
view.max_hier()

# Fit the image to the drawing so that the strip keeps its aspect
extent = top.bbox()
for box in label_boxes:
    extent += box
extent = extent.enlarged(4 * um, 4 * um)
height = 1200
width = round(height * extent.width() / extent.height())
view.save_image_with_options(png_file, width, height, 2, 2, 0.5, extent.to_dtype(layout.dbu), False)
print(f"layout_picture: wrote {png_file} ({width} x {height})")
