import re
import sys

import klayout.db as db
import klayout.lay as lay

gds, def_file, png = sys.argv[1], sys.argv[2], sys.argv[3]
nets = set(sys.argv[4].split(","))
cells = set(sys.argv[5].split(","))

# wires of the named nets and places of the named cells, from the DEF
segments = []
places = []
section = None
net = None
with open(def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
            section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words[0] == "-" and words[1] in cells:
            match = re.search(r"PLACED \( (\d+) (\d+) \)", line)
            places.append((int(match.group(1)), int(match.group(2))))
        if section == "NETS":
            if words[0] == "-":
                net = words[1]
                continue
            if net in nets and "RECT" not in words and "VIRTUAL" not in words:
                points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", line)
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    segments.append((int(x0), int(y0), int(x1), int(y1)))

# the routing of M3 to M7, dimmed, with the change's wires in white and its
# cells as 3 um yellow marks, both drawn wider than they are to be seen
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
wire = layout.layer(1000, 0)
mark = layout.layer(1001, 0)
scale = layout.dbu * 1000
for x0, y0, x1, y1 in segments:
    half = 600
    box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
    top.shapes(wire).insert(box.transformed(db.ICplxTrans(1 / scale)))
for x, y in places:
    top.shapes(mark).insert(db.Box(x - 1500, y - 1500, x + 1500, y + 1500).transformed(db.ICplxTrans(1 / scale)))
layout.write(png + ".gds")

colours = {30: 0x1f5725, 40: 0x6c4d15, 50: 0x6c221d, 60: 0x53306c, 70: 0x155c5c, 235: 0xb0b0b0,
           1000: 0xffffff, 1001: 0xffe000}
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
print(f"change_image: {len(segments)} wire segments of {len(nets)} nets, {len(places)} cells")
