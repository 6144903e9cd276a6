# Picture of a level after global routing, with the router's congested
# gcells drawn over the placement (klayout -zz -r, with -rd def, lefs, tech,
# layers, report, out)

import re
import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Congested gcells, grown by 2 um so that a single gcell shows at this scale
marker_layer = layout.layer(1000, 0)
count = 0
with open(report) as text:
    for x1, y1, x2, y2 in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text.read()):
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2)).enlarged(2.0, 2.0)
        top.shapes(marker_layer).insert(box)
        count += 1

view = pya.LayoutView()
view.load_layout_into = None
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = top.name
view.load_layer_props(layers)
marker = pya.LayerPropertiesNode()
marker.source = "1000/0"
marker.fill_color = 0xff0000
marker.frame_color = 0xff0000
marker.dither_pattern = 0
view.insert_layer(view.end_layers(), marker)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1600, 800)
print(f"congestion picture: {count} congested gcells")
