import sys

import klayout.db as db
import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

# M3 to M9 of the platform's layer map, with M8, M9 and the boundary as outlines; M2
# carries the rails of every row and would hide the rest
colours = {
    30: 0x3fae49,
    40: 0xd89a2b,
    50: 0xd8453a,
    60: 0xa65fd8,
    70: 0x2bb8b8,
    80: 0xe0e0e0,
    90: 0x4a78d8,
    235: 0xb0b0b0,
}

# optional layer list and window in um, such as 30,50,70,80,90 150,30,170,40
shown = [int(layer) for layer in sys.argv[3].split(",")] if len(sys.argv) > 3 else [30, 40, 50, 60, 70]
window = [float(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else None
colours = {layer: colour for layer, colour in colours.items() if layer in shown or layer == 235}

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.load_layout(gds, False)
view.clear_layers()
for layer, colour in colours.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{layer}/0"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 1 if layer in (80, 90, 235) else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
if window:
    view.zoom_box(db.DBox(*window))
else:
    view.zoom_fit()
view.save_image(png, 1200, 620)
