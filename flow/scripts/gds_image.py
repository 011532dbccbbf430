import sys

import klayout.lay as lay

gds, png = sys.argv[1], sys.argv[2]

# M3 to M7 of the platform's layer map, and the boundary as an outline; M2
# carries the rails of every row and would hide the rest
colours = {
    30: 0x3fae49,
    40: 0xd89a2b,
    50: 0xd8453a,
    60: 0xa65fd8,
    70: 0x2bb8b8,
    235: 0xb0b0b0,
}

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
    props.dither_pattern = 1 if layer == 235 else 0
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 620)
