import pya

# Group colours; flops of a unit take its colour, other logic is grey
COLOURS = {
    "die": 0x000000, "macro": 0xc8a040, "logic": 0xb8b8b8, "clock": 0xd01010, "hold": 0x10a010,
    "lane0": 0x1f4fbf, "lane1": 0x3f7fdf, "lane2": 0x1f4fbf, "lane3": 0x3f7fdf,
    "u_merge": 0x7f3fbf, "u_regs": 0x5f5f5f, "u_parse": 0xbf3f7f, "u_lookup": 0xdf7f1f,
    "u_hole_merge": 0x9f1f1f, "u_free_list": 0x1f9f9f, "u_writer": 0x2f8f2f, "u_emitter": 0x8f8f0f,
    "u_scanner": 0x6f2f8f, "u_egress": 0x0f6f6f, "flop": 0x404040,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("fre")
layers = {}
order = ["logic"]
with open(boxes) as source:
    for line in source:
        group, x1, y1, x2, y2 = line.split()
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
            if group not in order:
                order.append(group)
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if group == "die":
            top.shapes(layers[group]).insert(pya.DPath([box.p1, pya.DPoint(box.left, box.top), box.p2,
                                                        pya.DPoint(box.right, box.bottom), box.p1], 0.6))
        else:
            top.shapes(layers[group]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for group in order:
    if group not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layers[group] + 0}@1"
    props.source_layer_index = layers[group]
    props.fill_color = COLOURS.get(group, 0x404040)
    props.frame_color = COLOURS.get(group, 0x404040)
    props.dither_pattern = 0 if group != "macro" else 2
    props.width = 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(height))
