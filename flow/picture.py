# ==============================================================================
# picture.py                    Layout picture, coloured by unit
# ==============================================================================
# Run as: klayout -zz -rd boxes=FILE -rd image=PNG -r flow/picture.py

import pya

classes = [
    ("u_mac_array",   0xd62728, "u_mac_array (multipliers)"),
    ("u_adder_tree",  0xff7f0e, "u_adder_tree"),
    ("u_row_acc",     0xbcbd22, "u_row_acc"),
    ("u_scaler",      0x8c564b, "u_scaler"),
    ("u_rsp_pack",    0x1f77b4, "u_rsp_pack"),
    ("u_host_rx",     0x17becf, "u_host_rx"),
    ("u_csr",         0x9467bd, "u_csr"),
    ("u_sequencer",   0x2ca02c, "u_sequencer"),
    ("u_release",     0xe377c2, "u_release"),
    ("u_lane_rx",     0x393b79, "u_lane_rx0..3"),
    ("u_lane_buffer", 0xe7ba52, "u_lane_buffer0..3"),
    ("u_req_issue",   0x98df8a, "u_req_issue"),
    ("u_job_queue",   0xc5b0d5, "u_job_queue"),
    ("u_act_mem",     0xff9896, "u_act_mem"),
    ("u_reset",       0x7b4173, "reset synchronizers"),
    ("clock_tree",    0x000000, "clock tree buffers and loads"),
    ("clock_gate",    0xff00ff, "clock gates"),
    ("tie",           0x637939, "tie cells"),
    ("tap",           0xd9d9d9, "tap cells"),
    ("macro",         0x404040, "macros"),
    ("other",         0x8c8c8c, "no rule reaches"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {key: layout.layer(number, 0) for number, (key, _, _) in enumerate(classes, start=1)}
ink = layout.layer(100, 0)

# ==============================================================================
# Cell boxes
# ==============================================================================

counts = {key: 0 for key in layers}
with open(boxes) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            width, height = float(words[1]), float(words[2])
            for edge in (pya.DBox(0, 0, width, 0.4), pya.DBox(0, height - 0.4, width, height),
                         pya.DBox(0, 0, 0.4, height), pya.DBox(width - 0.4, 0, width, height)):
                top.shapes(ink).insert(edge)
            continue
        if words[0] == "depth":
            depth = int(words[1])
            continue
        key = words[0] if words[0] in layers else "other"
        counts[key] += 1
        top.shapes(layers[key]).insert(pya.DBox(*map(float, words[1:5])))

# ==============================================================================
# Legend
# ==============================================================================

# The legend is drawn as polygons right of the die because Qt text rendering
# is not available in batch mode.
generator = pya.TextGenerator.default_generator()
text_height = height / 64
pitch = text_height * 1.6
magnification = text_height / generator.dheight()
left = width + 8 * text_height
total = sum(counts.values())

notes = [
    "Flops, clock gates and macros carry their unit",
    "in their instance names, and flops are drawn in",
    "the unit colour. Logic takes the unit most",
    "common among the cells it drives, working back",
    "from those registers for at most %d levels." % depth,
    "Logic that reaches none takes the unit of the",
    "cells that feed it. Clock tree, clock gate, tie",
    "and tap cells are classes of their own.",
    "Filler is not drawn.",
]

def write(text, x, y):
    region = generator.text(text, layout.dbu, magnification)
    top.shapes(ink).insert(region.moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu))))

y = height - text_height
write("Cells by unit, share of %d placed cells" % total, left, y)
y -= 1.5 * pitch
for key, _, label in classes:
    swatch = pya.DBox(left, y, left + 2 * text_height, y + text_height)
    top.shapes(layers[key]).insert(swatch)
    top.shapes(ink).insert(pya.DPath([swatch.p1, pya.DPoint(swatch.right, swatch.bottom),
                                      swatch.p2, pya.DPoint(swatch.left, swatch.top), swatch.p1],
                                     0.1 * text_height))
    write("%-29s %5.1f %%" % (label, 100.0 * counts[key] / total), left + 3 * text_height, y)
    y -= pitch
y -= pitch
for note in notes:
    write(note, left, y)
    y -= pitch

# ==============================================================================
# Image
# ==============================================================================

view = pya.LayoutView()
index = view.show_layout(layout, False)
for number, (key, colour, _) in enumerate(classes, start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % number
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
frame = pya.LayerPropertiesNode()
frame.source = "100/0@1"
frame.frame_color = 0x000000
frame.fill_color = 0x000000
frame.dither_pattern = 0
view.insert_layer(view.end_layers(), frame)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 720)
