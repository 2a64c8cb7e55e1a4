# ============================================================================
# layout_window.py
# PNG of one window of a GDS, in the kit's colours
# ============================================================================
#
# klayout -zz -r scripts/layout_window.py -rd gds=FILE -rd lyp=FILE -rd png=FILE
#         -rd window="X0 Y0 X1 Y1" [-rd mark="X0 Y0 X1 Y1"] [-rd width=800]

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

x0, y0, x1, y1 = (float(value) for value in window.split())
view.zoom_box(pya.DBox(x0, y0, x1, y1))

# An optional box, such as a new cell, drawn in black over the layout
if "mark" in globals():
    marker = pya.Marker(view)
    marker.set(pya.DBox(*(float(value) for value in mark.split())))
    marker.color = 0x000000
    marker.frame_color = 0x000000
    marker.line_width = 3
    marker.dither_pattern = 1
size = int(globals().get("width", 800))
view.save_image(png, size, int(size * (y1 - y0) / (x1 - x0)))
