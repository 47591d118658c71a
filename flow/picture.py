# ==============================================================================
# picture.py                    Layout picture, coloured by unit
# ==============================================================================
# Run as: klayout -zz -rd boxes=FILE -rd image=PNG -r flow/picture.py

import pya

colours = {
    "macro":        0x404040,
    "u_mac_array":  0xd62728,
    "u_adder_tree": 0xff7f0e,
    "u_row_acc":    0xbcbd22,
    "u_scaler":     0x8c564b,
    "u_rsp_pack":   0x1f77b4,
    "u_host_rx":    0x17becf,
    "u_csr":        0x9467bd,
    "u_sequencer":  0x2ca02c,
    "u_release":    0xe377c2,
    "u_lane_rx":    0x7f7f7f,
    "u_lane_buffer": 0x7f7f7f,
    "u_req_issue":  0x98df8a,
    "u_job_queue":  0xc5b0d5,
    "u_act_mem":    0xff9896,
    "other":        0xc7c7c7,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {unit: layout.layer(number, 0) for number, unit in enumerate(colours, start=1)}
outline = layout.layer(100, 0)

with open(boxes) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "die":
            width, height = float(words[1]), float(words[2])
            for edge in (pya.DBox(0, 0, width, 0.4), pya.DBox(0, height - 0.4, width, height),
                         pya.DBox(0, 0, 0.4, height), pya.DBox(width - 0.4, 0, width, height)):
                top.shapes(outline).insert(edge)
            continue
        unit = words[0] if words[0] in layers else "other"
        top.shapes(layers[unit]).insert(pya.DBox(*map(float, words[1:5])))

view = pya.LayoutView()
view.load_layout_from_layout = None
index = view.show_layout(layout, False)
for unit, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (list(colours).index(unit) + 1)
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
view.save_image(image, 400, 600)
