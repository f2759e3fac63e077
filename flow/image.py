# ===========================================================================
# image.py   Layout pictures by KLayout
# ===========================================================================

# Run by klayout -zz -r with -rd picture=PNG and either boxes=LIST (a box
# list written by the flow) or layout=GDS with layers=LYP.

import pya

WIDTH = 960
HEIGHT = 620


# ---------------------------------------------------------------------------
# Placement picture from a box list
# ---------------------------------------------------------------------------

# Kind of box, fill and frame colour, drawn in this order
styles = {
    "die":      (0xffffff, 0x000000),
    "blockage": (0xfff0c0, 0xfff0c0),
    "tap":      (0xd8d8d8, 0xd8d8d8),
    "cell":     (0x8c8c8c, 0x8c8c8c),
    "front":    (0x4aa564, 0x4aa564),
    "fft":      (0x3f8fd0, 0x3f8fd0),
    "slices":   (0xa060c0, 0xa060c0),
    "lane":     (0xd0a030, 0xd0a030),
    "regs":     (0x40b0b0, 0x40b0b0),
    "clock":    (0xe02080, 0xe02080),
    "macro":    (0xe07020, 0x803000),
    "pin":      (0xd02020, 0xd02020),
}


def box_picture():
    layout_db = pya.Layout()
    layout_db.dbu = 0.001
    top = layout_db.create_cell("placement")
    layers = {}
    for number, kind in enumerate(styles):
        layers[kind] = layout_db.layer(number + 1, 0)

    with open(boxes) as handle:
        for line in handle:
            kind, x0, y0, x1, y1 = line.split()
            top.shapes(layers[kind]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

    shapes_file = picture + ".gds"
    layout_db.write(shapes_file)

    view = pya.LayoutView()
    view.load_layout(shapes_file, False)
    view.max_hier()
    view.clear_layers()
    for number, (kind, (fill, frame)) in enumerate(styles.items()):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % (number + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 1 if kind == "die" else 0
        view.insert_layer(view.end_layers(), properties)
    return view


# ---------------------------------------------------------------------------
# Routed picture from the stream
# ---------------------------------------------------------------------------

# Only the signal metals below the M6 and M7 straps are drawn, solid and in
# strong colours of their own, so that the wiring of each region shows at
# this scale.
ROUTING = {
    "M2 drawing": 0x3060c0,
    "M3 drawing": 0x30a050,
    "M4 drawing": 0xe08020,
    "M5 drawing": 0xc02040,
}


def layout_picture():
    view = pya.LayoutView()
    view.load_layout(layout, False)
    view.load_layer_props(layers)
    view.max_hier()
    entry = view.begin_layers()
    while not entry.at_end():
        properties = entry.current().dup()
        name = properties.name.split(None, 3)[-1] if properties.name else ""
        properties.visible = name in ROUTING
        if name in ROUTING:
            properties.fill_color = ROUTING[name]
            properties.frame_color = ROUTING[name]
            properties.dither_pattern = 0
            properties.transparent = False
        view.set_layer_properties(entry, properties)
        entry.next()
    return view


view = layout_picture() if "layout" in globals() else box_picture()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(picture, WIDTH, HEIGHT)
