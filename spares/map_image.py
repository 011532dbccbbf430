import csv
import sys

import klayout.db as db
import klayout.lay as lay

gds, spare_map, png = sys.argv[1], sys.argv[2], sys.argv[3]

# the routing of M3 to M7, dimmed, and each spare as a 2 um mark: gates in
# white, registers in yellow, and ties in cyan as smaller marks, each drawn over
# the one before
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
marks = {"gate": layout.layer(1000, 0), "flop": layout.layer(1001, 0), "tie": layout.layer(1002, 0)}
with open(spare_map, newline="") as handle:
    for row in csv.DictReader(line for line in handle if not line.startswith("#")):
        kind = {"flop": "flop", "tie": "tie"}.get(row["kind"], "gate")
        if row["kind"] == "scan_buffer":
            continue
        x, y = float(row["x_um"]), float(row["y_um"])
        half = 0.6 if kind == "tie" else 1.0
        top.shapes(marks[kind]).insert(db.DBox(x - half, y - half, x + half, y + half))
layout.write(png + ".gds")

colours = {30: 0x1f5725, 40: 0x6c4d15, 50: 0x6c221d, 60: 0x53306c, 70: 0x155c5c, 235: 0xb0b0b0,
           1002: 0x00e0ff, 1000: 0xffffff, 1001: 0xffe000}
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(png + ".gds", False)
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
